// Block normalizer and radix-2^2 SDF pipeline of the 32-point FFT

`default_nettype none

module trk_fft_pipe (
    input wire clk,
    input wire rst,
    input wire in_valid,
    input wire [4:0] in_index,
    input wire [16:0] in_re,
    input wire [16:0] in_im,
    input wire [5:0] in_shift,
    output wire out_valid,
    output wire [4:0] out_index,
    output wire [15:0] out_re,
    output wire [15:0] out_im
);

    // Normalize: shift by (1 - in_shift) to keep one fraction bit, then
    // round half up. in_shift runs from -14 (left) to 16 (right), so the
    // right shift of the left-aligned value runs from 0 to 30.
    wire [4:0] amount = in_shift[4:0] + 5'd14;
    wire signed [31:0] wide_re = {in_re, 15'd0};
    wire signed [31:0] wide_im = {in_im, 15'd0};
    wire signed [31:0] shifted_re = wide_re >>> amount;
    wire signed [31:0] shifted_im = wide_im >>> amount;

    reg [16:0] half_re;
    reg [16:0] half_im;
    reg norm_valid_1;
    reg [4:0] norm_index_1;
    always @(posedge clk) begin
        half_re <= shifted_re[16:0];
        half_im <= shifted_im[16:0];
        norm_index_1 <= in_index;
        if (rst)
            norm_valid_1 <= 1'b0;
        else
            norm_valid_1 <= in_valid;
    end

    wire [16:0] round_re = half_re + 17'd1;
    wire [16:0] round_im = half_im + 17'd1;

    reg [15:0] norm_re;
    reg [15:0] norm_im;
    reg norm_valid;
    reg [4:0] norm_index;
    always @(posedge clk) begin
        norm_re <= round_re[16:1];
        norm_im <= round_im[16:1];
        norm_index <= norm_index_1;
        if (rst)
            norm_valid <= 1'b0;
        else
            norm_valid <= norm_valid_1;
    end

    // stage chain
    wire s1_valid;
    wire [4:0] s1_index;
    wire [15:0] s1_re;
    wire [15:0] s1_im;
    trk_fft_butterfly #(
        .SPAN(16),
        .JMASK(24)
    ) u_stage1 (
        .clk(clk),
        .rst(rst),
        .in_valid(norm_valid),
        .in_index(norm_index),
        .in_re(norm_re),
        .in_im(norm_im),
        .out_valid(s1_valid),
        .out_index(s1_index),
        .early_index(),
        .out_re(s1_re),
        .out_im(s1_im)
    );

    wire s2_valid;
    wire [4:0] s2_index;
    wire [4:0] s2_early;
    wire [15:0] s2_re;
    wire [15:0] s2_im;
    trk_fft_butterfly #(
        .SPAN(8),
        .JMASK(0)
    ) u_stage2 (
        .clk(clk),
        .rst(rst),
        .in_valid(s1_valid),
        .in_index(s1_index),
        .in_re(s1_re),
        .in_im(s1_im),
        .out_valid(s2_valid),
        .out_index(s2_index),
        .early_index(s2_early),
        .out_re(s2_re),
        .out_im(s2_im)
    );

    wire t1_valid;
    wire [4:0] t1_index;
    wire [15:0] t1_re;
    wire [15:0] t1_im;
    trk_fft_twiddle #(
        .SECOND(0)
    ) u_twiddle1 (
        .clk(clk),
        .rst(rst),
        .in_valid(s2_valid),
        .in_index(s2_index),
        .early_index(s2_early),
        .in_re(s2_re),
        .in_im(s2_im),
        .out_valid(t1_valid),
        .out_index(t1_index),
        .out_re(t1_re),
        .out_im(t1_im)
    );

    wire s3_valid;
    wire [4:0] s3_index;
    wire [15:0] s3_re;
    wire [15:0] s3_im;
    trk_fft_butterfly #(
        .SPAN(4),
        .JMASK(6)
    ) u_stage3 (
        .clk(clk),
        .rst(rst),
        .in_valid(t1_valid),
        .in_index(t1_index),
        .in_re(t1_re),
        .in_im(t1_im),
        .out_valid(s3_valid),
        .out_index(s3_index),
        .early_index(),
        .out_re(s3_re),
        .out_im(s3_im)
    );

    wire s4_valid;
    wire [4:0] s4_index;
    wire [4:0] s4_early;
    wire [15:0] s4_re;
    wire [15:0] s4_im;
    trk_fft_butterfly #(
        .SPAN(2),
        .JMASK(0)
    ) u_stage4 (
        .clk(clk),
        .rst(rst),
        .in_valid(s3_valid),
        .in_index(s3_index),
        .in_re(s3_re),
        .in_im(s3_im),
        .out_valid(s4_valid),
        .out_index(s4_index),
        .early_index(s4_early),
        .out_re(s4_re),
        .out_im(s4_im)
    );

    wire t2_valid;
    wire [4:0] t2_index;
    wire [15:0] t2_re;
    wire [15:0] t2_im;
    trk_fft_twiddle #(
        .SECOND(1)
    ) u_twiddle2 (
        .clk(clk),
        .rst(rst),
        .in_valid(s4_valid),
        .in_index(s4_index),
        .early_index(s4_early),
        .in_re(s4_re),
        .in_im(s4_im),
        .out_valid(t2_valid),
        .out_index(t2_index),
        .out_re(t2_re),
        .out_im(t2_im)
    );

    trk_fft_butterfly #(
        .SPAN(1),
        .JMASK(0)
    ) u_stage5 (
        .clk(clk),
        .rst(rst),
        .in_valid(t2_valid),
        .in_index(t2_index),
        .in_re(t2_re),
        .in_im(t2_im),
        .out_valid(out_valid),
        .out_index(out_index),
        .early_index(),
        .out_re(out_re),
        .out_im(out_im)
    );

endmodule

`default_nettype wire
