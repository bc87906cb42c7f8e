// ============================================================================
// ulbf_loop_ctrl.sv : correlation windows and timing and frequency loops
// ============================================================================

module ulbf_loop_ctrl
  import ulbf_pkg::*;
(
  input  logic                                 io_clock,
  input  logic                                 io_reset,
  input  logic                                 scan_en,

  // Correlation holding bank, clk_trk
  input  logic                                 corr_toggle,
  input  logic [ULBF_BEAMS-1:0]                corr_valid,
  input  logic [ULBF_BEAMS-1:0]                corr_start,
  input  logic [ULBF_BEAMS-1:0]                corr_window,
  input  logic [ULBF_BEAMS-1:0][5:0]           corr_offset,
  input  logic [ULBF_BEAMS-1:0][CORR_BITS-1:0] corr_real,
  input  logic [ULBF_BEAMS-1:0][CORR_BITS-1:0] corr_imag,

  // Configuration, clk_dfe
  input  logic [ULBF_BEAMS-1:0]                cfg_loop_enable,
  input  logic [ULBF_BEAMS-1:0][3:0]           cfg_kp_timing,
  input  logic [ULBF_BEAMS-1:0][3:0]           cfg_ki_timing,
  input  logic [ULBF_BEAMS-1:0][3:0]           cfg_kp_freq,
  input  logic [ULBF_BEAMS-1:0][3:0]           cfg_ki_freq,
  input  logic [ULBF_BEAMS-1:0][31:0]          cfg_threshold,

  // Words of the beam's start, clk_dfe
  input  logic [ULBF_BEAMS-1:0][15:0]          start_mu,
  input  logic [ULBF_BEAMS-1:0][31:0]          start_inc,

  // Loop words and status
  output logic [ULBF_BEAMS-1:0][15:0]          loop_mu,
  output logic [ULBF_BEAMS-1:0][31:0]          loop_inc,
  output logic [ULBF_BEAMS-1:0][31:0]          loop_peak,
  output logic [ULBF_BEAMS-1:0]                mu_saturated
);

  localparam int NB = ULBF_BEAMS;

  // Discriminator steps: absolute values and mean, shift amounts, load,
  // eight iteration cycles, write
  localparam logic [3:0] ERROR_GATHER  = 4'd0;
  localparam logic [3:0] ERROR_MEASURE = 4'd1;
  localparam logic [3:0] ERROR_LOAD    = 4'd2;
  localparam logic [3:0] ERROR_LAST    = 4'd10;
  localparam logic [3:0] ERROR_WRITE   = 4'd11;

  // Filter steps: configuration, integral terms, proportional terms and write
  localparam logic [1:0] FILTER_LOAD      = 2'd0;
  localparam logic [1:0] FILTER_INTEGRATE = 2'd1;
  localparam logic [1:0] FILTER_WRITE     = 2'd2;

  // ==========================================================================
  // Bank capture
  // ==========================================================================

  // Two magnitude units serve the beams in pairs: beams 0 and 1 in the cycle
  // after the capture, beams 2 and 3 in the cycle after that. All beams are
  // captured on the first edge after the toggle. The first pair is sampled
  // on every edge and read only after that first edge, and the second pair
  // holds its first-edge sample for the second cycle.
  localparam int UNITS = 2;

  logic                         toggle_q;
  logic                         toggle_seen;
  logic                         bank_new_q;
  logic                         bank_second_q;
  logic [NB-1:0]                bank_valid_q;
  logic [NB-1:0]                bank_start_q;
  logic [NB-1:0]                bank_window_q;
  logic [NB-1:0][5:0]           bank_offset_q;
  logic [NB-1:0][CORR_BITS-1:0] bank_real_q;
  logic [NB-1:0][CORR_BITS-1:0] bank_imag_q;

  assign toggle_seen = corr_toggle ^ toggle_q;

  always_ff @(posedge io_clock) begin
    toggle_q <= corr_toggle;
  end

  for (genvar beam = 0; beam < NB; beam++) begin : g_bank
    always_ff @(posedge io_clock) begin
      if (beam < UNITS || toggle_seen) begin
        bank_valid_q[beam]  <= corr_valid[beam];
        bank_start_q[beam]  <= corr_start[beam];
        bank_window_q[beam] <= corr_window[beam];
        bank_offset_q[beam] <= corr_offset[beam];
        bank_real_q[beam]   <= corr_real[beam];
        bank_imag_q[beam]   <= corr_imag[beam];
      end
    end
  end

  always_ff @(posedge io_clock) begin
    if (io_reset) begin
      bank_new_q    <= 1'b0;
      bank_second_q <= 1'b0;
    end else begin
      bank_new_q    <= toggle_seen;
      bank_second_q <= bank_new_q;
    end
  end

  logic [NB-1:0] bank_turn;
  logic [NB-1:0] sum_new;
  logic [NB-1:0] start_now;

  for (genvar beam = 0; beam < NB; beam++) begin : g_turn
    assign bank_turn[beam] = beam < UNITS ? bank_new_q : bank_second_q;
  end

  assign sum_new   = bank_valid_q & bank_turn;
  assign start_now = bank_start_q & bank_turn;

  // Magnitudes
  logic [UNITS-1:0][31:0] unit_magnitude;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit

    logic [31:0] unit_real;
    logic [31:0] unit_imag;

    if (unit + UNITS < NB) begin : g_pair
      assign unit_real = bank_second_q ? bank_real_q[unit + UNITS][CORR_BITS-1:6]
                                       : bank_real_q[unit][CORR_BITS-1:6];
      assign unit_imag = bank_second_q ? bank_imag_q[unit + UNITS][CORR_BITS-1:6]
                                       : bank_imag_q[unit][CORR_BITS-1:6];
    end else begin : g_single
      assign unit_real = bank_real_q[unit][CORR_BITS-1:6];
      assign unit_imag = bank_imag_q[unit][CORR_BITS-1:6];
    end

    ulbf_magnitude u_magnitude (
      .scaled_real (unit_real),
      .scaled_imag (unit_imag),
      .magnitude   (unit_magnitude[unit])
    );

  end

  // ==========================================================================
  // Discriminator sequencer
  // ==========================================================================

  // M0, M1 and S0 are complete at offset +1, fifteen samples before the
  // window closes, so both errors are found while the window is still open.
  // The filters then wait only for the close.
  logic [NB-1:0] centre_done;
  logic [NB-1:0] window_done;
  logic [NB-1:0] error_pending_q;
  logic          error_busy_q;
  logic [3:0]    error_step_q;
  logic [1:0]    error_beam_q;
  logic          error_free;
  logic [1:0]    error_pick;
  logic [NB-1:0] error_pick_mask;
  logic [NB-1:0] error_mask;

  assign error_free = !error_busy_q || error_step_q == ERROR_WRITE;

  always_comb begin
    error_pick = '0;
    for (int beam = NB - 1; beam >= 0; beam--) begin
      if (error_pending_q[beam]) begin
        error_pick = 2'(beam);
      end
    end
  end

  assign error_pick_mask = error_free ? NB'(1) << error_pick : '0;

  always_ff @(posedge io_clock) begin
    if (io_reset) begin
      error_pending_q <= '0;
      error_busy_q    <= 1'b0;
    end else begin
      error_pending_q <= error_pending_q & ~error_pick_mask | centre_done;
      if (error_free) begin
        error_busy_q <= |error_pending_q;
      end
    end
  end

  always_ff @(posedge io_clock) begin
    if (error_free) begin
      error_step_q <= ERROR_GATHER;
      error_beam_q <= error_pick;
    end else begin
      error_step_q <= error_step_q + 4'd1;
    end
  end

  logic error_gather;
  logic error_measure;
  logic error_load;
  logic error_iterate;
  logic error_write;

  assign error_gather  = error_busy_q && error_step_q == ERROR_GATHER;
  assign error_measure = error_busy_q && error_step_q == ERROR_MEASURE;
  assign error_load    = error_busy_q && error_step_q == ERROR_LOAD;
  assign error_iterate = error_busy_q && error_step_q > ERROR_LOAD && error_step_q <= ERROR_LAST;
  assign error_write   = error_busy_q && error_step_q == ERROR_WRITE;
  assign error_mask    = error_write ? NB'(1) << error_beam_q : '0;

  // ==========================================================================
  // Filter sequencer
  // ==========================================================================

  // A beam's filters run once its window has closed and its errors are in
  // place.
  logic [NB-1:0] filter_pending_q;
  logic [NB-1:0] errors_ready_q;
  logic [NB-1:0] filter_ready;
  logic          filter_busy_q;
  logic [1:0]    filter_step_q;
  logic [1:0]    filter_beam_q;
  logic          filter_free;
  logic [1:0]    filter_pick;
  logic [NB-1:0] filter_pick_mask;

  always_ff @(posedge io_clock) begin
    if (io_reset) begin
      errors_ready_q <= '0;
    end else begin
      errors_ready_q <= (errors_ready_q | error_mask) & ~centre_done;
    end
  end

  assign filter_ready = filter_pending_q & errors_ready_q;

  assign filter_free = !filter_busy_q || filter_step_q == FILTER_WRITE;

  always_comb begin
    filter_pick = '0;
    for (int beam = NB - 1; beam >= 0; beam--) begin
      if (filter_ready[beam]) begin
        filter_pick = 2'(beam);
      end
    end
  end

  assign filter_pick_mask = filter_free && |filter_ready ? NB'(1) << filter_pick : '0;

  always_ff @(posedge io_clock) begin
    if (io_reset) begin
      filter_pending_q <= '0;
      filter_busy_q    <= 1'b0;
    end else begin
      filter_pending_q <= filter_pending_q & ~filter_pick_mask | window_done;
      if (filter_free) begin
        filter_busy_q <= |filter_ready;
      end
    end
  end

  always_ff @(posedge io_clock) begin
    if (filter_free) begin
      filter_step_q <= FILTER_LOAD;
      filter_beam_q <= filter_pick;
    end else begin
      filter_step_q <= filter_step_q + 2'd1;
    end
  end

  logic          filter_load;
  logic          filter_integrate;
  logic          filter_write;
  logic [NB-1:0] filter_mask;

  assign filter_load      = filter_busy_q && filter_step_q == FILTER_LOAD;
  assign filter_integrate = filter_busy_q && filter_step_q == FILTER_INTEGRATE;
  assign filter_write     = filter_busy_q && filter_step_q == FILTER_WRITE;
  assign filter_mask      = filter_write ? NB'(1) << filter_beam_q : '0;

  // --------------------------------------------------------------------------
  // Start of a beam with its filter update still queued
  // --------------------------------------------------------------------------

  // The update belongs to the window before the start. It still runs on the
  // old int_t and still reports a saturation, but its words are discarded.
  // The start's int_t waits for that write, where it is copied from mu, which
  // took MU_INIT at the start.
  logic [NB-1:0] queued;
  logic [NB-1:0] restarted_q;

  for (genvar beam = 0; beam < NB; beam++) begin : g_queued
    assign queued[beam] = filter_pending_q[beam]
                          || (filter_busy_q && filter_beam_q == 2'(beam) && !filter_write);
  end

  always_ff @(posedge io_clock) begin
    if (io_reset) begin
      restarted_q <= '0;
    end else begin
      restarted_q <= (restarted_q | start_now & queued) & ~filter_mask;
    end
  end

  // ==========================================================================
  // Per-beam state, behind the beam's clock gate
  // ==========================================================================

  logic [NB-1:0]                beam_clock;
  logic [NB-1:0]                gate_enable;
  logic [NB-1:0]                write_beam;
  logic [NB-1:0]                late_start;
  logic [NB-1:0][31:0]          peak_magnitude;
  logic [NB-1:0][31:0]          on_time_magnitude;
  logic [NB-1:0][31:0]          late_magnitude;
  logic [NB-1:0][CORR_BITS-1:0] centre_real;
  logic [NB-1:0][CORR_BITS-1:0] centre_imag;
  logic [NB-1:0][15:0]          beam_timing_error;
  logic [NB-1:0][15:0]          beam_frequency_error;
  logic [NB-1:0][15:0]          integral_timing;
  logic [NB-1:0][31:0]          integral_freq;

  logic [15:0] timing_error;
  logic [15:0] frequency_error;
  logic [15:0] integral_timing_next;
  logic [15:0] mu_next;
  logic [31:0] integral_freq_next;
  logic [31:0] inc_next;
  logic        saturated;

  for (genvar beam = 0; beam < NB; beam++) begin : g_beam

    assign gate_enable[beam] = io_reset | sum_new[beam] | start_now[beam]
                               | error_mask[beam] | filter_mask[beam];

    ulbf_clock_gate u_clock_gate (
      .clock       (io_clock),
      .enable      (gate_enable[beam]),
      .test_enable (scan_en),
      .gated_clock (beam_clock[beam])
    );

    ulbf_peak_search u_peak_search (
      .io_clock          (beam_clock[beam]),
      .io_reset          (io_reset),
      .sum_new           (sum_new[beam]),
      .start             (start_now[beam]),
      .sum_window        (bank_window_q[beam]),
      .sum_offset        (bank_offset_q[beam]),
      .sum_real          (bank_real_q[beam]),
      .sum_imag          (bank_imag_q[beam]),
      .magnitude         (unit_magnitude[beam % UNITS]),
      .centre_done       (centre_done[beam]),
      .window_done       (window_done[beam]),
      .peak_magnitude    (peak_magnitude[beam]),
      .on_time_magnitude (on_time_magnitude[beam]),
      .late_magnitude    (late_magnitude[beam]),
      .centre_real       (centre_real[beam]),
      .centre_imag       (centre_imag[beam]),
      .loop_peak         (loop_peak[beam])
    );

    // Errors of the current window
    logic [15:0] timing_error_q;
    logic [15:0] frequency_error_q;

    always_ff @(posedge beam_clock[beam]) begin
      if (error_mask[beam]) begin
        timing_error_q    <= timing_error;
        frequency_error_q <= frequency_error;
      end
    end

    assign beam_timing_error[beam]    = timing_error_q;
    assign beam_frequency_error[beam] = frequency_error_q;

    // Filter state and loop words
    logic [15:0] integral_timing_q;
    logic [15:0] mu_q;
    logic [31:0] integral_freq_q;
    logic [31:0] inc_q;

    always_ff @(posedge beam_clock[beam]) begin
      if (io_reset) begin
        mu_q            <= '0;
        integral_freq_q <= '0;
        inc_q           <= '0;
      end else if (start_now[beam]) begin
        mu_q            <= start_mu[beam];
        integral_freq_q <= start_inc[beam];
        inc_q           <= start_inc[beam];
      end else if (write_beam[beam]) begin
        mu_q            <= mu_next;
        integral_freq_q <= integral_freq_next;
        inc_q           <= inc_next;
      end
    end

    assign late_start[beam] = filter_mask[beam] && restarted_q[beam];

    always_ff @(posedge beam_clock[beam]) begin
      if (io_reset) begin
        integral_timing_q <= '0;
      end else if (start_now[beam] && !queued[beam]) begin
        integral_timing_q <= start_mu[beam];
      end else if (late_start[beam]) begin
        integral_timing_q <= mu_q;
      end else if (write_beam[beam]) begin
        integral_timing_q <= integral_timing_next;
      end
    end

    assign integral_timing[beam] = integral_timing_q;
    assign integral_freq[beam]   = integral_freq_q;
    assign loop_mu[beam]         = mu_q;
    assign loop_inc[beam]        = inc_q;

  end

  // ==========================================================================
  // Shared discriminators
  // ==========================================================================

  ulbf_timing_error u_timing_error (
    .io_clock          (io_clock),
    .gather            (error_gather),
    .measure           (error_measure),
    .load              (error_load),
    .divide            (error_iterate),
    .on_time_magnitude (on_time_magnitude[error_beam_q]),
    .late_magnitude    (late_magnitude[error_beam_q]),
    .timing_error      (timing_error)
  );

  ulbf_cordic_vector u_cordic_vector (
    .io_clock (io_clock),
    .gather   (error_gather),
    .measure  (error_measure),
    .load     (error_load),
    .rotate   (error_iterate),
    .sum_real (centre_real[error_beam_q]),
    .sum_imag (centre_imag[error_beam_q]),
    .angle    (frequency_error)
  );

  // ==========================================================================
  // Shared PI filters
  // ==========================================================================

  // Configuration of the beam in update, taken from clk_dfe through a mux only
  logic        filter_enable_q;
  logic [31:0] filter_threshold_q;
  logic [3:0]  filter_kp_timing_q;
  logic [3:0]  filter_ki_timing_q;
  logic [3:0]  filter_kp_freq_q;
  logic [3:0]  filter_ki_freq_q;

  always_ff @(posedge io_clock) begin
    if (filter_load) begin
      filter_enable_q    <= cfg_loop_enable[filter_beam_q];
      filter_threshold_q <= cfg_threshold[filter_beam_q];
      filter_kp_timing_q <= cfg_kp_timing[filter_beam_q];
      filter_ki_timing_q <= cfg_ki_timing[filter_beam_q];
      filter_kp_freq_q   <= cfg_kp_freq[filter_beam_q];
      filter_ki_freq_q   <= cfg_ki_freq[filter_beam_q];
    end
  end

  ulbf_loop_filter u_loop_filter (
    .io_clock             (io_clock),
    .integrate            (filter_integrate),
    .timing_error         (beam_timing_error[filter_beam_q]),
    .frequency_error      (beam_frequency_error[filter_beam_q]),
    .kp_timing            (filter_kp_timing_q),
    .ki_timing            (filter_ki_timing_q),
    .kp_freq              (filter_kp_freq_q),
    .ki_freq              (filter_ki_freq_q),
    .integral_timing      (integral_timing[filter_beam_q]),
    .integral_freq        (integral_freq[filter_beam_q]),
    .integral_timing_next (integral_timing_next),
    .mu_next              (mu_next),
    .integral_freq_next   (integral_freq_next),
    .inc_next             (inc_next),
    .saturated            (saturated)
  );

  // Update, when the loop is on and the peak reaches the threshold
  logic update_q;

  always_ff @(posedge io_clock) begin
    if (filter_integrate) begin
      update_q <= filter_enable_q && peak_magnitude[filter_beam_q] >= filter_threshold_q;
    end
  end

  assign write_beam = update_q ? filter_mask & ~restarted_q & ~start_now : '0;

  always_ff @(posedge io_clock) begin
    if (io_reset) begin
      mu_saturated <= '0;
    end else begin
      mu_saturated <= update_q && saturated ? filter_mask : '0;
    end
  end

endmodule
