`default_nettype none

// cos and sin of 2 pi index / 528 in Q15 from a quarter-wave table, two
// register stages from index to the table values
module trk_scale_phase (
    input  wire               clk,
    input  wire [9:0]         index,
    output reg  signed [15:0] cos,
    output reg  signed [15:0] sin
);

    reg [1:0] quadrant;
    reg [7:0] offset;

    always @(*) begin
        if (index >= 10'd396) begin
            quadrant = 2'd3;
            offset = index - 10'd396;
        end else if (index >= 10'd264) begin
            quadrant = 2'd2;
            offset = index - 10'd264;
        end else if (index >= 10'd132) begin
            quadrant = 2'd1;
            offset = index - 10'd132;
        end else begin
            quadrant = 2'd0;
            offset = index[7:0];
        end
    end

    // Stage 1: table positions
    reg [1:0] quadrant_q;
    reg [7:0] near_index;
    reg [7:0] far_index;

    always @(posedge clk) begin
        quadrant_q <= quadrant;
        near_index <= offset;
        far_index <= 8'd132 - offset;
    end

    // Stage 2: table values
    reg [1:0] quadrant_late;
    reg [14:0] near;
    reg [14:0] far;

    always @(posedge clk) begin
        quadrant_late <= quadrant_q;
        near <= lookup(near_index);
        far <= lookup(far_index);
    end

    always @(*) begin
        case (quadrant_late)
            2'd0: begin cos = {1'b0, near}; sin = {1'b0, far}; end
            2'd1: begin cos = -$signed({1'b0, far}); sin = {1'b0, near}; end
            2'd2: begin cos = -$signed({1'b0, near}); sin = -$signed({1'b0, far}); end
            default: begin cos = {1'b0, far}; sin = -$signed({1'b0, near}); end
        endcase
    end

    function [14:0] lookup;
        input [7:0] position;
        reg [14:0] value;
        begin
            case (position)
                8'd0: value = 15'd32767;
                8'd1: value = 15'd32765;
                8'd2: value = 15'd32758;
                8'd3: value = 15'd32746;
                8'd4: value = 15'd32730;
                8'd5: value = 15'd32709;
                8'd6: value = 15'd32684;
                8'd7: value = 15'd32653;
                8'd8: value = 15'd32619;
                8'd9: value = 15'd32579;
                8'd10: value = 15'd32535;
                8'd11: value = 15'd32487;
                8'd12: value = 15'd32433;
                8'd13: value = 15'd32376;
                8'd14: value = 15'd32313;
                8'd15: value = 15'd32246;
                8'd16: value = 15'd32175;
                8'd17: value = 15'd32099;
                8'd18: value = 15'd32018;
                8'd19: value = 15'd31933;
                8'd20: value = 15'd31843;
                8'd21: value = 15'd31749;
                8'd22: value = 15'd31650;
                8'd23: value = 15'd31547;
                8'd24: value = 15'd31440;
                8'd25: value = 15'd31328;
                8'd26: value = 15'd31211;
                8'd27: value = 15'd31090;
                8'd28: value = 15'd30965;
                8'd29: value = 15'd30835;
                8'd30: value = 15'd30701;
                8'd31: value = 15'd30563;
                8'd32: value = 15'd30420;
                8'd33: value = 15'd30273;
                8'd34: value = 15'd30121;
                8'd35: value = 15'd29966;
                8'd36: value = 15'd29806;
                8'd37: value = 15'd29642;
                8'd38: value = 15'd29474;
                8'd39: value = 15'd29301;
                8'd40: value = 15'd29124;
                8'd41: value = 15'd28944;
                8'd42: value = 15'd28759;
                8'd43: value = 15'd28570;
                8'd44: value = 15'd28377;
                8'd45: value = 15'd28180;
                8'd46: value = 15'd27979;
                8'd47: value = 15'd27774;
                8'd48: value = 15'd27565;
                8'd49: value = 15'd27353;
                8'd50: value = 15'd27136;
                8'd51: value = 15'd26915;
                8'd52: value = 15'd26691;
                8'd53: value = 15'd26463;
                8'd54: value = 15'd26231;
                8'd55: value = 15'd25996;
                8'd56: value = 15'd25757;
                8'd57: value = 15'd25514;
                8'd58: value = 15'd25267;
                8'd59: value = 15'd25017;
                8'd60: value = 15'd24764;
                8'd61: value = 15'd24507;
                8'd62: value = 15'd24246;
                8'd63: value = 15'd23982;
                8'd64: value = 15'd23715;
                8'd65: value = 15'd23444;
                8'd66: value = 15'd23170;
                8'd67: value = 15'd22892;
                8'd68: value = 15'd22612;
                8'd69: value = 15'd22328;
                8'd70: value = 15'd22041;
                8'd71: value = 15'd21751;
                8'd72: value = 15'd21458;
                8'd73: value = 15'd21162;
                8'd74: value = 15'd20862;
                8'd75: value = 15'd20560;
                8'd76: value = 15'd20255;
                8'd77: value = 15'd19947;
                8'd78: value = 15'd19637;
                8'd79: value = 15'd19323;
                8'd80: value = 15'd19007;
                8'd81: value = 15'd18688;
                8'd82: value = 15'd18366;
                8'd83: value = 15'd18042;
                8'd84: value = 15'd17715;
                8'd85: value = 15'd17386;
                8'd86: value = 15'd17054;
                8'd87: value = 15'd16720;
                8'd88: value = 15'd16384;
                8'd89: value = 15'd16045;
                8'd90: value = 15'd15704;
                8'd91: value = 15'd15360;
                8'd92: value = 15'd15015;
                8'd93: value = 15'd14667;
                8'd94: value = 15'd14317;
                8'd95: value = 15'd13966;
                8'd96: value = 15'd13612;
                8'd97: value = 15'd13256;
                8'd98: value = 15'd12899;
                8'd99: value = 15'd12539;
                8'd100: value = 15'd12178;
                8'd101: value = 15'd11815;
                8'd102: value = 15'd11451;
                8'd103: value = 15'd11085;
                8'd104: value = 15'd10717;
                8'd105: value = 15'd10348;
                8'd106: value = 15'd9977;
                8'd107: value = 15'd9605;
                8'd108: value = 15'd9232;
                8'd109: value = 15'd8857;
                8'd110: value = 15'd8481;
                8'd111: value = 15'd8103;
                8'd112: value = 15'd7725;
                8'd113: value = 15'd7346;
                8'd114: value = 15'd6965;
                8'd115: value = 15'd6584;
                8'd116: value = 15'd6201;
                8'd117: value = 15'd5818;
                8'd118: value = 15'd5434;
                8'd119: value = 15'd5049;
                8'd120: value = 15'd4663;
                8'd121: value = 15'd4277;
                8'd122: value = 15'd3890;
                8'd123: value = 15'd3503;
                8'd124: value = 15'd3115;
                8'd125: value = 15'd2726;
                8'd126: value = 15'd2338;
                8'd127: value = 15'd1948;
                8'd128: value = 15'd1559;
                8'd129: value = 15'd1170;
                8'd130: value = 15'd780;
                8'd131: value = 15'd390;
                8'd132: value = 15'd0;
                default: value = 15'd0;
            endcase
            lookup = value;
        end
    endfunction

endmodule

`default_nettype wire
