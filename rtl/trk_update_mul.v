`default_nettype none

// Signed multiply a b, or a b + c d and a b - c d with PAIR set. Radix-4
// Booth rows of every product go into one 3:2 compressor tree in the first
// stage, the second stage adds the two rows that are left, and further
// stages only hold the result. The rows carry their sign bit inverted, so
// one constant row replaces every sign extension.
module trk_update_mul #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16,
    parameter PAIR = 0,
    parameter NEGATE = 0,
    parameter LATENCY = 3
) (
    input  wire                                clk,
    input  wire signed [A_WIDTH-1:0]           a,
    input  wire signed [B_WIDTH-1:0]           b,
    input  wire signed [A_WIDTH-1:0]           c,
    input  wire signed [B_WIDTH-1:0]           d,
    output wire signed [A_WIDTH+B_WIDTH-1:0]   product
);

    localparam WIDTH = A_WIDTH + B_WIDTH;
    localparam B_EVEN = B_WIDTH + (B_WIDTH % 2);
    localparam ROWS = B_EVEN / 2;
    localparam PRODUCTS = PAIR ? 2 : 1;
    localparam TERMS = PRODUCTS * (ROWS + 1);

    // rows left after a number of 3:2 levels
    function integer rows_after;
        input integer rows;
        input integer levels;
        integer level;
        begin
            rows_after = rows;
            for (level = 0; level < levels; level = level + 1)
                rows_after = (rows_after / 3) * 2 + rows_after % 3;
        end
    endfunction

    function integer level_count;
        input integer rows;
        integer level;
        begin
            level_count = 0;
            for (level = 0; level < 16; level = level + 1)
                if (rows_after(rows, level) > 2)
                    level_count = level + 1;
        end
    endfunction

    // first row of a level in the flat tree
    function integer level_base;
        input integer rows;
        input integer levels;
        integer level;
        begin
            level_base = 0;
            for (level = 0; level < levels; level = level + 1)
                level_base = level_base + rows_after(rows, level);
        end
    endfunction

    localparam LEVELS = level_count(TERMS);
    localparam TREE_ROWS = level_base(TERMS, LEVELS + 1);

    wire [WIDTH-1:0]           sign_weights;
    wire [WIDTH*TREE_ROWS-1:0] tree;

    // sign weights of one product
    genvar row;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : weights
            assign sign_weights[A_WIDTH+2*row] = 1'b1;
            if (A_WIDTH + 2 * row + 1 < WIDTH) begin : gap
                assign sign_weights[A_WIDTH+2*row+1] = 1'b0;
            end
        end
    endgenerate

    assign sign_weights[A_WIDTH-1:0] = {A_WIDTH{1'b0}};

    // Booth rows of each product, then its constant row: minus the sign
    // weights and the +1 of the top row, which lies below A_WIDTH as long
    // as A_WIDTH >= B_WIDTH - 1
    genvar term;
    generate
        for (term = 0; term < PRODUCTS; term = term + 1) begin : products
            wire [A_WIDTH-1:0] x = term ? c : a;
            wire [B_WIDTH-1:0] y = term ? d : b;
            wire               flip = (term == 1) && (NEGATE != 0);
            wire [B_EVEN:0]    y_digits = {{(B_EVEN - B_WIDTH){y[B_WIDTH-1]}}, y, 1'b0};
            wire [A_WIDTH+1:0] x_wide = {x[A_WIDTH-1], x, 1'b0};
            wire [ROWS-1:0]    negative;
            wire [WIDTH-1:0]   correction = ~sign_weights + {{(WIDTH-1){1'b0}}, 1'b1};

            for (row = 0; row < ROWS; row = row + 1) begin : booth
                wire [2:0]       digit = y_digits[2*row +: 3];
                wire             one = digit[1] ^ digit[0];
                wire             two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
                wire [A_WIDTH:0] pick = ({(A_WIDTH+1){one}} & x_wide[A_WIDTH+1:1]) | ({(A_WIDTH+1){two}} & x_wide[A_WIDTH:0]);
                wire [A_WIDTH:0] partial = pick ^ {(A_WIDTH+1){negative[row]}};
                wire [WIDTH-1:0] placed = {{(WIDTH-A_WIDTH-1){1'b0}}, ~partial[A_WIDTH], partial[A_WIDTH-1:0]} << (2 * row);

                // -y has the digits of y with the sign flipped
                assign negative[row] = digit[2] ^ flip;

                // the +1 of the row below sits in the gap under this row
                if (row == 0) begin : first
                    assign tree[(term*(ROWS+1))*WIDTH +: WIDTH] = placed;
                end else begin : other
                    assign tree[(term*(ROWS+1)+row)*WIDTH +: WIDTH] = placed | ({{(WIDTH-1){1'b0}}, negative[row-1]} << (2 * row - 2));
                end
            end

            assign tree[(term*(ROWS+1)+ROWS)*WIDTH +: WIDTH] = correction | ({{(WIDTH-1){1'b0}}, negative[ROWS-1]} << (2 * ROWS - 2));
        end
    endgenerate

    // 3:2 tree
    genvar level;
    genvar group;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam IN_ROWS = rows_after(TERMS, level);
            localparam IN_BASE = level_base(TERMS, level);
            localparam OUT_BASE = level_base(TERMS, level + 1);

            for (group = 0; group < IN_ROWS / 3; group = group + 1) begin : compress
                wire [WIDTH-1:0] x = tree[(IN_BASE+3*group)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] y = tree[(IN_BASE+3*group+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] z = tree[(IN_BASE+3*group+2)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

                assign tree[(OUT_BASE+2*group)*WIDTH +: WIDTH] = x ^ y ^ z;
                assign tree[(OUT_BASE+2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            for (group = 0; group < IN_ROWS % 3; group = group + 1) begin : pass
                assign tree[(OUT_BASE+(IN_ROWS/3)*2+group)*WIDTH +: WIDTH] = tree[(IN_BASE+(IN_ROWS/3)*3+group)*WIDTH +: WIDTH];
            end
        end
    endgenerate

    localparam LAST_BASE = level_base(TERMS, LEVELS);

    reg [WIDTH-1:0] sum_row;
    reg [WIDTH-1:0] carry_row;
    reg [WIDTH-1:0] total [2:LATENCY];

    always @(posedge clk) begin
        sum_row <= tree[LAST_BASE*WIDTH +: WIDTH];
        carry_row <= tree[(LAST_BASE+1)*WIDTH +: WIDTH];
    end

    always @(posedge clk) begin : hold
        integer stage;
        total[2] <= sum_row + carry_row;
        for (stage = 3; stage <= LATENCY; stage = stage + 1)
            total[stage] <= total[stage-1];
    end

    assign product = total[LATENCY];

endmodule

`default_nettype wire
