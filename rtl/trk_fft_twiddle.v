// Twiddle multiplier of the 32-point FFT, W32^k with k taken from the position

`default_nettype none

module trk_fft_twiddle #(
    parameter SECOND = 0
) (
    input wire clk,
    input wire rst,
    input wire in_valid,
    input wire [4:0] in_index,
    input wire [4:0] early_index,
    input wire [15:0] in_re,
    input wire [15:0] in_im,
    output wire out_valid,
    output wire [4:0] out_index,
    output wire [15:0] out_re,
    output wire [15:0] out_im
);

    // The twiddle is looked up from early_index, the position of the sample
    // that arrives in the next cycle, so that the multiply can start at once.
    reg [4:0] power;
    always @(*) begin
        if (SECOND == 0)
            power = early_index[2:0] * {early_index[3], early_index[4]};
        else
            power = early_index[0] ? {1'b0, early_index[1], early_index[2], 2'b00} : 5'd0;
    end

    // Q1.15 twiddles, rounded to nearest; W32^0 bypasses the multiplier
    reg signed [15:0] rom_c;
    reg signed [15:0] rom_d;
    always @(*) begin
        rom_c = 16'sd0;
        rom_d = 16'sd0;
        case (power)
            5'd1: begin
                rom_c = 16'sd32138;
                rom_d = -16'sd6393;
            end
            5'd2: begin
                rom_c = 16'sd30274;
                rom_d = -16'sd12540;
            end
            5'd3: begin
                rom_c = 16'sd27246;
                rom_d = -16'sd18205;
            end
            5'd4: begin
                rom_c = 16'sd23170;
                rom_d = -16'sd23170;
            end
            5'd5: begin
                rom_c = 16'sd18205;
                rom_d = -16'sd27246;
            end
            5'd6: begin
                rom_c = 16'sd12540;
                rom_d = -16'sd30274;
            end
            5'd7: begin
                rom_c = 16'sd6393;
                rom_d = -16'sd32138;
            end
            5'd8: begin
                rom_c = 16'sd0;
                rom_d = -16'sd32768;
            end
            5'd9: begin
                rom_c = -16'sd6393;
                rom_d = -16'sd32138;
            end
            5'd10: begin
                rom_c = -16'sd12540;
                rom_d = -16'sd30274;
            end
            5'd11: begin
                rom_c = -16'sd18205;
                rom_d = -16'sd27246;
            end
            5'd12: begin
                rom_c = -16'sd23170;
                rom_d = -16'sd23170;
            end
            5'd13: begin
                rom_c = -16'sd27246;
                rom_d = -16'sd18205;
            end
            5'd14: begin
                rom_c = -16'sd30274;
                rom_d = -16'sd12540;
            end
            5'd15: begin
                rom_c = -16'sd32138;
                rom_d = -16'sd6393;
            end
            5'd16: begin
                rom_c = -16'sd32768;
                rom_d = 16'sd0;
            end
            5'd17: begin
                rom_c = -16'sd32138;
                rom_d = 16'sd6393;
            end
            5'd18: begin
                rom_c = -16'sd30274;
                rom_d = 16'sd12540;
            end
            5'd19: begin
                rom_c = -16'sd27246;
                rom_d = 16'sd18205;
            end
            5'd20: begin
                rom_c = -16'sd23170;
                rom_d = 16'sd23170;
            end
            5'd21: begin
                rom_c = -16'sd18205;
                rom_d = 16'sd27246;
            end
            default: begin
                rom_c = 16'sd0;
                rom_d = 16'sd0;
            end
        endcase
    end

    reg [15:0] w_c;
    reg [15:0] w_d;
    reg bypass_0;
    always @(posedge clk) begin
        w_c <= rom_c;
        w_d <= rom_d;
        bypass_0 <= power == 5'd0;
    end

    // Each product is summed from four 16x4 slices over three stages, so
    // that no stage holds more than a short multiply or one add.
    wire signed [15:0] a_re = in_re;
    wire signed [15:0] a_im = in_im;
    wire signed [4:0] c_slice_0 = {1'b0, w_c[3:0]};
    wire signed [4:0] c_slice_1 = {1'b0, w_c[7:4]};
    wire signed [4:0] c_slice_2 = {1'b0, w_c[11:8]};
    wire signed [4:0] c_slice_3 = {w_c[15], w_c[15:12]};
    wire signed [4:0] d_slice_0 = {1'b0, w_d[3:0]};
    wire signed [4:0] d_slice_1 = {1'b0, w_d[7:4]};
    wire signed [4:0] d_slice_2 = {1'b0, w_d[11:8]};
    wire signed [4:0] d_slice_3 = {w_d[15], w_d[15:12]};

    reg signed [20:0] ac_part [0:3];
    reg signed [20:0] bd_part [0:3];
    reg signed [20:0] ad_part [0:3];
    reg signed [20:0] bc_part [0:3];
    always @(posedge clk) begin
        ac_part[0] <= a_re * c_slice_0;
        ac_part[1] <= a_re * c_slice_1;
        ac_part[2] <= a_re * c_slice_2;
        ac_part[3] <= a_re * c_slice_3;
        bd_part[0] <= a_im * d_slice_0;
        bd_part[1] <= a_im * d_slice_1;
        bd_part[2] <= a_im * d_slice_2;
        bd_part[3] <= a_im * d_slice_3;
        ad_part[0] <= a_re * d_slice_0;
        ad_part[1] <= a_re * d_slice_1;
        ad_part[2] <= a_re * d_slice_2;
        ad_part[3] <= a_re * d_slice_3;
        bc_part[0] <= a_im * c_slice_0;
        bc_part[1] <= a_im * c_slice_1;
        bc_part[2] <= a_im * c_slice_2;
        bc_part[3] <= a_im * c_slice_3;
    end

    // slice pairs
    reg signed [24:0] ac_low;
    reg signed [24:0] ac_high;
    reg signed [24:0] bd_low;
    reg signed [24:0] bd_high;
    reg signed [24:0] ad_low;
    reg signed [24:0] ad_high;
    reg signed [24:0] bc_low;
    reg signed [24:0] bc_high;
    always @(posedge clk) begin
        ac_low <= ac_part[0] + (ac_part[1] <<< 4);
        ac_high <= ac_part[2] + (ac_part[3] <<< 4);
        bd_low <= bd_part[0] + (bd_part[1] <<< 4);
        bd_high <= bd_part[2] + (bd_part[3] <<< 4);
        ad_low <= ad_part[0] + (ad_part[1] <<< 4);
        ad_high <= ad_part[2] + (ad_part[3] <<< 4);
        bc_low <= bc_part[0] + (bc_part[1] <<< 4);
        bc_high <= bc_part[2] + (bc_part[3] <<< 4);
    end

    reg signed [31:0] ac;
    reg signed [31:0] bd;
    reg signed [31:0] ad;
    reg signed [31:0] bc;
    always @(posedge clk) begin
        ac <= (ac_high <<< 8) + ac_low;
        bd <= (bd_high <<< 8) + bd_low;
        ad <= (ad_high <<< 8) + ad_low;
        bc <= (bc_high <<< 8) + bc_low;
    end

    reg [31:0] prod_re;
    reg [31:0] prod_im;
    always @(posedge clk) begin
        prod_re <= ac - bd;
        prod_im <= ad + bc;
    end

    // bypass path and tags
    reg [15:0] pass_re_1;
    reg [15:0] pass_im_1;
    reg [15:0] pass_re_2;
    reg [15:0] pass_im_2;
    reg [15:0] pass_re_3;
    reg [15:0] pass_im_3;
    reg [15:0] pass_re_4;
    reg [15:0] pass_im_4;
    reg [3:0] bypass_line;
    reg [4:0] valid_line;
    reg [24:0] index_line;
    always @(posedge clk) begin
        pass_re_1 <= in_re;
        pass_im_1 <= in_im;
        pass_re_2 <= pass_re_1;
        pass_im_2 <= pass_im_1;
        pass_re_3 <= pass_re_2;
        pass_im_3 <= pass_im_2;
        pass_re_4 <= pass_re_3;
        pass_im_4 <= pass_im_3;
        bypass_line <= {bypass_line[2:0], bypass_0};
        index_line <= {index_line[19:0], in_index};
        if (rst)
            valid_line <= 5'd0;
        else
            valid_line <= {valid_line[3:0], in_valid};
    end

    // round half up to 16 bits
    reg [15:0] result_re;
    reg [15:0] result_im;
    always @(posedge clk) begin
        result_re <= bypass_line[3] ? pass_re_4 : prod_re[30:15] + {15'd0, prod_re[14]};
        result_im <= bypass_line[3] ? pass_im_4 : prod_im[30:15] + {15'd0, prod_im[14]};
    end

    assign out_valid = valid_line[4];
    assign out_index = index_line[24:20];
    assign out_re = result_re;
    assign out_im = result_im;

endmodule

`default_nettype wire
