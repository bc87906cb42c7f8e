// ============================================================================
// fourstate_netlist_tb.sv : divided-clock alignment on the routed netlist
// ============================================================================

`timescale 1ns/100fs

module fourstate_netlist_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  // Clock periods in ns
  localparam real DFE_PERIOD  = 0.8138;
  localparam real PCLK_PERIOD = 10.0;

  // Reset sequence at the minimum lengths of the specification
  localparam int RESET_CYCLES = 64;
  localparam int SYNC_CYCLE   = 24;
  localparam int PRESET_PCLK  = 4;

  // Pulses after the release, one at each phase that disagrees with the
  // running divider. The early reset copy, which enables the divider load,
  // ends 4 clk_dfe cycles after rst_n rises.
  localparam int LATE_PULSE_START   = 16;
  localparam int LATE_PULSE_SPACING = 16;
  localparam int LATE_PULSES        = 3;
  localparam int RUN_CYCLES         = 160;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_dfe     = 1'b0;
  logic         pclk        = 1'b0;
  logic         scan_clk    = 1'b0;
  logic         div_sync    = 1'b0;
  logic         div_phase;
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  logic         ant_tready;
  logic         sc_ready;
  logic         beam_tvalid;
  logic [63:0]  beam_tdata;
  logic [1:0]   beam_tuser;
  logic         beam_tlast;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  ulbf dut (
    .clk_dfe     (clk_dfe),
    .div_sync    (div_sync),
    .div_phase   (div_phase),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ant_tvalid  (1'b0),
    .ant_tready  (ant_tready),
    .ant_tdata   (160'd0),
    .ant_tuser   (2'd0),
    .sc_valid    (1'b0),
    .sc_ready    (sc_ready),
    .sc_beam     (2'd0),
    .sc_set      (4'd0),
    .beam_tvalid (beam_tvalid),
    .beam_tready (1'b1),
    .beam_tdata  (beam_tdata),
    .beam_tuser  (beam_tuser),
    .beam_tlast  (beam_tlast),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  always #(DFE_PERIOD / 2.0) clk_dfe = ~clk_dfe;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // ==========================================================================
  // Probes
  // ==========================================================================

  // Clock-mux outputs, the roots of the divided trees
  wire trk_clock = dut.trk_clock;
  wire io_clock  = dut.io_clock;

  // Leaf nets of the ungated clk_trk and clk_io trees (trk_leaves,
  // io_leaves), listed from the netlist by the run script
  `include "fourstate_netlist_leaves.svh"

  localparam int TRK_LEAVES = $bits(trk_leaves);
  localparam int IO_LEAVES  = $bits(io_leaves);

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.4f ns: %s", $realtime, message);
    end
  endfunction

  // ==========================================================================
  // Edges
  // ==========================================================================

  int      dfe_edge      = 0;
  realtime dfe_rise_time = -1.0;
  realtime trk_rise_time = -1.0;
  realtime io_rise_time  = -1.0;
  realtime trk_last_rise = -1.0;
  realtime io_last_rise  = -1.0;
  int      trk_rises     = 0;
  int      io_rises      = 0;
  int      io_aligned    = 0;

  always @(posedge clk_dfe) begin
    dfe_edge++;
    dfe_rise_time = $realtime;
  end

  always @(posedge trk_clock) begin
    trk_rises++;
    trk_rise_time = $realtime;
  end

  always @(posedge io_clock) begin
    io_rises++;
    io_rise_time = $realtime;
  end

  // Rises counted over all leaves in one cycle
  int trk_leaf_rises = 0;
  int io_leaf_rises  = 0;

  for (genvar i = 0; i < TRK_LEAVES; i++) begin : g_trk_leaf
    always @(posedge trk_leaves[i]) trk_leaf_rises++;
  end

  for (genvar i = 0; i < IO_LEAVES; i++) begin : g_io_leaf
    always @(posedge io_leaves[i]) io_leaf_rises++;
  end

  // Times of the first and last change of any divided clock net in a cycle
  realtime change_first = -1.0;
  realtime change_last  = -1.0;

  always @(trk_clock or io_clock or trk_leaves or io_leaves) begin
    if (change_first < 0.0) change_first = $realtime;
    change_last = $realtime;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // first_io is the clk_dfe edge after the one that samples div_sync. The
  // divider's phase is judged against it for the rest of the run.
  int      first_io        = -1;
  realtime pulse_time      = 0.0;
  bit      started_unknown = 1'b0;
  int      late_pulses     = 0;

  task automatic pulse_div_sync();
    div_sync   = 1'b1;
    pulse_time = $realtime;
    @(negedge clk_dfe);
    div_sync = 1'b0;
  endtask

  initial begin
    fork
      begin
        repeat (PRESET_PCLK) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (SYNC_CYCLE) @(negedge clk_dfe);
        started_unknown = $isunknown(trk_clock) && $isunknown(io_clock)
                          && $isunknown(trk_leaves) && $isunknown(io_leaves);
        first_io        = dfe_edge + 2;
        pulse_div_sync();
        repeat (RESET_CYCLES - SYNC_CYCLE - 1) @(negedge clk_dfe);
        rst_n = 1'b1;
      end
    join

    // Outside reset a pulse must leave the phase alone. A pulse at offset k
    // would load the divider k clk_dfe cycles after a clk_io rising edge.
    repeat (LATE_PULSE_START) @(negedge clk_dfe);
    for (int offset = 1; offset <= LATE_PULSES; offset++) begin
      while ((dfe_edge + 2 - first_io) % 4 != offset) begin
        @(negedge clk_dfe);
      end
      pulse_div_sync();
      late_pulses++;
      repeat (LATE_PULSE_SPACING) @(negedge clk_dfe);
    end
  end

  // ==========================================================================
  // Check, once per clk_dfe cycle
  // ==========================================================================

  // At a falling edge, m counts the clk_dfe edges since the first clk_io
  // edge. Roots and leaves must hold the levels of the (trk, io) sequence
  // 11, 01, 10, 00, and every change seen since the last falling edge must
  // fall on the clk_dfe rising edge of this cycle, in the same time step.
  int cycles_checked = 0;

  always @(negedge clk_dfe) begin
    int m;
    bit trk_expected;
    bit io_expected;
    bit io_rise_expected;
    bit phase_expected;

    if (first_io >= 0 && dfe_edge >= first_io) begin
      m                = dfe_edge - first_io;
      trk_expected     = m % 2 == 0;
      io_expected      = m % 4 < 2;
      io_rise_expected = m % 4 == 0;
      phase_expected   = (m + 1) % 4 == 0;
      cycles_checked++;

      // Levels
      if (trk_clock !== trk_expected || io_clock !== io_expected) begin
        fail($sformatf("clk_dfe edge %0d after alignment: clk_trk %b clk_io %b, expected %b %b",
                       m, trk_clock, io_clock, trk_expected, io_expected));
      end
      if (trk_leaves !== {TRK_LEAVES{trk_expected}}) begin
        fail($sformatf("clk_dfe edge %0d after alignment: %0d of %0d clk_trk leaves not at %b",
                       m, count_other(trk_leaves, TRK_LEAVES, trk_expected), TRK_LEAVES, trk_expected));
      end
      if (io_leaves !== {IO_LEAVES{io_expected}}) begin
        fail($sformatf("clk_dfe edge %0d after alignment: %0d of %0d clk_io leaves not at %b",
                       m, count_other(io_leaves, IO_LEAVES, io_expected), IO_LEAVES, io_expected));
      end

      // Edges on this cycle's clk_dfe rising edge only
      if (change_first >= 0.0 && (change_first != dfe_rise_time || change_last != dfe_rise_time)) begin
        fail($sformatf("divided clock nets changed from %0.4f to %0.4f ns, clk_dfe rose at %0.4f ns",
                       change_first, change_last, dfe_rise_time));
      end

      // clk_trk rises
      if (trk_rises != 32'(trk_expected)) begin
        fail($sformatf("clk_trk rose %0d times in clk_dfe cycle %0d, expected %0d", trk_rises, m,
                       trk_expected));
      end else if (trk_expected && trk_rise_time != dfe_rise_time) begin
        fail($sformatf("clk_trk rose at %0.4f ns, clk_dfe at %0.4f ns", trk_rise_time, dfe_rise_time));
      end
      if (trk_leaf_rises != (trk_expected ? TRK_LEAVES : 0)) begin
        fail($sformatf("%0d clk_trk leaf rises in clk_dfe cycle %0d, expected %0d", trk_leaf_rises, m,
                       trk_expected ? TRK_LEAVES : 0));
      end

      // clk_io rises
      if (io_rises != 32'(io_rise_expected)) begin
        fail($sformatf("clk_io rose %0d times in clk_dfe cycle %0d, expected %0d", io_rises, m,
                       io_rise_expected));
      end else if (io_rises == 1) begin
        if (io_rise_time != dfe_rise_time || io_rise_time != trk_rise_time) begin
          fail($sformatf("clk_io rose at %0.4f ns, clk_trk at %0.4f ns, clk_dfe at %0.4f ns",
                         io_rise_time, trk_rise_time, dfe_rise_time));
        end else begin
          io_aligned++;
        end
      end
      if (io_leaf_rises != (io_rise_expected ? IO_LEAVES : 0)) begin
        fail($sformatf("%0d clk_io leaf rises in clk_dfe cycle %0d, expected %0d", io_leaf_rises, m,
                       io_rise_expected ? IO_LEAVES : 0));
      end

      // Periods between rises, 2 and 4 clk_dfe cycles
      if (trk_rises == 1) begin
        if (trk_last_rise >= 0.0 && !close(trk_rise_time - trk_last_rise, 2.0 * DFE_PERIOD)) begin
          fail($sformatf("clk_trk period %0.4f ns", trk_rise_time - trk_last_rise));
        end
        trk_last_rise = trk_rise_time;
      end
      if (io_rises == 1) begin
        if (io_last_rise >= 0.0 && !close(io_rise_time - io_last_rise, 4.0 * DFE_PERIOD)) begin
          fail($sformatf("clk_io period %0.4f ns", io_rise_time - io_last_rise));
        end
        io_last_rise = io_rise_time;
      end

      // The port, not an internal net
      if (div_phase !== phase_expected) begin
        fail($sformatf("div_phase is %b in clk_dfe cycle %0d, expected %b", div_phase, m,
                       phase_expected));
      end

      if (m == 0 && dfe_rise_time - pulse_time > 2.0 * DFE_PERIOD) begin
        fail("first clk_io edge more than two clk_dfe cycles after div_sync");
      end

      if (cycles_checked == RUN_CYCLES) begin
        finish_check();
      end
    end

    trk_rises      = 0;
    io_rises       = 0;
    trk_leaf_rises = 0;
    io_leaf_rises  = 0;
    change_first   = -1.0;
    change_last    = -1.0;
  end

  function automatic bit close(realtime value, realtime target);
    return value > target - 0.001 && value < target + 0.001;
  endfunction

  function automatic int count_other(logic [1023:0] leaves, int width, bit level);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if (leaves[i] !== level) count++;
    end
    return count;
  endfunction

  task automatic finish_check();
    $display("NOTE  divider unknown before div_sync: %s", started_unknown ? "yes" : "no");
    $display("NOTE  leaves checked: %0d clk_trk, %0d clk_io", TRK_LEAVES, IO_LEAVES);
    $display("NOTE  %0d clk_dfe cycles checked from the first clk_io edge, %0d clk_io edges aligned, %0d pulses outside reset",
             cycles_checked, io_aligned, late_pulses);

    // The check counts only if it started from an unknown divider and saw
    // every late pulse
    if (!started_unknown) fail("the divider was known before div_sync");
    if (late_pulses != LATE_PULSES) fail($sformatf("only %0d pulses outside reset", late_pulses));

    if (errors == 0) begin
      $display("PASS fourstate-netlist: clk_trk, clk_io and div_phase aligned to clk_dfe from div_sync for %0d clk_dfe cycles",
               cycles_checked);
    end else begin
      $display("FAIL fourstate-netlist: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
