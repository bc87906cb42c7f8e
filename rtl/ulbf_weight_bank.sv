// ============================================================================
// ulbf_weight_bank.sv : weight macros of one beam and their APB access
// ============================================================================

module ulbf_weight_bank
  import ulbf_pkg::*;
(
  input  logic        dfe_clock,
  input  logic        dfe_reset,

  // Sequencer
  input  logic [3:0]  seq_phase,
  input  logic        seq_valid,
  input  logic        seq_run,
  input  logic        seq_active,
  input  logic [3:0]  seq_set,

  // Weights to the MAC
  output logic [20:0] weight_word,
  output logic        parity_error,

  // APB access
  input  logic        wb_request,
  input  logic        wb_write,
  input  logic        wb_bank,
  input  logic [5:0]  wb_word,
  input  logic [20:0] wb_wdata,
  output logic        wb_done,
  output logic        wb_error,
  output logic [20:0] wb_rdata
);

  logic             computes;
  logic             mac_read;
  logic             access_active;
  logic             request_q;
  logic             grant;
  logic             reject;

  logic [1:0]       mac_select;
  logic [1:0]       apb_select;
  logic [1:0]       chip_enable;
  logic [1:0]       write_enable;
  logic [1:0][5:0]  address;
  logic [1:0]       mac_select_q;
  logic [1:0]       apb_read_q;
  logic [1:0][20:0] read_data;

  logic             response_q;
  logic             reject_q;
  logic             word_parity;

  // --------------------------------------------------------------------------
  // Address stage
  // --------------------------------------------------------------------------

  // The MAC reads in phases 0 to 7 of a frame that the beam computes. The
  // bank that the running symbol selects stays closed to APB through frames
  // without a sample too, so every sample of a symbol uses one set.
  assign computes      = seq_valid & seq_run;
  assign mac_read      = computes & ~seq_phase[3];
  assign access_active = seq_active & (seq_set[3] == wb_bank);

  always_ff @(posedge dfe_clock) begin
    if (dfe_reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= wb_request;
    end
  end

  // An APB access is decided and executed in the same cycle. It only ever
  // reaches the inactive bank, which the MAC does not read in that cycle.
  assign grant  = request_q & ~access_active;
  assign reject = request_q & access_active;

  // --------------------------------------------------------------------------
  // Weight macros
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    assign mac_select[bank]   = mac_read & (seq_set[3] == 1'(bank));
    assign apb_select[bank]   = grant & (wb_bank == 1'(bank));
    assign chip_enable[bank]  = mac_select[bank] | apb_select[bank];
    assign write_enable[bank] = apb_select[bank] & wb_write;
    assign address[bank]      = apb_select[bank] ? wb_word : {seq_set[2:0], seq_phase[2:0]};

    always_ff @(posedge dfe_clock) begin
      if (dfe_reset) begin
        mac_select_q[bank] <= 1'b0;
        apb_read_q[bank]   <= 1'b0;
      end else begin
        mac_select_q[bank] <= mac_select[bank];
        apb_read_q[bank]   <= apb_select[bank] & ~wb_write;
      end
    end

  end

  ulbf_sram_64x21 u_sram_bank0 (
    .clock        (dfe_clock),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (wb_wdata),
    .read_data    (read_data[0])
  );

  ulbf_sram_64x21 u_sram_bank1 (
    .clock        (dfe_clock),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (wb_wdata),
    .read_data    (read_data[1])
  );

  // --------------------------------------------------------------------------
  // Read word and parity
  // --------------------------------------------------------------------------

  // A macro output is valid for one cycle after a read and unknown after an
  // idle cycle, so the word is forced to zero unless the MAC read it.
  assign weight_word = ({21{mac_select_q[0]}} & read_data[0])
                     | ({21{mac_select_q[1]}} & read_data[1]);

  assign word_parity = ^weight_word;

  always_ff @(posedge dfe_clock) begin
    if (dfe_reset) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= (mac_select_q[0] | mac_select_q[1]) & word_parity;
    end
  end

  // --------------------------------------------------------------------------
  // APB response
  // --------------------------------------------------------------------------

  always_ff @(posedge dfe_clock) begin
    if (dfe_reset) begin
      response_q <= 1'b0;
      reject_q   <= 1'b0;
    end else begin
      response_q <= request_q;
      reject_q   <= reject;
    end
  end

  always_ff @(posedge dfe_clock) begin
    if (dfe_reset) begin
      wb_done  <= 1'b0;
      wb_error <= 1'b0;
      wb_rdata <= 21'd0;
    end else begin
      wb_done  <= response_q;
      wb_error <= reject_q;
      if (response_q) begin
        wb_rdata <= ({21{apb_read_q[0]}} & read_data[0])
                  | ({21{apb_read_q[1]}} & read_data[1]);
      end
    end
  end

endmodule
