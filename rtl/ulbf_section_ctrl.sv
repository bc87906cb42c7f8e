// ============================================================================
// ulbf_section_ctrl.sv : section-control port and pending set selections
// ============================================================================

module ulbf_section_ctrl
  import ulbf_pkg::*;
(
  input  logic                       io_clock,
  input  logic                       io_reset,

  // Section-control port
  input  logic                       sc_valid,
  output logic                       sc_ready,
  input  logic [1:0]                 sc_beam,
  input  logic [3:0]                 sc_set,

  // Pending selections and the transfer in the port register
  output logic [ULBF_BEAMS-1:0][3:0] armed_set,
  output logic                       arriving_valid,
  output logic [1:0]                 arriving_beam,
  output logic [3:0]                 arriving_set
);

  logic       port_valid_q;
  logic       port_ready_q;
  logic [1:0] port_beam_q;
  logic [3:0] port_set_q;
  logic       port_accept;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  assign sc_ready = ~io_reset;

  always_ff @(posedge io_clock) begin
    port_valid_q <= sc_valid;
    port_ready_q <= sc_ready;
    port_beam_q  <= sc_beam;
    port_set_q   <= sc_set;
  end

  assign port_accept = port_valid_q & port_ready_q;

  // --------------------------------------------------------------------------
  // Pending selections
  // --------------------------------------------------------------------------

  // A transfer lands one clk_io cycle after its edge. The ingress merges the
  // port register into the selections itself, so a transfer on the edge of a
  // marked sample still reaches that sample.
  for (genvar beam = 0; beam < ULBF_BEAMS; beam++) begin : g_beam

    always_ff @(posedge io_clock) begin
      if (io_reset) begin
        armed_set[beam] <= 4'd0;
      end else if (port_accept && port_beam_q == 2'(beam)) begin
        armed_set[beam] <= port_set_q;
      end
    end

  end

  assign arriving_valid = port_accept;
  assign arriving_beam  = port_beam_q;
  assign arriving_set   = port_set_q;

endmodule
