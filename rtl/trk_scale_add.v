`default_nettype none

// Two-stage adder. The low half and its carry are registered first and the
// high half is added a cycle later. A constant bias and two carry bits enter
// the low half.
module trk_scale_add #(
    parameter WIDTH = 34,
    parameter LOW = 17,
    parameter BIAS = 0
) (
    input  wire                    clk,
    input  wire signed [WIDTH-1:0] a,
    input  wire signed [WIDTH-1:0] b,
    input  wire                    carry_a,
    input  wire                    carry_b,
    output reg  signed [WIDTH:0]   sum
);

    localparam HIGH = WIDTH + 1 - LOW;
    localparam [LOW+1:0] LOW_BIAS = BIAS;

    wire [WIDTH:0] a_extended = {a[WIDTH-1], a};
    wire [WIDTH:0] b_extended = {b[WIDTH-1], b};
    // carry_a enters below an extra low bit of a single adder
    wire [LOW+2:0] low_carry_a = {2'b00, a_extended[LOW-1:0], 1'b1} + {2'b00, b_extended[LOW-1:0], carry_a};
    wire [LOW+1:0] low_sum = low_carry_a[LOW+2:1] + LOW_BIAS + {{(LOW+1){1'b0}}, carry_b};

    reg [LOW-1:0] low;
    reg [1:0] carry;
    reg [HIGH-1:0] a_high;
    reg [HIGH-1:0] b_high;

    always @(posedge clk) begin
        low <= low_sum[LOW-1:0];
        carry <= low_sum[LOW+1:LOW];
        a_high <= a_extended[WIDTH:LOW];
        b_high <= b_extended[WIDTH:LOW];
        sum <= {a_high + b_high + {{(HIGH-2){1'b0}}, carry}, low};
    end

endmodule

`default_nettype wire
