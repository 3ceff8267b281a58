`default_nettype none

// Signed multiply in three stages: 4-bit slice products, pair sums, total
module trk_update_mul #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16
) (
    input  wire                                clk,
    input  wire signed [A_WIDTH-1:0]           a,
    input  wire signed [B_WIDTH-1:0]           b,
    output reg  signed [A_WIDTH+B_WIDTH-1:0]   product
);

    localparam TOP = B_WIDTH - 12;

    wire signed [4:0]     b0 = {1'b0, b[3:0]};
    wire signed [4:0]     b1 = {1'b0, b[7:4]};
    wire signed [4:0]     b2 = {1'b0, b[11:8]};
    wire signed [TOP-1:0] b3 = b[B_WIDTH-1:12];

    reg signed [A_WIDTH+4:0]     part0;
    reg signed [A_WIDTH+4:0]     part1;
    reg signed [A_WIDTH+4:0]     part2;
    reg signed [A_WIDTH+TOP-1:0] part3;
    reg signed [A_WIDTH+8:0]     low;
    reg signed [A_WIDTH+B_WIDTH-9:0] high;

    // slice products
    always @(posedge clk) begin
        part0 <= a * b0;
        part1 <= a * b1;
        part2 <= a * b2;
        part3 <= a * b3;
    end

    // pair sums
    always @(posedge clk) begin
        low <= $signed({part1, 4'd0}) + part0;
        high <= $signed({part3, 4'd0}) + part2;
    end

    always @(posedge clk) begin
        product <= $signed({high, 8'd0}) + low;
    end

endmodule

`default_nettype wire
