// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS       = 8;
  localparam real SCAN_PERIOD  = 10.0;
  localparam int  SETTLE_NS    = 20;
  localparam int  MARGIN       = 64;
  localparam int  PATTERN_BITS = 128;
  localparam int  SEARCH_BITS  = 256;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         scan_clk    = 1'b0;
  logic         test_mode   = 1'b1;
  logic         scan_en     = 1'b1;
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic [7:0]   scan_in     = '0;
  wire  [7:0]   scan_out;

  wire          div_phase;
  wire          ant_tready;
  wire          sc_ready;
  wire          beam_tvalid;
  wire  [63:0]  beam_tdata;
  wire  [1:0]   beam_tuser;
  wire          beam_tlast;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  // Functional clocks stay low. In test mode every clock mux selects scan_clk.
  ulbf dut (
    .clk_dfe     (1'b0),
    .div_sync    (1'b0),
    .div_phase   (div_phase),
    .rst_n       (rst_n),
    .pclk        (1'b0),
    .presetn     (presetn),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ant_tvalid  (1'b0),
    .ant_tready  (ant_tready),
    .ant_tdata   (160'b0),
    .ant_tuser   (2'b0),
    .sc_valid    (1'b0),
    .sc_ready    (sc_ready),
    .sc_beam     (2'b0),
    .sc_set      (4'b0),
    .beam_tvalid (beam_tvalid),
    .beam_tready (1'b0),
    .beam_tdata  (beam_tdata),
    .beam_tuser  (beam_tuser),
    .beam_tlast  (beam_tlast),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'b0),
    .apb_pwdata  (32'b0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Chain table
  // ==========================================================================

  // The runner passes each chain's length, inversion and clock from the
  // chain order file (+length3=1490 +inverting3=0 +clock3=clk_trk).
  int    length    [CHAINS];
  int    inverting [CHAINS];
  string clock     [CHAINS];
  bit    listed    [CHAINS];

  int longest;
  int fill_cycles;
  int total_cycles;

  task automatic read_chains();
    string key;
    int    number;
    string name;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      listed[c]    = 1'b1;
      length[c]    = 0;
      inverting[c] = 0;
      clock[c]     = "none";

      key = $sformatf("length%0d=%%d", c);
      if ($value$plusargs(key, number) && number > 0) begin
        length[c] = number;
      end else begin
        listed[c] = 1'b0;
      end

      key = $sformatf("inverting%0d=%%d", c);
      if ($value$plusargs(key, number)) begin
        inverting[c] = number;
      end else begin
        listed[c] = 1'b0;
      end

      key = $sformatf("clock%0d=%%s", c);
      if ($value$plusargs(key, name)) begin
        clock[c] = name;
      end

      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    fill_cycles  = longest + MARGIN;
    total_cycles = 2 * fill_cycles + 2 * PATTERN_BITS;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The stream is a pseudo-random fill, then 0011 and alternating bits,
  // then a second pseudo-random fill that carries them out. Each chain has
  // its own seed and pattern phase, so a connection between two chains is
  // seen as well as a broken one.
  logic [CHAINS-1:0] driven  [];
  logic [CHAINS-1:0] sampled [];

  function automatic bit [30:0] prbs31_step(bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  task automatic build_streams();
    bit [30:0]         state [CHAINS];
    int                offset;
    logic [CHAINS-1:0] word;
    driven  = new[total_cycles];
    sampled = new[total_cycles];
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 31'h2545_F491 ^ 31'(32'h0101_0101 * (c + 1));
    end
    for (int t = 0; t < total_cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = prbs31_step(state[c]);
        offset   = t - fill_cycles + c;
        if (t < fill_cycles || t >= fill_cycles + 2 * PATTERN_BITS) begin
          word[c] = state[c][0];
        end else if (t < fill_cycles + PATTERN_BITS) begin
          word[c] = offset[1];
        end else begin
          word[c] = offset[0];
        end
      end
      driven[t] = word;
    end
  endtask

  // Inputs change and outputs are read in the middle of the low phase,
  // away from the rising edge that shifts the chains
  task automatic shift_all();
    for (int t = 0; t < total_cycles; t++) begin
      #(SCAN_PERIOD / 4);
      sampled[t] = scan_out;
      scan_in    = driven[t];
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Output bit t of a chain of length L is input bit t - L, inverted when
  // the chain inverts. Each count also notes its first wrong cycle.
  int first_wrong;

  function automatic int count_wrong(int c, int lag, int parity, int first, int last);
    int                wrong;
    logic [CHAINS-1:0] output_word;
    logic [CHAINS-1:0] input_word;
    wrong = 0;
    first_wrong = -1;
    for (int t = first; t < last; t++) begin
      output_word = sampled[t];
      input_word  = driven[t - lag];
      if (output_word[c] !== (input_word[c] ^ parity[0])) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = t;
        end
      end
    end
    return wrong;
  endfunction

  // A failed chain is searched for the length and inversion that its output
  // does show, over the first bits that leave it
  function automatic string measure(int c);
    for (int lag = 1; lag < total_cycles - SEARCH_BITS; lag++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (count_wrong(c, lag, parity, lag, lag + SEARCH_BITS) == 0) begin
          return $sformatf("output follows length %0d inverting %0d", lag, parity);
        end
      end
    end
    return "output follows no length";
  endfunction

  int failures;
  int flops;

  task automatic check_chain(int c);
    int    wrong;
    int    first;
    int    pattern_wrong;
    int    pattern_first;
    int    pattern_last;
    string line;

    line = $sformatf("chain %0d  length %5d  inverting %0d  %-8s", c, length[c], inverting[c], clock[c]);
    if (!listed[c]) begin
      $display("%s  FAIL  not in the chain order file", line);
      failures++;
      return;
    end
    flops += length[c];

    wrong = count_wrong(c, length[c], inverting[c], length[c], total_cycles);
    first = first_wrong;
    if (wrong == 0) begin
      $display("%s  PASS", line);
      return;
    end

    pattern_first = length[c] + fill_cycles;
    pattern_last  = pattern_first + 2 * PATTERN_BITS;
    pattern_wrong = count_wrong(c, length[c], inverting[c], pattern_first, pattern_last);
    $display("%s  FAIL  %0d random and %0d pattern bits wrong, first at cycle %0d, %s",
             line, wrong - pattern_wrong, pattern_wrong, first, measure(c));
    failures++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets are held through the shift. Only the reset synchronizers
  // use them asynchronously, and they are not on any chain.
  initial begin
    read_chains();
    build_streams();
    #(SETTLE_NS);
    shift_all();

    failures = 0;
    flops    = 0;
    for (int c = CHAINS - 1; c >= 0; c--) begin
      check_chain(c);
    end

    if (failures == 0) begin
      $display("PASS scan-shift: %0d chains, %0d flops, %0d scan_clk cycles", CHAINS, flops, total_cycles);
    end else begin
      $display("FAIL scan-shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $finish;
  end

endmodule
