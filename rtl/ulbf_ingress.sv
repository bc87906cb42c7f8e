// ============================================================================
// ulbf_ingress.sv : antenna stream, symbol framing and sample sequencer
// ============================================================================

module ulbf_ingress
  import ulbf_pkg::*;
(
  input  logic                       io_clock,
  input  logic                       io_reset,
  input  logic                       dfe_clock,
  input  logic                       dfe_reset,

  // Antenna stream, clk_io
  input  logic                       ant_tvalid,
  output logic                       ant_tready,
  input  logic [159:0]               ant_tdata,
  input  logic [1:0]                 ant_tuser,
  input  logic [ULBF_BEAMS-1:0][3:0] armed_set,
  input  logic                       arriving_valid,
  input  logic [1:0]                 arriving_beam,
  input  logic [3:0]                 arriving_set,

  // Configuration, clk_dfe
  input  logic [ULBF_BEAMS-1:0]      beam_enable,
  input  logic [ULBF_BEAMS-1:0][15:0] mu_init,
  input  logic [ULBF_BEAMS-1:0][31:0] inc_init,

  // Sequencer, clk_dfe
  output logic [3:0]                 seq_phase,
  output logic                       seq_valid,
  output logic [19:0]                seq_antenna,
  output logic                       seq_first,
  output logic                       seq_long,
  output logic [ULBF_BEAMS-1:0]      seq_run,
  output logic [ULBF_BEAMS-1:0]      seq_running,
  output logic [ULBF_BEAMS-1:0]      seq_start,
  output logic [ULBF_BEAMS-1:0]      seq_flush,
  output logic [ULBF_BEAMS-1:0][3:0] seq_set,
  output logic [ULBF_BEAMS-1:0][15:0] start_mu,
  output logic [ULBF_BEAMS-1:0][31:0] start_inc,

  // Flags of the previous frame's sample
  output logic                       out_toggle,
  output logic                       out_first,
  output logic                       out_long,
  output logic [ULBF_BEAMS-1:0]      out_run,
  output logic [ULBF_BEAMS-1:0]      out_start,
  output logic [ULBF_BEAMS-1:0]      out_flush,

  // Framing events
  output logic                       mark_early,
  output logic                       mark_missing
);

  localparam int          NB           = ULBF_BEAMS;
  localparam logic [10:0] SHORT_LENGTH = 11'(FFT_SIZE + PREFIX_SHORT);
  localparam logic [10:0] LONG_LENGTH  = 11'(FFT_SIZE + PREFIX_LONG);
  localparam logic [3:0]  SELECT_PHASE = 4'(FRAME_CYCLES - 3);
  localparam logic [3:0]  HEAD_PHASE   = 4'(FRAME_CYCLES - 2);
  localparam logic [3:0]  LAST_PHASE   = 4'(FRAME_CYCLES - 1);
  localparam logic [3:0]  DONE_PHASE   = 4'(MAC_DONE_PHASE);

  // ==========================================================================
  // clk_io side
  // ==========================================================================

  logic         port_valid_q;
  logic         port_ready_q;
  logic [159:0] port_data_q;
  logic [1:0]   port_user_q;
  logic         port_accept;
  logic [2:0]   fifo_level;
  logic [2:0]   fifo_demand;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  always_ff @(posedge io_clock) begin
    port_valid_q <= ant_tvalid;
    port_ready_q <= ant_tready;
    port_data_q  <= ant_tdata;
    port_user_q  <= ant_tuser;
  end

  assign port_accept = port_valid_q & port_ready_q;

  // A sample in the port register takes an entry on the next edge, so it
  // counts against the space as if it were already written.
  assign fifo_demand = fifo_level + {2'b00, port_accept};
  assign ant_tready  = ~io_reset & (fifo_demand < 3'd4);

  // ==========================================================================
  // Sample FIFO
  // ==========================================================================

  logic                 select_phase;
  logic                 fifo_read;
  logic                 fifo_available;
  logic [161:0]         fifo_data;
  logic [NB-1:0][3:0]   fifo_set;

  ulbf_sample_fifo #(
    .WIDTH (162)
  ) u_sample_fifo (
    .io_clock       (io_clock),
    .io_reset       (io_reset),
    .write_enable   (port_accept),
    .write_data     ({port_user_q, port_data_q}),
    .write_level    (fifo_level),
    .armed_set      (armed_set),
    .arriving_valid (arriving_valid),
    .arriving_beam  (arriving_beam),
    .arriving_set   (arriving_set),
    .dfe_clock      (dfe_clock),
    .dfe_reset      (dfe_reset),
    .select_enable  (select_phase),
    .read_enable    (fifo_read),
    .read_available (fifo_available),
    .read_data      (fifo_data),
    .read_set       (fifo_set)
  );

  // ==========================================================================
  // clk_dfe side
  // ==========================================================================

  logic [3:0]           phase_q;
  logic                 head_phase;
  logic                 frame_end;

  logic                 head_valid_q;
  logic [1:0]           head_user_q;
  logic [NB-1:0][3:0]   head_set_q;
  logic [7:0][19:0]     staging_q;

  logic                 symbol_open_q;
  logic                 symbol_long_q;
  logic [10:0]          symbol_count_q;
  logic [NB-1:0][3:0]   symbol_set_q;
  logic [NB-1:0]        running_q;

  logic                 seq_valid_q;
  logic                 seq_first_q;
  logic [NB-1:0]        seq_run_q;
  logic [NB-1:0]        seq_start_q;
  logic [NB-1:0]        seq_flush_q;
  logic [19:0]          seq_antenna_q;
  logic [NB-1:0][15:0]  start_mu_q;
  logic [NB-1:0][31:0]  start_inc_q;

  // --------------------------------------------------------------------------
  // Frame counter
  // --------------------------------------------------------------------------

  always_ff @(posedge dfe_clock) begin
    if (dfe_reset || phase_q == LAST_PHASE) begin
      phase_q <= 4'd0;
    end else begin
      phase_q <= phase_q + 4'd1;
    end
  end

  assign select_phase = phase_q == SELECT_PHASE;
  assign head_phase   = phase_q == HEAD_PHASE;
  assign frame_end    = phase_q == LAST_PHASE;

  // --------------------------------------------------------------------------
  // FIFO head and staging
  // --------------------------------------------------------------------------

  // The head sample is captured one cycle before the frame starts, so the
  // FIFO crossing ends in plain registers and the framing decision starts
  // from them.
  always_ff @(posedge dfe_clock) begin
    if (dfe_reset) begin
      head_valid_q <= 1'b0;
    end else if (head_phase) begin
      head_valid_q <= fifo_available;
    end
  end

  always_ff @(posedge dfe_clock) begin
    if (head_phase) begin
      head_user_q <= fifo_data[161:160];
      head_set_q  <= fifo_set;
      staging_q   <= fifo_data[159:0];
    end
  end

  assign fifo_read = frame_end & head_valid_q;

  // --------------------------------------------------------------------------
  // Symbol framing
  // --------------------------------------------------------------------------

  logic [10:0] symbol_length;
  logic        symbol_full;
  logic        head_mark;
  logic        start_marked;
  logic        start_missing;
  logic        continue_symbol;
  logic        sample_valid;
  logic        sample_first;

  assign symbol_length   = symbol_long_q ? LONG_LENGTH : SHORT_LENGTH;
  assign symbol_full     = symbol_count_q == symbol_length;
  assign head_mark       = head_user_q[0];

  assign start_marked    = fifo_read & head_mark;
  assign start_missing   = fifo_read & ~head_mark & symbol_open_q & symbol_full;
  assign continue_symbol = fifo_read & ~head_mark & symbol_open_q & ~symbol_full;
  assign sample_first    = start_marked | start_missing;
  assign sample_valid    = sample_first | continue_symbol;

  always_ff @(posedge dfe_clock) begin
    if (dfe_reset) begin
      symbol_open_q  <= 1'b0;
      symbol_long_q  <= 1'b0;
      symbol_count_q <= 11'd0;
      symbol_set_q   <= '0;
    end else if (start_marked) begin
      symbol_open_q  <= 1'b1;
      symbol_long_q  <= head_user_q[1];
      symbol_count_q <= 11'd1;
      symbol_set_q   <= head_set_q;
    end else if (start_missing) begin
      symbol_long_q  <= 1'b0;
      symbol_count_q <= 11'd1;
    end else if (continue_symbol) begin
      symbol_count_q <= symbol_count_q + 11'd1;
    end
  end

  always_ff @(posedge dfe_clock) begin
    if (dfe_reset) begin
      mark_early   <= 1'b0;
      mark_missing <= 1'b0;
    end else begin
      mark_early   <= start_marked & symbol_open_q & ~symbol_full;
      mark_missing <= start_missing;
    end
  end

  // --------------------------------------------------------------------------
  // Beam states
  // --------------------------------------------------------------------------

  always_ff @(posedge dfe_clock) begin
    if (dfe_reset) begin
      seq_valid_q <= 1'b0;
      seq_first_q <= 1'b0;
    end else if (frame_end) begin
      seq_valid_q <= sample_valid;
      seq_first_q <= sample_first;
    end
  end

  for (genvar beam = 0; beam < NB; beam++) begin : g_beam

    always_ff @(posedge dfe_clock) begin
      if (dfe_reset) begin
        running_q[beam]   <= 1'b0;
        seq_run_q[beam]   <= 1'b0;
        seq_start_q[beam] <= 1'b0;
        seq_flush_q[beam] <= 1'b0;
      end else if (frame_end) begin
        if (sample_first) begin
          running_q[beam]   <= beam_enable[beam];
          seq_run_q[beam]   <= beam_enable[beam];
          seq_start_q[beam] <= beam_enable[beam] & ~running_q[beam];
          seq_flush_q[beam] <= ~beam_enable[beam] & running_q[beam];
        end else begin
          seq_run_q[beam]   <= sample_valid & running_q[beam];
          seq_start_q[beam] <= 1'b0;
          seq_flush_q[beam] <= 1'b0;
        end
      end
    end

    // The tracker and the loop filter both start from this one copy, so a
    // write of MU_INIT or INC_INIT after the start waits for the next one.
    always_ff @(posedge dfe_clock) begin
      if (dfe_reset) begin
        start_mu_q[beam]  <= '0;
        start_inc_q[beam] <= '0;
      end else if (frame_end && sample_first && beam_enable[beam] && !running_q[beam]) begin
        start_mu_q[beam]  <= mu_init[beam];
        start_inc_q[beam] <= inc_init[beam];
      end
    end

  end

  // --------------------------------------------------------------------------
  // Antenna sequence
  // --------------------------------------------------------------------------

  logic [2:0] next_antenna;

  assign next_antenna = phase_q[2:0] + 3'd1;

  // Antenna 0 comes with the frame start and antenna k follows in phase k.
  // Frames without a sample and phases 8 and 9 carry zero, so the MACs see
  // no unknown value after reset.
  always_ff @(posedge dfe_clock) begin
    if (frame_end) begin
      seq_antenna_q <= sample_valid ? staging_q[0] : 20'd0;
    end else if (seq_valid_q && phase_q < 4'd7) begin
      seq_antenna_q <= staging_q[next_antenna];
    end else begin
      seq_antenna_q <= 20'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Flags of the previous frame
  // --------------------------------------------------------------------------

  logic          last_valid_q;
  logic          last_first_q;
  logic          last_long_q;
  logic [NB-1:0] last_run_q;
  logic [NB-1:0] last_start_q;
  logic [NB-1:0] last_flush_q;

  always_ff @(posedge dfe_clock) begin
    if (dfe_reset) begin
      last_valid_q <= 1'b0;
      last_first_q <= 1'b0;
      last_long_q  <= 1'b0;
      last_run_q   <= '0;
      last_start_q <= '0;
      last_flush_q <= '0;
    end else if (frame_end) begin
      last_valid_q <= seq_valid_q;
      last_first_q <= seq_first_q;
      last_long_q  <= symbol_long_q;
      last_run_q   <= seq_run_q;
      last_start_q <= seq_start_q;
      last_flush_q <= seq_flush_q;
    end
  end

  always_ff @(posedge dfe_clock) begin
    if (dfe_reset) begin
      out_toggle <= 1'b0;
      out_first  <= 1'b0;
      out_long   <= 1'b0;
      out_run    <= '0;
      out_start  <= '0;
      out_flush  <= '0;
    end else if (phase_q == DONE_PHASE && last_valid_q) begin
      out_toggle <= ~out_toggle;
      out_first  <= last_first_q;
      out_long   <= last_long_q;
      out_run    <= last_run_q;
      out_start  <= last_start_q;
      out_flush  <= last_flush_q;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign seq_phase   = phase_q;
  assign seq_valid   = seq_valid_q;
  assign seq_antenna = seq_antenna_q;
  assign seq_first   = seq_first_q;
  assign seq_long    = symbol_long_q;
  assign seq_run     = seq_run_q;
  assign seq_running = running_q;
  assign seq_start   = seq_start_q;
  assign seq_flush   = seq_flush_q;
  assign seq_set     = symbol_set_q;
  assign start_mu    = start_mu_q;
  assign start_inc   = start_inc_q;

endmodule
