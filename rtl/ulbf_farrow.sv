// ============================================================================
// ulbf_farrow.sv : cubic Lagrange resampler, I and Q
// ============================================================================

module ulbf_farrow (
  input  logic        trk_clock,
  input  logic [15:0] mu,
  input  logic [31:0] sample_m2,
  input  logic [31:0] sample_m1,
  input  logic [31:0] sample_0,
  input  logic [31:0] sample_1,
  output logic [31:0] result
);

  // Fraction pipeline
  logic signed [15:0] mu_1;
  logic signed [15:0] mu_2;
  logic signed [15:0] mu_3;

  always_ff @(posedge trk_clock) begin
    mu_1 <= mu;
    mu_2 <= mu_1;
    mu_3 <= mu_2;
  end

  // --------------------------------------------------------------------------
  // One datapath per component, I in the low half
  // --------------------------------------------------------------------------

  // Each Horner step adds its coefficient as c * 2^15 inside the product, so
  // that c + ((m * h) >>> 15) equals ((m * h + c * 2^15) >>> 15) exactly and
  // a stage holds one multiplier tree with a single carry-propagate adder.
  // The input stage starts at the tracker's slot registers, so it forms only
  // short sums. The later coefficients, with their 27-times terms, are added
  // up beside the first product instead. The last step also takes
  // 24 * (xm1 + x0), which leaves the output stage with the constant product
  // alone.

  for (genvar part = 0; part < 2; part++) begin : g_part

    logic signed [15:0] xm2;
    logic signed [15:0] xm1;
    logic signed [15:0] x0;
    logic signed [15:0] x1;

    assign xm2 = sample_m2[16*part +: 16];
    assign xm1 = sample_m1[16*part +: 16];
    assign x0  = sample_0[16*part +: 16];
    assign x1  = sample_1[16*part +: 16];

    // Sample sums
    logic signed [18:0] term_a;
    logic signed [17:0] term_e;
    logic signed [16:0] term_d;
    logic signed [16:0] term_s;

    assign term_a = 19'(x1) - 19'(xm2) + 19'sd3 * 19'(xm1) - 19'sd3 * 19'(x0);
    assign term_e = 18'(xm2) + 18'(x1) - 18'(xm1) - 18'(x0);
    assign term_d = 17'(x0) - 17'(xm1);
    assign term_s = 17'(xm1) + 17'(x0);

    logic signed [18:0] term_a_1;
    logic signed [17:0] term_e_1;
    logic signed [16:0] term_d_1;
    logic signed [16:0] term_s_1;

    always_ff @(posedge trk_clock) begin
      term_a_1 <= term_a;
      term_e_1 <= term_e;
      term_d_1 <= term_d;
      term_s_1 <= term_s;
    end

    // h1 = 3e + ((m * a) >>> 15), with 3e added as 2e + e
    logic signed [34:0] step_1;
    logic signed [21:0] coefficient_2;
    logic signed [21:0] coefficient_3;
    logic signed [19:0] horner_1_2;
    logic signed [21:0] coefficient_2_2;
    logic signed [21:0] coefficient_3_2;

    assign step_1 = 35'(mu_1) * 35'(term_a_1) + (35'(term_e_1) <<< 16) + (35'(term_e_1) <<< 15);

    // 24d - a and 24 (xm1 + x0) - 3e, for the next two steps
    assign coefficient_2 = 22'sd24 * 22'(term_d_1) - 22'(term_a_1);
    assign coefficient_3 = 22'sd24 * 22'(term_s_1) - 22'sd3 * 22'(term_e_1);

    always_ff @(posedge trk_clock) begin
      horner_1_2      <= 20'(step_1 >>> 15);
      coefficient_2_2 <= coefficient_2;
      coefficient_3_2 <= coefficient_3;
    end

    // h2 = 24d - a + ((m * h1) >>> 15)
    logic signed [36:0] step_2;
    logic signed [21:0] horner_2_3;
    logic signed [21:0] coefficient_3_3;

    assign step_2 = 37'(mu_2) * 37'(horner_1_2) + (37'(coefficient_2_2) <<< 15);

    always_ff @(posedge trk_clock) begin
      horner_2_3      <= 22'(step_2 >>> 15);
      coefficient_3_3 <= coefficient_3_2;
    end

    // 24 (xm1 + x0) + h3, with h3 = -3e + ((m * h2) >>> 15)
    logic signed [36:0] step_3;
    logic signed [21:0] horner_3_4;

    assign step_3 = 37'(mu_3) * 37'(horner_2_3) + (37'(coefficient_3_3) <<< 15);

    always_ff @(posedge trk_clock) begin
      horner_3_4 <= 22'(step_3 >>> 15);
    end

    // y = (horner_3_4 * 43691 + 2^20) >>> 21, with 43691 / 2^21 for 1/48
    logic signed [37:0] step_4;
    logic signed [16:0] sum;
    logic [15:0]        y;

    assign step_4 = 38'(horner_3_4) * 38'sd43691 + 38'sd1048576;
    assign sum    = 17'(step_4 >>> 21);

    always_ff @(posedge trk_clock) begin
      if (sum > 17'sd32767) begin
        y <= 16'h7FFF;
      end else if (sum < -17'sd32768) begin
        y <= 16'h8000;
      end else begin
        y <= sum[15:0];
      end
    end

    assign result[16*part +: 16] = y;

  end

endmodule
