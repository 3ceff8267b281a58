`default_nettype none

// Projects each scale patch onto 28 dimensions with fixed +-1 signs and
// writes the windowed result to the scale-feature buffer. The sign of a
// dimension splits into a channel part and a cell part, so four channel sums
// are accumulated per cell and then added into the 28 patch sums, which
// circulate in five rings past five adders. The rings are copied to shadow
// rings at the last cell, from where they drain one dimension a cycle
// through the per-patch normalizing shift and the window multiply.
module trk_scale_project #(
    parameter NUM_CHANNELS = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,
    input  wire        cell_valid,
    input  wire [15:0] cell_data,
    input  wire        cell_last,
    output reg         sf_ce,
    output reg  [7:0]  sf_addr,
    output reg  [63:0] sf_wdata,
    input  wire [5:0]  shift_index,
    output wire [3:0]  shift_value,
    output reg  [3:0]  frame_shift,
    output reg         done
);

    localparam DIMS = 28;
    localparam WIDTH = 25;
    localparam CHANNEL_WIDTH = 21;
    localparam RINGS = 5;

    function [3:0] cell_mask;
        input integer a;
        begin
            case (a)
                0: cell_mask = 4'd0;
                1: cell_mask = 4'd2;
                2: cell_mask = 4'd8;
                3: cell_mask = 4'd10;
                4: cell_mask = 4'd3;
                5: cell_mask = 4'd12;
                default: cell_mask = 4'd15;
            endcase
        end
    endfunction

    // Input capture
    reg [3:0] cell_count;
    reg [3:0] channel_count;
    reg in_valid;
    reg in_cell_first;
    reg in_cell_end;
    reg in_last;
    reg [3:0] in_cell;
    reg [2:0] in_negative;
    reg [15:0] in_data;

    always @(posedge clk) begin
        if (rst || !enable) begin
            cell_count <= 4'd0;
            channel_count <= 4'd0;
            in_valid <= 1'b0;
        end else begin
            in_valid <= cell_valid;
            if (cell_valid) begin
                if (cell_last) begin
                    cell_count <= 4'd0;
                    channel_count <= 4'd0;
                end else if (channel_count == NUM_CHANNELS - 1) begin
                    channel_count <= 4'd0;
                    cell_count <= cell_count + 4'd1;
                end else begin
                    channel_count <= channel_count + 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        in_cell_first <= channel_count == 4'd0;
        in_cell_end <= cell_last || channel_count == NUM_CHANNELS - 1;
        in_last <= cell_last;
        in_cell <= cell_count;
        in_negative <= channel_count[2:0];
        in_data <= cell_data;
    end

    // Channel sums, one per channel mask (all, bit 0, bit 1, bit 2)
    reg signed [CHANNEL_WIDTH-1:0] channel_sum [0:3];
    reg signed [CHANNEL_WIDTH-1:0] channel_hold [0:3];
    wire [3:0] channel_negative = {in_negative, 1'b0};

    integer b;

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (in_valid)
                channel_sum[b] <= (in_cell_first ? {CHANNEL_WIDTH{1'b0}} : channel_sum[b])
                                + (channel_negative[b] ? -$signed({5'd0, in_data}) : $signed({5'd0, in_data}));
        end
    end

    // Cell window: six cycles in which every patch sum passes its adder once
    reg cell_done;
    reg cell_done_first;
    reg cell_done_last;
    reg [3:0] cell_done_index;
    reg window_active;
    reg [2:0] window_step;
    reg window_first;
    reg window_last;
    reg [3:0] window_cell;

    integer c;

    always @(posedge clk) begin
        if (rst || !enable) begin
            cell_done <= 1'b0;
            window_active <= 1'b0;
        end else begin
            cell_done <= in_valid && in_cell_end;
            if (cell_done) begin
                window_active <= 1'b1;
                window_step <= 3'd0;
            end else if (window_active) begin
                window_step <= window_step + 3'd1;
                if (window_step == 3'd5)
                    window_active <= 1'b0;
            end
        end
        cell_done_first <= in_cell == 4'd0;
        cell_done_last <= in_last;
        cell_done_index <= in_cell;
        if (cell_done) begin
            window_first <= cell_done_first;
            window_last <= cell_done_last;
            window_cell <= cell_done_index;
            for (c = 0; c < 4; c = c + 1)
                channel_hold[c] <= channel_sum[c];
        end
    end

    // Ring slot counters, free running so that a slot number always names
    // the same dimension. Rings 0 to 3 hold d = 6 r + slot, ring 4 d = 24 + slot.
    reg [2:0] slot_six;
    reg [1:0] slot_four;
    wire [2:0] slot_six_next = slot_six == 3'd5 ? 3'd0 : slot_six + 3'd1;

    always @(posedge clk) begin
        if (rst) begin
            slot_six <= 3'd0;
            slot_four <= 2'd0;
        end else begin
            slot_six <= slot_six_next;
            slot_four <= slot_four + 2'd1;
        end
    end

    // Patch sum rings with their shadow copies
    wire signed [WIDTH-1:0] ring_head [0:RINGS-1];
    wire signed [WIDTH-1:0] shadow_tail [0:RINGS-1];
    wire [RINGS-1:0] copied;

    genvar r;
    generate
        for (r = 0; r < RINGS; r = r + 1) begin : lane
            localparam LENGTH = r < 4 ? 6 : 4;
            localparam FIRST = 6 * r;

            reg [2:0] slot;
            reg [1:0] group;
            reg negative;
            reg apply;
            reg [CHANNEL_WIDTH:0] operand;
            reg operand_carry;
            reg clear;
            reg copy;
            reg copy_late;
            reg signed [WIDTH-1:0] sum [0:LENGTH-1];
            reg signed [WIDTH-1:0] shadow [0:LENGTH-1];

            integer j;

            // Operand for the slot that reaches the adder next cycle
            always @(*) begin
                slot = r < 4 ? slot_six_next : {1'b0, slot_four + 2'd1};
                group = 2'd0;
                negative = 1'b0;
                for (j = 0; j < LENGTH; j = j + 1) begin
                    if (slot == j) begin
                        group = (FIRST + j) / 7;
                        negative = ^(cell_mask((FIRST + j) % 7) & window_cell);
                    end
                end
                apply = window_active && window_step < LENGTH;
            end

            // A negative operand is inverted here and gets its +1 as the
            // carry into the ring adder
            always @(posedge clk) begin
                if (!apply)
                    operand <= {(CHANNEL_WIDTH+1){1'b0}};
                else if (negative)
                    operand <= ~{channel_hold[group][CHANNEL_WIDTH-1], channel_hold[group]};
                else
                    operand <= {channel_hold[group][CHANNEL_WIDTH-1], channel_hold[group]};
                operand_carry <= apply && negative;
                clear <= apply && window_first;
                copy <= apply && window_last;
                copy_late <= copy;
            end

            // The carry enters below an extra low bit, so that the sum is a
            // single adder
            wire [WIDTH:0] ring_sum = {clear ? {WIDTH{1'b0}} : sum[LENGTH-1], 1'b1}
                                    + {{(WIDTH-CHANNEL_WIDTH-1){operand[CHANNEL_WIDTH]}}, operand, operand_carry};

            integer i;

            always @(posedge clk) begin
                sum[0] <= ring_sum[WIDTH:1];
                shadow[0] <= shadow[LENGTH-1];
                shadow[1] <= copy_late ? sum[0] : shadow[0];
                for (i = 1; i < LENGTH; i = i + 1)
                    sum[i] <= sum[i - 1];
                for (i = 2; i < LENGTH; i = i + 1)
                    shadow[i] <= shadow[i - 1];
            end

            assign ring_head[r] = sum[0];
            assign shadow_tail[r] = shadow[LENGTH-1];
            assign copied[r] = copy_late;
        end
    endgenerate

    // Patch magnitude over the final sums
    reg [WIDTH-2:0] magnitude;
    reg [WIDTH-2:0] magnitude_next;

    integer m;

    always @(*) begin
        magnitude_next = magnitude;
        for (m = 0; m < RINGS; m = m + 1)
            if (copied[m])
                magnitude_next = magnitude_next | (ring_head[m][WIDTH-2:0] ^ {(WIDTH-1){ring_head[m][WIDTH-1]}});
    end

    always @(posedge clk) begin
        if (cell_done && cell_done_last)
            magnitude <= {(WIDTH-1){1'b0}};
        else
            magnitude <= magnitude_next;
    end

    // Drain control
    reg [3:0] shift;
    reg [3:0] patch_shift [0:32];
    reg [14:0] weight;
    reg [14:0] window_weight;
    reg [5:0] patch;
    reg [7:0] patch_base;
    reg [2:0] finish_delay;
    reg setup;
    reg waiting;
    reg draining;
    reg [4:0] drain_index;
    reg [2:0] drain_ring;
    reg [2:0] drain_slot;
    reg [3:0] drain_shift;
    reg signed [WIDTH-1:0] drain_value;

    always @(*) begin
        case (patch)
                6'd0: weight = 15'd279;
                6'd1: weight = 15'd1106;
                6'd2: weight = 15'd2454;
                6'd3: weight = 15'd4276;
                6'd4: weight = 15'd6510;
                6'd5: weight = 15'd9081;
                6'd6: weight = 15'd11900;
                6'd7: weight = 15'd14872;
                6'd8: weight = 15'd17895;
                6'd9: weight = 15'd20867;
                6'd10: weight = 15'd23686;
                6'd11: weight = 15'd26257;
                6'd12: weight = 15'd28491;
                6'd13: weight = 15'd30313;
                6'd14: weight = 15'd31661;
                6'd15: weight = 15'd32488;
                6'd16: weight = 15'd32767;
                6'd17: weight = 15'd32488;
                6'd18: weight = 15'd31661;
                6'd19: weight = 15'd30313;
                6'd20: weight = 15'd28491;
                6'd21: weight = 15'd26257;
                6'd22: weight = 15'd23686;
                6'd23: weight = 15'd20867;
                6'd24: weight = 15'd17895;
                6'd25: weight = 15'd14872;
                6'd26: weight = 15'd11900;
                6'd27: weight = 15'd9081;
                6'd28: weight = 15'd6510;
                6'd29: weight = 15'd4276;
                6'd30: weight = 15'd2454;
                6'd31: weight = 15'd1106;
                6'd32: weight = 15'd279;
                default: weight = 15'd0;
        endcase
    end

    always @(*) begin
        if (magnitude[23])
            shift = 4'd9;
        else if (magnitude[22])
            shift = 4'd8;
        else if (magnitude[21])
            shift = 4'd7;
        else if (magnitude[20])
            shift = 4'd6;
        else if (magnitude[19])
            shift = 4'd5;
        else if (magnitude[18])
            shift = 4'd4;
        else if (magnitude[17])
            shift = 4'd3;
        else if (magnitude[16])
            shift = 4'd2;
        else if (magnitude[15])
            shift = 4'd1;
        else
            shift = 4'd0;
    end

    assign shift_value = patch_shift[shift_index];

    // The drain starts when both slot counters are at zero, so that drain
    // step n finds dimension n at the end of its shadow ring.
    always @(posedge clk) begin
        if (rst || !enable) begin
            patch <= 6'd0;
            patch_base <= 8'd0;
            finish_delay <= 3'd0;
            setup <= 1'b0;
            waiting <= 1'b0;
            draining <= 1'b0;
        end else begin
            finish_delay <= {finish_delay[1:0], window_active && window_last && window_step == 3'd5};
            setup <= finish_delay[2];
            if (setup) begin
                waiting <= 1'b1;
                drain_shift <= shift;
                window_weight <= weight;
                if (patch == 6'd0 || shift > frame_shift)
                    frame_shift <= shift;
            end
            if (waiting && slot_six == 3'd5 && slot_four == 2'd3) begin
                waiting <= 1'b0;
                draining <= 1'b1;
                drain_index <= 5'd0;
                drain_ring <= 3'd0;
                drain_slot <= 3'd0;
            end else if (draining) begin
                drain_index <= drain_index + 5'd1;
                drain_slot <= drain_slot == 3'd5 ? 3'd0 : drain_slot + 3'd1;
                if (drain_slot == 3'd5)
                    drain_ring <= drain_ring + 3'd1;
                if (drain_index == DIMS - 1) begin
                    draining <= 1'b0;
                    patch <= patch + 6'd1;
                    patch_base <= patch_base + 8'd7;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (setup)
            patch_shift[patch] <= shift;
    end

    always @(posedge clk) begin
        drain_value <= shadow_tail[drain_ring];
    end

    // Normalize, window, round
    reg drain_valid;
    reg [4:0] value_index;
    reg [7:0] value_base;
    reg scaled_valid;
    reg [4:0] scaled_index;
    reg signed [15:0] scaled;
    wire signed [WIDTH-1:0] shifted = drain_value >>> drain_shift;
    wire signed [31:0] product;
    reg [3:0] product_valid;
    reg [4:0] product_index [0:3];
    reg [7:0] product_base [0:3];
    reg [7:0] scaled_base;

    always @(posedge clk) begin
        value_index <= drain_index;
        value_base <= patch_base;
        scaled <= shifted[15:0];
        scaled_index <= value_index;
        scaled_base <= value_base;
        product_index[0] <= scaled_index;
        product_index[1] <= product_index[0];
        product_index[2] <= product_index[1];
        product_index[3] <= product_index[2];
        product_base[0] <= scaled_base;
        product_base[1] <= product_base[0];
        product_base[2] <= product_base[1];
        product_base[3] <= product_base[2];
    end

    trk_scale_mult #(.A_WIDTH(16), .B_WIDTH(16)) window_mult (
        .clk(clk),
        .a(scaled),
        .b({1'b0, window_weight}),
        .product(product)
    );

    reg feature_valid;
    reg [4:0] feature_index;
    reg [7:0] feature_base;
    reg signed [15:0] feature;
    wire signed [31:0] rounded = product + 32'sd16384;

    always @(posedge clk) begin
        if (rst || !enable) begin
            drain_valid <= 1'b0;
            scaled_valid <= 1'b0;
            product_valid <= 4'b0000;
            feature_valid <= 1'b0;
        end else begin
            drain_valid <= draining;
            scaled_valid <= drain_valid;
            product_valid <= {product_valid[2:0], scaled_valid};
            feature_valid <= product_valid[3];
        end
        feature <= rounded[30:15];
        feature_index <= product_index[3];
        feature_base <= product_base[3];
    end

    // Pack four lanes and write
    reg [47:0] pending;

    always @(posedge clk) begin
        if (feature_valid)
            pending <= {feature, pending[47:16]};
    end

    always @(posedge clk) begin
        if (rst || !enable) begin
            sf_ce <= 1'b0;
            done <= 1'b0;
        end else begin
            sf_ce <= feature_valid && feature_index[1:0] == 2'd3;
            if (feature_valid && feature_index == DIMS - 1 && feature_base == 8'd224)
                done <= 1'b1;
        end
        sf_addr <= feature_base + {5'd0, feature_index[4:2]};
        sf_wdata <= {feature, pending};
    end

endmodule

`default_nettype wire
