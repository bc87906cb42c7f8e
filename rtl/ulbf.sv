// ============================================================================
// ulbf.sv : uplink beam combiner top level
// ============================================================================

module ulbf
  import ulbf_pkg::*;
(
  // Clocks, resets and test
  input  logic         clk_dfe,
  input  logic         div_sync,
  output logic         div_phase,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Antenna stream
  input  logic         ant_tvalid,
  output logic         ant_tready,
  input  logic [159:0] ant_tdata,
  input  logic [1:0]   ant_tuser,

  // Section control
  input  logic         sc_valid,
  output logic         sc_ready,
  input  logic [1:0]   sc_beam,
  input  logic [3:0]   sc_set,

  // Beam stream
  output logic         beam_tvalid,
  input  logic         beam_tready,
  output logic [63:0]  beam_tdata,
  output logic [1:0]   beam_tuser,
  output logic         beam_tlast,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int NB = ULBF_BEAMS;

  // Clocks and resets
  logic dfe_clock;
  logic trk_clock;
  logic io_clock;
  logic apb_clock;
  logic dfe_reset;
  logic trk_reset;
  logic io_reset;
  logic apb_reset;
  logic div_mismatch;

  // Sequencer, clk_dfe
  logic [3:0]            seq_phase;
  logic                  seq_valid;
  logic [19:0]           seq_antenna;
  logic                  seq_first;
  logic                  seq_long;
  logic [NB-1:0]         seq_run;
  logic [NB-1:0]         seq_running;
  logic [NB-1:0]         seq_start;
  logic [NB-1:0]         seq_flush;
  logic [NB-1:0][3:0]    seq_set;
  logic [NB-1:0][15:0]   start_mu;
  logic [NB-1:0][31:0]   start_inc;
  logic                  out_toggle;
  logic                  out_first;
  logic                  out_long;
  logic [NB-1:0]         out_run;
  logic [NB-1:0]         out_start;
  logic [NB-1:0]         out_flush;
  logic                  mark_early;
  logic                  mark_missing;

  // Section control, clk_io
  logic [NB-1:0][3:0]    armed_set;
  logic                  arriving_valid;
  logic [1:0]            arriving_beam;
  logic [3:0]            arriving_set;

  // Weights and MACs, clk_dfe
  logic [NB-1:0][20:0]   weight_word;
  logic [NB-1:0]         parity_error;
  logic [NB-1:0][31:0]   mac_sample;
  logic [NB-1:0]         wb_request;
  logic                  wb_write;
  logic                  wb_bank;
  logic [5:0]            wb_word;
  logic [20:0]           wb_wdata;
  logic [NB-1:0]         wb_done;
  logic [NB-1:0]         wb_error;
  logic [NB-1:0][20:0]   wb_rdata;

  // Configuration, clk_dfe
  logic [NB-1:0]         cfg_beam_enable;
  logic [NB-1:0]         cfg_loop_enable;
  logic [NB-1:0][3:0]    cfg_kp_timing;
  logic [NB-1:0][3:0]    cfg_ki_timing;
  logic [NB-1:0][3:0]    cfg_kp_freq;
  logic [NB-1:0][3:0]    cfg_ki_freq;
  logic [NB-1:0][31:0]   cfg_threshold;
  logic [NB-1:0][15:0]   cfg_mu_init;
  logic [NB-1:0][31:0]   cfg_inc_init;

  // Tracker to egress, clk_trk
  logic                  trk_out_valid;
  logic [1:0]            trk_out_beam;
  logic [31:0]           trk_out_sample;
  logic                  trk_out_last;

  // Tracker to loop control, held for a frame
  logic                  corr_toggle;
  logic [NB-1:0]         corr_valid;
  logic [NB-1:0]         corr_start;
  logic [NB-1:0]         corr_window;
  logic [NB-1:0][5:0]    corr_offset;
  logic [NB-1:0][CORR_BITS-1:0] corr_real;
  logic [NB-1:0][CORR_BITS-1:0] corr_imag;

  // Loop words, clk_io
  logic [NB-1:0][15:0]   loop_mu;
  logic [NB-1:0][31:0]   loop_inc;
  logic [NB-1:0][31:0]   loop_peak;
  logic [NB-1:0]         mu_saturated;
  logic [NB-1:0]         beam_overflow;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  ulbf_clock_reset u_clock_reset (
    .clk_dfe      (clk_dfe),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .div_sync     (div_sync),
    .div_phase    (div_phase),
    .dfe_clock    (dfe_clock),
    .trk_clock    (trk_clock),
    .io_clock     (io_clock),
    .apb_clock    (apb_clock),
    .dfe_reset    (dfe_reset),
    .trk_reset    (trk_reset),
    .io_reset     (io_reset),
    .apb_reset    (apb_reset),
    .div_mismatch (div_mismatch)
  );

  // --------------------------------------------------------------------------
  // Ingress and section control
  // --------------------------------------------------------------------------

  ulbf_ingress u_ingress (
    .io_clock        (io_clock),
    .io_reset        (io_reset),
    .dfe_clock       (dfe_clock),
    .dfe_reset       (dfe_reset),
    .ant_tvalid      (ant_tvalid),
    .ant_tready      (ant_tready),
    .ant_tdata       (ant_tdata),
    .ant_tuser       (ant_tuser),
    .armed_set       (armed_set),
    .arriving_valid  (arriving_valid),
    .arriving_beam   (arriving_beam),
    .arriving_set    (arriving_set),
    .beam_enable     (cfg_beam_enable),
    .mu_init         (cfg_mu_init),
    .inc_init        (cfg_inc_init),
    .seq_phase       (seq_phase),
    .seq_valid       (seq_valid),
    .seq_antenna     (seq_antenna),
    .seq_first       (seq_first),
    .seq_long        (seq_long),
    .seq_run         (seq_run),
    .seq_running     (seq_running),
    .seq_start       (seq_start),
    .seq_flush       (seq_flush),
    .seq_set         (seq_set),
    .start_mu        (start_mu),
    .start_inc       (start_inc),
    .out_toggle      (out_toggle),
    .out_first       (out_first),
    .out_long        (out_long),
    .out_run         (out_run),
    .out_start       (out_start),
    .out_flush       (out_flush),
    .mark_early      (mark_early),
    .mark_missing    (mark_missing)
  );

  ulbf_section_ctrl u_section_ctrl (
    .io_clock       (io_clock),
    .io_reset       (io_reset),
    .sc_valid       (sc_valid),
    .sc_ready       (sc_ready),
    .sc_beam        (sc_beam),
    .sc_set         (sc_set),
    .armed_set      (armed_set),
    .arriving_valid (arriving_valid),
    .arriving_beam  (arriving_beam),
    .arriving_set   (arriving_set)
  );

  // --------------------------------------------------------------------------
  // Weight banks and multiply-accumulate units
  // --------------------------------------------------------------------------

  for (genvar beam = 0; beam < NB; beam++) begin : g_beam

    ulbf_weight_bank u_weight_bank (
      .dfe_clock    (dfe_clock),
      .dfe_reset    (dfe_reset),
      .seq_phase    (seq_phase),
      .seq_valid    (seq_valid),
      .seq_run      (seq_run[beam] | seq_flush[beam]),
      .seq_active   (seq_running[beam] | seq_flush[beam]),
      .seq_set      (seq_set[beam]),
      .weight_word  (weight_word[beam]),
      .parity_error (parity_error[beam]),
      .wb_request   (wb_request[beam]),
      .wb_write     (wb_write),
      .wb_bank      (wb_bank),
      .wb_word      (wb_word),
      .wb_wdata     (wb_wdata),
      .wb_done      (wb_done[beam]),
      .wb_error     (wb_error[beam]),
      .wb_rdata     (wb_rdata[beam])
    );

    ulbf_mac u_mac (
      .dfe_clock   (dfe_clock),
      .dfe_reset   (dfe_reset),
      .scan_en     (scan_en),
      .seq_phase   (seq_phase),
      .seq_valid   (seq_valid),
      .seq_antenna (seq_antenna),
      .seq_run     (seq_run[beam] | seq_flush[beam]),
      .seq_start   (seq_start[beam]),
      .weight_word (weight_word[beam]),
      .mac_sample  (mac_sample[beam])
    );

  end

  // --------------------------------------------------------------------------
  // Tracking, loop control and egress
  // --------------------------------------------------------------------------

  ulbf_tracker u_tracker (
    .trk_clock      (trk_clock),
    .trk_reset      (trk_reset),
    .scan_en        (scan_en),
    .out_toggle     (out_toggle),
    .out_first      (out_first),
    .out_long       (out_long),
    .out_run        (out_run),
    .out_start      (out_start),
    .out_flush      (out_flush),
    .mac_sample     (mac_sample),
    .start_mu       (start_mu),
    .start_inc      (start_inc),
    .loop_mu        (loop_mu),
    .loop_inc       (loop_inc),
    .trk_out_valid  (trk_out_valid),
    .trk_out_beam   (trk_out_beam),
    .trk_out_sample (trk_out_sample),
    .trk_out_last   (trk_out_last),
    .corr_toggle    (corr_toggle),
    .corr_valid     (corr_valid),
    .corr_start     (corr_start),
    .corr_window    (corr_window),
    .corr_offset    (corr_offset),
    .corr_real      (corr_real),
    .corr_imag      (corr_imag)
  );

  ulbf_loop_ctrl u_loop_ctrl (
    .io_clock        (io_clock),
    .io_reset        (io_reset),
    .scan_en         (scan_en),
    .corr_toggle     (corr_toggle),
    .corr_valid      (corr_valid),
    .corr_start      (corr_start),
    .corr_window     (corr_window),
    .corr_offset     (corr_offset),
    .corr_real       (corr_real),
    .corr_imag       (corr_imag),
    .cfg_loop_enable (cfg_loop_enable),
    .cfg_kp_timing   (cfg_kp_timing),
    .cfg_ki_timing   (cfg_ki_timing),
    .cfg_kp_freq     (cfg_kp_freq),
    .cfg_ki_freq     (cfg_ki_freq),
    .cfg_threshold   (cfg_threshold),
    .start_mu        (start_mu),
    .start_inc       (start_inc),
    .loop_mu         (loop_mu),
    .loop_inc        (loop_inc),
    .loop_peak       (loop_peak),
    .mu_saturated    (mu_saturated)
  );

  ulbf_egress u_egress (
    .trk_clock      (trk_clock),
    .trk_reset      (trk_reset),
    .io_clock       (io_clock),
    .io_reset       (io_reset),
    .trk_out_valid  (trk_out_valid),
    .trk_out_beam   (trk_out_beam),
    .trk_out_sample (trk_out_sample),
    .trk_out_last   (trk_out_last),
    .beam_tvalid    (beam_tvalid),
    .beam_tready    (beam_tready),
    .beam_tdata     (beam_tdata),
    .beam_tuser     (beam_tuser),
    .beam_tlast     (beam_tlast),
    .beam_overflow  (beam_overflow)
  );

  // --------------------------------------------------------------------------
  // APB registers
  // --------------------------------------------------------------------------

  ulbf_apb_regs u_apb_regs (
    .apb_clock       (apb_clock),
    .apb_reset       (apb_reset),
    .dfe_clock       (dfe_clock),
    .dfe_reset       (dfe_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .cfg_beam_enable (cfg_beam_enable),
    .cfg_loop_enable (cfg_loop_enable),
    .cfg_kp_timing   (cfg_kp_timing),
    .cfg_ki_timing   (cfg_ki_timing),
    .cfg_kp_freq     (cfg_kp_freq),
    .cfg_ki_freq     (cfg_ki_freq),
    .cfg_threshold   (cfg_threshold),
    .cfg_mu_init     (cfg_mu_init),
    .cfg_inc_init    (cfg_inc_init),
    .wb_request      (wb_request),
    .wb_write        (wb_write),
    .wb_bank         (wb_bank),
    .wb_word         (wb_word),
    .wb_wdata        (wb_wdata),
    .wb_done         (wb_done),
    .wb_error        (wb_error),
    .wb_rdata        (wb_rdata),
    .seq_set         (seq_set),
    .loop_mu         (loop_mu),
    .loop_inc        (loop_inc),
    .loop_peak       (loop_peak),
    .div_mismatch    (div_mismatch),
    .mark_early      (mark_early),
    .mark_missing    (mark_missing),
    .parity_error    (parity_error),
    .mu_saturated    (mu_saturated),
    .beam_overflow   (beam_overflow)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
