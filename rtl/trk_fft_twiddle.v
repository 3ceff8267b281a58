`default_nettype none

// Twiddle multiplier of the 32-point FFT, W32^k with k taken from the sample
// position. The first instance multiplies by any of the 22 twiddles through
// Booth digits held in a ROM, and the second, which only sees W32^0, W32^4,
// W32^8 and W32^12, uses a pre-add and a constant multiply. Both round as
// (x + 2^14) >> 15 and have a latency of five cycles.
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

    localparam TREE_WIDTH = 31;
    localparam TERMS = 17;

    // radix-4 Booth digits of a twiddle part, three bits each: negative, two, one
    function [23:0] booth_digits;
        input [16:0] value;
        integer digit;
        reg [2:0] window;
        begin
            booth_digits = 24'd0;
            if (value == 17'd32768) begin
                booth_digits[23:21] = 3'b010;
            end else begin
                for (digit = 0; digit < 8; digit = digit + 1) begin
                    window = {value[2*digit+1], value[2*digit], (digit == 0) ? 1'b0 : value[2*digit-1]};
                    booth_digits[3*digit+2] = window[2];
                    booth_digits[3*digit+1] = (window == 3'b100) || (window == 3'b011);
                    booth_digits[3*digit] = window[1] ^ window[0];
                end
            end
        end
    endfunction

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
    localparam LAST_BASE = level_base(TERMS, LEVELS);

    // tags
    reg [4:0] valid_line;
    reg [24:0] index_line;
    always @(posedge clk) begin
        index_line <= {index_line[19:0], in_index};
        if (rst)
            valid_line <= 5'd0;
        else
            valid_line <= {valid_line[3:0], in_valid};
    end

    assign out_valid = valid_line[4];
    assign out_index = index_line[24:20];

    generate
        if (SECOND == 0) begin : all_powers
            // The twiddle is looked up from early_index, the position of the sample
            // that arrives in the next cycle, and registered as radix-4 Booth digits.
            reg [4:0] power;
            always @(*) begin
                power = early_index[2:0] * {early_index[3], early_index[4]};
            end

            // Q1.15 twiddles, rounded to nearest. W32^0 is taken as c = 32768,
            // which only the Booth digits can hold (digit 7 = +2).
            reg [16:0] rom_c;
            reg [16:0] rom_d;
            always @(*) begin
                case (power)
                    5'd0: begin
                        rom_c = 17'sd32768;
                        rom_d = 17'sd0;
                    end
                    5'd1: begin
                        rom_c = 17'sd32138;
                        rom_d = -17'sd6393;
                    end
                    5'd2: begin
                        rom_c = 17'sd30274;
                        rom_d = -17'sd12540;
                    end
                    5'd3: begin
                        rom_c = 17'sd27246;
                        rom_d = -17'sd18205;
                    end
                    5'd4: begin
                        rom_c = 17'sd23170;
                        rom_d = -17'sd23170;
                    end
                    5'd5: begin
                        rom_c = 17'sd18205;
                        rom_d = -17'sd27246;
                    end
                    5'd6: begin
                        rom_c = 17'sd12540;
                        rom_d = -17'sd30274;
                    end
                    5'd7: begin
                        rom_c = 17'sd6393;
                        rom_d = -17'sd32138;
                    end
                    5'd8: begin
                        rom_c = 17'sd0;
                        rom_d = -17'sd32768;
                    end
                    5'd9: begin
                        rom_c = -17'sd6393;
                        rom_d = -17'sd32138;
                    end
                    5'd10: begin
                        rom_c = -17'sd12540;
                        rom_d = -17'sd30274;
                    end
                    5'd11: begin
                        rom_c = -17'sd18205;
                        rom_d = -17'sd27246;
                    end
                    5'd12: begin
                        rom_c = -17'sd23170;
                        rom_d = -17'sd23170;
                    end
                    5'd13: begin
                        rom_c = -17'sd27246;
                        rom_d = -17'sd18205;
                    end
                    5'd14: begin
                        rom_c = -17'sd30274;
                        rom_d = -17'sd12540;
                    end
                    5'd15: begin
                        rom_c = -17'sd32138;
                        rom_d = -17'sd6393;
                    end
                    5'd16: begin
                        rom_c = -17'sd32768;
                        rom_d = 17'sd0;
                    end
                    5'd17: begin
                        rom_c = -17'sd32138;
                        rom_d = 17'sd6393;
                    end
                    5'd18: begin
                        rom_c = -17'sd30274;
                        rom_d = 17'sd12540;
                    end
                    5'd19: begin
                        rom_c = -17'sd27246;
                        rom_d = 17'sd18205;
                    end
                    5'd20: begin
                        rom_c = -17'sd23170;
                        rom_d = 17'sd23170;
                    end
                    5'd21: begin
                        rom_c = -17'sd18205;
                        rom_d = 17'sd27246;
                    end
                    default: begin
                        rom_c = 17'sd0;
                        rom_d = 17'sd0;
                    end
                endcase
            end

            // digits of c and d, three bits each: negative, two, one
            reg [23:0] digits_c;
            reg [23:0] digits_d;
            always @(posedge clk) begin
                digits_c <= booth_digits(rom_c);
                digits_d <= booth_digits(rom_d);
            end

            // re = a c - b d and im = a d + b c, each one tree of 16 Booth rows
            // and a constant row, so there is a single carry-propagate add
            wire [15:0] a_re = in_re;
            wire [15:0] a_im = in_im;
            wire [17:0] re_wide = {a_re[15], a_re, 1'b0};
            wire [17:0] im_wide = {a_im[15], a_im, 1'b0};

            reg [15:0] result_1 [0:1];
            reg [15:0] result_2 [0:1];
            reg [15:0] result_3 [0:1];
            reg [15:0] result_4 [0:1];

            genvar part;
            genvar row;
            genvar level;
            genvar group;
            for (part = 0; part < 2; part = part + 1) begin : parts
                // -d has the digits of d with the sign flipped
                wire [23:0] digits_first = part ? digits_d : digits_c;
                wire [23:0] digits_second = part ? digits_c : digits_d ^ 24'o44444444;
                wire [TREE_ROWS*TREE_WIDTH-1:0] tree;

                for (row = 0; row < 8; row = row + 1) begin : booth
                    wire [2:0] first = digits_first[3*row +: 3];
                    wire [2:0] second = digits_second[3*row +: 3];
                    wire [16:0] pick_first = ({17{first[0]}} & re_wide[17:1]) | ({17{first[1]}} & re_wide[16:0]);
                    wire [16:0] pick_second = ({17{second[0]}} & im_wide[17:1]) | ({17{second[1]}} & im_wide[16:0]);
                    wire [16:0] partial_first = pick_first ^ {17{first[2]}};
                    wire [16:0] partial_second = pick_second ^ {17{second[2]}};
                    wire [TREE_WIDTH-1:0] placed_first = {{(TREE_WIDTH-17){1'b0}}, ~partial_first[16], partial_first[15:0]} << (2 * row);
                    wire [TREE_WIDTH-1:0] placed_second = {{(TREE_WIDTH-17){1'b0}}, ~partial_second[16], partial_second[15:0]} << (2 * row);

                    // the +1 of a negative row goes in the gap below the next row
                    if (row == 0) begin : bottom
                        assign tree[0 +: TREE_WIDTH] = placed_first;
                        assign tree[TREE_WIDTH +: TREE_WIDTH] = placed_second;
                    end else begin : upper
                        wire [2:0] first_below = digits_first[3*row-3 +: 3];
                        wire [2:0] second_below = digits_second[3*row-3 +: 3];
                        assign tree[2*row*TREE_WIDTH +: TREE_WIDTH] = placed_first | ({{(TREE_WIDTH-1){1'b0}}, first_below[2]} << (2 * row - 2));
                        assign tree[(2*row+1)*TREE_WIDTH +: TREE_WIDTH] = placed_second | ({{(TREE_WIDTH-1){1'b0}}, second_below[2]} << (2 * row - 2));
                    end
                end

                // sign corrections of the 16 rows, the rounding 2^14 and the +1 of both top rows
                wire first_top = digits_first[23];
                wire second_top = digits_second[23];
                assign tree[16*TREE_WIDTH +: TREE_WIDTH] = 31'h55560000 | {first_top | second_top, ~(first_top ^ second_top), 14'd0};

                for (level = 0; level < LEVELS; level = level + 1) begin : reduce
                    localparam IN_ROWS = rows_after(TERMS, level);
                    localparam IN_BASE = level_base(TERMS, level);
                    localparam OUT_BASE = level_base(TERMS, level + 1);

                    for (group = 0; group < IN_ROWS / 3; group = group + 1) begin : compress
                        wire [TREE_WIDTH-1:0] x = tree[(IN_BASE+3*group)*TREE_WIDTH +: TREE_WIDTH];
                        wire [TREE_WIDTH-1:0] y = tree[(IN_BASE+3*group+1)*TREE_WIDTH +: TREE_WIDTH];
                        wire [TREE_WIDTH-1:0] z = tree[(IN_BASE+3*group+2)*TREE_WIDTH +: TREE_WIDTH];
                        wire [TREE_WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

                        assign tree[(OUT_BASE+2*group)*TREE_WIDTH +: TREE_WIDTH] = x ^ y ^ z;
                        assign tree[(OUT_BASE+2*group+1)*TREE_WIDTH +: TREE_WIDTH] = {majority[TREE_WIDTH-2:0], 1'b0};
                    end

                    for (group = 0; group < IN_ROWS % 3; group = group + 1) begin : pass
                        assign tree[(OUT_BASE+(IN_ROWS/3)*2+group)*TREE_WIDTH +: TREE_WIDTH] = tree[(IN_BASE+(IN_ROWS/3)*3+group)*TREE_WIDTH +: TREE_WIDTH];
                    end
                end

                reg [TREE_WIDTH-1:0] sum_row;
                reg [TREE_WIDTH-1:0] carry_row;
                always @(posedge clk) begin
                    sum_row <= tree[LAST_BASE*TREE_WIDTH +: TREE_WIDTH];
                    carry_row <= tree[(LAST_BASE+1)*TREE_WIDTH +: TREE_WIDTH];
                end

                wire [TREE_WIDTH-1:0] total = sum_row + carry_row;

                always @(posedge clk) begin
                    result_1[part] <= total[30:15];
                    result_2[part] <= result_1[part];
                    result_3[part] <= result_2[part];
                    result_4[part] <= result_3[part];
                end
            end

            assign out_re = result_4[0];
            assign out_im = result_4[1];
        end else begin : eighth_turns
            // Each power becomes a pre-add and a multiply by 23170 or 32768.
            // 32768 x gives back x after the rounding, so no sample bypasses.
            reg rotate_4;
            reg rotate_8;
            reg rotate_12;
            always @(posedge clk) begin
                rotate_4 <= early_index[0] & ~early_index[1] & early_index[2];
                rotate_8 <= early_index[0] & early_index[1] & ~early_index[2];
                rotate_12 <= early_index[0] & early_index[1] & early_index[2];
            end

            // pre-add of the operands
            wire rotate_any = rotate_4 | rotate_8 | rotate_12;
            wire [16:0] a_wide = {in_re[15], in_re};
            wire [16:0] b_wide = {in_im[15], in_im};
            wire [16:0] re_x = rotate_8 ? 17'd0 : (rotate_12 ? ~a_wide : a_wide);
            wire [16:0] re_y = rotate_any ? b_wide : 17'd0;
            wire [16:0] im_x = rotate_any ? (rotate_12 ? a_wide : ~a_wide) : 17'd0;
            wire [16:0] im_y = rotate_8 ? 17'd0 : b_wide;

            reg [16:0] operand_re;
            reg [16:0] operand_im;
            reg scaled;
            reg negate_im;
            always @(posedge clk) begin
                operand_re <= re_x + re_y + {16'd0, rotate_12};
                operand_im <= im_x + im_y + {16'd0, rotate_4 | rotate_8};
                scaled <= rotate_4 | rotate_12;
                negate_im <= rotate_12;
            end

            // We use 23170 = 2^15 - 2^13 - 2^11 + 2^9 + 2^7 + 2^1. The rounding
            // 2^14 and the sign corrections of the six rows share one constant row.
            localparam [31:0] SIGN_CORRECTION = 32'h557E0000;

            reg [15:0] result_1 [0:1];
            reg [15:0] result_2 [0:1];
            reg [15:0] result_3 [0:1];

            genvar part;
            for (part = 0; part < 2; part = part + 1) begin : parts
                wire [16:0] operand = part ? operand_im : operand_re;
                wire negate = part ? negate_im : 1'b0;
                wire [5:0] row_sign = {1'b0, 1'b0, 1'b0, scaled, scaled, 1'b0} ^ ({scaled, scaled, scaled, scaled, scaled, 1'b1} & {6{negate}});
                wire [16:0] term_0 = operand ^ {17{row_sign[0]}};
                wire [16:0] term_1 = (scaled ? operand : 17'd0) ^ {17{row_sign[1]}};
                wire [16:0] term_2 = (scaled ? operand : 17'd0) ^ {17{row_sign[2]}};
                wire [16:0] term_3 = (scaled ? operand : 17'd0) ^ {17{row_sign[3]}};
                wire [16:0] term_4 = (scaled ? operand : 17'd0) ^ {17{row_sign[4]}};
                wire [16:0] term_5 = (scaled ? operand : 17'd0) ^ {17{row_sign[5]}};

                // Rows carry the sign bit inverted. A negated row needs a +1 at its
                // own shift, which goes into the low bits of the constant row.
                wire [31:0] row_0 = {~term_0[16], term_0[15:0], 15'd0};
                wire [31:0] row_1 = {2'd0, ~term_1[16], term_1[15:0], 13'd0};
                wire [31:0] row_2 = {4'd0, ~term_2[16], term_2[15:0], 11'd0};
                wire [31:0] row_3 = {6'd0, ~term_3[16], term_3[15:0], 9'd0};
                wire [31:0] row_4 = {8'd0, ~term_4[16], term_4[15:0], 7'd0};
                wire [31:0] row_5 = {14'd0, ~term_5[16], term_5[15:0], 1'd0};
                wire [31:0] row_6 = SIGN_CORRECTION
                                    | {16'd0, row_sign[0], 1'b1, row_sign[1], 1'b0, row_sign[2], 1'b0, row_sign[3], 1'b0,
                                       row_sign[4], 5'd0, row_sign[5], 1'b0};

                // 3:2 tree, 7 rows to 2
                wire [31:0] sum_a = row_0 ^ row_1 ^ row_2;
                wire [31:0] carry_a = ((row_0 & row_1) | (row_0 & row_2) | (row_1 & row_2)) << 1;
                wire [31:0] sum_b = row_3 ^ row_4 ^ row_5;
                wire [31:0] carry_b = ((row_3 & row_4) | (row_3 & row_5) | (row_4 & row_5)) << 1;
                wire [31:0] sum_c = sum_a ^ carry_a ^ sum_b;
                wire [31:0] carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
                wire [31:0] sum_d = carry_b ^ row_6 ^ sum_c;
                wire [31:0] carry_d = ((carry_b & row_6) | (carry_b & sum_c) | (row_6 & sum_c)) << 1;
                wire [31:0] sum_e = sum_d ^ carry_d ^ carry_c;
                wire [31:0] carry_e = ((sum_d & carry_d) | (sum_d & carry_c) | (carry_d & carry_c)) << 1;

                // Only bits 30 to 15 are kept, so we add the low half here and
                // register its carry with the two high halves.
                wire [15:0] low = {1'b0, sum_e[14:0]} + {1'b0, carry_e[14:0]};

                reg [15:0] high_sum;
                reg [15:0] high_carry;
                reg low_carry;
                always @(posedge clk) begin
                    high_sum <= sum_e[30:15];
                    high_carry <= carry_e[30:15];
                    low_carry <= low[15];
                end

                always @(posedge clk) begin
                    result_1[part] <= high_sum + high_carry + {15'd0, low_carry};
                    result_2[part] <= result_1[part];
                    result_3[part] <= result_2[part];
                end
            end

            assign out_re = result_3[0];
            assign out_im = result_3[1];
        end
    endgenerate

endmodule

`default_nettype wire
