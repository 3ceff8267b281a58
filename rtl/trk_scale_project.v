`default_nettype none

// Projects each scale patch onto 28 dimensions with fixed +-1 signs and
// writes the windowed result to the scale-feature buffer. The 28 sums are
// accumulated as the cells arrive, copied to a hold register at the last
// value of a patch, and then drained one dimension a cycle through the
// per-patch normalizing shift and the window multiply.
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

    function [3:0] channel_mask;
        input integer b;
        begin
            case (b)
                0: channel_mask = 4'd0;
                1: channel_mask = 4'd1;
                2: channel_mask = 4'd2;
                default: channel_mask = 4'd4;
            endcase
        end
    endfunction

    // Input capture
    reg [3:0] cell_count;
    reg [3:0] channel_count;
    reg patch_open;
    reg in_valid;
    reg in_first;
    reg in_last;
    reg [15:0] in_data;
    reg [DIMS-1:0] in_negative;
    wire [DIMS-1:0] negative;

    genvar g;
    generate
        for (g = 0; g < DIMS; g = g + 1) begin : sign
            assign negative[g] = (^(cell_mask(g % 7) & cell_count)) ^ (^(channel_mask(g / 7) & channel_count));
        end
    endgenerate

    always @(posedge clk) begin
        if (rst || !enable) begin
            cell_count <= 4'd0;
            channel_count <= 4'd0;
            patch_open <= 1'b0;
            in_valid <= 1'b0;
        end else begin
            in_valid <= cell_valid;
            if (cell_valid) begin
                patch_open <= !cell_last;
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
        in_first <= !patch_open;
        in_last <= cell_last;
        in_data <= cell_data;
        in_negative <= negative;
    end

    // Accumulators
    reg signed [WIDTH-1:0] sum [0:DIMS-1];
    reg patch_end;

    always @(posedge clk) begin
        if (rst || !enable)
            patch_end <= 1'b0;
        else
            patch_end <= in_valid && in_last;
    end

    integer dim;

    always @(posedge clk) begin
        for (dim = 0; dim < DIMS; dim = dim + 1) begin
            if (in_valid)
                sum[dim] <= (in_first ? {WIDTH{1'b0}} : sum[dim]) + ({WIDTH{in_negative[dim]}} ^ {9'd0, in_data}) + in_negative[dim];
        end
    end

    // Hold and patch magnitude
    reg signed [WIDTH-1:0] hold [0:DIMS-1];
    reg [WIDTH-2:0] magnitude;
    reg [WIDTH-2:0] magnitude_next;

    integer dim_or;

    always @(*) begin
        magnitude_next = {(WIDTH-1){1'b0}};
        for (dim_or = 0; dim_or < DIMS; dim_or = dim_or + 1)
            magnitude_next = magnitude_next | (sum[dim_or][WIDTH-2:0] ^ {(WIDTH-1){sum[dim_or][WIDTH-1]}});
    end

    // Drain control
    reg [5:0] patch;
    reg [7:0] patch_base;
    reg draining;
    reg setup;
    reg [4:0] drain_index;
    reg [3:0] shift;
    reg [3:0] patch_shift [0:32];
    reg [14:0] weight;
    reg [14:0] window_weight;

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

    reg [3:0] drain_shift;

    always @(posedge clk) begin
        if (rst || !enable) begin
            patch <= 6'd0;
            patch_base <= 8'd0;
            setup <= 1'b0;
            draining <= 1'b0;
            drain_index <= 5'd0;
        end else begin
            setup <= patch_end;
            if (setup) begin
                draining <= 1'b1;
                drain_index <= 5'd0;
                drain_shift <= shift;
                window_weight <= weight;
                if (patch == 6'd0 || shift > frame_shift)
                    frame_shift <= shift;
            end else if (draining) begin
                if (drain_index == DIMS - 1) begin
                    draining <= 1'b0;
                    patch <= patch + 6'd1;
                    patch_base <= patch_base + 8'd7;
                end
                drain_index <= drain_index + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (setup)
            patch_shift[patch] <= shift;
    end

    integer dim_hold;

    always @(posedge clk) begin
        if (patch_end) begin
            magnitude <= magnitude_next;
            for (dim_hold = 0; dim_hold < DIMS; dim_hold = dim_hold + 1)
                hold[dim_hold] <= sum[dim_hold];
        end else if (draining) begin
            for (dim_hold = 0; dim_hold < DIMS - 1; dim_hold = dim_hold + 1)
                hold[dim_hold] <= hold[dim_hold + 1];
        end
    end

    // Normalize, window, round
    reg scaled_valid;
    reg [4:0] scaled_index;
    reg signed [15:0] scaled;
    wire signed [WIDTH-1:0] shifted = hold[0] >>> drain_shift;
    wire signed [31:0] product;
    reg [1:0] product_valid;
    reg [4:0] product_index [0:1];
    reg [7:0] product_base [0:1];
    reg [7:0] scaled_base;

    always @(posedge clk) begin
        scaled <= shifted[15:0];
        scaled_index <= drain_index;
        scaled_base <= patch_base;
        product_index[0] <= scaled_index;
        product_index[1] <= product_index[0];
        product_base[0] <= scaled_base;
        product_base[1] <= product_base[0];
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
            scaled_valid <= 1'b0;
            product_valid <= 2'b00;
            feature_valid <= 1'b0;
        end else begin
            scaled_valid <= draining && !setup;
            product_valid <= {product_valid[0], scaled_valid};
            feature_valid <= product_valid[1];
        end
        feature <= rounded[30:15];
        feature_index <= product_index[1];
        feature_base <= product_base[1];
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
