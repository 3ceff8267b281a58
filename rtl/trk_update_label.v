`default_nettype none

// Shifted Gaussian label conj(G_d) for the three low lanes of one word
module trk_update_label (
    input  wire               clk,
    input  wire               rst,
    input  wire               start,
    input  wire [4:0]         p,
    input  wire [2:0]         j,
    input  wire [11:0]        dx,
    input  wire [11:0]        dy,
    output reg                out_valid,
    output reg  [1:0]         out_lane,
    output reg                out_parity,
    output reg  signed [15:0] out_re,
    output reg  signed [15:0] out_im
);

    function [4:0] bitrev5;
        input [4:0] value;
        begin
            bitrev5 = {value[0], value[1], value[2], value[3], value[4]};
        end
    endfunction

    // g(k) for |k| = 0..16, Q15
    function [15:0] label_row;
        input [4:0] index;
        begin
            case (index)
            5'd0: label_row = 16'd32767;
            5'd1: label_row = 16'd32141;
            5'd2: label_row = 16'd30335;
            5'd3: label_row = 16'd27548;
            5'd4: label_row = 16'd24071;
            5'd5: label_row = 16'd20237;
            5'd6: label_row = 16'd16370;
            5'd7: label_row = 16'd12742;
            5'd8: label_row = 16'd9543;
            5'd9: label_row = 16'd6877;
            5'd10: label_row = 16'd4770;
            5'd11: label_row = 16'd3187;
            5'd12: label_row = 16'd2056;
            5'd13: label_row = 16'd1292;
            5'd14: label_row = 16'd813;
            5'd15: label_row = 16'd553;
            5'd16: label_row = 16'd471;
            default: label_row = 16'd0;
            endcase
        end
    endfunction

    // 32767 sin(2 pi m / 512) for m = 0..128
    function [14:0] quarter_sine;
        input [7:0] index;
        begin
            case (index)
            8'd0: quarter_sine = 15'd0;
            8'd1: quarter_sine = 15'd402;
            8'd2: quarter_sine = 15'd804;
            8'd3: quarter_sine = 15'd1206;
            8'd4: quarter_sine = 15'd1608;
            8'd5: quarter_sine = 15'd2009;
            8'd6: quarter_sine = 15'd2410;
            8'd7: quarter_sine = 15'd2811;
            8'd8: quarter_sine = 15'd3212;
            8'd9: quarter_sine = 15'd3612;
            8'd10: quarter_sine = 15'd4011;
            8'd11: quarter_sine = 15'd4410;
            8'd12: quarter_sine = 15'd4808;
            8'd13: quarter_sine = 15'd5205;
            8'd14: quarter_sine = 15'd5602;
            8'd15: quarter_sine = 15'd5998;
            8'd16: quarter_sine = 15'd6393;
            8'd17: quarter_sine = 15'd6786;
            8'd18: quarter_sine = 15'd7179;
            8'd19: quarter_sine = 15'd7571;
            8'd20: quarter_sine = 15'd7962;
            8'd21: quarter_sine = 15'd8351;
            8'd22: quarter_sine = 15'd8739;
            8'd23: quarter_sine = 15'd9126;
            8'd24: quarter_sine = 15'd9512;
            8'd25: quarter_sine = 15'd9896;
            8'd26: quarter_sine = 15'd10278;
            8'd27: quarter_sine = 15'd10659;
            8'd28: quarter_sine = 15'd11039;
            8'd29: quarter_sine = 15'd11417;
            8'd30: quarter_sine = 15'd11793;
            8'd31: quarter_sine = 15'd12167;
            8'd32: quarter_sine = 15'd12539;
            8'd33: quarter_sine = 15'd12910;
            8'd34: quarter_sine = 15'd13279;
            8'd35: quarter_sine = 15'd13645;
            8'd36: quarter_sine = 15'd14010;
            8'd37: quarter_sine = 15'd14372;
            8'd38: quarter_sine = 15'd14732;
            8'd39: quarter_sine = 15'd15090;
            8'd40: quarter_sine = 15'd15446;
            8'd41: quarter_sine = 15'd15800;
            8'd42: quarter_sine = 15'd16151;
            8'd43: quarter_sine = 15'd16499;
            8'd44: quarter_sine = 15'd16846;
            8'd45: quarter_sine = 15'd17189;
            8'd46: quarter_sine = 15'd17530;
            8'd47: quarter_sine = 15'd17869;
            8'd48: quarter_sine = 15'd18204;
            8'd49: quarter_sine = 15'd18537;
            8'd50: quarter_sine = 15'd18868;
            8'd51: quarter_sine = 15'd19195;
            8'd52: quarter_sine = 15'd19519;
            8'd53: quarter_sine = 15'd19841;
            8'd54: quarter_sine = 15'd20159;
            8'd55: quarter_sine = 15'd20475;
            8'd56: quarter_sine = 15'd20787;
            8'd57: quarter_sine = 15'd21096;
            8'd58: quarter_sine = 15'd21403;
            8'd59: quarter_sine = 15'd21705;
            8'd60: quarter_sine = 15'd22005;
            8'd61: quarter_sine = 15'd22301;
            8'd62: quarter_sine = 15'd22594;
            8'd63: quarter_sine = 15'd22884;
            8'd64: quarter_sine = 15'd23170;
            8'd65: quarter_sine = 15'd23452;
            8'd66: quarter_sine = 15'd23731;
            8'd67: quarter_sine = 15'd24007;
            8'd68: quarter_sine = 15'd24279;
            8'd69: quarter_sine = 15'd24547;
            8'd70: quarter_sine = 15'd24811;
            8'd71: quarter_sine = 15'd25072;
            8'd72: quarter_sine = 15'd25329;
            8'd73: quarter_sine = 15'd25582;
            8'd74: quarter_sine = 15'd25832;
            8'd75: quarter_sine = 15'd26077;
            8'd76: quarter_sine = 15'd26319;
            8'd77: quarter_sine = 15'd26556;
            8'd78: quarter_sine = 15'd26790;
            8'd79: quarter_sine = 15'd27019;
            8'd80: quarter_sine = 15'd27245;
            8'd81: quarter_sine = 15'd27466;
            8'd82: quarter_sine = 15'd27683;
            8'd83: quarter_sine = 15'd27896;
            8'd84: quarter_sine = 15'd28105;
            8'd85: quarter_sine = 15'd28310;
            8'd86: quarter_sine = 15'd28510;
            8'd87: quarter_sine = 15'd28706;
            8'd88: quarter_sine = 15'd28898;
            8'd89: quarter_sine = 15'd29085;
            8'd90: quarter_sine = 15'd29268;
            8'd91: quarter_sine = 15'd29447;
            8'd92: quarter_sine = 15'd29621;
            8'd93: quarter_sine = 15'd29791;
            8'd94: quarter_sine = 15'd29956;
            8'd95: quarter_sine = 15'd30117;
            8'd96: quarter_sine = 15'd30273;
            8'd97: quarter_sine = 15'd30424;
            8'd98: quarter_sine = 15'd30571;
            8'd99: quarter_sine = 15'd30714;
            8'd100: quarter_sine = 15'd30852;
            8'd101: quarter_sine = 15'd30985;
            8'd102: quarter_sine = 15'd31113;
            8'd103: quarter_sine = 15'd31237;
            8'd104: quarter_sine = 15'd31356;
            8'd105: quarter_sine = 15'd31470;
            8'd106: quarter_sine = 15'd31580;
            8'd107: quarter_sine = 15'd31685;
            8'd108: quarter_sine = 15'd31785;
            8'd109: quarter_sine = 15'd31880;
            8'd110: quarter_sine = 15'd31971;
            8'd111: quarter_sine = 15'd32057;
            8'd112: quarter_sine = 15'd32137;
            8'd113: quarter_sine = 15'd32213;
            8'd114: quarter_sine = 15'd32285;
            8'd115: quarter_sine = 15'd32351;
            8'd116: quarter_sine = 15'd32412;
            8'd117: quarter_sine = 15'd32469;
            8'd118: quarter_sine = 15'd32521;
            8'd119: quarter_sine = 15'd32567;
            8'd120: quarter_sine = 15'd32609;
            8'd121: quarter_sine = 15'd32646;
            8'd122: quarter_sine = 15'd32678;
            8'd123: quarter_sine = 15'd32705;
            8'd124: quarter_sine = 15'd32728;
            8'd125: quarter_sine = 15'd32745;
            8'd126: quarter_sine = 15'd32757;
            8'd127: quarter_sine = 15'd32765;
            8'd128: quarter_sine = 15'd32767;
            default: quarter_sine = 15'd0;
            endcase
        end
    endfunction

    function signed [5:0] signed_frequency;
        input [4:0] k;
        begin
            if (k > 5'd16)
                signed_frequency = {1'b0, k} - 6'd32;
            else
                signed_frequency = {1'b0, k};
        end
    endfunction

    function [4:0] magnitude;
        input signed [5:0] value;
        begin
            if (value[5])
                magnitude = 5'd0 - value[4:0];
            else
                magnitude = value[4:0];
        end
    endfunction

    reg        issuing;
    reg [1:0]  issue_lane;
    reg [4:0]  word_p;
    reg [2:0]  word_j;
    reg [8:0]  valid;

    // lane issue
    always @(posedge clk) begin
        if (rst) begin
            issuing <= 1'b0;
            issue_lane <= 2'd0;
        end else if (start) begin
            issuing <= 1'b1;
            issue_lane <= 2'd0;
        end else if (issuing) begin
            issue_lane <= issue_lane + 2'd1;
            if (issue_lane == 2'd2)
                issuing <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            word_p <= p;
            word_j <= j;
        end
    end

    always @(posedge clk) begin
        if (rst)
            valid <= 9'd0;
        else
            valid <= {valid[7:0], issuing};
    end

    // frequencies
    wire [4:0] row_u = bitrev5(word_p);
    wire [4:0] column_v = bitrev5({word_j, issue_lane});

    reg signed [5:0] u_signed;
    reg signed [5:0] v_signed;
    reg              nyquist0;
    reg [1:0]        lane0;
    reg              parity0;

    always @(posedge clk) begin
        u_signed <= signed_frequency(row_u);
        v_signed <= signed_frequency(column_v);
        nyquist0 <= (row_u == 5'd16) || (column_v == 5'd16);
        lane0 <= issue_lane;
        parity0 <= word_j[0];
    end

    // row gains and phase terms, modulo 512
    reg [15:0] gain_u;
    reg [15:0] gain_v;
    reg [8:0]  phase_u;
    reg [8:0]  phase_v;
    reg        nyquist1;
    reg [1:0]  lane1;
    reg        parity1;

    always @(posedge clk) begin
        gain_u <= label_row(magnitude(u_signed));
        gain_v <= label_row(magnitude(v_signed));
        phase_u <= {{3{u_signed[5]}}, u_signed} * dy[8:0];
        phase_v <= {{3{v_signed[5]}}, v_signed} * dx[8:0];
        nyquist1 <= nyquist0;
        lane1 <= lane0;
        parity1 <= parity0;
    end

    // both gains are below 2^15, so a signed 16 x 16 multiply holds them
    wire signed [31:0] gain_product;

    trk_update_mul gain_multiply (
        .clk(clk),
        .a(gain_u),
        .b(gain_v),
        .c(16'd0),
        .d(16'd0),
        .product(gain_product)
    );

    reg [8:0] phase;
    reg       nyquist2;
    reg [1:0] lane2;
    reg       parity2;

    always @(posedge clk) begin
        phase <= phase_u + phase_v;
        nyquist2 <= nyquist1;
        lane2 <= lane1;
        parity2 <= parity1;
    end

    // the phase waits one cycle for the gain product
    reg [8:0] phase3;
    reg       nyquist3;
    reg [1:0] lane3;
    reg       parity3;

    always @(posedge clk) begin
        phase3 <= phase;
        nyquist3 <= nyquist2;
        lane3 <= lane2;
        parity3 <= parity2;
    end

    // quarter-wave lookup
    wire [8:0] cosine_phase = phase3 + 9'd128;
    wire [7:0] sine_index = phase3[7] ? 8'd128 - {1'b0, phase3[6:0]} : {1'b0, phase3[6:0]};
    wire [7:0] cosine_index = cosine_phase[7] ? 8'd128 - {1'b0, cosine_phase[6:0]} : {1'b0, cosine_phase[6:0]};

    reg [14:0] sine_magnitude;
    reg [14:0] cosine_magnitude;
    reg        sine_negative;
    reg        cosine_negative;
    reg        nyquist4;
    reg [1:0]  lane4;
    reg        parity4;

    always @(posedge clk) begin
        sine_magnitude <= quarter_sine(sine_index);
        cosine_magnitude <= quarter_sine(cosine_index);
        sine_negative <= phase3[8];
        cosine_negative <= cosine_phase[8];
        nyquist4 <= nyquist3;
        lane4 <= lane3;
        parity4 <= parity3;
    end

    reg [15:0]        gain;
    reg signed [15:0] cosine;
    reg signed [15:0] sine;
    reg [1:0]         lane5;
    reg               parity5;

    always @(posedge clk) begin
        gain <= gain_product[30:15] + {15'd0, gain_product[14]};
        cosine <= cosine_negative ? 16'sd0 - {1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

        // Nyquist row and column keep only the cosine
        if (nyquist4)
            sine <= 16'sd0;
        else
            sine <= sine_negative ? 16'sd0 - {1'b0, sine_magnitude} : {1'b0, sine_magnitude};

        lane5 <= lane4;
        parity5 <= parity4;
    end

    wire signed [31:0] re_product;
    wire signed [31:0] im_product;

    trk_update_mul re_multiply (
        .clk(clk),
        .a(gain),
        .b(cosine),
        .c(16'd0),
        .d(16'd0),
        .product(re_product)
    );

    trk_update_mul im_multiply (
        .clk(clk),
        .a(gain),
        .b(sine),
        .c(16'd0),
        .d(16'd0),
        .product(im_product)
    );

    reg [1:0] lane6;
    reg [1:0] lane7;
    reg [1:0] lane8;
    reg       parity6;
    reg       parity7;
    reg       parity8;

    always @(posedge clk) begin
        lane6 <= lane5;
        lane7 <= lane6;
        lane8 <= lane7;
        parity6 <= parity5;
        parity7 <= parity6;
        parity8 <= parity7;
    end

    // round to Q15
    wire signed [31:0] re_rounded = re_product + 32'sd16384;
    wire signed [31:0] im_rounded = im_product + 32'sd16384;

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= valid[8];
    end

    always @(posedge clk) begin
        out_lane <= lane8;
        out_parity <= parity8;
        out_re <= re_rounded[30:15];
        out_im <= im_rounded[30:15];
    end

endmodule

`default_nettype wire
