// ============================================================================
// ulbf_timing_error.sv : early-late timing error with restoring divider
// ============================================================================

module ulbf_timing_error (
  input  logic        io_clock,

  // Sequencing
  input  logic        gather,
  input  logic        measure,
  input  logic        load,
  input  logic        divide,

  // Magnitudes at offsets 0 and +1
  input  logic [31:0] on_time_magnitude,
  input  logic [31:0] late_magnitude,

  output logic [15:0] timing_error
);

  localparam int          STEPS_PER_CYCLE = 2;
  localparam logic [15:0] ERROR_LIMIT     = 16'd1024;

  function automatic logic [5:0] bit_length(input logic [31:0] value);
    bit_length = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Mean and normalising shift
  // --------------------------------------------------------------------------

  logic [32:0] magnitude_sum;
  logic [31:0] mean_q;
  logic [5:0]  mean_length;
  logic [4:0]  shift_q;

  assign magnitude_sum = {1'b0, on_time_magnitude} + {1'b0, late_magnitude};

  always_ff @(posedge io_clock) begin
    if (gather) begin
      mean_q <= 32'(magnitude_sum >> 1);
    end
  end

  assign mean_length = bit_length(mean_q);

  always_ff @(posedge io_clock) begin
    if (measure) begin
      shift_q <= mean_length > 6'd16 ? 5'(mean_length - 6'd16) : 5'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Difference and clamp
  // --------------------------------------------------------------------------

  logic [15:0] divisor;
  logic [31:0] on_time_shifted;
  logic [31:0] late_shifted;
  logic [32:0] late_minus_on_time;
  logic [32:0] on_time_minus_late;
  logic        negative;
  logic [32:0] difference_abs;

  assign divisor         = 16'(mean_q >> shift_q);
  assign on_time_shifted = on_time_magnitude >> shift_q;
  assign late_shifted    = late_magnitude >> shift_q;

  // Both differences are formed at once, so the magnitude costs a mux
  assign late_minus_on_time = {1'b0, late_shifted} - {1'b0, on_time_shifted};
  assign on_time_minus_late = {1'b0, on_time_shifted} - {1'b0, late_shifted};
  assign negative           = late_minus_on_time[32];
  assign difference_abs     = negative ? on_time_minus_late : late_minus_on_time;

  // --------------------------------------------------------------------------
  // Restoring division, two quotient bits a cycle
  // --------------------------------------------------------------------------

  // Sixteen steps give floor(|N| * 2^16 / D). Its top fourteen bits are
  // floor(|N| * 2^14 / D), so eight equal cycles need no partial last step.
  logic [15:0] divisor_q;
  logic [15:0] remainder_q;
  logic [15:0] quotient_q;
  logic        negative_q;
  logic        clamp_q;
  logic        zero_q;
  logic [15:0] remainder_walk;
  logic [15:0] quotient_walk;
  logic [16:0] doubled;

  always_comb begin
    remainder_walk = remainder_q;
    quotient_walk  = quotient_q;
    for (int i = 0; i < STEPS_PER_CYCLE; i++) begin
      doubled = {remainder_walk, 1'b0};
      if (doubled >= {1'b0, divisor_q}) begin
        remainder_walk = 16'(doubled - {1'b0, divisor_q});
        quotient_walk  = {quotient_walk[14:0], 1'b1};
      end else begin
        remainder_walk = doubled[15:0];
        quotient_walk  = {quotient_walk[14:0], 1'b0};
      end
    end
  end

  // |N| >= D means a quotient of at least 16384, which the clamp replaces
  always_ff @(posedge io_clock) begin
    if (load) begin
      divisor_q   <= divisor;
      remainder_q <= difference_abs[15:0];
      negative_q  <= negative;
      clamp_q     <= difference_abs >= {17'd0, divisor};
      zero_q      <= mean_q == '0;
    end else if (divide) begin
      remainder_q <= remainder_walk;
      quotient_q  <= quotient_walk;
    end
  end

  // --------------------------------------------------------------------------
  // Signed, clamped result
  // --------------------------------------------------------------------------

  logic [15:0] error_abs;

  assign error_abs = clamp_q || quotient_q[15:2] > 14'(ERROR_LIMIT) ? ERROR_LIMIT : {2'b00, quotient_q[15:2]};

  always_comb begin
    if (zero_q) begin
      timing_error = '0;
    end else if (negative_q) begin
      timing_error = -error_abs;
    end else begin
      timing_error = error_abs;
    end
  end

endmodule
