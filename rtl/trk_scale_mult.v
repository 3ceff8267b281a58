`default_nettype none

// Two-stage signed multiplier: the B operand is split in halves so that each
// stage holds about half of the partial-product tree.
module trk_scale_mult #(
    parameter A_WIDTH = 18,
    parameter B_WIDTH = 16
) (
    input  wire                           clk,
    input  wire signed [A_WIDTH-1:0]      a,
    input  wire signed [B_WIDTH-1:0]      b,
    output reg  signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam LOW = B_WIDTH / 2;
    localparam HIGH = B_WIDTH - LOW;

    wire signed [LOW:0] b_low = {1'b0, b[LOW-1:0]};
    wire signed [HIGH-1:0] b_high = b[B_WIDTH-1:LOW];

    reg signed [A_WIDTH+LOW:0] partial_low;
    reg signed [A_WIDTH+HIGH-1:0] partial_high;

    always @(posedge clk) begin
        partial_low <= a * b_low;
        partial_high <= a * b_high;
        product <= (partial_high <<< LOW) + partial_low;
    end

endmodule

`default_nettype wire
