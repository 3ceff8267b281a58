`default_nettype none

// Four-stage signed multiplier. The B operand is cut into six slices of
// three bits (the top slice holds the rest), so that no stage ends in an
// adder of more than about 25 bits: six slice products, three pair sums, the
// low four slices, then the final sum.
module trk_scale_mult #(
    parameter A_WIDTH = 18,
    parameter B_WIDTH = 16
) (
    input  wire                              clk,
    input  wire signed [A_WIDTH-1:0]         a,
    input  wire signed [B_WIDTH-1:0]         b,
    output reg  signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam SLICE = (B_WIDTH + 5) / 6;
    localparam TOP = B_WIDTH - 5 * SLICE;
    localparam PART = A_WIDTH + SLICE + 1;
    localparam PAIR = A_WIDTH + 2 * SLICE + 1;

    // Slice products
    reg signed [PART-1:0] partial [0:4];
    reg signed [A_WIDTH+TOP-1:0] partial_top;

    integer slice;

    always @(posedge clk) begin
        for (slice = 0; slice < 5; slice = slice + 1)
            partial[slice] <= a * $signed({1'b0, b[SLICE*slice +: SLICE]});
        partial_top <= a * $signed(b[B_WIDTH-1:5*SLICE]);
    end

    // Pair sums
    reg signed [PAIR-1:0] pair_0;
    reg signed [PAIR-1:0] pair_1;
    reg signed [A_WIDTH+TOP+SLICE+1:0] pair_2;
    wire signed [PART-1:0] pair_0_high = (partial[0] >>> SLICE) + partial[1];
    wire signed [PART-1:0] pair_1_high = (partial[2] >>> SLICE) + partial[3];
    wire signed [A_WIDTH+TOP+1:0] pair_2_high = (partial[4] >>> SLICE) + partial_top;

    always @(posedge clk) begin
        pair_0 <= {pair_0_high, partial[0][SLICE-1:0]};
        pair_1 <= {pair_1_high, partial[2][SLICE-1:0]};
        pair_2 <= {pair_2_high, partial[4][SLICE-1:0]};
    end

    // Low four slices
    reg signed [A_WIDTH+4*SLICE:0] lower;
    reg signed [A_WIDTH+TOP+SLICE+1:0] upper;
    wire signed [PAIR-1:0] lower_high = (pair_0 >>> (2 * SLICE)) + pair_1;

    always @(posedge clk) begin
        lower <= {lower_high, pair_0[2*SLICE-1:0]};
        upper <= pair_2;
    end

    // Final sum
    wire signed [A_WIDTH+B_WIDTH-4*SLICE-1:0] product_high = (lower >>> (4 * SLICE)) + upper;

    always @(posedge clk) begin
        product <= {product_high, lower[4*SLICE-1:0]};
    end

endmodule

`default_nettype wire
