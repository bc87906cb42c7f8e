// ============================================================================
// ulbf_beat_fifo.sv : sample pairing and beat FIFO of one beam
// ============================================================================

module ulbf_beat_fifo (
  input  logic        trk_clock,
  input  logic        trk_reset,
  input  logic        io_clock,
  input  logic        io_reset,

  // Samples of the beam, clk_trk
  input  logic        sample_valid,
  input  logic [31:0] sample,
  input  logic        sample_last,
  output logic        overflow,

  // Beats, clk_io
  input  logic        pop,
  output logic        beat_waiting,
  output logic [63:0] beat_data,
  output logic        beat_last
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Pairing
  // --------------------------------------------------------------------------

  logic        half_q;
  logic [31:0] lower_q;
  logic        beat_complete;
  logic [64:0] beat_word;

  // A last sample without a lower half makes a beat with a zero upper half
  assign beat_complete = sample_valid && (half_q || sample_last);
  assign beat_word     = half_q ? {sample_last, sample, lower_q} : {1'b1, 32'd0, sample};

  always_ff @(posedge trk_clock) begin
    if (trk_reset) begin
      half_q <= 1'b0;
    end else if (sample_valid) begin
      half_q <= !half_q && !sample_last;
    end
  end

  always_ff @(posedge trk_clock) begin
    if (sample_valid && !half_q) begin
      lower_q <= sample;
    end
  end

  // --------------------------------------------------------------------------
  // Write side, clk_trk
  // --------------------------------------------------------------------------

  // The pointers cross between the synchronous clocks as single-cycle paths.
  // An entry is read only after the write pointer past it has been seen.
  logic [2:0]             write_pointer_q;
  logic [2:0]             read_pointer_q;
  logic [DEPTH-1:0][64:0] entry_q;
  logic                   full;
  logic                   write;
  logic                   drop;
  logic                   drop_hold_q;

  assign full  = write_pointer_q == {!read_pointer_q[2], read_pointer_q[1:0]};
  assign write = beat_complete && !full;
  assign drop  = beat_complete && full;

  always_ff @(posedge trk_clock) begin
    if (trk_reset) begin
      write_pointer_q <= '0;
    end else if (write) begin
      write_pointer_q <= write_pointer_q + 3'd1;
    end
  end

  always_ff @(posedge trk_clock) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (write && write_pointer_q[1:0] == 2'(slot)) begin
        entry_q[slot] <= beat_word;
      end
    end
  end

  // Two clk_trk cycles make the pulse one clk_io cycle long
  always_ff @(posedge trk_clock) begin
    if (trk_reset) begin
      drop_hold_q <= 1'b0;
      overflow    <= 1'b0;
    end else begin
      drop_hold_q <= drop;
      overflow    <= drop || drop_hold_q;
    end
  end

  // --------------------------------------------------------------------------
  // Read side, clk_io
  // --------------------------------------------------------------------------

  always_ff @(posedge io_clock) begin
    if (io_reset) begin
      read_pointer_q <= '0;
    end else if (pop) begin
      read_pointer_q <= read_pointer_q + 3'd1;
    end
  end

  // A beat that completes on a clk_io edge is offered on that edge straight
  // from the pairing, so an empty FIFO costs no clk_io cycle. It is written
  // all the same, and a pop on that edge steps past it.
  logic        stored;
  logic [64:0] head;

  assign stored       = write_pointer_q != read_pointer_q;
  assign head         = stored ? entry_q[read_pointer_q[1:0]] : beat_word;
  assign beat_waiting = stored || beat_complete;
  assign beat_last    = head[64];
  assign beat_data    = head[63:0];

endmodule
