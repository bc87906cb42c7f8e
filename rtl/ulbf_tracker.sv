// ============================================================================
// ulbf_tracker.sv : per-beam resampler, derotator and correlator
// ============================================================================

module ulbf_tracker
  import ulbf_pkg::*;
(
  input  logic                                 trk_clock,
  input  logic                                 trk_reset,
  input  logic                                 scan_en,

  // Beam samples from clk_dfe
  input  logic                                 out_toggle,
  input  logic                                 out_first,
  input  logic                                 out_long,
  input  logic [ULBF_BEAMS-1:0]                out_run,
  input  logic [ULBF_BEAMS-1:0]                out_start,
  input  logic [ULBF_BEAMS-1:0]                out_flush,
  input  logic [ULBF_BEAMS-1:0][31:0]          mac_sample,

  // Tracking words
  input  logic [ULBF_BEAMS-1:0][15:0]          start_mu,
  input  logic [ULBF_BEAMS-1:0][31:0]          start_inc,
  input  logic [ULBF_BEAMS-1:0][15:0]          loop_mu,
  input  logic [ULBF_BEAMS-1:0][31:0]          loop_inc,

  // Output samples
  output logic                                 trk_out_valid,
  output logic [1:0]                           trk_out_beam,
  output logic [31:0]                          trk_out_sample,
  output logic                                 trk_out_last,

  // Correlation holding bank
  output logic                                 corr_toggle,
  output logic [ULBF_BEAMS-1:0]                corr_valid,
  output logic [ULBF_BEAMS-1:0]                corr_start,
  output logic [ULBF_BEAMS-1:0]                corr_window,
  output logic [ULBF_BEAMS-1:0][5:0]           corr_offset,
  output logic [ULBF_BEAMS-1:0][CORR_BITS-1:0] corr_real,
  output logic [ULBF_BEAMS-1:0][CORR_BITS-1:0] corr_imag
);

  localparam int NB       = ULBF_BEAMS;
  localparam int PIPELINE = 11;
  localparam int DRAIN    = NB + PIPELINE + 3;

  localparam logic [10:0] SHORT_LAST  = 11'(FFT_SIZE + PREFIX_SHORT - 1);
  localparam logic [10:0] LONG_LAST   = 11'(FFT_SIZE + PREFIX_LONG - 1);
  localparam logic [10:0] SKIP_FIRST  = 11'(FFT_SIZE);
  localparam logic [10:0] SKIP_END    = 11'(FFT_SIZE + LONG_SKIP);
  localparam logic [10:0] APPLY       = 11'(APPLY_INDEX);
  localparam logic [10:0] HALF        = 11'(WINDOW_HALF);

  // ==========================================================================
  // Capture and beam slots
  // ==========================================================================

  logic toggle_seen;
  logic capture;

  always_ff @(posedge trk_clock) begin
    toggle_seen <= out_toggle;
  end

  assign capture = !trk_reset && out_toggle != toggle_seen;

  logic [NB-1:1][31:0] captured_sample;
  logic                captured_first;
  logic [NB-1:0]       captured_active;
  logic [NB-1:0]       captured_start;

  always_ff @(posedge trk_clock) begin
    if (capture) begin
      captured_sample <= mac_sample[NB-1:1];
      captured_first  <= out_first;
      captured_active <= out_run | out_start | out_flush;
      captured_start  <= out_start;
    end
  end

  // Symbol position, common to the beams because every running beam takes
  // every sample. The output sample is the one captured before the latest.
  logic [10:0] capture_index;
  logic        capture_long;
  logic        capture_previous_full;
  logic [10:0] capture_last_index;
  logic [10:0] output_index;
  logic        output_long;
  logic        output_previous_full;

  assign capture_last_index = capture_long ? LONG_LAST : SHORT_LAST;

  always_ff @(posedge trk_clock) begin
    if (trk_reset) begin
      capture_index         <= '0;
      capture_long          <= 1'b0;
      capture_previous_full <= 1'b0;
      output_index          <= '0;
      output_long           <= 1'b0;
      output_previous_full  <= 1'b0;
    end else if (capture) begin
      output_index         <= capture_index;
      output_long          <= capture_long;
      output_previous_full <= capture_previous_full;
      if (out_first) begin
        capture_index         <= '0;
        capture_long          <= out_long;
        capture_previous_full <= capture_index == capture_last_index;
      end else begin
        capture_index <= capture_index + 11'd1;
      end
    end
  end

  // Beam b takes slot b of the five cycles after a capture, and slot 4 marks
  // the end of the frame for the holding bank.
  logic       slot_busy;
  logic [2:0] slot;

  always_ff @(posedge trk_clock) begin
    if (trk_reset) begin
      slot_busy <= 1'b0;
      slot      <= '0;
    end else if (capture) begin
      slot_busy <= 1'b1;
      slot      <= '0;
    end else if (slot_busy) begin
      if (slot == 3'd4) begin
        slot_busy <= 1'b0;
      end else begin
        slot <= slot + 3'd1;
      end
    end
  end

  logic [NB-1:0] slot_hit;
  logic          frame_end;

  for (genvar b = 0; b < NB; b++) begin : g_slot_hit
    assign slot_hit[b] = slot_busy && slot == 3'(b);
  end

  assign frame_end = slot_busy && slot == 3'd4;

  // ==========================================================================
  // Beam state read
  // ==========================================================================

  logic [NB-1:0][31:0] history_2;
  logic [NB-1:0][31:0] history_1;
  logic [NB-1:0][31:0] history_0;
  logic [NB-1:0][15:0] mu;
  logic [NB-1:0][31:0] increment;
  logic [NB-1:0][31:0] phase;

  logic [15:0] slot_mu;
  logic [31:0] slot_increment;
  logic [31:0] slot_phase;
  logic [15:0] slot_loop_mu;
  logic [31:0] slot_loop_increment;
  logic [15:0] slot_mu_init;
  logic [31:0] slot_increment_init;
  logic        slot_active;
  logic        slot_start;

  always_comb begin
    slot_mu             = '0;
    slot_increment      = '0;
    slot_phase          = '0;
    slot_loop_mu        = '0;
    slot_loop_increment = '0;
    slot_mu_init        = '0;
    slot_increment_init = '0;
    slot_active         = 1'b0;
    slot_start          = 1'b0;
    for (int b = 0; b < NB; b++) begin
      slot_mu             = slot_mu             | ({16{slot_hit[b]}} & mu[b]);
      slot_increment      = slot_increment      | ({32{slot_hit[b]}} & increment[b]);
      slot_phase          = slot_phase          | ({32{slot_hit[b]}} & phase[b]);
      slot_loop_mu        = slot_loop_mu        | ({16{slot_hit[b]}} & loop_mu[b]);
      slot_loop_increment = slot_loop_increment | ({32{slot_hit[b]}} & loop_inc[b]);
      slot_mu_init        = slot_mu_init        | ({16{slot_hit[b]}} & start_mu[b]);
      slot_increment_init = slot_increment_init | ({32{slot_hit[b]}} & start_inc[b]);
      slot_active         = slot_active         | (slot_hit[b] & captured_active[b]);
      slot_start          = slot_start          | (slot_hit[b] & captured_start[b]);
    end
  end

  // The resampler inputs of a beam are selected one cycle ahead of its slot,
  // beam 0 straight from the MAC output on the capture edge, so the slot
  // cycle holds only the coefficient sums and not the beam multiplexer too.
  logic [NB-1:0] lead_hit;
  logic [31:0]   lead_sample;
  logic [31:0]   lead_history_2;
  logic [31:0]   lead_history_1;
  logic [31:0]   lead_history_0;

  assign lead_hit[0] = capture;

  for (genvar b = 1; b < NB; b++) begin : g_lead_hit
    assign lead_hit[b] = slot_hit[b-1];
  end

  always_comb begin
    lead_sample    = {32{lead_hit[0]}} & mac_sample[0];
    lead_history_2 = '0;
    lead_history_1 = '0;
    lead_history_0 = '0;
    for (int b = 1; b < NB; b++) begin
      lead_sample = lead_sample | ({32{lead_hit[b]}} & captured_sample[b]);
    end
    for (int b = 0; b < NB; b++) begin
      lead_history_2 = lead_history_2 | ({32{lead_hit[b]}} & history_2[b]);
      lead_history_1 = lead_history_1 | ({32{lead_hit[b]}} & history_1[b]);
      lead_history_0 = lead_history_0 | ({32{lead_hit[b]}} & history_0[b]);
    end
  end

  logic [31:0] new_sample;
  logic [31:0] slot_history_2;
  logic [31:0] slot_history_1;
  logic [31:0] slot_history_0;

  always_ff @(posedge trk_clock) begin
    new_sample     <= lead_sample;
    slot_history_2 <= lead_history_2;
    slot_history_1 <= lead_history_1;
    slot_history_0 <= lead_history_0;
  end

  // ==========================================================================
  // Words in use, symbol position and window tag
  // ==========================================================================

  logic        slot_output;
  logic        apply;
  logic [15:0] mu_use;
  logic [31:0] increment_use;
  logic [10:0] last_index;
  logic        tail;
  logic        head;
  logic        window;
  logic [5:0]  offset;
  logic        skip;
  logic        halve;

  assign slot_output   = slot_active && !slot_start;
  assign apply         = output_index == APPLY;
  assign mu_use        = apply ? slot_loop_mu : slot_mu;
  assign increment_use = apply ? slot_loop_increment : slot_increment;

  assign last_index = output_long ? LONG_LAST : SHORT_LAST;
  assign tail       = output_index >= last_index - HALF;
  assign head       = output_previous_full && output_index < HALF;
  assign window     = tail || head;
  always_comb begin
    if (tail) begin
      offset = 6'(output_index - last_index);
    end else if (head) begin
      offset = 6'(output_index + 11'd1);
    end else begin
      offset = '0;
    end
  end
  assign skip       = output_long && output_index >= SKIP_FIRST && output_index < SKIP_END;
  assign halve      = output_long && output_index == SKIP_END;

  // ==========================================================================
  // Beam state write
  // ==========================================================================

  logic [31:0] next_history_2;
  logic [31:0] next_history_1;
  logic [15:0] next_mu;
  logic [31:0] next_increment;
  logic [31:0] next_phase;

  always_comb begin
    if (slot_start) begin
      next_history_2     = '0;
      next_history_1     = '0;
      next_mu            = slot_mu_init;
      next_increment     = slot_increment_init;
      next_phase         = '0;
    end else begin
      next_history_2     = slot_history_1;
      next_history_1     = slot_history_0;
      next_mu            = mu_use;
      next_increment     = increment_use;
      next_phase         = slot_phase + increment_use;
    end
  end

  logic [NB-1:0] beam_clock;

  for (genvar b = 0; b < NB; b++) begin : g_beam

    // Gate open from a capture that holds a sample of the beam until that
    // sample's last state write in the correlator.
    logic [4:0] drain_q;
    logic       gate_enable;

    always_ff @(posedge trk_clock) begin
      if (trk_reset) begin
        drain_q <= '0;
      end else if (capture && (out_run[b] || out_start[b] || out_flush[b])) begin
        drain_q <= 5'(DRAIN);
      end else if (drain_q != '0) begin
        drain_q <= drain_q - 5'd1;
      end
    end

    assign gate_enable = trk_reset || drain_q != '0;

    ulbf_clock_gate u_clock_gate (
      .clock       (trk_clock),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clock (beam_clock[b])
    );

    logic        write;
    logic [31:0] history_2_q;
    logic [31:0] history_1_q;
    logic [31:0] history_0_q;
    logic [15:0] mu_q;
    logic [31:0] increment_q;
    logic [31:0] phase_q;

    assign write = slot_hit[b] && slot_active;

    always_ff @(posedge beam_clock[b]) begin
      if (write) begin
        history_2_q <= next_history_2;
        history_1_q <= next_history_1;
        history_0_q <= new_sample;
        mu_q        <= next_mu;
        increment_q <= next_increment;
        phase_q     <= next_phase;
      end
    end

    assign history_2[b]     = history_2_q;
    assign history_1[b]     = history_1_q;
    assign history_0[b]     = history_0_q;
    assign mu[b]            = mu_q;
    assign increment[b]     = increment_q;
    assign phase[b]         = phase_q;

  end

  // ==========================================================================
  // Resampler and derotator
  // ==========================================================================

  logic [31:0] resampled;

  ulbf_farrow u_farrow (
    .trk_clock (trk_clock),
    .mu        (mu_use),
    .sample_m2 (slot_history_2),
    .sample_m1 (slot_history_1),
    .sample_0  (slot_history_0),
    .sample_1  (new_sample),
    .result    (resampled)
  );

  ulbf_cordic_rotate u_cordic_rotate (
    .trk_clock (trk_clock),
    .phase     (slot_phase[31:16]),
    .sample    (resampled),
    .result    (trk_out_sample)
  );

  // ==========================================================================
  // Tags alongside the datapath
  // ==========================================================================

  logic [PIPELINE-1:0]      valid_pipe;
  logic [PIPELINE-1:0]      start_pipe;
  logic [PIPELINE-1:0]      frame_end_pipe;
  logic [PIPELINE-1:0][1:0] beam_pipe;
  logic [PIPELINE-1:0]      last_pipe;
  logic [PIPELINE-1:0]      window_pipe;
  logic [PIPELINE-1:0][5:0] offset_pipe;
  logic [PIPELINE-1:0]      skip_pipe;
  logic [PIPELINE-1:0]      halve_pipe;

  always_ff @(posedge trk_clock) begin
    if (trk_reset) begin
      valid_pipe     <= '0;
      start_pipe     <= '0;
      frame_end_pipe <= '0;
      beam_pipe      <= '0;
      last_pipe      <= '0;
    end else begin
      valid_pipe     <= {valid_pipe[PIPELINE-2:0], slot_output};
      start_pipe     <= {start_pipe[PIPELINE-2:0], slot_start};
      frame_end_pipe <= {frame_end_pipe[PIPELINE-2:0], frame_end};
      beam_pipe      <= {beam_pipe[PIPELINE-2:0], slot[1:0]};
      last_pipe      <= {last_pipe[PIPELINE-2:0], slot_output && captured_first};
    end
  end

  always_ff @(posedge trk_clock) begin
    window_pipe <= {window_pipe[PIPELINE-2:0], window};
    offset_pipe <= {offset_pipe[PIPELINE-2:0], offset};
    skip_pipe   <= {skip_pipe[PIPELINE-2:0], skip};
    halve_pipe  <= {halve_pipe[PIPELINE-2:0], halve};
  end

  assign trk_out_valid = valid_pipe[PIPELINE-1];
  assign trk_out_beam  = beam_pipe[PIPELINE-1];
  assign trk_out_last  = last_pipe[PIPELINE-1];

  // ==========================================================================
  // Correlator
  // ==========================================================================

  ulbf_correlator u_correlator (
    .trk_clock     (trk_clock),
    .trk_reset     (trk_reset),
    .beam_clock    (beam_clock),
    .sample_valid  (valid_pipe[PIPELINE-1]),
    .sample_start  (start_pipe[PIPELINE-1]),
    .sample_beam   (beam_pipe[PIPELINE-1]),
    .sample        (trk_out_sample),
    .sample_window (window_pipe[PIPELINE-1]),
    .sample_offset (offset_pipe[PIPELINE-1]),
    .sample_skip   (skip_pipe[PIPELINE-1]),
    .sample_halve  (halve_pipe[PIPELINE-1]),
    .frame_end     (frame_end_pipe[PIPELINE-1]),
    .corr_toggle   (corr_toggle),
    .corr_valid    (corr_valid),
    .corr_start    (corr_start),
    .corr_window   (corr_window),
    .corr_offset   (corr_offset),
    .corr_real     (corr_real),
    .corr_imag     (corr_imag)
  );

endmodule
