// ============================================================================
// ulbf_tb_pkg.sv : testbench constants and fixed-point reference kernels
// ============================================================================

package ulbf_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_BEAM_BASE   = 12'h100;
  localparam logic [11:0] REG_BEAM_STRIDE = 12'h020;
  localparam logic [11:0] REG_WEIGHT      = 12'h800;

  localparam logic [11:0] OFFSET_LOOP      = 12'h00;
  localparam logic [11:0] OFFSET_THRESHOLD = 12'h04;
  localparam logic [11:0] OFFSET_MU_INIT   = 12'h08;
  localparam logic [11:0] OFFSET_INC_INIT  = 12'h0C;
  localparam logic [11:0] OFFSET_MU        = 12'h10;
  localparam logic [11:0] OFFSET_INC       = 12'h14;
  localparam logic [11:0] OFFSET_PEAK      = 12'h18;
  localparam logic [11:0] OFFSET_SET       = 12'h1C;

  localparam logic [31:0] ID_VALUE   = 32'h554C_4246;
  localparam logic [31:0] LOOP_RESET = 32'h0002_1320;
  localparam logic [31:0] LOOP_MASK  = 32'h000F_FFF1;

  // STATUS fields
  localparam int STATUS_DIV_MISMATCH = 0;
  localparam int STATUS_MARK_EARLY   = 1;
  localparam int STATUS_MARK_MISSING = 2;
  localparam int STATUS_PARITY       = 4;
  localparam int STATUS_MU_SAT       = 8;
  localparam int STATUS_OVERFLOW     = 12;

  // --------------------------------------------------------------------------
  // Case event kinds
  // --------------------------------------------------------------------------

  localparam int EVENT_SAMPLE  = 1;
  localparam int EVENT_WRITE   = 2;
  localparam int EVENT_SECTION = 3;
  localparam int EVENT_RESET   = 4;
  localparam int EVENT_READ    = 5;
  localparam int EVENT_IDLE    = 6;
  localparam int EVENT_END     = 7;

  // --------------------------------------------------------------------------
  // Timing from the specification
  // --------------------------------------------------------------------------

  localparam int FRAME_CYCLES        = 10;
  localparam int RESET_MIN_CYCLES    = 64;
  localparam int DIV_SYNC_MARGIN     = 8;
  localparam int PRESET_MIN_PCLK     = 4;
  localparam int RESET_ENTRY_CYCLES  = 10;
  localparam int SHORT_LENGTH        = 1096;
  localparam int LONG_LENGTH         = 1160;
  localparam int APPLY_SAMPLE        = 48;

  // Angle of a zero correlation sum from the vectoring CORDIC, the sum of
  // its angle table
  localparam int ZERO_SUM_ANGLE      = 18182;

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  function automatic logic [11:0] beam_register(int beam, logic [11:0] offset);
    return REG_BEAM_BASE + REG_BEAM_STRIDE * 12'(beam) + offset;
  endfunction

  function automatic logic [11:0] weight_address(int beam, int bank, int word);
    return REG_WEIGHT | 12'(beam << 9) | 12'(bank << 8) | 12'(word << 2);
  endfunction

  // --------------------------------------------------------------------------
  // Integer helpers
  // --------------------------------------------------------------------------

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint signed10(logic [9:0] field);
    return longint'($signed(field));
  endfunction

  function automatic logic parity_good(logic [20:0] word);
    return ~^word;
  endfunction

  function automatic logic [20:0] with_parity(logic [19:0] value);
    return {^value, value};
  endfunction

  // --------------------------------------------------------------------------
  // Multiply-accumulate, rounded to a {Q, I} sample word
  // --------------------------------------------------------------------------

  function automatic logic [31:0] mac_sample(logic [159:0] tdata, logic [20:0] weights [8]);
    longint acc_re;
    longint acc_im;
    longint a_i;
    longint a_q;
    longint w_i;
    longint w_q;
    longint x_i;
    longint x_q;

    acc_re = 0;
    acc_im = 0;
    for (int k = 0; k < 8; k++) begin
      a_i = signed10(tdata[20*k +: 10]);
      a_q = signed10(tdata[20*k + 10 +: 10]);
      w_i = signed10(weights[k][9:0]);
      w_q = signed10(weights[k][19:10]);
      acc_re += a_i * w_i - a_q * w_q;
      acc_im += a_i * w_q + a_q * w_i;
    end

    x_i = sat16((acc_re + 64) >>> 7);
    x_q = sat16((acc_im + 64) >>> 7);
    return {x_q[15:0], x_i[15:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Farrow resampler, one component
  // --------------------------------------------------------------------------

  // Central interval, y[n] = x(n - 0.5 + mu). 43691 / 2^21 is close to 1/48.
  function automatic longint farrow(longint xm2, longint xm1, longint x0, longint x1, longint m);
    longint a;
    longint d;
    longint e;
    longint h1;
    longint h2;
    longint h3;

    a  = (x1 - xm2) + 3 * (xm1 - x0);
    e  = (xm2 + x1) - (xm1 + x0);
    d  = x0 - xm1;
    h1 = 3 * e + ((m * a) >>> 15);
    h2 = 24 * d - a + ((m * h1) >>> 15);
    h3 = -3 * e + ((m * h2) >>> 15);
    return sat16(((24 * (xm1 + x0) + h3) * 43691 + (longint'(1) << 20)) >>> 21);
  endfunction

  // --------------------------------------------------------------------------
  // NCO derotator, CORDIC in rotation mode
  // --------------------------------------------------------------------------

  function automatic longint cordic_angle(int i);
    case (i)
      0:       return 8192;
      1:       return 4836;
      2:       return 2555;
      3:       return 1297;
      4:       return 651;
      5:       return 326;
      6:       return 163;
      7:       return 81;
      8:       return 41;
      9:       return 20;
      10:      return 10;
      11:      return 5;
      12:      return 3;
      default: return 1;
    endcase
  endfunction

  function automatic logic [31:0] rotate(longint y_i, longint y_q, logic [31:0] phase);
    logic [15:0] angle;
    longint      r;
    longint      x;
    longint      y;
    longint      x_next;
    longint      y_next;
    longint      z_i;
    longint      z_q;

    angle = 16'd0 - phase[31:16];
    r = longint'($signed(angle));
    x = y_i * 4;
    y = y_q * 4;

    if (r >= 16384) begin
      x_next = -y;
      y      = x;
      x      = x_next;
      r      = r - 16384;
    end
    if (r < -16384) begin
      x_next = y;
      y      = -x;
      x      = x_next;
      r      = r + 16384;
    end

    for (int i = 0; i < 15; i++) begin
      if (r >= 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        r      = r - cordic_angle(i);
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        r      = r + cordic_angle(i);
      end
      x = x_next;
      y = y_next;
    end

    z_i = sat16((x * 19898 + 65536) >>> 17);
    z_q = sat16((y * 19898 + 65536) >>> 17);
    return {z_q[15:0], z_i[15:0]};
  endfunction

endpackage
