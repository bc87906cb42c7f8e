// ============================================================================
// ulbf_peak_search.sv : correlation window and peak of one beam
// ============================================================================

module ulbf_peak_search
  import ulbf_pkg::*;
(
  input  logic                 io_clock,
  input  logic                 io_reset,

  // Captured bank entry of the beam and its magnitude
  input  logic                 sum_new,
  input  logic                 start,
  input  logic                 sum_window,
  input  logic [5:0]           sum_offset,
  input  logic [CORR_BITS-1:0] sum_real,
  input  logic [CORR_BITS-1:0] sum_imag,
  input  logic [31:0]          magnitude,

  // Discriminator inputs complete, and window complete
  output logic                 centre_done,
  output logic                 window_done,
  output logic [31:0]          peak_magnitude,
  output logic [31:0]          on_time_magnitude,
  output logic [31:0]          late_magnitude,
  output logic [CORR_BITS-1:0] centre_real,
  output logic [CORR_BITS-1:0] centre_imag,
  output logic [31:0]          loop_peak
);

  localparam logic [5:0] OFFSET_OPEN   = 6'(-WINDOW_HALF);
  localparam logic [5:0] OFFSET_FIRST  = 6'(-WINDOW_HALF + 1);
  localparam logic [5:0] OFFSET_CENTRE = 6'(0);
  localparam logic [5:0] OFFSET_LATE   = 6'(1);
  localparam logic [5:0] OFFSET_CLOSE  = 6'(WINDOW_HALF);

  // --------------------------------------------------------------------------
  // Window order
  // --------------------------------------------------------------------------

  logic       active_q;
  logic [5:0] next_offset_q;
  logic       opening;
  logic       in_order;

  assign opening     = sum_new && sum_window && sum_offset == OFFSET_OPEN;
  assign in_order    = sum_new && sum_window && active_q && sum_offset == next_offset_q;
  assign centre_done = in_order && sum_offset == OFFSET_LATE;
  assign window_done = in_order && sum_offset == OFFSET_CLOSE;

  // A sum outside the window or out of order drops the window
  always_ff @(posedge io_clock) begin
    if (io_reset || start) begin
      active_q <= 1'b0;
    end else if (sum_new) begin
      active_q <= opening || (in_order && !window_done);
    end
  end

  always_ff @(posedge io_clock) begin
    if (sum_new) begin
      next_offset_q <= sum_offset + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Largest magnitude and the magnitudes at offsets 0 and +1
  // --------------------------------------------------------------------------

  always_ff @(posedge io_clock) begin
    if (in_order && sum_offset != OFFSET_CLOSE
        && (sum_offset == OFFSET_FIRST || magnitude > peak_magnitude)) begin
      peak_magnitude <= magnitude;
    end
  end

  always_ff @(posedge io_clock) begin
    if (in_order) begin
      if (sum_offset == OFFSET_CENTRE) begin
        on_time_magnitude <= magnitude;
        centre_real       <= sum_real;
        centre_imag       <= sum_imag;
      end
      if (sum_offset == OFFSET_LATE) begin
        late_magnitude <= magnitude;
      end
    end
  end

  // Mp is below 2^32 by construction, so PEAK takes it unclamped
  always_ff @(posedge io_clock) begin
    if (io_reset) begin
      loop_peak <= '0;
    end else if (window_done) begin
      loop_peak <= peak_magnitude;
    end
  end

endmodule
