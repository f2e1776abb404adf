package xs_pkg;

  // sizing
  localparam int LANES = 7;
  localparam int PASSES = 3;

  // precinct layout
  localparam int BANDS = 24;
  localparam int BEATS = 243;
  localparam int WORDS = 122;
  localparam int SETTINGS = 400;
  localparam int LAST_SETTING = 399;

  // blank precinct, sent when no setting fits
  // every band truncates to nothing, so each packet is its header and one
  // flag bit a beat: 121, 61 and 61 bits, 16, 8 and 8 bytes
  localparam int BLANK_Q = 31;
  localparam int BLANK_SETTING = 400;
  localparam int BLANK_LPRC = 52;
  localparam logic [41:0] BLANK_LCNT = {14'd8, 14'd8, 14'd16};

  // budget, in bytes
  localparam int BUDGET_CAP = 5760;
  localparam int CREDIT_PER_RATE = 30;
  localparam int RATE_MIN = 16;
  localparam int RATE_MAX = 128;
  localparam int RATE_RESET = 64;

  // packed widths
  localparam int CFG_BITS = 224;
  localparam int STS_BITS = 65;

  // configuration set: rate, then 24 gains, then 24 priorities
  localparam int CFG_RATE = 0;
  localparam int CFG_GAIN = 8;
  localparam int CFG_PRIO = 104;

  // status snapshot fields
  localparam int STS_COUNT = 0;
  localparam int STS_LPRC = 16;
  localparam int STS_SETTING = 32;
  localparam int STS_ORDER = 41;
  localparam int STS_OVERRUN = 49;
  localparam int STS_LOADS = 57;

  // first beat of each band
  function automatic logic [7:0] band_first_beat(input logic [4:0] band);
    case (band)
      5'd0: return 8'd0;
      5'd1: return 8'd2;
      5'd2: return 8'd4;
      5'd3: return 8'd8;
      5'd4: return 8'd16;
      5'd5: return 8'd31;
      5'd6: return 8'd61;
      5'd7: return 8'd91;
      5'd8: return 8'd121;
      5'd9: return 8'd122;
      5'd10: return 8'd123;
      5'd11: return 8'd125;
      5'd12: return 8'd129;
      5'd13: return 8'd137;
      5'd14: return 8'd152;
      5'd15: return 8'd167;
      5'd16: return 8'd182;
      5'd17: return 8'd183;
      5'd18: return 8'd184;
      5'd19: return 8'd186;
      5'd20: return 8'd190;
      5'd21: return 8'd198;
      5'd22: return 8'd213;
      default: return 8'd228;
    endcase
  endfunction

  // last beat of each band
  function automatic logic [7:0] band_last_beat(input logic [4:0] band);
    if (band == 5'd23) begin
      return 8'd242;
    end
    return band_first_beat(band + 5'd1) - 8'd1;
  endfunction

  // groups of each band
  function automatic logic [7:0] band_groups(input logic [4:0] band);
    case (band)
      5'd0, 5'd1: return 8'd15;
      5'd2: return 8'd30;
      5'd3: return 8'd60;
      5'd4: return 8'd120;
      5'd5, 5'd6, 5'd7: return 8'd240;
      5'd8, 5'd9, 5'd16, 5'd17: return 8'd8;
      5'd10, 5'd18: return 8'd15;
      5'd11, 5'd19: return 8'd30;
      5'd12, 5'd20: return 8'd60;
      default: return 8'd120;
    endcase
  endfunction

  // real groups in the last beat of each band
  function automatic logic [3:0] band_last_real(input logic [4:0] band);
    case (band)
      5'd0, 5'd1, 5'd10, 5'd18: return 4'd7;
      5'd2, 5'd11, 5'd19: return 4'd6;
      5'd3, 5'd12, 5'd20: return 4'd4;
      default: return 4'd8;
    endcase
  endfunction

  // bands whose eighth group holds two coefficients
  function automatic logic band_half_group(input logic [4:0] band);
    return band == 5'd8 || band == 5'd9 || band == 5'd16 || band == 5'd17;
  endfunction

  // first and last beat of each packet
  function automatic logic [7:0] packet_first_beat(input logic [1:0] packet);
    case (packet)
      2'd0: return 8'd0;
      2'd1: return 8'd121;
      default: return 8'd182;
    endcase
  endfunction

  function automatic logic [7:0] packet_last_beat(input logic [1:0] packet);
    case (packet)
      2'd0: return 8'd120;
      2'd1: return 8'd181;
      default: return 8'd242;
    endcase
  endfunction

  // raw count cost of each packet, in bits
  function automatic logic [11:0] packet_raw_bits(input logic [1:0] packet);
    if (packet == 2'd0) begin
      return 12'd3840;
    end
    return 12'd1924;
  endfunction

  // truncation point of one band under one setting
  function automatic logic [3:0] truncation(input logic [3:0] q, input logic [4:0] r,
                                            input logic [3:0] gain, input logic [4:0] prio);
    logic signed [6:0] t;
    t = $signed({3'b000, q}) - $signed({3'b000, gain});
    if (prio < r) begin
      t = t - 7'sd1;
    end
    if (t < 0) begin
      return 4'd0;
    end
    return t[3:0];
  endfunction

endpackage
