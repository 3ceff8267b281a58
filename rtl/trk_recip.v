`default_nettype none

// Reciprocal of a normalized 16-bit mantissa, about 2^31 / mant in 17 bits.
// A 256-entry seed table indexed by mant[14:7] gives a 10-bit estimate, and one
// Newton step y0 (2 - x y0) brings it within one LSB. Both multiplies are split
// into slices of the seed, so each takes two stages. Port A wins any cycle it is valid.
module trk_recip (
  input  wire        clk,
  input  wire        rst,
  input  wire        a_valid,
  input  wire [15:0] a_mant,
  output reg         a_out_valid,
  output wire [16:0] a_out,
  input  wire        b_valid,
  input  wire [15:0] b_mant,
  output wire        b_ready,
  output reg         b_out_valid,
  output wire [16:0] b_out
);

  // port select
  wire [15:0] mant_in;
  wire        take_b;

  assign b_ready = !a_valid;
  assign take_b = b_valid && !a_valid;
  assign mant_in = a_valid ? a_mant : b_mant;

  // seed table
  reg [9:0] seed;

  always @(*) begin
    case (mant_in[14:7])
      8'd0: seed = 10'd1022;
      8'd1: seed = 10'd1018;
      8'd2: seed = 10'd1014;
      8'd3: seed = 10'd1010;
      8'd4: seed = 10'd1006;
      8'd5: seed = 10'd1002;
      8'd6: seed = 10'd999;
      8'd7: seed = 10'd995;
      8'd8: seed = 10'd991;
      8'd9: seed = 10'd987;
      8'd10: seed = 10'd984;
      8'd11: seed = 10'd980;
      8'd12: seed = 10'd976;
      8'd13: seed = 10'd973;
      8'd14: seed = 10'd969;
      8'd15: seed = 10'd966;
      8'd16: seed = 10'd962;
      8'd17: seed = 10'd958;
      8'd18: seed = 10'd955;
      8'd19: seed = 10'd952;
      8'd20: seed = 10'd948;
      8'd21: seed = 10'd945;
      8'd22: seed = 10'd941;
      8'd23: seed = 10'd938;
      8'd24: seed = 10'd935;
      8'd25: seed = 10'd931;
      8'd26: seed = 10'd928;
      8'd27: seed = 10'd925;
      8'd28: seed = 10'd921;
      8'd29: seed = 10'd918;
      8'd30: seed = 10'd915;
      8'd31: seed = 10'd912;
      8'd32: seed = 10'd909;
      8'd33: seed = 10'd906;
      8'd34: seed = 10'd902;
      8'd35: seed = 10'd899;
      8'd36: seed = 10'd896;
      8'd37: seed = 10'd893;
      8'd38: seed = 10'd890;
      8'd39: seed = 10'd887;
      8'd40: seed = 10'd884;
      8'd41: seed = 10'd881;
      8'd42: seed = 10'd878;
      8'd43: seed = 10'd875;
      8'd44: seed = 10'd872;
      8'd45: seed = 10'd869;
      8'd46: seed = 10'd867;
      8'd47: seed = 10'd864;
      8'd48: seed = 10'd861;
      8'd49: seed = 10'd858;
      8'd50: seed = 10'd855;
      8'd51: seed = 10'd853;
      8'd52: seed = 10'd850;
      8'd53: seed = 10'd847;
      8'd54: seed = 10'd844;
      8'd55: seed = 10'd842;
      8'd56: seed = 10'd839;
      8'd57: seed = 10'd836;
      8'd58: seed = 10'd834;
      8'd59: seed = 10'd831;
      8'd60: seed = 10'd828;
      8'd61: seed = 10'd826;
      8'd62: seed = 10'd823;
      8'd63: seed = 10'd820;
      8'd64: seed = 10'd818;
      8'd65: seed = 10'd815;
      8'd66: seed = 10'd813;
      8'd67: seed = 10'd810;
      8'd68: seed = 10'd808;
      8'd69: seed = 10'd805;
      8'd70: seed = 10'd803;
      8'd71: seed = 10'd800;
      8'd72: seed = 10'd798;
      8'd73: seed = 10'd796;
      8'd74: seed = 10'd793;
      8'd75: seed = 10'd791;
      8'd76: seed = 10'd788;
      8'd77: seed = 10'd786;
      8'd78: seed = 10'd784;
      8'd79: seed = 10'd781;
      8'd80: seed = 10'd779;
      8'd81: seed = 10'd777;
      8'd82: seed = 10'd774;
      8'd83: seed = 10'd772;
      8'd84: seed = 10'd770;
      8'd85: seed = 10'd768;
      8'd86: seed = 10'd765;
      8'd87: seed = 10'd763;
      8'd88: seed = 10'd761;
      8'd89: seed = 10'd759;
      8'd90: seed = 10'd757;
      8'd91: seed = 10'd754;
      8'd92: seed = 10'd752;
      8'd93: seed = 10'd750;
      8'd94: seed = 10'd748;
      8'd95: seed = 10'd746;
      8'd96: seed = 10'd744;
      8'd97: seed = 10'd742;
      8'd98: seed = 10'd739;
      8'd99: seed = 10'd737;
      8'd100: seed = 10'd735;
      8'd101: seed = 10'd733;
      8'd102: seed = 10'd731;
      8'd103: seed = 10'd729;
      8'd104: seed = 10'd727;
      8'd105: seed = 10'd725;
      8'd106: seed = 10'd723;
      8'd107: seed = 10'd721;
      8'd108: seed = 10'd719;
      8'd109: seed = 10'd717;
      8'd110: seed = 10'd715;
      8'd111: seed = 10'd713;
      8'd112: seed = 10'd711;
      8'd113: seed = 10'd709;
      8'd114: seed = 10'd708;
      8'd115: seed = 10'd706;
      8'd116: seed = 10'd704;
      8'd117: seed = 10'd702;
      8'd118: seed = 10'd700;
      8'd119: seed = 10'd698;
      8'd120: seed = 10'd696;
      8'd121: seed = 10'd694;
      8'd122: seed = 10'd693;
      8'd123: seed = 10'd691;
      8'd124: seed = 10'd689;
      8'd125: seed = 10'd687;
      8'd126: seed = 10'd685;
      8'd127: seed = 10'd684;
      8'd128: seed = 10'd682;
      8'd129: seed = 10'd680;
      8'd130: seed = 10'd678;
      8'd131: seed = 10'd677;
      8'd132: seed = 10'd675;
      8'd133: seed = 10'd673;
      8'd134: seed = 10'd671;
      8'd135: seed = 10'd670;
      8'd136: seed = 10'd668;
      8'd137: seed = 10'd666;
      8'd138: seed = 10'd664;
      8'd139: seed = 10'd663;
      8'd140: seed = 10'd661;
      8'd141: seed = 10'd659;
      8'd142: seed = 10'd658;
      8'd143: seed = 10'd656;
      8'd144: seed = 10'd655;
      8'd145: seed = 10'd653;
      8'd146: seed = 10'd651;
      8'd147: seed = 10'd650;
      8'd148: seed = 10'd648;
      8'd149: seed = 10'd646;
      8'd150: seed = 10'd645;
      8'd151: seed = 10'd643;
      8'd152: seed = 10'd642;
      8'd153: seed = 10'd640;
      8'd154: seed = 10'd639;
      8'd155: seed = 10'd637;
      8'd156: seed = 10'd636;
      8'd157: seed = 10'd634;
      8'd158: seed = 10'd632;
      8'd159: seed = 10'd631;
      8'd160: seed = 10'd629;
      8'd161: seed = 10'd628;
      8'd162: seed = 10'd626;
      8'd163: seed = 10'd625;
      8'd164: seed = 10'd623;
      8'd165: seed = 10'd622;
      8'd166: seed = 10'd620;
      8'd167: seed = 10'd619;
      8'd168: seed = 10'd618;
      8'd169: seed = 10'd616;
      8'd170: seed = 10'd615;
      8'd171: seed = 10'd613;
      8'd172: seed = 10'd612;
      8'd173: seed = 10'd610;
      8'd174: seed = 10'd609;
      8'd175: seed = 10'd608;
      8'd176: seed = 10'd606;
      8'd177: seed = 10'd605;
      8'd178: seed = 10'd603;
      8'd179: seed = 10'd602;
      8'd180: seed = 10'd601;
      8'd181: seed = 10'd599;
      8'd182: seed = 10'd598;
      8'd183: seed = 10'd596;
      8'd184: seed = 10'd595;
      8'd185: seed = 10'd594;
      8'd186: seed = 10'd592;
      8'd187: seed = 10'd591;
      8'd188: seed = 10'd590;
      8'd189: seed = 10'd588;
      8'd190: seed = 10'd587;
      8'd191: seed = 10'd586;
      8'd192: seed = 10'd584;
      8'd193: seed = 10'd583;
      8'd194: seed = 10'd582;
      8'd195: seed = 10'd581;
      8'd196: seed = 10'd579;
      8'd197: seed = 10'd578;
      8'd198: seed = 10'd577;
      8'd199: seed = 10'd576;
      8'd200: seed = 10'd574;
      8'd201: seed = 10'd573;
      8'd202: seed = 10'd572;
      8'd203: seed = 10'd570;
      8'd204: seed = 10'd569;
      8'd205: seed = 10'd568;
      8'd206: seed = 10'd567;
      8'd207: seed = 10'd566;
      8'd208: seed = 10'd564;
      8'd209: seed = 10'd563;
      8'd210: seed = 10'd562;
      8'd211: seed = 10'd561;
      8'd212: seed = 10'd560;
      8'd213: seed = 10'd558;
      8'd214: seed = 10'd557;
      8'd215: seed = 10'd556;
      8'd216: seed = 10'd555;
      8'd217: seed = 10'd554;
      8'd218: seed = 10'd552;
      8'd219: seed = 10'd551;
      8'd220: seed = 10'd550;
      8'd221: seed = 10'd549;
      8'd222: seed = 10'd548;
      8'd223: seed = 10'd547;
      8'd224: seed = 10'd546;
      8'd225: seed = 10'd544;
      8'd226: seed = 10'd543;
      8'd227: seed = 10'd542;
      8'd228: seed = 10'd541;
      8'd229: seed = 10'd540;
      8'd230: seed = 10'd539;
      8'd231: seed = 10'd538;
      8'd232: seed = 10'd537;
      8'd233: seed = 10'd536;
      8'd234: seed = 10'd534;
      8'd235: seed = 10'd533;
      8'd236: seed = 10'd532;
      8'd237: seed = 10'd531;
      8'd238: seed = 10'd530;
      8'd239: seed = 10'd529;
      8'd240: seed = 10'd528;
      8'd241: seed = 10'd527;
      8'd242: seed = 10'd526;
      8'd243: seed = 10'd525;
      8'd244: seed = 10'd524;
      8'd245: seed = 10'd523;
      8'd246: seed = 10'd522;
      8'd247: seed = 10'd521;
      8'd248: seed = 10'd520;
      8'd249: seed = 10'd519;
      8'd250: seed = 10'd518;
      8'd251: seed = 10'd517;
      8'd252: seed = 10'd516;
      8'd253: seed = 10'd515;
      8'd254: seed = 10'd514;
      8'd255: seed = 10'd513;
    endcase
  end

  // valid pipeline
  reg [5:1] a_stage;
  reg [5:1] b_stage;

  always @(posedge clk) begin
    if (rst) begin
      a_stage <= 5'd0;
      b_stage <= 5'd0;
      a_out_valid <= 1'b0;
      b_out_valid <= 1'b0;
    end else begin
      a_stage <= {a_stage[4:1], a_valid};
      b_stage <= {b_stage[4:1], take_b};
      a_out_valid <= a_stage[5];
      b_out_valid <= b_stage[5];
    end
  end

  // stage 1: seed
  reg [15:0] x1;
  reg [9:0]  y1;

  always @(posedge clk) begin
    x1 <= mant_in;
    y1 <= seed;
  end

  // stage 2: x y0 in three slices
  reg [17:0] xy_low;
  reg [13:0] xy_mid;
  reg [10:0] xy_high;
  reg [9:0]  y2;

  always @(posedge clk) begin
    xy_low <= x1 * y1[3:0];
    xy_mid <= x1[13:0] * y1[6:4];
    xy_high <= x1[10:0] * y1[9:7];
    y2 <= y1;
  end

  // stage 3: residual x y0 - 2^25
  // Only the low 18 bits of x y0 are kept, because |x y0 - 2^25| < 2^17 for every seed.
  wire [17:0] residual_sum;
  reg  [17:0] residual;
  reg  [9:0]  y3;

  assign residual_sum = xy_low + {xy_mid, 4'd0} + {xy_high, 7'd0};

  always @(posedge clk) begin
    residual <= residual_sum;
    y3 <= y2;
  end

  // stage 4: y0 residual in three slices
  reg signed [21:0] correction_low;
  reg signed [20:0] correction_mid;
  reg signed [20:0] correction_high;
  reg        [9:0]  y4;

  always @(posedge clk) begin
    correction_low <= $signed(residual) * $signed({1'b0, y3[3:0]});
    correction_mid <= $signed(residual) * $signed({1'b0, y3[6:4]});
    correction_high <= $signed(residual) * $signed({1'b0, y3[9:7]});
    y4 <= y3;
  end

  // stage 5: sum the slices
  wire signed [28:0] correction_sum;
  reg  signed [28:0] correction;
  reg         [9:0]  y5;

  assign correction_sum = {{7{correction_low[21]}}, correction_low}
                        + {{4{correction_mid[20]}}, correction_mid, 4'd0}
                        + {{1{correction_high[20]}}, correction_high, 7'd0};

  always @(posedge clk) begin
    correction <= correction_sum;
    y5 <= y4;
  end

  // stage 6: y0 2^25 - y0 residual, rounded to 2^-16
  wire [35:0] newton;
  reg  [16:0] result;

  assign newton = {1'b0, y5, 25'd262144} - {{7{correction[28]}}, correction};

  always @(posedge clk) begin
    result <= newton[35:19];
  end

  assign a_out = result;
  assign b_out = result;

endmodule

`default_nettype wire
