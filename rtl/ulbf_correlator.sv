// ============================================================================
// ulbf_correlator.sv : cyclic-prefix correlator and holding bank
// ============================================================================

module ulbf_correlator
  import ulbf_pkg::*;
(
  input  logic                         trk_clock,
  input  logic                         trk_reset,
  input  logic [ULBF_BEAMS-1:0]        beam_clock,

  // Derotated sample and its tags
  input  logic                         sample_valid,
  input  logic                         sample_start,
  input  logic [1:0]                   sample_beam,
  input  logic [31:0]                  sample,
  input  logic                         sample_window,
  input  logic [5:0]                   sample_offset,
  input  logic                         sample_skip,
  input  logic                         sample_halve,
  input  logic                         frame_end,

  // Holding bank
  output logic                         corr_toggle,
  output logic [ULBF_BEAMS-1:0]        corr_valid,
  output logic [ULBF_BEAMS-1:0]        corr_start,
  output logic [ULBF_BEAMS-1:0]        corr_window,
  output logic [ULBF_BEAMS-1:0][5:0]   corr_offset,
  output logic [ULBF_BEAMS-1:0][CORR_BITS-1:0] corr_real,
  output logic [ULBF_BEAMS-1:0][CORR_BITS-1:0] corr_imag
);

  localparam int NB = ULBF_BEAMS;

  localparam logic [9:0] PREFIX_COUNT = 10'(PREFIX_SHORT);
  localparam logic [6:0] LAG_ADDRESS  = 7'(128 - PREFIX_SHORT);

  // Per-beam state, gated
  logic [NB-1:0][9:0]           count;
  logic [NB-1:0]                wrapped;
  logic [NB-1:0][31:0]          write_buffer;
  logic [NB-1:0][31:0]          upper;
  logic [NB-1:0][CORR_BITS-1:0] sum_real;
  logic [NB-1:0][CORR_BITS-1:0] sum_imag;

  // Macro ports
  logic [NB-1:0][1:0]           delay_enable;
  logic                         delay_write;
  logic [7:0]                   delay_address;
  logic [63:0]                  delay_write_data;
  logic [NB-1:0][1:0][63:0]     delay_read_data;
  logic [NB-1:0]                products_enable;
  logic [NB-1:0]                products_write;
  logic [NB-1:0][6:0]           products_address;
  logic [63:0]                  products_write_data;
  logic [NB-1:0][63:0]          products_read_data;

  // ==========================================================================
  // Stage 0: delay-line access
  // ==========================================================================

  // An even sample reads the word that holds z[n-1024] and z[n-1023]. The odd
  // sample after it writes {z[n], z[n-1]} into the same word.

  logic [9:0]  count_0;
  logic        wrapped_0;
  logic [31:0] write_buffer_0;
  logic        odd_0;
  logic        full_products_0;

  always_comb begin
    count_0        = '0;
    wrapped_0      = 1'b0;
    write_buffer_0 = '0;
    for (int b = 0; b < NB; b++) begin
      if (sample_beam == 2'(b)) begin
        count_0        = count[b];
        wrapped_0      = wrapped[b];
        write_buffer_0 = write_buffer[b];
      end
    end
  end

  assign odd_0           = count_0[0];
  assign full_products_0 = wrapped_0 || count_0 >= PREFIX_COUNT;

  assign delay_write      = odd_0;
  assign delay_address    = count_0[8:1];
  assign delay_write_data = {sample, write_buffer_0};

  for (genvar b = 0; b < NB; b++) begin : g_delay_enable
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign delay_enable[b][half] = sample_valid
                                  && sample_beam == 2'(b)
                                  && count_0[9] == 1'(half)
                                  && (odd_0 || wrapped_0);
    end
  end

  logic        valid_1;
  logic        start_1;
  logic        frame_end_1;
  logic [1:0]  beam_1;
  logic [31:0] sample_1;
  logic        window_1;
  logic [5:0]  offset_1;
  logic        skip_1;
  logic        halve_1;
  logic        odd_1;
  logic        half_1;
  logic [6:0]  address_1;
  logic        full_delay_1;
  logic        full_products_1;

  always_ff @(posedge trk_clock) begin
    if (trk_reset) begin
      valid_1     <= 1'b0;
      start_1     <= 1'b0;
      frame_end_1 <= 1'b0;
    end else begin
      valid_1     <= sample_valid;
      start_1     <= sample_start;
      frame_end_1 <= frame_end;
    end
  end

  always_ff @(posedge trk_clock) begin
    beam_1          <= sample_beam;
    sample_1        <= sample;
    window_1        <= sample_window;
    offset_1        <= sample_offset;
    skip_1          <= sample_skip;
    halve_1         <= sample_halve;
    odd_1           <= odd_0;
    half_1          <= count_0[9];
    address_1       <= count_0[6:0];
    full_delay_1    <= wrapped_0;
    full_products_1 <= full_products_0;
  end

  // ==========================================================================
  // Stage 1: delayed sample
  // ==========================================================================

  logic [NB-1:0][63:0] beam_word_1;
  logic [NB-1:0][31:0] beam_lower_1;
  logic [31:0]         read_word_1;
  logic [31:0]         upper_1;
  logic [31:0]         delayed_1;
  logic [31:0]         halved_1;
  logic                keep_1;

  for (genvar b = 0; b < NB; b++) begin : g_read_word
    assign beam_word_1[b]  = half_1 ? delay_read_data[b][1] : delay_read_data[b][0];
    assign beam_lower_1[b] = beam_word_1[b][31:0];
  end

  always_comb begin
    read_word_1 = '0;
    upper_1     = '0;
    for (int b = 0; b < NB; b++) begin
      if (beam_1 == 2'(b)) begin
        read_word_1 = beam_lower_1[b];
        upper_1     = upper[b];
      end
    end
  end

  // The select is known in every valid cycle, so a macro word that is still
  // unknown after reset never passes the product.
  assign delayed_1 = odd_1 ? upper_1 : read_word_1;
  assign keep_1    = full_delay_1 && !skip_1;

  // Halved delayed sample, each component on its own sign
  assign halved_1 = {delayed_1[31], delayed_1[31:17], delayed_1[15], delayed_1[15:1]};

  logic        valid_2;
  logic        start_2;
  logic        frame_end_2;
  logic [1:0]  beam_2;
  logic [31:0] sample_2;
  logic [31:0] delayed_2;
  logic        window_2;
  logic [5:0]  offset_2;
  logic        full_products_2;
  logic [6:0]  address_2;

  always_ff @(posedge trk_clock) begin
    if (trk_reset) begin
      valid_2     <= 1'b0;
      start_2     <= 1'b0;
      frame_end_2 <= 1'b0;
    end else begin
      valid_2     <= valid_1;
      start_2     <= start_1;
      frame_end_2 <= frame_end_1;
    end
  end

  always_ff @(posedge trk_clock) begin
    beam_2          <= beam_1;
    sample_2        <= sample_1;
    delayed_2       <= !keep_1 ? 32'd0 : halve_1 ? halved_1 : delayed_1;
    window_2        <= window_1;
    offset_2        <= offset_1;
    full_products_2 <= full_products_1;
    address_2       <= address_1;
  end

  // ==========================================================================
  // Stage 2: conjugate product
  // ==========================================================================

  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic signed [15:0] d_i;
  logic signed [15:0] d_q;
  logic signed [32:0] product_real_2;
  logic signed [32:0] product_imag_2;

  assign z_i = sample_2[15:0];
  assign z_q = sample_2[31:16];
  assign d_i = delayed_2[15:0];
  assign d_q = delayed_2[31:16];

  assign product_real_2 = 33'(z_i) * 33'(d_i) + 33'(z_q) * 33'(d_q) + 33'sd1;
  assign product_imag_2 = 33'(z_q) * 33'(d_i) - 33'(z_i) * 33'(d_q) + 33'sd1;

  // p[n-72], read in stage 1, goes straight from the macro into a register,
  // because the macros lie at the core edge away from the tracker.
  logic [63:0] old_word_2;

  always_comb begin
    old_word_2 = '0;
    for (int b = 0; b < NB; b++) begin
      if (beam_2 == 2'(b)) begin
        old_word_2 = products_read_data[b];
      end
    end
  end

  logic        valid_3;
  logic        start_3;
  logic        frame_end_3;
  logic [1:0]  beam_3;
  logic        window_3;
  logic [5:0]  offset_3;
  logic [6:0]  address_3;
  logic signed [32:0] product_real_3;
  logic signed [32:0] product_imag_3;
  logic signed [31:0] old_real_3;
  logic signed [31:0] old_imag_3;

  always_ff @(posedge trk_clock) begin
    if (trk_reset) begin
      valid_3     <= 1'b0;
      start_3     <= 1'b0;
      frame_end_3 <= 1'b0;
    end else begin
      valid_3     <= valid_2;
      start_3     <= start_2;
      frame_end_3 <= frame_end_2;
    end
  end

  always_ff @(posedge trk_clock) begin
    beam_3          <= beam_2;
    window_3        <= window_2;
    offset_3        <= offset_2;
    address_3       <= address_2;
    product_real_3  <= product_real_2;
    product_imag_3  <= product_imag_2;
    old_real_3      <= full_products_2 ? old_word_2[31:0] : 32'd0;
    old_imag_3      <= full_products_2 ? old_word_2[63:32] : 32'd0;
  end

  // ==========================================================================
  // Stage 3: running sum over the prefix
  // ==========================================================================

  // p[n-72] is read in stage 1 and p[n] is written in stage 3, and a beam's
  // samples are five cycles apart, so its products macro never sees both in
  // one cycle.

  logic signed [31:0] new_real;
  logic signed [31:0] new_imag;
  logic [CORR_BITS-1:0] sum_real_3;
  logic [CORR_BITS-1:0] sum_imag_3;
  logic [CORR_BITS-1:0] next_real;
  logic [CORR_BITS-1:0] next_imag;

  assign new_real = 32'(product_real_3 >>> 1);
  assign new_imag = 32'(product_imag_3 >>> 1);

  always_comb begin
    sum_real_3 = '0;
    sum_imag_3 = '0;
    for (int b = 0; b < NB; b++) begin
      if (beam_3 == 2'(b)) begin
        sum_real_3 = sum_real[b];
        sum_imag_3 = sum_imag[b];
      end
    end
  end

  assign next_real = sum_real_3 + CORR_BITS'(new_real) - CORR_BITS'(old_real_3);
  assign next_imag = sum_imag_3 + CORR_BITS'(new_imag) - CORR_BITS'(old_imag_3);

  assign products_write_data = {new_imag, new_real};

  for (genvar b = 0; b < NB; b++) begin : g_products_port
    logic read_now;
    logic write_now;

    assign read_now  = valid_1 && full_products_1 && beam_1 == 2'(b);
    assign write_now = valid_3 && beam_3 == 2'(b);

    assign products_enable[b]  = read_now || write_now;
    assign products_write[b]   = write_now;
    assign products_address[b] = write_now ? address_3 : address_1 + LAG_ADDRESS;
  end

  // ==========================================================================
  // Per-beam state
  // ==========================================================================

  for (genvar b = 0; b < NB; b++) begin : g_beam

    logic                 take_0;
    logic                 take_1;
    logic                 take_3;
    logic [9:0]           count_q;
    logic                 wrapped_q;
    logic [31:0]          write_buffer_q;
    logic [31:0]          upper_q;
    logic [CORR_BITS-1:0] sum_real_q;
    logic [CORR_BITS-1:0] sum_imag_q;

    assign take_0 = sample_valid && sample_beam == 2'(b);
    assign take_1 = valid_1 && beam_1 == 2'(b);
    assign take_3 = valid_3 && beam_3 == 2'(b);

    // Fill count
    always_ff @(posedge beam_clock[b]) begin
      if (trk_reset || (sample_start && sample_beam == 2'(b))) begin
        count_q   <= '0;
        wrapped_q <= 1'b0;
      end else if (take_0) begin
        count_q <= count_q + 10'd1;
        if (&count_q) begin
          wrapped_q <= 1'b1;
        end
      end
    end

    // Even sample waiting for its pair
    always_ff @(posedge beam_clock[b]) begin
      if (take_0 && !count_q[0]) begin
        write_buffer_q <= sample;
      end
    end

    // Upper half of the word read at the even sample
    always_ff @(posedge beam_clock[b]) begin
      if (take_1 && !odd_1 && full_delay_1) begin
        upper_q <= beam_word_1[b][63:32];
      end
    end

    // Running sum
    always_ff @(posedge beam_clock[b]) begin
      if (trk_reset || (start_3 && beam_3 == 2'(b))) begin
        sum_real_q <= '0;
        sum_imag_q <= '0;
      end else if (take_3) begin
        sum_real_q <= next_real;
        sum_imag_q <= next_imag;
      end
    end

    assign count[b]        = count_q;
    assign wrapped[b]      = wrapped_q;
    assign write_buffer[b] = write_buffer_q;
    assign upper[b]        = upper_q;
    assign sum_real[b]     = sum_real_q;
    assign sum_imag[b]     = sum_imag_q;

  end

  // ==========================================================================
  // Holding bank
  // ==========================================================================

  logic [NB-1:0]      pending_valid;
  logic [NB-1:0]      pending_start;
  logic [NB-1:0]      pending_window;
  logic [NB-1:0][5:0] pending_offset;

  for (genvar b = 0; b < NB; b++) begin : g_pending

    logic       valid_q;
    logic       start_q;
    logic       window_q;
    logic [5:0] offset_q;

    always_ff @(posedge trk_clock) begin
      if (trk_reset || frame_end_3) begin
        valid_q  <= 1'b0;
        start_q  <= 1'b0;
        window_q <= 1'b0;
        offset_q <= '0;
      end else if (valid_3 && beam_3 == 2'(b)) begin
        valid_q  <= 1'b1;
        window_q <= window_3;
        offset_q <= offset_3;
      end else if (start_3 && beam_3 == 2'(b)) begin
        start_q <= 1'b1;
      end
    end

    assign pending_valid[b]  = valid_q;
    assign pending_start[b]  = start_q;
    assign pending_window[b] = window_q;
    assign pending_offset[b] = offset_q;

  end

  always_ff @(posedge trk_clock) begin
    if (trk_reset) begin
      corr_toggle <= 1'b0;
      corr_valid  <= '0;
      corr_start  <= '0;
      corr_window <= '0;
      corr_offset <= '0;
    end else if (frame_end_3) begin
      corr_toggle <= !corr_toggle;
      corr_valid  <= pending_valid;
      corr_start  <= pending_start;
      corr_window <= pending_window;
      corr_offset <= pending_offset;
    end
  end

  // The sums are cleared by reset, so the bank is known from its first load
  always_ff @(posedge trk_clock) begin
    if (frame_end_3) begin
      corr_real <= sum_real;
      corr_imag <= sum_imag;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  ulbf_sram_256x64 u_sram_delay0_0 (
    .clock        (trk_clock),
    .chip_enable  (delay_enable[0][0]),
    .write_enable (delay_write),
    .address      (delay_address),
    .write_data   (delay_write_data),
    .read_data    (delay_read_data[0][0])
  );

  ulbf_sram_256x64 u_sram_delay0_1 (
    .clock        (trk_clock),
    .chip_enable  (delay_enable[0][1]),
    .write_enable (delay_write),
    .address      (delay_address),
    .write_data   (delay_write_data),
    .read_data    (delay_read_data[0][1])
  );

  ulbf_sram_128x64 u_sram_products0 (
    .clock        (trk_clock),
    .chip_enable  (products_enable[0]),
    .write_enable (products_write[0]),
    .address      (products_address[0]),
    .write_data   (products_write_data),
    .read_data    (products_read_data[0])
  );

  ulbf_sram_256x64 u_sram_delay1_0 (
    .clock        (trk_clock),
    .chip_enable  (delay_enable[1][0]),
    .write_enable (delay_write),
    .address      (delay_address),
    .write_data   (delay_write_data),
    .read_data    (delay_read_data[1][0])
  );

  ulbf_sram_256x64 u_sram_delay1_1 (
    .clock        (trk_clock),
    .chip_enable  (delay_enable[1][1]),
    .write_enable (delay_write),
    .address      (delay_address),
    .write_data   (delay_write_data),
    .read_data    (delay_read_data[1][1])
  );

  ulbf_sram_128x64 u_sram_products1 (
    .clock        (trk_clock),
    .chip_enable  (products_enable[1]),
    .write_enable (products_write[1]),
    .address      (products_address[1]),
    .write_data   (products_write_data),
    .read_data    (products_read_data[1])
  );

  ulbf_sram_256x64 u_sram_delay2_0 (
    .clock        (trk_clock),
    .chip_enable  (delay_enable[2][0]),
    .write_enable (delay_write),
    .address      (delay_address),
    .write_data   (delay_write_data),
    .read_data    (delay_read_data[2][0])
  );

  ulbf_sram_256x64 u_sram_delay2_1 (
    .clock        (trk_clock),
    .chip_enable  (delay_enable[2][1]),
    .write_enable (delay_write),
    .address      (delay_address),
    .write_data   (delay_write_data),
    .read_data    (delay_read_data[2][1])
  );

  ulbf_sram_128x64 u_sram_products2 (
    .clock        (trk_clock),
    .chip_enable  (products_enable[2]),
    .write_enable (products_write[2]),
    .address      (products_address[2]),
    .write_data   (products_write_data),
    .read_data    (products_read_data[2])
  );

  if (NB > 3) begin : g_beam3_macros

    ulbf_sram_256x64 u_sram_delay3_0 (
      .clock        (trk_clock),
      .chip_enable  (delay_enable[3][0]),
      .write_enable (delay_write),
      .address      (delay_address),
      .write_data   (delay_write_data),
      .read_data    (delay_read_data[3][0])
    );

    ulbf_sram_256x64 u_sram_delay3_1 (
      .clock        (trk_clock),
      .chip_enable  (delay_enable[3][1]),
      .write_enable (delay_write),
      .address      (delay_address),
      .write_data   (delay_write_data),
      .read_data    (delay_read_data[3][1])
    );

    ulbf_sram_128x64 u_sram_products3 (
      .clock        (trk_clock),
      .chip_enable  (products_enable[3]),
      .write_enable (products_write[3]),
      .address      (products_address[3]),
      .write_data   (products_write_data),
      .read_data    (products_read_data[3])
    );

  end

endmodule
