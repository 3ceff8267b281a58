// One radix-2 single-delay-feedback stage of the 32-point FFT

`default_nettype none

module trk_fft_butterfly #(
    parameter SPAN = 16,
    parameter JMASK = 0
) (
    input wire clk,
    input wire rst,
    input wire in_valid,
    input wire [4:0] in_index,
    input wire [15:0] in_re,
    input wire [15:0] in_im,
    output wire out_valid,
    output wire [4:0] out_index,
    output wire [4:0] early_index,
    output wire [15:0] out_re,
    output wire [15:0] out_im
);

    localparam [4:0] SPAN_BIT = SPAN;
    localparam [4:0] JMASK_BITS = JMASK;
    localparam DEPTH = (JMASK == 0) ? SPAN + 1 : SPAN + 2;

    // The second half of each 2*SPAN block meets the first half at the
    // delay-line output.
    wire second = in_valid & |(in_index & SPAN_BIT);

    reg [32*SPAN-1:0] line;
    wire [15:0] a_re = line[32*SPAN-17 -: 16];
    wire [15:0] a_im = line[32*SPAN-1 -: 16];

    // halved sum and difference, rounded half up
    wire [16:0] sum_re = {a_re[15], a_re} + {in_re[15], in_re} + 17'd1;
    wire [16:0] sum_im = {a_im[15], a_im} + {in_im[15], in_im} + 17'd1;
    wire [16:0] diff_re = {a_re[15], a_re} - {in_re[15], in_re} + 17'd1;
    wire [16:0] diff_im = {a_im[15], a_im} - {in_im[15], in_im} + 17'd1;

    wire [31:0] line_in = second ? {diff_im[16:1], diff_re[16:1]} : {in_im, in_re};

    generate
        if (SPAN == 1) begin : g_single
            always @(posedge clk)
                line <= line_in;
        end else begin : g_chain
            always @(posedge clk)
                line <= {line[32*SPAN-33:0], line_in};
        end
    endgenerate

    reg [15:0] bf_re;
    reg [15:0] bf_im;
    always @(posedge clk) begin
        bf_re <= second ? sum_re[16:1] : a_re;
        bf_im <= second ? sum_im[16:1] : a_im;
    end

    // tags follow the data
    reg [DEPTH-1:0] valid_line;
    reg [5*DEPTH-1:0] index_line;
    generate
        if (DEPTH == 2) begin : g_short_tags
            always @(posedge clk) begin
                if (rst)
                    valid_line <= {DEPTH{1'b0}};
                else
                    valid_line <= {valid_line[0], in_valid};
                index_line <= {index_line[4:0], in_index};
            end
        end else begin : g_long_tags
            always @(posedge clk) begin
                if (rst)
                    valid_line <= {DEPTH{1'b0}};
                else
                    valid_line <= {valid_line[DEPTH-2:0], in_valid};
                index_line <= {index_line[5*DEPTH-6:0], in_index};
            end
        end
    endgenerate

    assign out_valid = valid_line[DEPTH-1];
    assign out_index = index_line[5*DEPTH-1 -: 5];
    assign early_index = index_line[5*DEPTH-6 -: 5];

    generate
        if (JMASK == 0) begin : g_plain
            assign out_re = bf_re;
            assign out_im = bf_im;
        end else begin : g_minus_j
            // multiply by -j where the position matches the mask
            wire [4:0] bf_index = index_line[5*DEPTH-6 -: 5];
            wire turn = (bf_index & JMASK_BITS) == JMASK_BITS;
            reg [15:0] turn_re;
            reg [15:0] turn_im;
            always @(posedge clk) begin
                turn_re <= turn ? bf_im : bf_re;
                turn_im <= turn ? 16'd0 - bf_re : bf_im;
            end
            assign out_re = turn_re;
            assign out_im = turn_im;
        end
    endgenerate

endmodule

`default_nettype wire
