`default_nettype none

// Accumulator split into a low and a high half, the high half one cycle
// behind. The sum of the last addend is complete two cycles after it.
module trk_scale_accumulate #(
    parameter WIDTH = 38,
    parameter LOW = 19,
    parameter IN_WIDTH = 32,
    parameter INITIAL = 0
) (
    input  wire                       clk,
    input  wire                       enable,
    input  wire                       first,
    input  wire                       subtract,
    input  wire signed [IN_WIDTH-1:0] addend,
    output wire signed [WIDTH-1:0]    sum
);

    localparam HIGH = WIDTH - LOW;
    localparam [WIDTH-1:0] START = INITIAL;

    wire [WIDTH-1:0] extended = {{(WIDTH-IN_WIDTH){addend[IN_WIDTH-1]}}, addend};
    wire [WIDTH-1:0] operand = subtract ? ~extended : extended;

    // Low half
    reg [LOW-1:0] low;
    reg [LOW-1:0] low_late;
    reg carry;
    wire [LOW+1:0] low_carry = {1'b0, first ? START[LOW-1:0] : low, 1'b1} + {1'b0, operand[LOW-1:0], subtract};
    wire [LOW:0] low_sum = low_carry[LOW+1:1];

    always @(posedge clk) begin
        if (enable) begin
            low <= low_sum[LOW-1:0];
            carry <= low_sum[LOW];
        end
        low_late <= low;
    end

    // High half
    reg high_enable;
    reg high_first;
    reg [HIGH-1:0] high_operand;
    reg [HIGH-1:0] high;

    always @(posedge clk) begin
        high_enable <= enable;
        high_first <= first;
        high_operand <= operand[WIDTH-1:LOW];
        if (high_enable)
            high <= (high_first ? START[WIDTH-1:LOW] : high) + high_operand + {{(HIGH-1){1'b0}}, carry};
    end

    assign sum = {high, low_late};

endmodule

`default_nettype wire
