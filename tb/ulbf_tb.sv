// ============================================================================
// ulbf_tb.sv : self-checking top-level testbench of the beam combiner
// ============================================================================

`timescale 1ns/1ps

module ulbf_tb;

  import ulbf_pkg::*;
  import ulbf_tb_pkg::*;

  localparam int NB = ULBF_BEAMS;

  // Bench limits, not from the specification
  localparam int    APB_TIMEOUT_PCLK      = 200;
  localparam int    READY_RELEASE_CYCLES  = 12;
  localparam int    BEAM_CLEAR_CYCLES     = 16;
  localparam int    DRAIN_IDLE_IO_CYCLES  = 400;
  localparam int    SWAP_BOUND_CYCLES     = 40;
  localparam int    START_TAKEN_CYCLES    = 20;   // a mark into an empty FIFO is taken within 17
  localparam int    PAUSE_PERIODS         = 10;
  localparam int    PAUSE_TRIALS          = 16;
  localparam int    SETUP_TRIALS          = 6;
  localparam int    FLUSH_TRIALS          = 8;
  localparam int    RACE_TRIALS           = 30;
  localparam int    RACE_SAMPLES          = 64;
  localparam int    MATCH_LOOKAHEAD       = 256;
  localparam int    BUFFER_SLOTS          = 5;
  localparam int    PORT_HELD_BEATS       = 3;
  localparam int    TEST_MODE_RELEASE     = 16;
  localparam int    TEST_MODE_WATCH       = 200;
  localparam real   PCLK_HALF_NS          = 5.0;
  localparam real   SCAN_HALF_NS          = 5.0;
  localparam real   BRIDGE_SYNC_NS        = 40.0;
  localparam real   BRIDGE_RELEASE_NS     = 30.0;
  localparam real   COMPLETION_BOUND_NS   = 81.4;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real         period_ns = 0.8138;
  real         sample_ns = 8.138;
  int unsigned seed      = 1;
  string       test_name = "workload";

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

  logic         ant_tvalid  = 1'b0;
  logic         ant_tready;
  logic [159:0] ant_tdata   = '0;
  logic [1:0]   ant_tuser   = '0;

  logic         sc_valid    = 1'b0;
  logic         sc_ready;
  logic [1:0]   sc_beam     = '0;
  logic [3:0]   sc_set      = '0;

  logic         beam_tvalid;
  logic         beam_tready = 1'b1;
  logic [63:0]  beam_tdata;
  logic [1:0]   beam_tuser;
  logic         beam_tlast;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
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
    .ant_tvalid  (ant_tvalid),
    .ant_tready  (ant_tready),
    .ant_tdata   (ant_tdata),
    .ant_tuser   (ant_tuser),
    .sc_valid    (sc_valid),
    .sc_ready    (sc_ready),
    .sc_beam     (sc_beam),
    .sc_set      (sc_set),
    .beam_tvalid (beam_tvalid),
    .beam_tready (beam_tready),
    .beam_tdata  (beam_tdata),
    .beam_tuser  (beam_tuser),
    .beam_tlast  (beam_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Errors and report
  // ==========================================================================

  int errors        = 0;
  int beats_checked = 0;
  int samples_sent  = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 400) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  at %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clock phase reference
  // ==========================================================================

  // The bench keeps its own copy of the divider phase from the div_sync rule
  // and judges div_phase against it, so a wrong div_phase cannot move the
  // bench's idea of the clk_io edges.
  int  dfe_edge         = 0;
  bit  io_known         = 1'b0;
  int  io_until         = 0;
  bit  io_rise_edge     = 1'b0;
  bit  align_armed      = 1'b0;
  int  phase_check_from = 0;
  int  io_cycle         = 0;

  always @(posedge clk_dfe) begin
    dfe_edge++;
    io_rise_edge = io_known && io_until == 1;
    if (div_sync && align_armed) begin
      io_known         = 1'b1;
      io_until         = 1;
      phase_check_from = dfe_edge + 1;
    end else if (io_known) begin
      io_until = io_rise_edge ? 4 : io_until - 1;
    end
  end

  // ==========================================================================
  // Reset bookkeeping
  // ==========================================================================

  int      rst_fall_edge = 0;
  int      rst_rise_edge = 0;
  realtime rst_fall_time = 0.0;
  realtime presetn_rise_time = -1.0e9;
  bit      powered          = 1'b0;
  bit      compare_in_reset = 1'b1;
  bit      ignore_beats     = 1'b0;
  bit      rst_seen         = 1'b0;
  bit      over_rate        = 1'b0;
  bit      ready_check_hold = 1'b0;

  function automatic bit ports_blocked();
    return !rst_n && dfe_edge >= rst_fall_edge + RESET_ENTRY_CYCLES;
  endfunction

  function automatic bit beam_cleared();
    return !rst_n && dfe_edge >= rst_fall_edge + BEAM_CLEAR_CYCLES;
  endfunction

  function automatic bit ready_required();
    return powered && rst_n && dfe_edge >= rst_rise_edge + READY_RELEASE_CYCLES;
  endfunction

  // ==========================================================================
  // Reference state: shadows, framing and beams
  // ==========================================================================

  typedef struct {
    logic [63:0] data;
    logic [63:0] race_data;
    bit          last;
    bit          known;
    realtime     t_first;
    realtime     t_release;
    int          symbol;
    int          index;
    int          samples;
  } ref_beat_t;

  typedef struct {
    logic [159:0] tdata;
    logic [1:0]   tuser;
    int           gap;
  } ant_item_t;

  // Register shadows
  logic [3:0]  ctrl_shadow;
  logic [31:0] loop_shadow     [4];
  logic [15:0] mu_init_shadow  [4];
  logic [31:0] inc_init_shadow [4];
  logic [20:0] weight_shadow   [4][2][64];
  bit          weight_known    [4][2][64];
  logic [31:0] status_expected;

  // Framing
  logic [3:0]  pending_set [4];
  logic [3:0]  symbol_set  [4];
  bit          symbol_open;
  int          symbol_count;
  int          symbol_length;
  int          symbol_number    = 0;
  int          current_symbol   = 0;
  realtime     last_sample_time = 0.0;
  realtime     symbol_end_time [int];
  realtime     mark_times [$];

  // Beams
  bit          running     [4];
  bit          loop_static [4];
  bit          current_valid [4];
  logic [31:0] current_x     [4];
  bit          current_known [4];
  int          current_index [4];
  int          current_sym   [4];
  realtime     current_time  [4];
  logic [31:0] history_m2    [4];
  logic [31:0] history_m1    [4];
  bit          history_known [4];
  logic [31:0] nco_phase     [4];
  logic [15:0] mu_use        [4];
  logic [31:0] inc_use       [4];
  bit          half_valid    [4];
  logic [31:0] half_word     [4];
  logic [31:0] half_race     [4];
  bit          half_known    [4];
  realtime     half_time     [4];
  int          half_index    [4];
  int          half_sym      [4];
  ref_beat_t   skeleton      [4][$];

  // A start that an MU_INIT or INC_INIT write may still reach. The written
  // words give a second reference, and every beat of the start must follow
  // one of the two.
  bit          race_armed    [4];
  logic [15:0] race_mu       [4];
  logic [31:0] race_inc      [4];
  logic [31:0] race_phase    [4];
  int          race_choice   [4];

  localparam int WORDS_OPEN  = 0;
  localparam int WORDS_START = 1;
  localparam int WORDS_RACE  = 2;

  bit          reference_data = 1'b0;

  function automatic void reference_reset();
    ctrl_shadow     = '0;
    status_expected = '0;
    symbol_open     = 1'b0;
    for (int b = 0; b < 4; b++) begin
      loop_shadow[b]     = LOOP_RESET;
      mu_init_shadow[b]  = '0;
      inc_init_shadow[b] = '0;
      pending_set[b]     = '0;
      symbol_set[b]      = '0;
      running[b]         = 1'b0;
      current_valid[b]   = 1'b0;
      half_valid[b]      = 1'b0;
      race_armed[b]      = 1'b0;
      race_choice[b]     = WORDS_OPEN;
      skeleton[b].delete();
    end
  endfunction

  function automatic void start_beam(int b);
    running[b]       = 1'b1;
    current_valid[b] = 1'b0;
    half_valid[b]    = 1'b0;
    history_m2[b]    = '0;
    history_m1[b]    = '0;
    history_known[b] = 1'b1;
    nco_phase[b]     = '0;
    mu_use[b]        = mu_init_shadow[b];
    inc_use[b]       = inc_init_shadow[b];
    loop_static[b]   = !loop_shadow[b][0];

    // Without a racing write both references are the same
    if (!race_armed[b]) begin
      race_mu[b]  = mu_use[b];
      race_inc[b] = inc_use[b];
    end
    race_armed[b]  = 1'b0;
    race_phase[b]  = '0;
    race_choice[b] = WORDS_OPEN;
  endfunction

  function automatic void send_sample_word(int b, logic [31:0] z, logic [31:0] z_race, bit known, bit last,
                                          realtime t);
    ref_beat_t beat;

    if (!half_valid[b]) begin
      if (!last) begin
        half_valid[b] = 1'b1;
        half_word[b]  = z;
        half_race[b]  = z_race;
        half_known[b] = known;
        half_time[b]  = current_time[b];
        half_index[b] = current_index[b];
        half_sym[b]   = current_sym[b];
        return;
      end
      beat.data      = {32'h0, z};
      beat.race_data = {32'h0, z_race};
      beat.known     = known;
      beat.t_first   = current_time[b];
      beat.index     = current_index[b];
      beat.symbol    = current_sym[b];
      beat.samples   = 1;
    end else begin
      beat.data      = {z, half_word[b]};
      beat.race_data = {z_race, half_race[b]};
      beat.known     = known && half_known[b];
      beat.t_first   = half_time[b];
      beat.index     = half_index[b];
      beat.symbol    = half_sym[b];
      beat.samples   = 2;
      half_valid[b] = 1'b0;
    end
    beat.last      = last;
    beat.t_release = t;
    skeleton[b].push_back(beat);
  endfunction

  function automatic logic [31:0] track_sample(int b, logic [31:0] x1, logic [15:0] mu, logic [31:0] phase);
    longint      y_i;
    longint      y_q;
    logic [31:0] x0;

    x0 = current_x[b];
    y_i = farrow(longint'($signed(history_m2[b][15:0])), longint'($signed(history_m1[b][15:0])),
                 longint'($signed(x0[15:0])), longint'($signed(x1[15:0])), longint'($signed(mu)));
    y_q = farrow(longint'($signed(history_m2[b][31:16])), longint'($signed(history_m1[b][31:16])),
                 longint'($signed(x0[31:16])), longint'($signed(x1[31:16])), longint'($signed(mu)));
    return rotate(y_i, y_q, phase);
  endfunction

  // Output sample of the current x[n], once x[n+1] has arrived
  function automatic void beam_output(int b, logic [31:0] x1, bit x1_known, bit last, realtime t);
    logic [31:0] z;
    logic [31:0] z_race;

    z      = track_sample(b, x1, mu_use[b], nco_phase[b]);
    z_race = z;
    if (race_mu[b] != mu_use[b] || race_phase[b] != nco_phase[b]) begin
      z_race = track_sample(b, x1, race_mu[b], race_phase[b]);
    end
    nco_phase[b]  = nco_phase[b] + inc_use[b];
    race_phase[b] = race_phase[b] + race_inc[b];
    send_sample_word(b, z, z_race, history_known[b] && current_known[b] && x1_known && loop_static[b], last, t);
  endfunction

  function automatic void beam_push(int b, logic [31:0] x, bit known, int index, realtime t);
    if (current_valid[b]) begin
      beam_output(b, x, known, index == 0, t);
      history_m2[b]    = history_m1[b];
      history_m1[b]    = current_x[b];
      history_known[b] = history_known[b] && current_known[b];
    end
    current_valid[b] = 1'b1;
    current_x[b]     = x;
    current_known[b] = known;
    current_index[b] = index;
    current_sym[b]   = current_symbol;
    current_time[b]  = t;
  endfunction

  function automatic void on_section(int beam, logic [3:0] selection);
    if (beam < NB && rst_n) begin
      pending_set[beam] = selection;
    end
  endfunction

  function automatic void on_sample(logic [159:0] tdata, logic [1:0] tuser, realtime t);
    bit          first;
    bit          long_prefix;
    bit          flush;
    bit          known;
    int          bank;
    int          base;
    int          index;
    logic [20:0] weights [8];
    logic [31:0] x;

    samples_sent++;

    // Transfers while rst_n is low are lost with the FIFO
    if (!rst_n) begin
      return;
    end

    first       = 1'b0;
    long_prefix = 1'b0;
    if (tuser[0]) begin
      mark_times.push_back(t);
      if (symbol_open && symbol_count < symbol_length) begin
        status_expected[STATUS_MARK_EARLY] = 1'b1;
      end
      first       = 1'b1;
      long_prefix = tuser[1];
      symbol_set  = pending_set;
    end else if (!symbol_open) begin
      return;
    end else if (symbol_count == symbol_length) begin
      status_expected[STATUS_MARK_MISSING] = 1'b1;
      first = 1'b1;
    end

    if (first) begin
      if (symbol_open) begin
        symbol_end_time[current_symbol] = last_sample_time;
      end
      symbol_open    = 1'b1;
      current_symbol = symbol_number;
      symbol_number++;
      symbol_count   = 0;
      symbol_length  = long_prefix ? LONG_LENGTH : SHORT_LENGTH;
    end
    index = symbol_count;
    symbol_count++;
    last_sample_time = t;

    for (int b = 0; b < NB; b++) begin
      flush = 1'b0;
      if (first) begin
        if (ctrl_shadow[b] && !running[b]) begin
          start_beam(b);
        end
        flush = running[b] && !ctrl_shadow[b];
      end
      if (!running[b]) begin
        continue;
      end

      bank  = symbol_set[b][3];
      base  = int'(symbol_set[b][2:0]) * 8;
      known = 1'b1;
      for (int k = 0; k < 8; k++) begin
        weights[k] = weight_shadow[b][bank][base + k];
        known      = known && weight_known[b][bank][base + k];
        if (weight_known[b][bank][base + k] && !parity_good(weights[k])) begin
          status_expected[STATUS_PARITY + b] = 1'b1;
        end
      end
      x = mac_sample(tdata, weights);
      beam_push(b, x, known, index, t);

      if (flush) begin
        running[b]       = 1'b0;
        current_valid[b] = 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Beat checking against the model and the reference
  // ==========================================================================

  logic [64:0] expect_beats [4][$];
  bit          expect_loaded = 1'b0;
  bit          words_update [int];
  bit          allow_drops   = 1'b0;
  int          drops [4]     = '{0, 0, 0, 0};
  realtime     kept_times [4][$];
  bit          measure       = 1'b0;
  realtime     worst_latency = 0.0;
  real         worst_update  = 0.0;
  int          updates_seen  = 0;
  realtime     symbol_first_beat [4][$];
  int          symbol_samples    [4][$];

  function automatic bit beat_matches(int b, int position, logic [63:0] data, logic last);
    if (expect_loaded) begin
      return position < expect_beats[b].size() && expect_beats[b][position] == {last, data};
    end
    return position < skeleton[b].size() && skeleton[b][position].known &&
           skeleton[b][position].data == data && skeleton[b][position].last == last;
  endfunction

  function automatic void record_drop(int b);
    ref_beat_t dropped;
    int        kept;

    dropped = skeleton[b].pop_front();
    if (expect_loaded) begin
      void'(expect_beats[b].pop_front());
    end
    drops[b]++;

    // A beat may only be dropped while the beam's buffer holds 4 beats. The
    // beat cannot complete before the look-ahead sample that releases it has
    // entered, so those 4 all left after that.
    kept = kept_times[b].size();
    if (kept < 4) begin
      fail($sformatf("beam %0d beat dropped with fewer than 4 beats before it", b));
      return;
    end
    for (int i = kept - 4; i < kept; i++) begin
      if (kept_times[b][i] <= dropped.t_release) begin
        fail($sformatf("beam %0d beat of symbol %0d index %0d dropped while its buffer had room",
                       b, dropped.symbol, dropped.index));
        return;
      end
    end
  endfunction

  function automatic void check_buffer_bound(int b, ref_beat_t beat);
    int waiting;

    waiting = 0;
    foreach (kept_times[b][i]) begin
      if (kept_times[b][i] > beat.t_release + COMPLETION_BOUND_NS) begin
        waiting++;
      end
    end
    if (waiting >= BUFFER_SLOTS) begin
      fail($sformatf("beam %0d beat kept although %0d earlier beats were still buffered", b, waiting));
    end
  endfunction

  // Round-robin history since the last reset, times newest first
  int      served_count = 0;
  int      served_beam  = 0;
  realtime served_time [PORT_HELD_BEATS];

  // At most PORT_HELD_BEATS beats are granted and not yet sent, so the beat
  // that many places before this one had left when this one was granted. A
  // beam whose oldest beat was released a latency limit before that had it
  // waiting at the grant, and the order from the beam served last must not
  // pass over it.
  function automatic void check_round_robin(int b, realtime t);
    int waiting_beam;

    if (served_count >= PORT_HELD_BEATS) begin
      for (int step = 1; step < NB; step++) begin
        waiting_beam = (served_beam + step) % NB;
        if (waiting_beam == b) begin
          break;
        end
        if (skeleton[waiting_beam].size() > 0 &&
            skeleton[waiting_beam][0].t_release + COMPLETION_BOUND_NS <= served_time[PORT_HELD_BEATS - 1]) begin
          fail($sformatf("beam %0d served after beam %0d while beam %0d had a beat waiting", b, served_beam,
                         waiting_beam));
          break;
        end
      end
    end

    for (int i = PORT_HELD_BEATS - 1; i > 0; i--) begin
      served_time[i] = served_time[i - 1];
    end
    served_time[0] = t;
    served_beam    = b;
    served_count++;
  endfunction

  function automatic string words_name(int words);
    if (words == WORDS_RACE) begin
      return "written";
    end
    return "start";
  endfunction

  // Every beat of one start follows either the words at the start or those
  // of a write that raced it, never some of each
  function automatic void check_beat_words(int b, ref_beat_t expected, logic [63:0] data);
    int words;

    if (data == expected.data && data == expected.race_data) begin
      return;
    end
    if (data == expected.data) begin
      words = WORDS_START;
    end else if (data == expected.race_data) begin
      words = WORDS_RACE;
    end else begin
      fail($sformatf("beam %0d symbol %0d beat at index %0d: %h, reference %h",
                     b, expected.symbol, expected.index, data, expected.data));
      return;
    end
    if (race_choice[b] != WORDS_OPEN && race_choice[b] != words) begin
      fail($sformatf("beam %0d symbol %0d beat at index %0d follows the %s words, earlier beats the %s ones",
                     b, expected.symbol, expected.index, words_name(words), words_name(race_choice[b])));
    end
    race_choice[b] = words;
  endfunction

  function automatic void on_beat(int b, logic last, logic [63:0] data, realtime t);
    ref_beat_t   expected;
    logic [64:0] model;
    int          skip;
    real         update;

    if (b >= NB) begin
      fail($sformatf("beat for beam %0d, which does not exist", b));
      return;
    end
    if (ignore_beats) begin
      return;
    end
    beats_checked++;

    skip = 0;
    if (allow_drops && !beat_matches(b, 0, data, last)) begin
      for (int i = 1; i < MATCH_LOOKAHEAD; i++) begin
        if (beat_matches(b, i, data, last)) begin
          skip = i;
          break;
        end
      end
    end
    repeat (skip) begin
      record_drop(b);
    end

    if (skeleton[b].size() == 0) begin
      fail($sformatf("beam %0d beat %h arrived with no sample behind it", b, data));
      if (expect_loaded && expect_beats[b].size() > 0) begin
        void'(expect_beats[b].pop_front());
      end
      return;
    end
    expected = skeleton[b].pop_front();

    // Drops leave the waiting beats unknown
    if (!allow_drops) begin
      check_round_robin(b, t);
    end

    if (expected.last != last) begin
      fail($sformatf("beam %0d symbol %0d beat at index %0d: tlast %0d, framing gives %0d",
                     b, expected.symbol, expected.index, last, expected.last));
    end
    if (reference_data && expected.known) begin
      check_beat_words(b, expected, data);
    end
    if (expect_loaded) begin
      if (expect_beats[b].size() == 0) begin
        fail($sformatf("beam %0d extra beat %h beyond the model's", b, data));
      end else begin
        model = expect_beats[b].pop_front();
        if (model != {last, data}) begin
          fail($sformatf("beam %0d symbol %0d beat at index %0d: tlast %0d data %h, model %0d %h",
                         b, expected.symbol, expected.index, last, data, model[64], model[63:0]));
        end
      end
    end

    if (allow_drops) begin
      check_buffer_bound(b, expected);
      kept_times[b].push_back(t);
      if (kept_times[b].size() > 16) begin
        void'(kept_times[b].pop_front());
      end
    end

    // Figures
    if (measure) begin
      if (t - expected.t_first > worst_latency) begin
        worst_latency = t - expected.t_first;
      end
      if (expected.index == 0) begin
        symbol_first_beat[b].push_back(t);
        symbol_samples[b].push_back(0);
      end
      if (symbol_samples[b].size() > 0) begin
        symbol_samples[b][symbol_samples[b].size() - 1] += expected.samples;
      end

      // Update latency: for every update in the model's words file (beam,
      // symbol s), the time from the antenna transfer of the last sample of
      // symbol s to the transfer of the beat that carries sample 48 of
      // symbol s+1, in sample periods. New words apply from that sample, so
      // this beat is the first output made with them, and the data check
      // above holds it to the model's words. It includes the pipeline behind
      // the tracker, so it bounds the specification's figure from above.
      if (expected.index == APPLY_SAMPLE && words_update.exists(b * 65536 + expected.symbol - 1) &&
          symbol_end_time.exists(expected.symbol - 1)) begin
        update = (t - symbol_end_time[expected.symbol - 1]) / sample_ns;
        updates_seen++;
        if (update > worst_update) begin
          worst_update = update;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Port sampling and driving on the clk_io phase
  // ==========================================================================

  ant_item_t   ant_queue [$];
  bit          ant_fired          = 1'b0;
  bit          ant_ready_low_seen = 1'b0;
  logic [5:0]  sc_queue  [$];
  logic [5:0]  sc_at_mark [$];
  int          sc_done            = 0;
  bit          sc_fired           = 1'b0;
  bit          sc_with_mark       = 1'b0;

  bit          last_beam_valid    = 1'b0;
  bit          last_beam_ready    = 1'b0;
  logic [66:0] last_beam_payload  = '0;
  realtime     last_beat_time     = 0.0;

  // Antenna transfers against the frame
  //
  // +align=N puts the first sample of every beat on clk_io phase N % 5,
  // counted from the edge on which the port leaves reset (the frame counter
  // starts a fixed number of clk_dfe edges later), and on the second slot of
  // the adjacent pair when N / 5 is 1.
  // Ten alignments: 5 clk_io phases of the pair in two frames, 2 slots for a beat's first sample
  bit          align_forced       = 1'b0;
  int          align_request      = 0;
  int          align_origin       = 0;
  bit          align_origin_known = 1'b0;
  int          mark_io            = -1;
  int          align_seen         = -1;
  bit          align_mixed        = 1'b0;

  // Marks timed against pclk
  //
  // A marked sample waits until its transfer comes no earlier than
  // mark_release and, with mark_setup at 0 or more, until the next pclk rise
  // that an access can still take as its setup phase falls mark_setup
  // clk_dfe cycles (within half a cycle) after the transfer, in slot
  // mark_slot of the pair.
  realtime     mark_release       = 0.0;
  real         mark_setup         = -1.0;
  int          mark_slot          = -1;
  realtime     pclk_rise_time     = 0.0;
  realtime     pair_drive_time    = 0.0;

  // beam_tready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_STALLS = 1;
  localparam int READY_SHORT  = 2;

  int          ready_mode      = READY_ALWAYS;
  int          case_ready_mode = READY_ALWAYS;
  int          ready_hold      = 0;

  function automatic logic next_ready();
    int choice;

    if (ready_mode == READY_ALWAYS) begin
      return 1'b1;
    end
    if (ready_hold > 0) begin
      ready_hold--;
      return beam_tready;
    end

    // Stalls that back every beam up by two or three beats, each followed
    // by time to drain, so that no buffer overflows
    if (ready_mode == READY_SHORT) begin
      if (beam_tready) begin
        ready_hold = $urandom_range(4, 12);
        return 1'b0;
      end
      ready_hold = $urandom_range(60, 160);
      return 1'b1;
    end

    choice = $urandom_range(9);
    if (choice < 2) begin
      ready_hold = $urandom_range(40, 300);
      return 1'b0;
    end
    if (choice < 5) begin
      ready_hold = $urandom_range(1, 6);
      return 1'b0;
    end
    ready_hold = $urandom_range(20, 400);
    return 1'b1;
  endfunction

  function automatic void sample_ports();
    realtime now;
    bit      beat_fired;

    now        = $realtime;
    io_cycle++;
    ant_fired  = ant_tvalid && ant_tready;
    sc_fired   = sc_valid && sc_ready;
    beat_fired = beam_tvalid && beam_tready;

    if (!powered) begin
      return;
    end

    // Ports while the logic behind them is in reset
    if (ports_blocked()) begin
      if (ant_tready) fail("ant_tready is 1 while the datapath is in reset");
      if (sc_ready)   fail("sc_ready is 1 while the datapath is in reset");
    end
    if (beam_cleared() && beam_tvalid) begin
      fail("beam_tvalid is 1 while the datapath is in reset");
    end
    if (ready_required()) begin
      if (!sc_ready) fail("sc_ready is 0 out of reset");
      if (!ant_tready && !over_rate && !ready_check_hold) fail("ant_tready is 0 at the sustained rate");
    end
    if (!ant_tready && rst_n) begin
      ant_ready_low_seen = 1'b1;
    end

    // AXI4-Stream master rules on the beam port
    if (last_beam_valid && !last_beam_ready && !rst_seen) begin
      if (!beam_tvalid) begin
        fail("beam_tvalid fell before its transfer");
      end else if ({beam_tuser, beam_tlast, beam_tdata} != last_beam_payload) begin
        fail("beam_tdata, tuser or tlast changed before the transfer");
      end
    end
    last_beam_valid   = beam_tvalid;
    last_beam_ready   = beam_tready;
    last_beam_payload = {beam_tuser, beam_tlast, beam_tdata};
    rst_seen          = !rst_n;

    // Selection held for its mark
    if (sc_fired && sc_with_mark && !(ant_fired && ant_tuser[0])) begin
      fail("selection held for a mark went out without it");
    end

    // Transfers, section control first as it applies to a mark on the same edge
    if (sc_fired) begin
      on_section(sc_beam, sc_set);
    end
    if (ant_fired) begin
      on_sample(ant_tdata, ant_tuser, now);
    end
    if (beat_fired) begin
      last_beat_time = now;
      on_beat(beam_tuser, beam_tlast, beam_tdata, now);
    end
  endfunction

  function automatic void drive_ports();
    bit slot;
    int phase;
    int alignment;

    // Alignment origin
    if (!rst_n) begin
      align_origin_known = 1'b0;
    end else if (!align_origin_known && ant_tready) begin
      align_origin       = io_cycle;
      align_origin_known = 1'b1;
    end

    // Alignment of each symbol, from its first two transfers
    if (ant_fired && measure) begin
      if (mark_io >= 0) begin
        alignment = (mark_io - align_origin) % 5;
        if (io_cycle - mark_io == 4) begin
          alignment += 5;
        end else if (io_cycle - mark_io != 1) begin
          align_mixed = 1'b1;
        end
        if (align_seen < 0) begin
          align_seen = alignment;
        end else if (alignment != align_seen) begin
          align_mixed = 1'b1;
        end
        mark_io = -1;
      end
      if (ant_tuser[0]) begin
        mark_io = io_cycle;
      end
    end

    // Antenna stream at 2 slots in every 5 clk_io cycles, adjacent
    if (ant_fired) begin
      ant_tvalid = 1'b0;
      if (ant_queue.size() > 0) void'(ant_queue.pop_front());
      ant_fired = 1'b0;
    end
    phase = (io_cycle + 1 - align_origin) % 5;
    if (io_cycle % 5 == 0) begin
      pair_drive_time = $realtime;
    end
    if (align_forced) begin
      slot = over_rate || (phase - align_request % 5 + align_request / 5 + 5) % 5 < 2;
    end else begin
      slot = over_rate || (io_cycle % 5) < 2;
    end
    if (!ant_tvalid && slot && ant_queue.size() > 0) begin
      if (ant_queue[0].gap > 0) begin
        ant_queue[0].gap--;
        if (ant_queue[0].gap == 0) begin
          void'(ant_queue.pop_front());
        end
      end else if (align_forced && ant_queue[0].tuser[0] && phase != align_request % 5) begin
        // A symbol's first sample waits for its phase
      end else if (ant_queue[0].tuser[0] && !mark_timed()) begin
        // A timed mark waits for its place against pclk
      end else begin
        ant_tvalid = 1'b1;
        ant_tdata  = ant_queue[0].tdata;
        ant_tuser  = ant_queue[0].tuser;
      end
    end

    // Section control
    if (sc_fired) begin
      sc_valid = 1'b0;
      if (sc_with_mark) begin
        sc_with_mark = 1'b0;
      end else begin
        if (sc_queue.size() > 0) void'(sc_queue.pop_front());
        sc_done++;
      end
      sc_fired = 1'b0;
    end
    if (!sc_valid && sc_at_mark.size() > 0 && ant_tvalid && ant_tuser[0] && ant_tready) begin
      sc_valid     = 1'b1;
      sc_with_mark = 1'b1;
      sc_beam      = sc_at_mark[0][5:4];
      sc_set       = sc_at_mark[0][3:0];
      void'(sc_at_mark.pop_front());
    end else if (!sc_valid && sc_queue.size() > 0) begin
      sc_valid = 1'b1;
      sc_beam  = sc_queue[0][5:4];
      sc_set   = sc_queue[0][3:0];
    end

    beam_tready = next_ready();
  endfunction

  // Called on the clk_dfe falling edge after a clk_io edge, so a sample
  // driven now is taken on the clk_io edge three and a half cycles later
  function automatic bit mark_timed();
    realtime transfer;
    realtime rise;
    real     setup;

    transfer = $realtime + 3.5 * sample_ns / FRAME_CYCLES;
    if (transfer < mark_release) begin
      return 1'b0;
    end
    if (mark_setup < 0.0) begin
      return 1'b1;
    end
    rise = pclk_rise_time;
    while (rise - PCLK_HALF_NS <= $realtime) begin
      rise += 2.0 * PCLK_HALF_NS;
    end
    setup = (rise - transfer) * FRAME_CYCLES / sample_ns;
    return (mark_slot < 0 || io_cycle % 5 == mark_slot) && setup >= mark_setup - 0.5 && setup < mark_setup + 0.5;
  endfunction

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
  end

  // Outputs on clk_io change only just after a clk_io edge
  logic [67:0] beam_outputs_before = '0;
  logic [1:0]  readys_before       = '0;

  always @(negedge clk_dfe) begin
    rst_seen = rst_seen || !rst_n;

    if (io_known && powered && dfe_edge >= phase_check_from) begin
      if (div_phase !== (io_until == 1)) begin
        fail($sformatf("div_phase is %b where the clk_io phase gives %b", div_phase, io_until == 1));
      end
    end

    if (powered && io_known) begin
      if ({beam_tvalid, beam_tuser, beam_tlast, beam_tdata} !== beam_outputs_before &&
          !io_rise_edge && dfe_edge > phase_check_from + 4) begin
        fail("beam port changed away from a clk_io edge");
      end
      if ({ant_tready, sc_ready} !== readys_before && !io_rise_edge && rst_n &&
          dfe_edge > rst_rise_edge + READY_RELEASE_CYCLES) begin
        fail("ant_tready or sc_ready changed away from a clk_io edge");
      end
      if ($isunknown({div_phase, scan_out, ant_tready, sc_ready, beam_tvalid, beam_tdata, beam_tuser,
                      beam_tlast, apb_prdata, apb_pready, apb_pslverr})) begin
        fail("an output is X or Z after reset");
      end
    end
    beam_outputs_before = {beam_tvalid, beam_tuser, beam_tlast, beam_tdata};
    readys_before       = {ant_tready, sc_ready};

    if (io_known && io_until == 1) begin
      sample_ports();
    end else if (io_known && io_rise_edge) begin
      drive_ports();
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit      apb_busy       = 1'b0;
  bit      apb_immediate  = 1'b0;
  realtime apb_start_time = 0.0;
  realtime apb_end_time   = 0.0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit completed);
    int      waited;
    bit      started_in_reset;
    bit      bridge_sampled;
    bit      rst_was_high;
    realtime start;
    realtime bridge_start;

    rdata     = '0;
    error     = 1'b0;
    completed = 1'b0;
    while (apb_busy || !presetn) begin
      @(negedge pclk);
    end
    apb_busy = 1'b1;

    // An immediate access is called on a pclk falling edge and takes the next
    // rising edge as its setup phase
    if (!apb_immediate) begin
      @(negedge pclk);
    end
    apb_immediate = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : $urandom;
    start       = $realtime + PCLK_HALF_NS;
    apb_start_time   = start;
    started_in_reset = ports_blocked();
    rst_was_high     = rst_n;

    // The bridge serves an access that began within its own reset release as
    // if it began at the release, so the datapath state is judged there
    bridge_start   = start > presetn_rise_time + BRIDGE_RELEASE_NS ? start : presetn_rise_time + BRIDGE_RELEASE_NS;
    bridge_sampled = bridge_start <= start;

    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      if (!presetn) begin
        break;
      end
      if (!bridge_sampled && $realtime >= bridge_start) begin
        started_in_reset = started_in_reset && ports_blocked();
        bridge_sampled   = 1'b1;
      end
      if (apb_pready) begin
        completed = 1'b1;
        rdata     = apb_prdata;
        error     = apb_pslverr;
        break;
      end
      if (waited > APB_TIMEOUT_PCLK) begin
        fail($sformatf("APB access to %03h never ended with PREADY", address));
        break;
      end
      waited++;
      @(negedge pclk);
    end

    if (completed) begin
      @(negedge pclk);
    end
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_end_time = $realtime - PCLK_HALF_NS;
    apb_busy     = 1'b0;

    // Outcomes that the reset rules fix
    if (completed && powered) begin
      if (error && !write && rdata != 0) begin
        fail($sformatf("read of %03h ended with PSLVERR and data %h", address, rdata));
      end
      if (address[11:2] == REG_ID[11:2]) begin
        if (error) fail("ID access ended with PSLVERR");
        if (!write && rdata != ID_VALUE) fail($sformatf("ID reads %h", rdata));
      end else begin
        if (started_in_reset && !error) begin
          fail($sformatf("access to %03h started in reset ended without PSLVERR", address));
        end
        if (rst_was_high && rst_fall_time > start && apb_end_time > rst_fall_time + BRIDGE_SYNC_NS && !error) begin
          fail($sformatf("access to %03h interrupted by rst_n ended without PSLVERR", address));
        end
      end
    end
  endtask

  // APB leaves the other inputs free while PSEL is 0, so the bench moves them
  always @(negedge pclk) begin
    if (!apb_psel) begin
      apb_pwrite = 1'($urandom);
      apb_paddr  = 12'($urandom);
      apb_pwdata = $urandom;
    end
  end

  // Shadows follow every write that the block accepted
  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    int beam;
    int offset;

    address[1:0] = 2'b00;
    if (address == REG_CTRL) begin
      ctrl_shadow = data[3:0];
    end else if (address == REG_STATUS) begin
      status_expected = status_expected & ~data;
    end else if (address >= REG_WEIGHT) begin
      weight_shadow[address[10:9]][address[8]][address[7:2]] = data[20:0];
      weight_known[address[10:9]][address[8]][address[7:2]]  = 1'b1;
    end else if (address >= REG_BEAM_BASE && address < REG_BEAM_BASE + 4 * REG_BEAM_STRIDE) begin
      beam   = (address - REG_BEAM_BASE) / REG_BEAM_STRIDE;
      offset = (address - REG_BEAM_BASE) % REG_BEAM_STRIDE;
      case (offset)
        OFFSET_LOOP:     loop_shadow[beam]     = data & LOOP_MASK;
        OFFSET_MU_INIT:  mu_init_shadow[beam]  = data[15:0];
        OFFSET_INC_INIT: inc_init_shadow[beam] = data;
        default: ;
      endcase
    end
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          completed;

    apb_access(1'b1, address, data, rdata, error, completed);
    if (!completed || error) begin
      fail($sformatf("write of %h to %03h ended with PSLVERR or not at all", data, address));
    end else begin
      note_write(address, data);
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit completed;

    apb_access(1'b0, address, '0, data, error, completed);
    if (!completed || error) begin
      fail($sformatf("read of %03h ended with PSLVERR or not at all", address));
    end
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                           string what = "");
    logic [31:0] data;

    apb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s read of %03h gives %h, expected %h under mask %h", what, address, data,
                     expected, mask));
    end
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address, string what);
    logic [31:0] data;
    bit          error;
    bit          completed;

    apb_access(write, address, $urandom, data, error, completed);
    if (!completed || !error) begin
      fail($sformatf("%s %s of %03h ended without PSLVERR", what, write ? "write" : "read", address));
    end
  endtask

  // Setup phase on the first pclk edge at least the given delay after the
  // antenna transfer of marked sample number mark. Called before that
  // transfer, it can set up in any pclk cycle after it.
  task automatic apb_access_after_mark(int mark, realtime delay, input bit write, input logic [11:0] address,
                                       input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                                       output bit completed);
    while (apb_busy) begin
      @(negedge pclk);
    end
    @(negedge pclk);
    while (mark_times.size() <= mark || $realtime + PCLK_HALF_NS < mark_times[mark] + delay) begin
      @(negedge pclk);
    end
    apb_immediate = 1'b1;
    apb_access(write, address, wdata, rdata, error, completed);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void note_rst_fall();
    rst_fall_edge = dfe_edge;
    rst_fall_time = $realtime;
    served_count  = 0;
    reference_reset();
    if (!compare_in_reset) begin
      ignore_beats = 1'b1;
    end
  endfunction

  function automatic void note_rst_rise();
    rst_rise_edge = dfe_edge;
    for (int b = 0; b < 4; b++) begin
      skeleton[b].delete();
    end
    ignore_beats = 1'b0;
  endfunction

  // rst_n low for a length in clk_dfe cycles, with the div_sync pulse inside
  task automatic datapath_reset(int length = RESET_MIN_CYCLES, int sync_at = -1);
    if (sync_at < 0) begin
      sync_at = $urandom_range(DIV_SYNC_MARGIN, length - DIV_SYNC_MARGIN - 1);
    end
    @(negedge clk_dfe);
    rst_n = 1'b0;
    note_rst_fall();
    repeat (sync_at) @(negedge clk_dfe);
    align_armed = 1'b1;
    div_sync    = 1'b1;
    @(negedge clk_dfe);
    div_sync    = 1'b0;
    align_armed = 1'b0;
    repeat (length - sync_at - 1) @(negedge clk_dfe);
    rst_n = 1'b1;
    note_rst_rise();
  endtask

  task automatic apb_reset(int length = PRESET_MIN_PCLK);
    @(negedge pclk);
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
    presetn_rise_time = $realtime;
  endtask

  // Wait until the datapath takes transfers and the APB bridge has seen it
  task automatic wait_datapath_ready();
    int waited;

    waited = 0;
    while (!(rst_n && ant_tready && sc_ready)) begin
      @(negedge clk_dfe);
      waited++;
      if (waited > 1000) begin
        fail("ant_tready and sc_ready never rose after reset");
        break;
      end
    end
    repeat (4) @(negedge pclk);
  endtask

  // With test_mode at 1 every clock mux selects scan_clk, so both resets at
  // their minimum lengths in scan_clk cycles must clear the logic on every
  // clock, whatever state traffic left. The ports then come out of reset ready
  // and with no beat, as no sample went in. Test mode is entered together
  // with the resets, so no functional clock carries them.
  task automatic test_mode_reset();
    powered  = 1'b0;
    io_known = 1'b0;
    @(negedge clk_dfe);
    test_mode = 1'b1;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    note_rst_fall();
    repeat (RESET_MIN_CYCLES) @(negedge scan_clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    note_rst_rise();

    repeat (TEST_MODE_RELEASE) @(negedge scan_clk);
    repeat (TEST_MODE_WATCH) begin
      @(negedge scan_clk);
      if (!ant_tready || !sc_ready) begin
        fail($sformatf("test mode: ant_tready %b and sc_ready %b out of reset", ant_tready, sc_ready));
        break;
      end
      if (beam_tvalid) begin
        fail("test mode: beam_tvalid is 1 out of reset with no sample in");
        break;
      end
    end
    test_mode = 1'b0;
  endtask

  // Both resets together from time zero, as at power-up
  task automatic power_up();
    rst_n   = 1'b0;
    presetn = 1'b0;
    note_rst_fall();
    fork
      begin
        repeat (PRESET_MIN_PCLK) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (DIV_SYNC_MARGIN + 4) @(negedge clk_dfe);
        align_armed = 1'b1;
        div_sync    = 1'b1;
        @(negedge clk_dfe);
        div_sync    = 1'b0;
        align_armed = 1'b0;
        repeat (RESET_MIN_CYCLES - DIV_SYNC_MARGIN - 5) @(negedge clk_dfe);
        rst_n = 1'b1;
        note_rst_rise();
      end
    join
    powered = 1'b1;
    wait_datapath_ready();
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic send_sample(logic [159:0] tdata, logic [1:0] tuser);
    ant_item_t item;

    while (ant_queue.size() >= 6) begin
      @(negedge clk_dfe);
    end
    item.tdata = tdata;
    item.tuser = tuser;
    item.gap   = 0;
    ant_queue.push_back(item);
  endtask

  task automatic send_gap(int periods);
    ant_item_t item;

    if (periods <= 0) begin
      return;
    end
    item.tdata = '0;
    item.tuser = '0;
    item.gap   = periods;
    ant_queue.push_back(item);
  endtask

  task automatic wait_sent();
    while (ant_queue.size() > 0 || ant_tvalid) begin
      @(negedge clk_dfe);
    end
  endtask

  task automatic section(int beam, logic [3:0] selection);
    int target;

    target = sc_done + sc_queue.size() + 1;
    sc_queue.push_back({2'(beam), selection});
    while (sc_done < target) begin
      @(negedge clk_dfe);
    end
  endtask

  // Goes out on the edge of the next marked sample
  function automatic void section_at_mark(int beam, logic [3:0] selection);
    sc_at_mark.push_back({2'(beam), selection});
  endfunction

  function automatic logic [159:0] random_antennas(int amplitude);
    logic [159:0] tdata;
    int           value;

    for (int k = 0; k < 16; k++) begin
      value = int'($urandom_range(2 * amplitude)) - amplitude;
      tdata[10*k +: 10] = 10'(value);
    end
    return tdata;
  endfunction

  function automatic logic [20:0] random_weight(int amplitude);
    int value_i;
    int value_q;

    value_i = int'($urandom_range(2 * amplitude)) - amplitude;
    value_q = int'($urandom_range(2 * amplitude)) - amplitude;
    return with_parity({10'(value_q), 10'(value_i)});
  endfunction

  task automatic load_weights(int sets, int amplitude);
    for (int b = 0; b < NB; b++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int word = 0; word < sets * 8; word++) begin
          apb_write(weight_address(b, bank, word), 32'(random_weight(amplitude)));
        end
      end
    end
  endtask

  task automatic configure_static(logic [3:0] enable);
    for (int b = 0; b < NB; b++) begin
      apb_write(beam_register(b, OFFSET_MU_INIT), $urandom_range(0, 65535));
      apb_write(beam_register(b, OFFSET_INC_INIT), $urandom);
    end
    apb_write(REG_CTRL, 32'(enable));
  endtask

  task automatic send_symbol(int count, bit long_prefix, int amplitude);
    send_sample(random_antennas(amplitude), {long_prefix, 1'b1});
    for (int n = 1; n < count; n++) begin
      send_sample(random_antennas(amplitude), 2'b00);
    end
  endtask

  // Wait until every outstanding beat has left or the port went quiet
  task automatic drain_output();
    int  quiet;
    bit  pending;

    ready_mode = READY_ALWAYS;
    quiet = 0;
    while (quiet < DRAIN_IDLE_IO_CYCLES * 4) begin
      @(negedge clk_dfe);
      pending = 1'b0;
      for (int b = 0; b < NB; b++) begin
        if (expect_loaded ? expect_beats[b].size() > 0 : skeleton[b].size() > 0) begin
          pending = 1'b1;
        end
      end
      if (!pending && !beam_tvalid) begin
        break;
      end
      quiet = ($realtime - last_beat_time > 4 * period_ns) ? quiet + 1 : 0;
    end

    for (int b = 0; b < NB; b++) begin
      if (expect_loaded && expect_beats[b].size() > 0) begin
        fail($sformatf("beam %0d: %0d beats of the model never arrived", b, expect_beats[b].size()));
      end
      if (skeleton[b].size() > 0) begin
        fail($sformatf("beam %0d: %0d beats of the framing never arrived", b, skeleton[b].size()));
      end
    end
  endtask

  task automatic status_check(logic [31:0] expected, logic [31:0] mask, string what);
    apb_check(REG_STATUS, expected, mask, what);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic bit read_hex(string path, ref logic [255:0] words [$]);
    int           fd;
    int           count;
    string        line;
    logic [255:0] value;

    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", value) == 1) begin
        words.push_back(value);
      end
    end
    $fclose(fd);

    if (words.size() == 0) begin
      fail($sformatf("%s is empty", path));
      return 1'b0;
    end
    count = int'(words[0]);
    void'(words.pop_front());
    if (count != words.size()) begin
      fail($sformatf("%s gives a count of %0d but holds %0d entries", path, count, words.size()));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Replays one case of the model, event by event
  task automatic run_case(string name);
    logic [255:0] stim  [$];
    logic [255:0] beats [$];
    logic [255:0] words [$];
    logic [255:0] event_word;
    logic [31:0]  data;
    logic [31:0]  mask;
    int           kind;
    bit           error;
    bit           completed;
    int           beam;

    note($sformatf("case %s", name));
    if (!read_hex({"tests/cases/", name, "/stim.hex"}, stim) ||
        !read_hex({"tests/cases/", name, "/expect.hex"}, beats) ||
        !read_hex({"tests/cases/", name, "/words.hex"}, words)) begin
      return;
    end

    for (int b = 0; b < 4; b++) begin
      expect_beats[b].delete();
    end
    foreach (beats[i]) begin
      beam = int'(beats[i][66:65]);
      expect_beats[beam].push_back(beats[i][64:0]);
    end
    words_update.delete();
    foreach (words[i]) begin
      words_update[int'(words[i][81:80]) * 65536 + int'(words[i][79:48])] = 1'b1;
    end
    expect_loaded = 1'b1;

    // Each case starts from a datapath reset, and its symbols count from 0
    datapath_reset();
    symbol_number = 0;
    symbol_end_time.delete();
    wait_datapath_ready();

    foreach (stim[i]) begin
      if (allow_drops && i > stim.size() * 9 / 10) begin
        ready_mode = READY_ALWAYS;
      end
      event_word = stim[i];
      kind       = int'(event_word[255:252]);
      case (kind)
        EVENT_SAMPLE: begin
          send_sample(event_word[159:0], event_word[161:160]);
        end
        EVENT_WRITE: begin
          wait_sent();
          apb_write(event_word[43:32], event_word[31:0]);
        end
        EVENT_SECTION: begin
          wait_sent();
          section(int'(event_word[5:4]), event_word[3:0]);
        end
        EVENT_RESET: begin
          wait_sent();
          datapath_reset();
          wait_datapath_ready();
        end
        EVENT_READ: begin
          wait_sent();
          mask = event_word[95:64];
          if (allow_drops && event_word[43:32] == REG_STATUS) begin
            mask[STATUS_OVERFLOW +: 4] = 4'h0;
          end
          apb_access(1'b0, event_word[43:32], '0, data, error, completed);
          if (!completed || error != event_word[96]) begin
            fail($sformatf("case %s event %0d: read of %03h ended with PSLVERR %0d, model %0d", name, i,
                           event_word[43:32], error, event_word[96]));
          end
          if ((data & mask) != (event_word[31:0] & mask)) begin
            fail($sformatf("case %s event %0d: read of %03h gives %h, model %h under mask %h", name, i,
                           event_word[43:32], data, event_word[31:0], mask));
          end
        end
        EVENT_IDLE: begin
          send_gap(int'(event_word[31:0]));
        end
        EVENT_END: begin
          break;
        end
        default: begin
          fail($sformatf("case %s event %0d has kind %0d", name, i, kind));
        end
      endcase
    end

    wait_sent();
    drain_output();
    expect_loaded = 1'b0;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    real products;
    real worst_products;
    int  samples;
    int  periods;
    int  first;
    int  last;

    if ($value$plusargs("align=%d", align_request)) begin
      if (align_request >= 0 && align_request <= 9) begin
        align_forced = 1'b1;
      end else begin
        fail($sformatf("+align=%0d is outside 0 to 9", align_request));
      end
    end

    power_up();
    measure = 1'b1;
    run_case("workload");
    measure = 1'b0;

    // Alignment reached
    if (align_seen < 0 || align_mixed) begin
      fail("the symbols did not keep one alignment of their transfers");
    end else if (align_forced && align_seen != align_request) begin
      fail($sformatf("the transfers took alignment %0d, not %0d", align_seen, align_request));
    end
    note($sformatf("transfer alignment %0d", align_seen));

    // Output rate from the first beat of each beam's second symbol to the
    // first beat of its last complete one, in whole sample periods
    worst_products = 1.0e9;
    for (int b = 0; b < NB; b++) begin
      first = 1;
      last  = symbol_first_beat[b].size() - 1;
      if (last - first < 2) begin
        fail($sformatf("beam %0d sent too few symbols to measure its rate", b));
        continue;
      end
      samples = 0;
      for (int s = first; s < last; s++) begin
        samples += symbol_samples[b][s];
      end
      periods  = $rtoi((symbol_first_beat[b][last] - symbol_first_beat[b][first]) / sample_ns + 0.5);
      products = 8.0 * samples / periods;
      if (products < worst_products) begin
        worst_products = products;
      end
    end
    if (updates_seen == 0) begin
      fail("no tracking update of the model reached the output");
    end

    // Referred to frame timing. At mu = 0 y[n] is x(n - 0.5), so half a
    // sample is added to the measured transfer-to-transfer time.
    $display("FIGURE products_per_10_cycles %0.3f", worst_products);
    $display("FIGURE beam_transfer_latency_ns %0.3f", worst_latency);
    $display("FIGURE beam_latency_ns %0.3f", worst_latency + sample_ns / 2.0);
    $display("FIGURE update_latency_samples %0.2f", worst_update);
  endtask

  // ==========================================================================
  // Test: the model's other cases
  // ==========================================================================

  task automatic test_cases();
    string list;
    string name;
    int    start;

    if (!$value$plusargs("cases=%s", list)) begin
      fail("+cases= names no case");
      return;
    end
    if ($test$plusargs("stalls")) begin
      case_ready_mode = READY_SHORT;
    end
    power_up();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.substr(i, i) == ",") begin
        name = list.substr(start, i - 1);
        if (name.len() > 0) begin
          ready_mode = case_ready_mode;
          run_case(name);
        end
        start = i + 1;
      end
    end
  endtask

  // ==========================================================================
  // Test: registers, reset values and the APB rules
  // ==========================================================================

  task automatic check_reset_values(string what);
    apb_check(REG_ID, ID_VALUE, '1, what);
    apb_check(REG_CTRL, 0, '1, what);
    apb_check(REG_STATUS, 0, '1, what);
    for (int b = 0; b < 4; b++) begin
      if (b >= NB) begin
        for (int offset = 0; offset < 32; offset += 4) begin
          apb_expect_error(1'b0, beam_register(b, 12'(offset)), "absent beam");
        end
        continue;
      end
      apb_check(beam_register(b, OFFSET_LOOP), LOOP_RESET, '1, what);
      apb_check(beam_register(b, OFFSET_THRESHOLD), 0, '1, what);
      apb_check(beam_register(b, OFFSET_MU_INIT), 0, '1, what);
      apb_check(beam_register(b, OFFSET_INC_INIT), 0, '1, what);
      apb_check(beam_register(b, OFFSET_MU), 0, '1, what);
      apb_check(beam_register(b, OFFSET_INC), 0, '1, what);
      apb_check(beam_register(b, OFFSET_PEAK), 0, '1, what);
      apb_check(beam_register(b, OFFSET_SET), 0, '1, what);
    end
  endtask

  task automatic check_field(logic [11:0] address, logic [31:0] mask);
    logic [31:0] value;

    value = $urandom;
    apb_write(address, '1);
    apb_check(address, mask, '1, "all ones");
    apb_write(address, value);
    apb_check(address, value & mask, '1, "random");
    apb_write(address, '0);
    apb_check(address, 0, '1, "zero");
  endtask

  task automatic pulse_div_sync(bit agree);
    // Outside reset the pulse must be sampled on the edge before a clk_io
    // rise to agree with the running phase
    @(negedge clk_dfe);
    while (!(io_known && (agree ? io_until == 2 : io_until == 4))) begin
      @(negedge clk_dfe);
    end
    div_sync = 1'b1;
    @(negedge clk_dfe);
    div_sync = 1'b0;
    if (!agree) begin
      status_expected[STATUS_DIV_MISMATCH] = 1'b1;
    end
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [7] = '{12'h00C, 12'h010, 12'h0FC, 12'h180, 12'h1FC, 12'h400, 12'h7FC};
    logic [20:0] words    [4][2][64];
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    bit          error;
    bit          completed;
    int          beam;
    int          bank;
    int          word;

    power_up();
    check_reset_values("reset value");

    // Read-write fields
    check_field(REG_CTRL, 32'((1 << NB) - 1));
    for (int b = 0; b < NB; b++) begin
      check_field(beam_register(b, OFFSET_LOOP), LOOP_MASK);
      check_field(beam_register(b, OFFSET_THRESHOLD), '1);
      check_field(beam_register(b, OFFSET_MU_INIT), 32'h0000_FFFF);
      check_field(beam_register(b, OFFSET_INC_INIT), '1);
      apb_write(beam_register(b, OFFSET_LOOP), LOOP_RESET);
    end

    // Read-only registers ignore writes without an error
    apb_write(REG_ID, $urandom);
    apb_check(REG_ID, ID_VALUE);
    for (int b = 0; b < NB; b++) begin
      for (int offset = 'h10; offset < 'h20; offset += 4) begin
        apb_write(beam_register(b, 12'(offset)), $urandom);
        apb_check(beam_register(b, 12'(offset)), 0, '1, "read-only after a write");
      end
    end
    apb_write(REG_STATUS, '1);
    apb_check(REG_STATUS, 0);

    // Byte address bits [1:0] are ignored
    apb_write(REG_CTRL | 12'h3, 32'h5);
    apb_check(REG_CTRL | 12'h1, 32'h5 & ((1 << NB) - 1));
    apb_write(REG_CTRL, 0);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      if (unmapped[i] >= REG_BEAM_BASE && unmapped[i] < REG_BEAM_BASE + NB * REG_BEAM_STRIDE) begin
        continue;
      end
      apb_expect_error(1'b0, unmapped[i], "unmapped");
      apb_expect_error(1'b1, unmapped[i], "unmapped");
    end

    // Weight window: every word of every bank, with bits above [20:0] set
    for (int b = 0; b < NB; b++) begin
      for (int k = 0; k < 2; k++) begin
        for (int w = 0; w < 64; w++) begin
          words[b][k][w] = 21'($urandom);
          apb_write(weight_address(b, k, w), {11'($urandom), words[b][k][w]});
        end
      end
    end
    for (int b = 0; b < NB; b++) begin
      for (int k = 0; k < 2; k++) begin
        for (int w = 0; w < 64; w++) begin
          apb_check(weight_address(b, k, w), 32'(words[b][k][w]), '1, "weight");
        end
      end
    end

    // Datapath reset clears the registers and keeps the weights
    apb_write(REG_CTRL, 32'hF);
    apb_write(beam_register(0, OFFSET_THRESHOLD), 32'h1234_5678);
    datapath_reset();
    wait_datapath_ready();
    check_reset_values("after rst_n");
    for (int i = 0; i < 16; i++) begin
      beam = $urandom_range(NB - 1);
      bank = $urandom_range(1);
      word = $urandom_range(63);
      apb_check(weight_address(beam, bank, word), 32'(words[beam][bank][word]), '1, "weight kept");
    end

    // Accesses that start in a long rst_n
    fork
      datapath_reset(600, 300);
      begin
        repeat (RESET_ENTRY_CYCLES + 40) @(negedge clk_dfe);
        apb_check(REG_ID, ID_VALUE, '1, "ID in reset");
        apb_expect_error(1'b0, REG_CTRL, "in reset");
        apb_expect_error(1'b1, REG_CTRL, "in reset");
        apb_expect_error(1'b1, weight_address(0, 0, 5), "in reset");
        apb_expect_error(1'b0, weight_address(1, 1, 9), "in reset");
      end
    join
    wait_datapath_ready();
    apb_check(weight_address(0, 0, 5), 32'(words[0][0][5]), '1, "weight after a write in reset");
    apb_check(REG_CTRL, 0, '1, "CTRL after a write in reset");

    // A weight access interrupted by rst_n at every point of its handshake
    for (int delay = 0; delay < 90; delay += 3) begin
      beam = delay % NB;
      word = delay % 64;
      value = 32'(random_weight(300));
      fork
        begin
          apb_access(delay % 2 == 0, weight_address(beam, 1, word), value, data, error, completed);
          if (!completed) fail("weight access interrupted by rst_n never ended");
        end
        begin
          repeat (delay) @(negedge clk_dfe);
          datapath_reset();
        end
      join
      wait_datapath_ready();
      apb_read(weight_address(beam, 1, word), data);
      if (data != 32'(words[beam][1][word]) && data != value) begin
        fail($sformatf("weight after an interrupted write is %h, neither old %h nor new %h", data,
                       words[beam][1][word], value));
      end
      words[beam][1][word] = data[20:0];
    end

    // presetn alone at every point of an access; the datapath keeps its state
    apb_write(REG_CTRL, 32'h5 & ((1 << NB) - 1));
    apb_write(beam_register(0, OFFSET_THRESHOLD), 32'hCAFE_0001);
    for (int delay = 0; delay < 80; delay += 3) begin
      value = 32'hCAFE_0000 + 32'(delay);
      apb_read(beam_register(0, OFFSET_THRESHOLD), previous);
      fork
        apb_access(1'b1, beam_register(0, OFFSET_THRESHOLD), value, data, error, completed);
        begin
          repeat (delay) @(negedge clk_dfe);
          apb_reset();
        end
      join

      // An access in the first pclk cycle after presetn rises
      apb_immediate = 1'b1;
      apb_access(1'b0, beam_register(0, OFFSET_THRESHOLD), '0, data, error, completed);
      if (!completed || error) begin
        fail($sformatf("first access after presetn: completed %0d PSLVERR %0d", completed, error));
      end else if (data != previous && data != value) begin
        fail($sformatf("THRESHOLD after an interrupted write is %h, neither %h nor %h", data, previous, value));
      end
      apb_check(REG_CTRL, 32'h5 & ((1 << NB) - 1), '1, "CTRL kept through presetn");
    end

    // Both resets, overlapping in either order, at their minimum lengths
    for (int order = 0; order < 4; order++) begin
      apb_write(REG_CTRL, 32'hA & ((1 << NB) - 1));
      fork
        begin
          if (order[0]) repeat (order * 7 + 3) @(negedge clk_dfe);
          datapath_reset();
        end
        begin
          if (!order[0]) repeat (order * 11 + 5) @(negedge clk_dfe);
          apb_reset();
        end
      join
      wait_datapath_ready();
      check_reset_values("after both resets");
    end

    // DIV_MISMATCH from div_sync outside reset, and its clearing
    pulse_div_sync(1'b1);
    repeat (8) @(negedge pclk);
    status_check(0, 32'h1, "agreeing div_sync");
    pulse_div_sync(1'b0);
    repeat (8) @(negedge pclk);
    status_check(32'h1, 32'h1, "disagreeing div_sync");
    apb_write(REG_STATUS, 32'h0);
    status_check(32'h1, 32'h1, "STATUS after writing 0");
    apb_write(REG_STATUS, 32'h1);
    status_check(0, 32'h1, "STATUS after writing 1");
  endtask

  // ==========================================================================
  // Test: resets in traffic
  // ==========================================================================

  // Random inputs before the first reset, so the block starts from any state
  task automatic random_start();
    int cycles;

    rst_n   = 1'b1;
    presetn = 1'b1;
    cycles  = $urandom_range(200, 1500);
    fork
      repeat (cycles) begin
        @(negedge clk_dfe);
        ant_tvalid  = $urandom;
        ant_tdata   = {$urandom, $urandom, $urandom, $urandom, $urandom};
        ant_tuser   = $urandom;
        sc_valid    = $urandom;
        sc_beam     = $urandom;
        sc_set      = $urandom;
        beam_tready = $urandom;
        div_sync    = ($urandom_range(40) == 0);
      end
      repeat (cycles / 12) begin
        @(negedge pclk);
        apb_psel    = $urandom;
        apb_penable = $urandom;
        apb_pwrite  = $urandom;
        apb_paddr   = $urandom;
        apb_pwdata  = $urandom;
      end
    join
    @(negedge clk_dfe);
    ant_tvalid  = 1'b0;
    sc_valid    = 1'b0;
    div_sync    = 1'b0;
    beam_tready = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reset_point(int point, int kind);
    logic [3:0]  selection;
    logic [31:0] data;
    bit          error;
    bit          completed;
    int          beam;
    int          tries;
    int          length;
    int          sent_before;

    beam      = point % NB;
    selection = {1'($urandom), 3'($urandom_range(1))};
    length    = RESET_MIN_CYCLES + point % 4;

    // Traffic up to the reset, with an APB access in flight across it
    send_symbol(12 + $urandom_range(20), 1'b0, 400);
    wait_sent();
    sent_before = samples_sent;
    for (int n = 0; n < 8; n++) begin
      send_sample(random_antennas(400), 2'b00);
    end
    while (samples_sent < sent_before + 4) begin
      @(negedge clk_dfe);
    end

    fork
      begin
        apb_access(1'b0, point % 2 ? beam_register(beam, OFFSET_THRESHOLD) : weight_address(beam, 1, point),
                   '0, data, error, completed);
        if (!completed && kind == 0) fail("access in flight across rst_n never ended");
      end
      begin
        repeat (point % 20) @(negedge clk_dfe);
        if (kind == 3) begin
          // presetn alone: traffic and the beams keep running
          apb_reset();
          apb_immediate = 1'b1;
          apb_access(1'b0, REG_CTRL, '0, data, error, completed);
          if (!completed || error || data[3:0] != ctrl_shadow) begin
            fail($sformatf("first access after presetn alone: completed %0d PSLVERR %0d CTRL %h", completed, error, data));
          end
        end else begin
          fork
            datapath_reset(length);
            begin
              if (kind == 1) apb_reset();
            end
            begin
              if (kind == 2) begin
                repeat (20) @(negedge clk_dfe);
                apb_reset();
              end
            end
            begin
              // The DDC drops the rest of its symbol. Once the ports are in
              // reset it presents a new mark and a new selection, both held
              // through the reset.
              @(negedge clk_dfe);
              ant_queue.delete();
              ant_tvalid = 1'b0;
              repeat (RESET_ENTRY_CYCLES) @(negedge clk_dfe);
              send_sample(random_antennas(400), 2'b01);
              sc_queue.push_back({2'(beam), selection});
            end
            begin
              // The first APB access after rst_n may still see the reset,
              // and never hangs
              wait (rst_n === 1'b1);
              tries = 0;
              do begin
                apb_access(1'b0, REG_CTRL, '0, data, error, completed);
                tries++;
              end while ((error || !completed) && tries < 20);
              if (error || data != 0) begin
                fail($sformatf("CTRL after rst_n: data %h error %0d after %0d tries", data, error, tries));
              end
            end
          join
        end
      end
    join

    if (kind == 3) begin
      send_symbol(16, 1'b0, 400);
      wait_sent();
      return;
    end

    // Symbol A began with the held mark while every beam was off. Symbol B
    // starts the beams, and the held selection still stands for its beam.
    wait_sent();
    while (sc_queue.size() > 0 || sc_valid) begin
      @(negedge clk_dfe);
    end
    apb_check(beam_register(beam, OFFSET_SET), 32'(symbol_set[beam]), '1, "selection of symbol A");
    configure_static(4'((1 << NB) - 1));
    for (int n = 0; n < 10; n++) begin
      send_sample(random_antennas(400), 2'b00);
    end
    send_symbol(40, 1'b0, 400);
    wait_sent();
    repeat (40) @(negedge clk_dfe);
    for (int b = 0; b < NB; b++) begin
      apb_check(beam_register(b, OFFSET_SET), b == beam ? 32'(selection) : 0, '1, "selection after reset");
    end
    status_check(status_expected, '1, "first mark after reset");
    apb_write(REG_STATUS, '1);
  endtask

  task automatic test_resets();
    random_start();
    power_up();
    compare_in_reset = 1'b0;
    reference_data   = 1'b1;
    load_weights(2, 511);
    configure_static(4'((1 << NB) - 1));

    for (int point = 0; point < 24; point++) begin
      reset_point(point, point < 20 ? point % 3 : 3);
    end

    send_sample(random_antennas(400), 2'b01);
    wait_sent();
    drain_output();
  endtask

  // ==========================================================================
  // Test: set swap against APB weight accesses
  // ==========================================================================

  int swap_outcomes [2][2] = '{'{0, 0}, '{0, 0}};

  task automatic swap_access(int beam, int bank, int swap, bit old_bank, int word, int mark,
                             ref bit saw_after);
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    bit          completed;
    bit          write;
    bit          after;
    realtime     start;
    realtime     finish;
    realtime     mark_time;

    // The old bank gets a new value, which its next symbol uses. The new bank
    // gets its own value again, or a read.
    write = old_bank || swap % 2 == 0;
    value = old_bank ? 32'(random_weight(400)) : 32'(weight_shadow[beam][bank][word]);
    apb_access(write, weight_address(beam, bank, word), value, data, error, completed);
    start  = apb_start_time;
    finish = apb_end_time;
    if (!completed) begin
      fail("weight access around a swap never ended");
      return;
    end
    if (!error && write) begin
      note_write(weight_address(beam, bank, word), value);
    end
    if (!error && !write && data[20:0] != weight_shadow[beam][bank][word]) begin
      fail($sformatf("weight read around a swap gives %h, expected %h", data, weight_shadow[beam][bank][word]));
    end

    // The old bank is active up to the swap and the new one after it
    mark_time = mark_times.size() > mark ? mark_times[mark] : 1.0e12;
    after     = error != old_bank;
    if (finish < mark_time && after) begin
      fail($sformatf("swap %0d: %s-bank access that ended before the mark gave PSLVERR %0d", swap,
                     old_bank ? "old" : "new", error));
    end
    if (start > mark_time + SWAP_BOUND_CYCLES * period_ns && !after) begin
      fail($sformatf("swap %0d: %s-bank access that began after the swap gave PSLVERR %0d", swap,
                     old_bank ? "old" : "new", error));
    end
    if (saw_after && !after) begin
      fail($sformatf("swap %0d: an access went back to before the swap", swap));
    end
    saw_after = saw_after || after;
    swap_outcomes[old_bank][after]++;
  endtask

  task automatic test_swap();
    int swaps;
    int first_mark;
    int first_symbol;
    int sets    [][4];
    int lengths [];
    bit selected [];

    power_up();
    compare_in_reset = 1'b0;
    reference_data   = 1'b1;
    load_weights(2, 400);
    configure_static(4'((1 << NB) - 1));

    swaps    = 160;
    sets     = new[swaps + 2];
    lengths  = new[swaps + 2];
    selected = new[swaps + 2];
    foreach (sets[s]) begin
      for (int b = 0; b < 4; b++) begin
        sets[s][b] = $urandom_range(1);
      end
      lengths[s]  = 40 + s % 2;
      selected[s] = 1'b0;
    end
    for (int b = 0; b < NB; b++) begin
      section(b, {1'b0, 3'(sets[0][b])});
    end
    first_mark   = mark_times.size();
    first_symbol = symbol_number;

    fork
      // Symbols back to back, every beam changing bank at each mark. With
      // odd and even lengths and a free transfer slot before every third
      // symbol, the marks land in every FIFO entry and in either transfer of
      // an adjacent pair.
      for (int s = 0; s <= swaps; s++) begin
        while (s > 0 && !selected[s]) @(negedge clk_dfe);
        if (s > 0 && s % 3 == 0) begin
          send_gap(1);
        end
        send_symbol(lengths[s], 1'b0, 400);
      end

      // Selections for symbol s once the mark of symbol s-1 has gone. One
      // beam's goes out on the edge of the mark itself, so that it reaches
      // both the FIFO entry and a mark taken while the FIFO is empty.
      for (int s = 1; s <= swaps; s++) begin
        while (mark_times.size() < first_mark + s) @(negedge clk_dfe);
        for (int b = 0; b < NB; b++) begin
          if (b == (s + 1) % NB) begin
            section_at_mark(b, {1'(s % 2), 3'(sets[s][b])});
          end else begin
            section(b, {1'(s % 2), 3'(sets[s][b])});
          end
        end
        selected[s] = 1'b1;
      end

      // Two weight accesses per swap, one to each bank in turns, begun from
      // 8 samples before the mark at a delay that steps through 160 clk_dfe
      // cycles, so that the first access of each bank covers every cycle
      // around the swap
      for (int s = 1; s <= swaps; s++) begin
        int beam;
        bit saw_after;
        while (!(current_symbol == first_symbol + s - 1 && symbol_count >= lengths[s - 1] - 8) &&
               mark_times.size() <= first_mark + s) begin
          @(negedge clk_dfe);
        end
        repeat ((s * 37) % 160) @(negedge clk_dfe);
        beam      = s % NB;
        saw_after = 1'b0;
        for (int k = 0; k < 2; k++) begin
          if ((k + s / 2) % 2 == 0) begin
            swap_access(beam, (s + 1) % 2, s, 1'b1, sets[s + 1][beam] * 8 + $urandom_range(7), first_mark + s,
                        saw_after);
          end else begin
            swap_access(beam, s % 2, s, 1'b0, sets[s][beam] * 8 + $urandom_range(7), first_mark + s, saw_after);
          end
        end
      end
    join

    send_sample(random_antennas(400), 2'b01);
    wait_sent();
    drain_output();

    note($sformatf("old bank: %0d PSLVERR before the swap, %0d written after it", swap_outcomes[1][0],
                   swap_outcomes[1][1]));
    note($sformatf("new bank: %0d reached before the swap, %0d PSLVERR after it", swap_outcomes[0][0],
                   swap_outcomes[0][1]));
    if (swap_outcomes[1][0] == 0 || swap_outcomes[1][1] == 0 || swap_outcomes[0][0] == 0 ||
        swap_outcomes[0][1] == 0) begin
      fail("the weight accesses did not reach both sides of the swaps");
    end

    pause_in_symbol();
    swap_after_pause();
    setup_after_mark();
    access_in_flush();
    send_sample(random_antennas(400), 2'b01);
    wait_sent();
    drain_output();
  endtask

  // ==========================================================================
  // Active bank in frames without a sample
  // ==========================================================================

  // The source pauses inside a symbol of beam 0 whose next selection is
  // already on the other bank. The symbol's bank stays active through the
  // pause, while the other bank and the banks of a stopped beam stay open.
  task automatic pause_in_symbol();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] other;
    logic [11:0] address;
    bit          error;
    bit          completed;
    bit          written;
    int          set;
    int          stopped;
    int          marks;

    stopped = NB - 1;
    set     = $urandom_range(1);
    section(0, {1'b0, 3'(set)});
    apb_write(REG_CTRL, 32'((1 << stopped) - 1));
    marks = mark_times.size();
    send_symbol(40, 1'b0, 400);
    while (mark_times.size() == marks) begin
      @(negedge clk_dfe);
    end
    section(0, {1'b1, 3'(1 - set)});
    wait_sent();
    repeat (3 * FRAME_CYCLES) @(negedge clk_dfe);

    // The symbol's own bank
    address = weight_address(0, 0, set * 8 + $urandom_range(7));
    value   = 32'(random_weight(400));
    apb_access(1'b1, address, value, data, error, completed);
    written = completed && !error;
    if (!completed || !error) begin
      fail($sformatf("write of %03h in a pause of its symbol ended without PSLVERR", address));
    end
    apb_access(1'b0, weight_address(0, 0, set * 8 + $urandom_range(7)), '0, data, error, completed);
    if (!completed || !error) begin
      fail("read of the active bank in a pause of its symbol ended without PSLVERR");
    end

    // The next symbol's bank and a stopped beam's bank
    other = 32'(random_weight(400));
    apb_write(weight_address(0, 1, (1 - set) * 8 + $urandom_range(7)), other);
    other = 32'(random_weight(400));
    apb_write(weight_address(stopped, symbol_set[stopped][3], int'(symbol_set[stopped][2:0]) * 8 + 5), other);
    apb_check(weight_address(stopped, symbol_set[stopped][3], int'(symbol_set[stopped][2:0]) * 8 + 5), other,
              '1, "stopped beam");

    // The rest of the symbol, then the swap to bank 1
    for (int n = 0; n < 20; n++) begin
      send_sample(random_antennas(400), 2'b00);
    end
    send_symbol(8, 1'b0, 400);
    wait_sent();

    // A write that got through is taken into the reference once its bank
    // is idle, so that only the paused symbol shows it
    apb_check(address, 32'(weight_shadow[0][0][address[7:2]]), '1, "weight after a write in a pause");
    if (written) begin
      note_write(address, value);
    end
    apb_write(REG_CTRL, 32'((1 << NB) - 1));
  endtask

  // Beam 0 swaps banks on a mark that follows a pause, and the frames after
  // the mark carry no sample. An access to the new bank whose setup phase
  // comes after the mark has been taken must end with PSLVERR.
  task automatic swap_after_pause();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] address;
    logic [3:0]  selection;
    bit          error;
    bit          completed;
    bit          write;
    bit          after;
    int          delay;
    int          marks;
    int          rejected;
    realtime     mark_time;

    rejected = 0;
    for (int trial = 0; trial < PAUSE_TRIALS; trial++) begin
      selection = {!symbol_set[0][3], 3'($urandom_range(1))};
      delay     = 4 * trial;
      after     = delay >= START_TAKEN_CYCLES;

      // Before that point the access may come first, so it writes the
      // word's own value or reads
      address = weight_address(0, selection[3], int'(selection[2:0]) * 8 + (after ? 7 : $urandom_range(7)));
      write   = after || trial % 2 == 0;
      value   = after ? 32'(random_weight(400)) : 32'(weight_shadow[0][address[8]][address[7:2]]);

      wait_sent();
      repeat (PAUSE_PERIODS * FRAME_CYCLES) @(negedge clk_dfe);
      if (trial % 4 == 1) begin
        section_at_mark(0, selection);
      end else begin
        section(0, selection);
      end
      marks = mark_times.size();
      fork
        begin
          send_sample(random_antennas(400), 2'b01);
          send_gap(PAUSE_PERIODS);
          for (int n = 1; n < 16; n++) begin
            send_sample(random_antennas(400), 2'b00);
          end
        end
        apb_access_after_mark(marks, delay * period_ns, write, address, value, data, error, completed);
      join
      mark_time = mark_times[marks];

      if (!completed) begin
        fail("weight access after a swap never ended");
        continue;
      end
      if (after && !error) begin
        fail($sformatf("access to %03h (write %0d), set up %0.1f clk_dfe cycles after the mark, ended without PSLVERR",
                       address, write, (apb_start_time - mark_time) / period_ns));
      end
      if (!error && write) begin
        note_write(address, value);
      end
      if (!error && !write && data[20:0] != weight_shadow[0][address[8]][address[7:2]]) begin
        fail($sformatf("read of %03h around a swap gives %h, expected %h", address, data,
                       weight_shadow[0][address[8]][address[7:2]]));
      end
      rejected += error;
    end
    note($sformatf("swaps after a pause: %0d of %0d accesses to the new bank ended with PSLVERR", rejected,
                   PAUSE_TRIALS));
  endtask

  task automatic send_mark_then_pause();
    send_sample(random_antennas(400), 2'b01);
    send_gap(PAUSE_PERIODS);
    for (int n = 1; n < 16; n++) begin
      send_sample(random_antennas(400), 2'b00);
    end
  endtask

  // Weight access whose order against a swap is free
  function automatic void free_access(logic [11:0] address, bit write, logic [31:0] value, logic [31:0] data,
                                      bit error, bit completed);
    logic [20:0] expected;

    expected = weight_shadow[address[10:9]][address[8]][address[7:2]];
    if (!completed) begin
      fail($sformatf("weight access to %03h near a swap never ended", address));
    end else if (!error && write) begin
      note_write(address, value);
    end else if (!error && data[20:0] != expected) begin
      fail($sformatf("read of %03h near a swap gives %h, expected %h", address, data, expected));
    end
  endfunction

  // The access to the new bank is set up 3 to 5 clk_dfe cycles after the
  // marked transfer, with the mark in either slot of the pair, so that one
  // slot is taken from the port register while the FIFO is empty. The order
  // against the swap is free at the ports, and only the unit checks judge it.
  task automatic setup_after_mark();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] address;
    logic [3:0]  selection;
    bit          error;
    bit          completed;
    bit          write;
    int          marks;
    int          rejected;
    real         setup;
    real         earliest;
    real         latest;

    rejected = 0;
    earliest = 1.0e9;
    latest   = -1.0e9;
    for (int trial = 0; trial < SETUP_TRIALS; trial++) begin
      selection = {!symbol_set[0][3], 3'($urandom_range(1))};
      address   = weight_address(0, selection[3], int'(selection[2:0]) * 8 + $urandom_range(7));
      write     = trial / 2 % 2 == 0;
      value     = 32'(weight_shadow[0][address[8]][address[7:2]]);

      wait_sent();
      repeat (PAUSE_PERIODS * FRAME_CYCLES) @(negedge clk_dfe);
      section(0, selection);
      marks      = mark_times.size();
      mark_slot  = trial % 2;
      mark_setup = 3.0 + trial / 2;
      fork
        send_mark_then_pause();
        begin
          wait (ant_tvalid && ant_tuser[0]);
          @(negedge pclk);
          apb_immediate = 1'b1;
          apb_access(write, address, value, data, error, completed);
        end
      join
      mark_setup = -1.0;
      mark_slot  = -1;

      free_access(address, write, value, data, error, completed);
      setup    = (apb_start_time - mark_times[marks]) * FRAME_CYCLES / sample_ns - 0.5;
      earliest = setup < earliest ? setup : earliest;
      latest   = setup > latest ? setup : latest;
      rejected += error;
    end
    note($sformatf("setup %0.1f to %0.1f cycles after the marked transfer: %0d of %0d accesses ended with PSLVERR",
                   earliest, latest, rejected, SETUP_TRIALS));
  endtask

  // Beam 0 is stopped at a mark that follows a pause, and the mark selects
  // the bank that the stopping symbol did not use. That bank is closed only
  // in the flush frame, so an access to it ends with PSLVERR exactly when it
  // meets that frame. The setup phase comes first, on a pclk rise chosen so
  // that the marked transfer follows it at a distance that steps through a
  // frame, in either slot of the pair.
  task automatic access_in_flush();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] address;
    bit          error;
    bit          completed;
    bit          write;
    int          bank;
    int          set;
    int          hits;
    real         cycle;
    real         target;
    realtime     setup;
    realtime     transfer;

    hits  = 0;
    cycle = sample_ns / FRAME_CYCLES;
    for (int trial = 0; trial < FLUSH_TRIALS; trial++) begin

      // A short symbol of beam 0 on one bank
      bank = $urandom_range(1);
      set  = $urandom_range(1);
      apb_write(REG_CTRL, 32'((1 << NB) - 1));
      section(0, {1'(bank), 3'(set)});
      send_symbol(16, 1'b0, 400);
      wait_sent();

      // Stopped at the next mark, which selects the other bank
      apb_write(REG_CTRL, 32'((1 << NB) - 2));
      section(0, {1'(1 - bank), 3'(set)});
      address = weight_address(0, 1 - bank, set * 8 + $urandom_range(7));
      write   = trial % 2 == 0;
      value   = 32'(weight_shadow[0][address[8]][address[7:2]]);
      target  = 1.0 + 2 * (trial / 2);
      repeat (PAUSE_PERIODS * FRAME_CYCLES) @(negedge clk_dfe);

      mark_release = 1.0e12;
      fork
        send_mark_then_pause();
        begin
          forever begin
            @(negedge pclk);
            setup    = $realtime + PCLK_HALF_NS;
            transfer = pair_drive_time + (3.5 + 4 * (trial % 2)) * cycle;
            while (transfer - 3.5 * cycle <= $realtime || transfer < setup + (target - 2.0) * cycle) begin
              transfer += 20.0 * cycle;
            end
            if (transfer < setup + (target + 2.0) * cycle) begin
              break;
            end
          end
          mark_release  = transfer - cycle;
          apb_immediate = 1'b1;
          apb_access(write, address, value, data, error, completed);
        end
      join
      mark_release = 0.0;

      free_access(address, write, value, data, error, completed);
      hits += error;
    end
    apb_write(REG_CTRL, 32'((1 << NB) - 1));
    note($sformatf("flush frames: %0d of %0d accesses to the next bank ended with PSLVERR", hits, FLUSH_TRIALS));
    if (hits == 0) begin
      fail("no weight access met a flush frame");
    end
  endtask

  // ==========================================================================
  // Test: beam port backpressure
  // ==========================================================================

  task automatic test_backpressure();
    string       name;
    logic [31:0] data;
    logic [3:0]  dropped;

    if (!$value$plusargs("case=%s", name)) begin
      name = "long_prefix";
    end
    power_up();
    allow_drops = 1'b1;
    ready_mode  = READY_STALLS;
    run_case(name);

    dropped = '0;
    for (int b = 0; b < NB; b++) begin
      dropped[b] = drops[b] > 0;
      note($sformatf("beam %0d: %0d beats dropped", b, drops[b]));
    end
    if (dropped == 0) begin
      fail("backpressure never filled a beam buffer");
    end
    apb_read(REG_STATUS, data);
    if (data[STATUS_OVERFLOW +: 4] != dropped) begin
      fail($sformatf("OVERFLOW is %b where beams %b dropped beats", data[STATUS_OVERFLOW +: 4], dropped));
    end
  endtask

  // ==========================================================================
  // Test: framing, readiness, parity and div_sync in traffic
  // ==========================================================================

  task automatic test_framing();
    logic [20:0] bad;

    power_up();
    compare_in_reset = 1'b0;
    reference_data   = 1'b1;
    load_weights(2, 400);

    // A word with bad parity in bank 1, set 1 of the last beam
    bad = random_weight(400) ^ 21'h10_0000;
    apb_write(weight_address(NB - 1, 1, 8 + 3), 32'(bad));
    configure_static(4'((1 << NB) - 1));

    // Samples before the first mark are discarded
    for (int n = 0; n < 30; n++) begin
      send_sample(random_antennas(511), 2'b00);
    end

    // A full short symbol, then one that starts without a mark
    send_symbol(SHORT_LENGTH, 1'b0, 300);
    send_sample(random_antennas(300), 2'b00);
    wait_sent();
    repeat (60) @(negedge clk_dfe);
    status_check(status_expected, '1, "missing mark");
    apb_write(REG_STATUS, 32'h4);

    // The FIFO fills when the source runs faster than the sustained rate
    over_rate          = 1'b1;
    ant_ready_low_seen = 1'b0;
    for (int n = 0; n < 80; n++) begin
      send_sample(random_antennas(511), {1'($urandom), 1'b0});
    end
    wait_sent();
    over_rate = 1'b0;
    if (!ant_ready_low_seen) begin
      fail("ant_tready never fell with the FIFO full");
    end
    ready_check_hold = 1'b1;
    send_gap(20);
    wait_sent();
    ready_check_hold = 1'b0;

    // An early mark after an odd count, with a long prefix, on the bad word.
    // The second selection replaces the first.
    section(NB - 1, 4'b0001);
    section(NB - 1, 4'b1001);
    send_symbol(301, 1'b1, 511);
    wait_sent();
    repeat (60) @(negedge clk_dfe);
    status_check(status_expected, '1, "early mark and parity");
    apb_write(REG_STATUS, 32'h6);

    // A full long-prefix symbol, with div_sync pulses in its traffic
    send_symbol(LONG_LENGTH, 1'b1, 200);
    repeat (200) @(negedge clk_dfe);
    pulse_div_sync(1'b1);
    repeat (8) @(negedge pclk);
    status_check(status_expected, '1, "agreeing div_sync");
    pulse_div_sync(1'b0);
    wait_sent();
    repeat (60) @(negedge clk_dfe);
    status_check(status_expected, '1, "disagreeing div_sync");

    // Full-scale samples on a full-scale set of beam 0, so that the MAC, the
    // resampler and the derotator all saturate. Only -512 in every antenna
    // and weight field carries the MAC sum past full scale.
    for (int k = 0; k < 8; k++) begin
      apb_write(weight_address(0, 1, 16 + k), 32'(with_parity({10'h200, 10'h200})));
    end
    section(0, 4'b1010);
    send_sample({16{10'h200}}, 2'b01);
    for (int n = 1; n < 60; n++) begin
      send_sample(n % 3 == 0 ? {16{10'h1FF}} : {16{10'h200}}, 2'b00);
    end

    // The last beam flushes, then starts again with fresh state
    section(NB - 1, 4'b0000);
    apb_write(REG_CTRL, 32'((1 << (NB - 1)) - 1));
    send_symbol(50, 1'b0, 511);
    wait_sent();
    apb_write(REG_CTRL, 32'((1 << NB) - 1));
    send_symbol(60, 1'b0, 511);
    send_symbol(1, 1'b0, 511);
    wait_sent();
    drain_output();
    repeat (60) @(negedge clk_dfe);
    status_check(status_expected, '1, "end of framing");

    // Start words against writes around the start
    start_races();
    start_loop_race();

    // Reset in test mode from the state the traffic left, then power up again
    test_mode_reset();
    power_up();
    check_reset_values("after test mode");
  endtask

  // ==========================================================================
  // MU_INIT and INC_INIT writes around a beam's start
  // ==========================================================================

  function automatic logic [31:0] mu_register(logic [15:0] mu);
    return {{16{mu[15]}}, mu};
  endfunction

  // A beam starts while a write of MU_INIT or INC_INIT moves, from trial to
  // trial, from before its mark to after it. Samples, MU and INC of the start
  // must all use one value of each word, and a write whose setup phase comes
  // after the mark has been taken must leave the start alone. Only the beam
  // of the trial runs, so that a torn start shows in its own trial alone.
  task automatic start_races();
    logic [31:0] value;
    logic [31:0] mu_read;
    logic [31:0] inc_read;
    logic [11:0] address;
    bit          after;
    int          beam;
    int          lead;
    int          marks;
    int          words;
    int          written_words;
    int          late_writes;
    real         offset;
    realtime     setup;
    string       name;

    written_words = 0;
    late_writes   = 0;
    for (int trial = 0; trial < RACE_TRIALS; trial++) begin
      beam = (trial / 2) % NB;
      lead = 4 * trial - 56;

      // Stop the beams, then give the beam start words and enable it
      apb_write(REG_CTRL, 0);
      send_symbol(8, 1'b0, 400);
      wait_sent();
      apb_write(beam_register(beam, OFFSET_MU_INIT), $urandom);
      apb_write(beam_register(beam, OFFSET_INC_INIT), $urandom);
      apb_write(REG_CTRL, 32'(1 << beam));

      // The racing write moves one word by at least a quarter of its range,
      // so that every sample shows which value was used
      race_mu[beam]  = mu_init_shadow[beam];
      race_inc[beam] = inc_init_shadow[beam];
      if (trial % 2 == 0) begin
        race_mu[beam] = mu_init_shadow[beam] + 16'h4000 + 16'($urandom_range(16'h3FFF));
        address       = beam_register(beam, OFFSET_MU_INIT);
        value         = 32'(race_mu[beam]);
        name          = "MU_INIT";
      end else begin
        race_inc[beam] = inc_init_shadow[beam] + 32'h4000_0000 + ($urandom >> 2);
        address        = beam_register(beam, OFFSET_INC_INIT);
        value          = race_inc[beam];
        name           = "INC_INIT";
      end
      race_armed[beam] = 1'b1;

      marks = mark_times.size();
      fork
        begin
          if (lead < 0) repeat (-lead) @(negedge clk_dfe);
          send_symbol(RACE_SAMPLES, 1'b0, 400);
        end
        begin
          if (lead > 0) repeat (lead) @(negedge clk_dfe);
          apb_write(address, value);
          setup = apb_start_time;
        end
      join
      wait_sent();
      drain_output();

      // The words of the start as loop control holds them, after the
      // loop words have applied at index 48
      offset = (setup - mark_times[marks]) / period_ns;
      after  = offset >= START_TAKEN_CYCLES;
      apb_read(beam_register(beam, OFFSET_MU), mu_read);
      apb_read(beam_register(beam, OFFSET_INC), inc_read);
      if (mu_read == mu_register(mu_use[beam]) && inc_read == inc_use[beam]) begin
        words = WORDS_START;
      end else if (mu_read == mu_register(race_mu[beam]) && inc_read == race_inc[beam]) begin
        words = WORDS_RACE;
      end else begin
        words = WORDS_OPEN;
        fail($sformatf("beam %0d: MU %h and INC %h after its start are neither the start words nor the written ones",
                       beam, mu_read, inc_read));
      end
      if (words != WORDS_OPEN && race_choice[beam] != WORDS_OPEN && words != race_choice[beam]) begin
        fail($sformatf("beam %0d: MU and INC hold the %s words, the samples the %s ones", beam, words_name(words),
                       words_name(race_choice[beam])));
      end
      if (after && (words == WORDS_RACE || race_choice[beam] == WORDS_RACE)) begin
        fail($sformatf("beam %0d: %s write, set up %0.1f clk_dfe cycles after the mark, reached the start",
                       beam, name, offset));
      end
      if (words == WORDS_RACE && (mu_use[beam] != race_mu[beam] || inc_use[beam] != race_inc[beam])) begin
        written_words++;
      end
      late_writes += after;
    end
    note($sformatf("start races: %0d of %0d writes after the start, %0d starts on the written words", late_writes,
                   RACE_TRIALS, written_words));
  endtask

  // With the loop on, a zero input and THRESHOLD 0, the first update keeps
  // the timing integral and moves the frequency integral by the angle of a
  // zero sum, so MU and INC then show both integrals of the start
  task automatic start_loop_race();
    logic [31:0] value;
    logic [31:0] step;
    logic [15:0] mu_start;
    logic [31:0] inc_start;
    bit          error;
    bit          completed;
    int          beam;
    int          marks;

    beam = 1 % NB;
    apb_write(REG_CTRL, 0);
    send_symbol(8, 1'b0, 400);
    wait_sent();
    apb_write(beam_register(beam, OFFSET_LOOP), LOOP_RESET | 32'h1);
    apb_write(beam_register(beam, OFFSET_THRESHOLD), 0);
    apb_write(beam_register(beam, OFFSET_MU_INIT), $urandom);
    apb_write(beam_register(beam, OFFSET_INC_INIT), $urandom);
    apb_write(REG_CTRL, 32'(1 << beam));
    mu_start  = mu_init_shadow[beam];
    inc_start = inc_init_shadow[beam];

    // One full symbol and the window's part of the next, both zero
    marks = mark_times.size();
    fork
      begin
        send_sample('0, 2'b01);
        for (int n = 1; n < SHORT_LENGTH; n++) begin
          send_sample('0, 2'b00);
        end
        send_sample('0, 2'b01);
        for (int n = 1; n < RACE_SAMPLES; n++) begin
          send_sample('0, 2'b00);
        end
      end
      begin
        apb_access_after_mark(marks, 3 * FRAME_CYCLES * period_ns, 1'b1, beam_register(beam, OFFSET_MU_INIT),
                              32'(mu_start + 16'h4000), value, error, completed);
        if (!completed || error) begin
          fail("MU_INIT write after a start ended with PSLVERR or not at all");
        end else begin
          note_write(beam_register(beam, OFFSET_MU_INIT), 32'(mu_start + 16'h4000));
        end
        apb_write(beam_register(beam, OFFSET_INC_INIT), inc_start + 32'h4000_0000);
      end
    join
    wait_sent();
    drain_output();

    step = 32'(ZERO_SUM_ANGLE) * 64;
    apb_check(beam_register(beam, OFFSET_MU), mu_register(mu_start), '1, "timing integral of the start");
    apb_check(beam_register(beam, OFFSET_INC), inc_start + (step >> LOOP_RESET[19:16]) + (step >> LOOP_RESET[15:12]),
              '1, "frequency integral of the start");
    apb_write(beam_register(beam, OFFSET_LOOP), LOOP_RESET);
  endtask

  // ==========================================================================
  // Unit boundaries, RTL only
  // ==========================================================================

  // These assertions read signals inside the design. Sign-off builds the
  // bench on the RTL, the netlists and the mutants with the same defines,
  // gives the netlists and mutants a flat top, and rejects any reference into
  // dut, so the section is compiled only when ULBF_UNIT_CHECKS is defined for
  // a build on the RTL.
`ifdef ULBF_UNIT_CHECKS

  localparam logic [3:0] DONE_PHASE   = 4'(MAC_DONE_PHASE);
  localparam logic [3:0] SELECT_PHASE = 4'(FRAME_CYCLES - 3);
  localparam logic [3:0] LAST_PHASE   = 4'(FRAME_CYCLES - 1);

  // A domain is checked from its first functional reset on. Shift mode
  // leaves the divided clocks undefined until the next reset.
  bit dfe_checking = 1'b0;
  bit trk_checking = 1'b0;

  always @(negedge dut.dfe_clock) begin
    if (test_mode) begin
      dfe_checking <= 1'b0;
    end else if (!rst_n && dut.dfe_reset) begin
      dfe_checking <= 1'b1;
    end
  end

  always @(negedge dut.trk_clock) begin
    if (test_mode) begin
      trk_checking <= 1'b0;
    end else if (!rst_n && dut.trk_reset) begin
      trk_checking <= 1'b1;
    end
  end

  // clk_dfe state one cycle back
  logic                dfe_reset_before   = 1'b1;
  logic [3:0]          phase_before       = '0;
  logic [NB-1:0][31:0] mac_before         = '0;
  logic                toggle_before      = 1'b0;
  logic [3*NB+1:0]     flags_before       = '0;
  logic                acknowledge_before = 1'b0;
  logic [32:0]         response_before    = '0;
  logic [NB-1:0]       computed_before    = '0;

  logic [NB-1:0]       computes;
  logic [3*NB+1:0]     flags;
  logic [32:0]         response;

  assign computes = {NB{dut.seq_valid}} & (dut.seq_run | dut.seq_flush);
  assign flags    = {dut.out_first, dut.out_long, dut.out_run, dut.out_start, dut.out_flush};
  assign response = {dut.u_apb_regs.u_config.response_error, dut.u_apb_regs.u_config.response_data};

  always @(negedge dut.dfe_clock) begin
    if (dfe_checking && !dfe_reset_before) begin

      // MAC output: loads at the end of MAC_DONE_PHASE and holds a frame
      for (int b = 0; b < NB; b++) begin
        mac_sample_held: assert (phase_before == DONE_PHASE || dut.mac_sample[b] == mac_before[b])
          else fail($sformatf("beam %0d: mac_sample changed at the end of phase %0d", b, phase_before));
      end

      // Sequencer out_* flags change only with out_toggle
      out_flags_held: assert (dut.out_toggle != toggle_before || flags == flags_before)
        else fail("out_* flags changed while out_toggle held");

      // Handshake response held while the acknowledge is up
      response_held: assert (!acknowledge_before || !dut.u_apb_regs.u_config.acknowledge
                             || response == response_before)
        else fail("configuration response changed while the acknowledge was up");
    end

    dfe_reset_before   <= dut.dfe_reset;
    phase_before       <= dut.seq_phase;
    mac_before         <= dut.mac_sample;
    toggle_before      <= dut.out_toggle;
    flags_before       <= flags;
    acknowledge_before <= dut.u_apb_regs.u_config.acknowledge;
    response_before    <= response;
    if (dut.dfe_reset) begin
      computed_before <= '0;
    end else if (dut.seq_phase == LAST_PHASE) begin
      computed_before <= computes;
    end
  end

  // MAC clock gate open only for a sample of the current or previous frame
  for (genvar b = 0; b < NB; b++) begin : g_mac_gate
    always @(negedge dut.dfe_clock) begin
      if (dfe_checking && !dut.dfe_reset) begin
        mac_gate_closed: assert (!dut.g_beam[b].u_mac.gate_enable || computes[b] || computed_before[b])
          else fail($sformatf("beam %0d: MAC clock gate open in a frame that the beam does not compute", b));
      end
    end
  end

  // No clk_io edge on the end of phase 7
  //
  // The phase is taken at the falling edge of clk_dfe, so it does not race
  // the clk_io edge that shares the next rising edge.
  logic [3:0] phase_ending   = '0;
  bit         frame_counting = 1'b0;

  always @(negedge dut.dfe_clock) begin
    phase_ending   <= dut.seq_phase;
    frame_counting <= dfe_checking && !dut.dfe_reset;
  end

  always @(posedge dut.io_clock) begin
    if (frame_counting && !test_mode) begin
      head_select_quiet: assert (phase_ending != SELECT_PHASE)
        else fail("clk_io edge on the clk_dfe edge that ends frame phase 7");
    end
  end

  // Delay line accessed only for a sample of its own beam
  logic [NB-1:0][1:0] delay_enable;

  assign delay_enable = dut.u_tracker.u_correlator.delay_enable;

  always @(negedge dut.trk_clock) begin
    if (trk_checking && !dut.trk_reset) begin
      for (int b = 0; b < NB; b++) begin
        delay_line_access: assert (delay_enable[b] == 2'b00
                                   || (dut.u_tracker.u_correlator.sample_valid
                                       && dut.u_tracker.u_correlator.sample_beam == 2'(b)
                                       && delay_enable[b] != 2'b11))
          else fail($sformatf("beam %0d: delay line accessed without a sample of the beam", b));
      end
    end
  end

  // Running symbol's weight bank closed to APB
  //
  // The bench follows each beam's state from the framing decision at the end
  // of every frame and judges the accesses seen at the macro ports against it.
  // The bank's own active flag is not read, so a wrong flag cannot hide here.
  int guard_accesses = 0;
  int guard_closed   = 0;
  int guard_flushes  = 0;

  for (genvar b = 0; b < NB; b++) begin : g_weight_guard
    bit       running       = 1'b0;
    bit       flushing      = 1'b0;
    bit       bank          = 1'b0;
    bit       executes      = 1'b0;
    bit       answer_due    = 1'b0;
    bit       answer_closed = 1'b0;
    bit       closed;
    bit       mac_reads;
    bit [5:0] mac_word;

    always @(negedge dut.dfe_clock) begin
      if (!dfe_checking || dut.dfe_reset) begin
        running    = 1'b0;
        flushing   = 1'b0;
        bank       = 1'b0;
        executes   = 1'b0;
        answer_due = 1'b0;
      end else begin

        // Writes at the macro of the closed bank
        closed = running || flushing;
        weight_write_closed: assert (!(closed && (bank ? dut.g_beam[b].u_weight_bank.u_sram_bank1.write_enable
                                                       : dut.g_beam[b].u_weight_bank.u_sram_bank0.write_enable)))
          else fail($sformatf("beam %0d: APB write reached weight bank %0d of the running symbol", b, bank));

        // Reads at the macro of the closed bank
        mac_reads = dut.seq_valid && (dut.seq_run[b] || dut.seq_flush[b]) && !dut.seq_phase[3]
                    && dut.seq_set[b][3] == bank;
        mac_word  = {dut.seq_set[b][2:0], dut.seq_phase[2:0]};
        if (executes && closed && !dut.wb_write && dut.wb_bank == bank) begin
          weight_read_closed: assert (!((bank ? dut.g_beam[b].u_weight_bank.u_sram_bank1.chip_enable
                                              : dut.g_beam[b].u_weight_bank.u_sram_bank0.chip_enable)
                                        && (bank ? dut.g_beam[b].u_weight_bank.u_sram_bank1.address
                                                 : dut.g_beam[b].u_weight_bank.u_sram_bank0.address) == dut.wb_word
                                        && !(mac_reads && mac_word == dut.wb_word)))
            else fail($sformatf("beam %0d: APB read reached weight bank %0d of the running symbol", b, bank));
        end

        // Response of the access in flight
        if (dut.wb_done[b] && answer_due) begin
          weight_response: assert (dut.wb_error[b] == answer_closed && (!answer_closed || dut.wb_rdata[b] == '0))
            else fail($sformatf("beam %0d: weight access to bank %0d ended with error %0d data %h, the bank was %s",
                                b, dut.wb_bank, dut.wb_error[b], dut.wb_rdata[b], answer_closed ? "closed" : "open"));
          answer_due = 1'b0;
        end
        if (executes) begin
          answer_due     = 1'b1;
          answer_closed  = closed && dut.wb_bank == bank;
          guard_accesses++;
          guard_closed  += answer_closed;
          guard_flushes += flushing;
        end

        // State for the next cycle
        executes = dut.wb_request[b];
        if (dut.u_ingress.frame_end && dut.u_ingress.sample_first) begin
          flushing = running && !dut.cfg_beam_enable[b];
          running  = dut.cfg_beam_enable[b];
          if (dut.u_ingress.head_user_q[0]) begin
            bank = dut.u_ingress.head_set_q[b][3];
          end
        end else if (dut.u_ingress.frame_end) begin
          flushing = 1'b0;
        end
      end
    end
  end

`endif

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    real     watchdog_us;
    real     pclk_offset_ns;
    realtime realtime_mark;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));
    pclk_offset_ns = 0.01 * $urandom_range(999);
    watchdog_us    = 1000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        for (int w = 0; w < 64; w++) begin
          weight_known[b][k][w] = 1'b0;
        end
      end
    end
    reference_reset();

    fork
      forever #(period_ns / 2.0) clk_dfe = ~clk_dfe;
      begin
        #(pclk_offset_ns);
        forever #(PCLK_HALF_NS) pclk = ~pclk;
      end
      forever #(SCAN_HALF_NS) scan_clk = ~scan_clk;
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the test ran past %0.1f us", watchdog_us));
        finish_bench();
      end
    join_none

    // The simulator rounds the half period to its precision, so the sample
    // period for the figures is measured
    @(posedge clk_dfe);
    realtime_mark = $realtime;
    @(posedge clk_dfe);
    sample_ns = FRAME_CYCLES * ($realtime - realtime_mark);

    case (test_name)
      "workload":     test_workload();
      "cases":        test_cases();
      "registers":    test_registers();
      "resets":       test_resets();
      "swap":         test_swap();
      "backpressure": test_backpressure();
      "framing":      test_framing();
      default:        fail($sformatf("no test named %s", test_name));
    endcase
    finish_bench();
  end

  function automatic void finish_bench();
`ifdef ULBF_UNIT_CHECKS
    note($sformatf("weight accesses judged at the macros: %0d, %0d to a closed bank, %0d in a flush frame",
                   guard_accesses, guard_closed, guard_flushes));
`endif
    $display("test %s seed %0d: %0d samples in, %0d beats checked, %0d errors", test_name, seed,
             samples_sent, beats_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
