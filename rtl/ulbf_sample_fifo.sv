// ============================================================================
// ulbf_sample_fifo.sv : four-entry sample FIFO from clk_io to clk_dfe
// ============================================================================

module ulbf_sample_fifo
  import ulbf_pkg::*;
#(
  parameter int WIDTH = 162
) (
  // Write side, clk_io
  input  logic                       io_clock,
  input  logic                       io_reset,
  input  logic                       write_enable,
  input  logic [WIDTH-1:0]           write_data,
  output logic [2:0]                 write_level,

  // Pending selections, clk_io
  input  logic [ULBF_BEAMS-1:0][3:0] armed_set,
  input  logic                       arriving_valid,
  input  logic [1:0]                 arriving_beam,
  input  logic [3:0]                 arriving_set,

  // Read side, clk_dfe
  input  logic                       dfe_clock,
  input  logic                       dfe_reset,
  input  logic                       select_enable,
  input  logic                       read_enable,
  output logic                       read_available,
  output logic [WIDTH-1:0]           read_data,
  output logic [ULBF_BEAMS-1:0][3:0] read_set
);

  localparam int DEPTH = 4;

  typedef logic [ULBF_BEAMS-1:0][3:0] selection_t;

  // Armed selections with a transfer in the section-control port register
  function automatic selection_t pending(selection_t armed, logic valid, logic [1:0] beam,
                                         logic [3:0] set);
    selection_t result;
    result = armed;
    for (int b = 0; b < ULBF_BEAMS; b++) begin
      if (valid && beam == 2'(b)) begin
        result[b] = set;
      end
    end
    return result;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] data_q;
  selection_t [DEPTH-1:0]      set_q;
  logic [2:0]                  write_pointer_q;
  logic [2:0]                  read_pointer_q;
  logic [2:0]                  read_pointer_io_q;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  always_ff @(posedge io_clock) begin
    if (write_enable) begin
      data_q[write_pointer_q[1:0]] <= write_data;
      set_q[write_pointer_q[1:0]]  <= pending(armed_set, arriving_valid, arriving_beam, arriving_set);
    end
  end

  // The clocks share one root, so the pointers cross as plain single-cycle
  // paths. The read pointer copy keeps the fill level in clk_io registers.
  always_ff @(posedge io_clock) begin
    if (io_reset) begin
      write_pointer_q   <= 3'd0;
      read_pointer_io_q <= 3'd0;
    end else begin
      write_pointer_q   <= write_pointer_q + 3'(write_enable);
      read_pointer_io_q <= read_pointer_q;
    end
  end

  assign write_level = write_pointer_q - read_pointer_io_q;

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic             stored;
  logic [DEPTH-1:0] select_entry_q;
  logic             select_write_q;
  logic             available_q;
  selection_t       armed_copy_q;
  logic             arriving_valid_q;
  logic [1:0]       arriving_beam_q;
  logic [3:0]       arriving_set_q;
  selection_t       write_selection;

  always_ff @(posedge dfe_clock) begin
    if (dfe_reset) begin
      read_pointer_q <= 3'd0;
    end else begin
      read_pointer_q <= read_pointer_q + 3'(read_enable);
    end
  end

  // With the FIFO empty, a sample still waiting to be written is offered
  // straight from the write inputs, and the read pointer steps past its entry
  // before the write lands. The source is chosen on the edge before the read
  // side captures it, where no clk_io edge falls, so both edges see the same
  // clk_io state and the data takes only a one-hot multiplexer. The
  // selections of such a sample are copied raw on the earlier edge and merged
  // on clk_dfe, so the crossing carries no logic.
  assign stored = write_pointer_q != read_pointer_q;

  always_ff @(posedge dfe_clock) begin
    if (dfe_reset) begin
      select_entry_q <= '0;
      select_write_q <= 1'b0;
      available_q    <= 1'b0;
    end else if (select_enable) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        select_entry_q[entry] <= stored && read_pointer_q[1:0] == 2'(entry);
      end
      select_write_q <= !stored && write_enable;
      available_q    <= stored || write_enable;
    end
  end

  always_ff @(posedge dfe_clock) begin
    if (select_enable) begin
      armed_copy_q     <= armed_set;
      arriving_valid_q <= arriving_valid;
      arriving_beam_q  <= arriving_beam;
      arriving_set_q   <= arriving_set;
    end
  end

  assign write_selection = pending(armed_copy_q, arriving_valid_q, arriving_beam_q, arriving_set_q);

  always_comb begin
    read_data = {WIDTH{select_write_q}} & write_data;
    read_set  = {($bits(selection_t)){select_write_q}} & write_selection;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | ({WIDTH{select_entry_q[entry]}} & data_q[entry]);
      read_set  = read_set | ({($bits(selection_t)){select_entry_q[entry]}} & set_q[entry]);
    end
  end

  assign read_available = available_q;

endmodule
