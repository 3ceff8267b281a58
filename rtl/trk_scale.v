`default_nettype none

// DSST scale filter. The patch cells are projected and windowed into the
// scale-feature buffer as they arrive, then a 33-point DFT over the scales
// runs one MAC a cycle, writing X to the scale numerator bank and, per bin,
// accumulating the detection sum and the energy. Detection divides by the
// regularized denominator, inverts the real DFT and interpolates the peak.
// The update makes two passes over the model, the first only to find the
// new block exponent, the second to write.
module trk_scale #(
    parameter NUM_CHANNELS = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire         abort,
    output reg          busy,
    output reg          done,
    input  wire         init,
    input  wire [15:0]  eta,
    input  wire [23:0]  lambda,
    input  wire         cell_valid,
    input  wire [15:0]  cell_data,
    input  wire         cell_last,
    output reg          sn_ce,
    output reg          sn_we,
    output reg  [7:0]   sn_addr,
    output reg  [127:0] sn_wdata,
    input  wire [127:0] sn_rdata,
    output reg          sf_ce,
    output reg          sf_we,
    output reg  [7:0]   sf_addr,
    output reg  [63:0]  sf_wdata,
    input  wire [63:0]  sf_rdata,
    output reg          b_valid,
    output reg  [15:0]  b_mant,
    input  wire         b_ready,
    input  wire         b_out_valid,
    input  wire [16:0]  b_out,
    output reg  [11:0]  scale,
    output reg          detect_done
);

    localparam IDLE = 4'd0;
    localparam LOAD = 4'd1;
    localparam PREPASS = 4'd2;
    localparam DFT = 4'd3;
    localparam IDFT = 4'd4;
    localparam SUBPIXEL = 4'd5;
    localparam PREPARE = 4'd6;
    localparam LABEL = 4'd7;
    localparam NUMERATOR = 4'd8;
    localparam FINISH = 4'd9;

    localparam X_BASE = 8'd119;
    localparam B_BASE = 8'd238;
    localparam RECORD_BASE = 8'd243;
    localparam LABEL_BASE = 8'd231;
    localparam NUMERATOR_SEED = 32'h6C078965;
    localparam DENOMINATOR_SEED = 32'h5851F42D;

    reg [3:0] state;
    wire stop = rst || abort;

    // Signals used ahead of their stage
    reg denominator_issue;
    reg [5:0] energy_align_q [0:3];
    reg signed [16:0] idft_half_imag;
    reg signed [16:0] idft_half_real;
    reg idft_started;
    reg [1:0] lane_tag [0:11];
    reg [127:0] old_word_lanes;
    wire signed [15:0] phase_cos;
    wire signed [15:0] phase_sin;
    reg prepass_done;
    reg [127:0] spectrum_word;
    wire numerator_idle;
    reg [6:0] current_word;
    wire [4:0] issue_d_next;
    reg magnitude_valid;
    reg [6:0] word_tag [0:11];

    // Frame configuration
    reg frame_init;
    reg [17:0] rate;
    reg [17:0] keep;
    reg [15:0] lambda_mant;
    reg signed [9:0] lambda_exp;

    always @(posedge clk) begin
        if (state == IDLE && start) begin
            frame_init <= init;
            rate <= init ? 18'd65536 : {2'b00, eta};
            keep <= init ? 18'd0 : 18'd65536 - {2'b00, eta};
            lambda_mant <= lambda[15:0];
            lambda_exp <= {{2{lambda[23]}}, lambda[23:16]};
        end
    end

    // Model exponents
    reg signed [7:0] numerator_exp;
    reg signed [7:0] denominator_exp;
    reg signed [9:0] numerator_exp_new;
    reg signed [9:0] denominator_exp_new;

    always @(posedge clk) begin
        if (state == FINISH) begin
            numerator_exp <= numerator_exp_new[7:0];
            denominator_exp <= denominator_exp_new[7:0];
        end
    end

    // Projection
    wire project_sf_ce;
    wire [7:0] project_sf_addr;
    wire [63:0] project_sf_wdata;
    wire [3:0] patch_shift;
    wire [3:0] frame_shift;
    wire project_done;
    reg [5:0] issue_s;

    trk_scale_project #(.NUM_CHANNELS(NUM_CHANNELS)) project (
        .clk(clk),
        .rst(rst),
        .enable(state == LOAD),
        .cell_valid(cell_valid),
        .cell_data(cell_data),
        .cell_last(cell_last),
        .sf_ce(project_sf_ce),
        .sf_addr(project_sf_addr),
        .sf_wdata(project_sf_wdata),
        .shift_index(issue_s),
        .shift_value(patch_shift),
        .frame_shift(frame_shift),
        .done(project_done)
    );

    // Feature read issue, shared by the prepass and the DFT
    reg issue_active;
    reg [4:0] issue_d;
    reg [4:0] issue_k;
    reg [5:0] issue_m;
    reg [7:0] issue_addr;
    reg divide_busy;
    wire issue_stall = state == DFT && issue_s == 6'd0 && issue_d == 5'd0 && divide_busy;
    wire issue_go = issue_active && !issue_stall;
    wire [5:0] m_step = issue_m + {1'b0, issue_k};

    always @(posedge clk) begin
        if (stop) begin
            issue_active <= 1'b0;
        end else if (state == LOAD && project_done) begin
            issue_active <= 1'b1;
        end else if (state == PREPASS && prepass_done) begin
            issue_active <= 1'b1;
        end else if (issue_go && issue_s == 6'd32) begin
            if (state == PREPASS && issue_d == 5'd24)
                issue_active <= 1'b0;
            if (state == DFT && issue_d == 5'd27 && issue_k == 5'd16)
                issue_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if ((state == LOAD && project_done) || (state == PREPASS && prepass_done)) begin
            issue_s <= 6'd0;
            issue_d <= 5'd0;
            issue_k <= 5'd0;
            issue_m <= 6'd0;
            issue_addr <= 8'd0;
        end else if (issue_go) begin
            if (issue_s == 6'd32) begin
                issue_s <= 6'd0;
                issue_m <= 6'd0;
                if (state == PREPASS) begin
                    issue_d <= issue_d + 5'd4;
                    issue_addr <= {3'd0, issue_d[4:2]} + 8'd1;
                end else if (issue_d == 5'd27) begin
                    issue_d <= 5'd0;
                    issue_k <= issue_k + 5'd1;
                    issue_addr <= 8'd0;
                end else begin
                    issue_d <= issue_d + 5'd1;
                    issue_addr <= {3'd0, issue_d_next[4:2]};
                end
            end else begin
                issue_s <= issue_s + 6'd1;
                issue_addr <= issue_addr + 8'd7;
                issue_m <= m_step >= 6'd33 ? m_step - 6'd33 : m_step;
            end
        end
    end

    assign issue_d_next = issue_d + 5'd1;

    // Feature pipeline tags
    reg [1:0] feature_valid;
    reg [1:0] feature_first;
    reg [1:0] feature_last;
    reg [1:0] feature_lane [0:1];
    reg [5:0] feature_m [0:1];
    reg [3:0] feature_align [0:1];

    always @(posedge clk) begin
        if (stop)
            feature_valid <= 2'b00;
        else
            feature_valid <= {feature_valid[0], issue_go};
        feature_first <= {feature_first[0], issue_s == 6'd0};
        feature_last <= {feature_last[0], issue_s == 6'd32};
        feature_lane[0] <= issue_d[1:0];
        feature_lane[1] <= feature_lane[0];
        feature_m[0] <= issue_m;
        feature_m[1] <= feature_m[0];
        feature_align[0] <= frame_shift - patch_shift;
        feature_align[1] <= feature_align[0];
    end

    // Frame alignment of four lanes
    reg signed [16:0] align_half [0:3];
    reg signed [15:0] aligned [0:3];
    reg aligned_valid;
    reg aligned_first;
    reg aligned_last;
    reg [1:0] aligned_lane;
    reg [5:0] aligned_m;
    reg half_valid;
    reg half_first;
    reg half_last;
    reg [1:0] half_lane;
    reg [5:0] half_m;

    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            align_half[lane] <= $signed({sf_rdata[16*lane +: 16], 1'b0}) >>> feature_align[1];
            aligned[lane] <= (align_half[lane] + 17'sd1) >>> 1;
        end
        half_first <= feature_first[1];
        half_last <= feature_last[1];
        half_lane <= feature_lane[1];
        half_m <= feature_m[1];
        aligned_first <= half_first;
        aligned_last <= half_last;
        aligned_lane <= half_lane;
        aligned_m <= half_m;
    end

    always @(posedge clk) begin
        if (stop) begin
            half_valid <= 1'b0;
            aligned_valid <= 1'b0;
            magnitude_valid <= 1'b0;
        end else begin
            half_valid <= feature_valid[1];
            aligned_valid <= half_valid;
            magnitude_valid <= aligned_valid && state == PREPASS;
        end
    end

    // Prepass: largest sum of magnitudes over the scales
    reg [20:0] lane_sum [0:3];
    reg [20:0] compare [0:3];
    reg [20:0] bound;
    reg [2:0] compare_count;
    reg [2:0] group_count;
    reg sums_ready;
    reg [4:0] output_shift;

    // A magnitude is kept as its ones' complement and the sign, which is
    // added as a carry
    reg [14:0] magnitude [0:3];
    reg [3:0] magnitude_sign;
    reg magnitude_first;
    reg magnitude_last;

    integer sum_lane;

    always @(posedge clk) begin
        for (sum_lane = 0; sum_lane < 4; sum_lane = sum_lane + 1) begin
            magnitude[sum_lane] <= aligned[sum_lane][14:0] ^ {15{aligned[sum_lane][15]}};
            magnitude_sign[sum_lane] <= aligned[sum_lane][15];
            if (magnitude_valid)
                lane_sum[sum_lane] <= (magnitude_first ? 21'd0 : lane_sum[sum_lane])
                                + {6'd0, magnitude[sum_lane]} + {20'd0, magnitude_sign[sum_lane]};
        end
        magnitude_first <= aligned_first;
        magnitude_last <= aligned_last;
    end

    integer compare_lane;

    always @(posedge clk) begin
        if (stop || state != PREPASS) begin
            sums_ready <= 1'b0;
            compare_count <= 3'd0;
            group_count <= 3'd0;
            prepass_done <= 1'b0;
            bound <= 21'd0;
        end else begin
            sums_ready <= magnitude_valid && magnitude_last;
            prepass_done <= 1'b0;
            if (sums_ready) begin
                for (compare_lane = 0; compare_lane < 4; compare_lane = compare_lane + 1)
                    compare[compare_lane] <= lane_sum[compare_lane];
                compare_count <= 3'd4;
            end else if (compare_count != 3'd0) begin
                compare[0] <= compare[1];
                compare[1] <= compare[2];
                compare[2] <= compare[3];
                if (compare[0] > bound)
                    bound <= compare[0];
                compare_count <= compare_count - 3'd1;
                if (compare_count == 3'd1) begin
                    group_count <= group_count + 3'd1;
                    prepass_done <= group_count == 3'd6;
                end
            end
        end
    end


    integer bound_bit;

    always @(*) begin
        output_shift = 5'd0;
        for (bound_bit = 0; bound_bit < 21; bound_bit = bound_bit + 1)
            if (bound[bound_bit])
                output_shift = bound_bit[4:0] + 5'd1;
    end

    reg [4:0] spectrum_shift;

    always @(posedge clk) begin
        if (state == PREPASS && prepass_done)
            spectrum_shift <= output_shift;
    end

    // DFT multiply and accumulate
    reg signed [15:0] product_x;
    reg signed [15:0] product_cos_in;
    reg signed [15:0] product_sin_in;
    reg [3:0] mac_valid;
    reg [3:0] mac_first;
    reg [3:0] mac_last;
    reg selected_valid;
    reg selected_first;
    reg selected_last;
    reg [5:0] rom_m;
    wire signed [15:0] rom_cos;
    wire signed [15:0] rom_sin;
    wire signed [31:0] product_cos;
    wire signed [31:0] product_sin;

    trk_scale_cos dft_table (
        .m(rom_m),
        .cos(rom_cos),
        .sin(rom_sin)
    );

    always @(posedge clk) begin
        if (stop || state != DFT) begin
            selected_valid <= 1'b0;
            mac_valid <= 4'b0000;
        end else begin
            selected_valid <= aligned_valid;
            mac_valid <= {mac_valid[2:0], selected_valid};
        end
        selected_first <= aligned_first;
        selected_last <= aligned_last;
        mac_first <= {mac_first[2:0], selected_first};
        mac_last <= {mac_last[2:0], selected_last};
    end

    // Multiplier pair M0 and M1 is shared by the DFT, the inverse DFT, the
    // label rotation and the numerator. Every phase presents its operands a
    // cycle early so that the phase select ends in the operand registers.
    reg signed [15:0] gauss_real_q;
    reg signed [15:0] gauss_imag_q;
    reg signed [15:0] gauss_real_late;
    reg signed [15:0] gauss_imag_late;
    reg [5:0] idft_m;
    reg signed [15:0] product_y;
    wire signed [16:0] idft_real_next = (idft_half_real + 17'sd1) >>> 1;
    wire signed [16:0] idft_imag_next = (idft_half_imag + 17'sd1) >>> 1;

    always @(*) begin
        rom_m = state == IDFT ? idft_m : aligned_m;
    end

    always @(posedge clk) begin
        case (state)
            NUMERATOR: begin
                product_x <= sf_rdata[15:0];
                product_y <= sf_rdata[31:16];
                product_cos_in <= spectrum_word[31:16];
                product_sin_in <= spectrum_word[15:0];
            end
            LABEL: begin
                product_x <= gauss_real_late;
                product_y <= gauss_imag_late;
                product_cos_in <= phase_cos;
                product_sin_in <= phase_sin;
            end
            IDFT: begin
                product_x <= idft_real_next[15:0];
                product_y <= idft_imag_next[15:0];
                product_cos_in <= rom_cos;
                product_sin_in <= rom_sin;
            end
            default: begin
                product_x <= aligned[aligned_lane];
                product_y <= aligned[aligned_lane];
                product_cos_in <= rom_cos;
                product_sin_in <= rom_sin;
            end
        endcase
    end

    trk_scale_mult #(.A_WIDTH(16), .B_WIDTH(16)) mult_cos (
        .clk(clk),
        .a(product_x),
        .b(product_cos_in),
        .product(product_cos)
    );

    trk_scale_mult #(.A_WIDTH(16), .B_WIDTH(16)) mult_sin (
        .clk(clk),
        .a(product_y),
        .b(product_sin_in),
        .product(product_sin)
    );

    wire signed [37:0] acc_real;
    wire signed [37:0] acc_imag;
    reg [1:0] acc_valid;
    reg [1:0] acc_last;

    trk_scale_accumulate #(.WIDTH(38), .LOW(19), .IN_WIDTH(32)) dft_real (
        .clk(clk),
        .enable(mac_valid[3]),
        .first(mac_first[3]),
        .subtract(1'b0),
        .addend(product_cos),
        .sum(acc_real)
    );

    trk_scale_accumulate #(.WIDTH(38), .LOW(19), .IN_WIDTH(32)) dft_imag (
        .clk(clk),
        .enable(mac_valid[3]),
        .first(mac_first[3]),
        .subtract(1'b1),
        .addend(product_sin),
        .sum(acc_imag)
    );

    always @(posedge clk) begin
        if (stop || state != DFT)
            acc_valid <= 2'b00;
        else
            acc_valid <= {acc_valid[0], mac_valid[3]};
        acc_last <= {acc_last[0], mac_last[3]};
    end

    // Spectrum rounding
    reg signed [38:0] round_real;
    reg signed [38:0] round_imag;
    reg round_valid;
    reg bin_valid;
    reg signed [15:0] bin_real;
    reg signed [15:0] bin_imag;
    wire signed [38:0] round_real_next = (round_real + 39'sd1) >>> 1;
    wire signed [38:0] round_imag_next = (round_imag + 39'sd1) >>> 1;

    always @(posedge clk) begin
        round_real <= $signed({acc_real, 1'b0}) >>> spectrum_shift;
        round_imag <= $signed({acc_imag, 1'b0}) >>> spectrum_shift;
        bin_real <= round_real_next[15:0];
        bin_imag <= round_imag_next[15:0];
    end

    always @(posedge clk) begin
        if (stop || state != DFT) begin
            round_valid <= 1'b0;
            bin_valid <= 1'b0;
        end else begin
            round_valid <= acc_valid[1] && acc_last[1];
            bin_valid <= round_valid;
        end
    end

    // Per-bin work: X read-modify-write, detection MAC, energy
    reg [8:0] bin_n;
    reg [4:0] bin_d;
    reg [4:0] bin_k;
    reg [3:0] bin_step;
    reg bin_busy;
    reg [8:0] work_n;
    reg [4:0] work_k;
    reg work_first;
    reg work_last;
    reg signed [15:0] work_real;
    reg signed [15:0] work_imag;
    reg signed [15:0] model_real;
    reg signed [15:0] model_imag;
    reg signed [15:0] mac_a;
    reg signed [15:0] mac_b;
    wire signed [31:0] mac_product;
    wire signed [37:0] response_real;
    wire signed [37:0] response_imag;
    wire signed [37:0] energy;
    reg divide_launch;

    always @(posedge clk) begin
        if (stop || state != DFT) begin
            bin_n <= 9'd0;
            bin_d <= 5'd0;
            bin_k <= 5'd0;
            bin_busy <= 1'b0;
            bin_step <= 4'd0;
            divide_launch <= 1'b0;
        end else begin
            divide_launch <= 1'b0;
            if (bin_valid) begin
                bin_busy <= 1'b1;
                bin_step <= 4'd0;
                work_n <= bin_n;
                work_k <= bin_k;
                work_first <= bin_d == 5'd0;
                work_last <= bin_d == 5'd27;
                work_real <= bin_real;
                work_imag <= bin_imag;
                if (bin_d == 5'd27) begin
                    bin_d <= 5'd0;
                    bin_k <= bin_k + 5'd1;
                    bin_n <= {4'd0, bin_k} + 9'd1;
                end else begin
                    bin_d <= bin_d + 5'd1;
                    bin_n <= bin_n + 9'd17;
                end
            end else if (bin_busy) begin
                bin_step <= bin_step + 4'd1;
                if (bin_step == 4'd14) begin
                    bin_busy <= 1'b0;
                    divide_launch <= work_last;
                end
            end
        end
    end

    wire bin_sn_req = bin_busy && ((bin_step == 4'd0 && !frame_init) || bin_step == 4'd1 || bin_step == 4'd3);
    wire bin_sn_we = bin_step == 4'd3;
    wire [7:0] bin_sn_addr = bin_step == 4'd0 ? {1'b0, work_n[8:2]} : X_BASE + {1'b0, work_n[8:2]};
    reg [127:0] bin_sn_wdata;

    always @(*) begin
        bin_sn_wdata = sn_rdata;
        case (work_n[1:0])
            2'd0: bin_sn_wdata[31:0] = {work_imag, work_real};
            2'd1: bin_sn_wdata[63:32] = {work_imag, work_real};
            2'd2: bin_sn_wdata[95:64] = {work_imag, work_real};
            default: bin_sn_wdata[127:96] = {work_imag, work_real};
        endcase
    end

    always @(posedge clk) begin
        if (bin_busy && bin_step == 4'd2) begin
            model_real <= frame_init ? 16'sd0 : sn_rdata[32*work_n[1:0] +: 16];
            model_imag <= frame_init ? 16'sd0 : sn_rdata[32*work_n[1:0] + 16 +: 16];
        end
    end

    // The detection multiplier also takes the label rotation and one
    // spectrum product of the numerator update.
    always @(posedge clk) begin
        if (state == LABEL) begin
            mac_a <= gauss_real_late;
            mac_b <= phase_sin;
        end else if (state == NUMERATOR) begin
            mac_a <= sf_rdata[15:0];
            mac_b <= spectrum_word[15:0];
        end else begin
            case (bin_step)
                4'd3: begin mac_a <= model_real; mac_b <= work_real; end
                4'd4: begin mac_a <= model_imag; mac_b <= work_imag; end
                4'd5: begin mac_a <= model_real; mac_b <= work_imag; end
                4'd6: begin mac_a <= model_imag; mac_b <= work_real; end
                4'd7: begin mac_a <= work_real; mac_b <= work_real; end
                default: begin mac_a <= work_imag; mac_b <= work_imag; end
            endcase
        end
    end

    trk_scale_mult #(.A_WIDTH(16), .B_WIDTH(16)) mult_detect (
        .clk(clk),
        .a(mac_a),
        .b(mac_b),
        .product(mac_product)
    );

    // Products of steps 8 and 9 go to the real response, 10 and 11 to the
    // imaginary response, 12 and 13 to the energy. The selects are
    // registered a step ahead.
    reg [2:0] detect_enable;
    reg [2:0] detect_first;
    reg detect_subtract;

    always @(posedge clk) begin
        detect_enable[0] <= bin_busy && (bin_step == 4'd7 || bin_step == 4'd8);
        detect_enable[1] <= bin_busy && (bin_step == 4'd9 || bin_step == 4'd10);
        detect_enable[2] <= bin_busy && (bin_step == 4'd11 || bin_step == 4'd12);
        detect_first[0] <= work_first && bin_step == 4'd7;
        detect_first[1] <= work_first && bin_step == 4'd9;
        detect_first[2] <= work_first && bin_step == 4'd11;
        detect_subtract <= bin_step == 4'd10;
    end

    trk_scale_accumulate #(.WIDTH(38), .LOW(19), .IN_WIDTH(32)) detect_real (
        .clk(clk),
        .enable(detect_enable[0]),
        .first(detect_first[0]),
        .subtract(1'b0),
        .addend(mac_product),
        .sum(response_real)
    );

    trk_scale_accumulate #(.WIDTH(38), .LOW(19), .IN_WIDTH(32)) detect_imag (
        .clk(clk),
        .enable(detect_enable[1]),
        .first(detect_first[1]),
        .subtract(detect_subtract),
        .addend(mac_product),
        .sum(response_imag)
    );

    trk_scale_accumulate #(.WIDTH(38), .LOW(19), .IN_WIDTH(32)) detect_energy (
        .clk(clk),
        .enable(detect_enable[2]),
        .first(detect_first[2]),
        .subtract(1'b0),
        .addend(mac_product),
        .sum(energy)
    );

    // Division by the regularized denominator, one bin k at a time
    localparam DIV_IDLE = 3'd0;
    localparam DIV_READ = 3'd1;
    localparam DIV_PREPARE = 3'd2;
    localparam DIV_SEND = 3'd3;
    localparam DIV_WAIT = 3'd4;
    localparam DIV_MULTIPLY = 3'd5;
    localparam DIV_WRITE = 3'd6;

    reg [2:0] divide_state;
    reg [3:0] divide_step;
    reg [4:0] divide_k;
    reg [4:0] divide_count;
    reg signed [37:0] divide_real;
    reg signed [37:0] divide_imag;
    reg [35:0] divide_energy;
    reg signed [6:0] response_shift;
    reg [5:0] energy_shift;
    reg [5:0] response_bits;
    reg [5:0] energy_bits;
    reg [36:0] response_magnitude;
    reg signed [15:0] normal_real;
    reg signed [15:0] normal_imag;
    reg [15:0] energy_mant;
    reg [15:0] denominator_lane;
    reg [16:0] denominator_half;
    reg [16:0] lambda_half;
    reg [16:0] denominator_total;
    reg [4:0] total_top;
    reg [15:0] total_mant;
    reg [16:0] reciprocal;
    reg signed [17:0] divide_a;
    reg signed [15:0] divide_b;
    wire signed [33:0] divide_product;
    reg signed [15:0] quotient_real;
    reg [63:0] record;
    reg [63:0] record_even;
    reg signed [7:0] quotient_exp_max;
    reg [5:0] energy_shift_max;
    reg [4:0] denominator_align;
    reg [4:0] lambda_align;
    reg signed [7:0] record_exp;

    // Exponent alignment of Bs and lambda_s, fixed for the frame
    wire signed [9:0] lambda_gap = lambda_exp - denominator_exp;

    always @(posedge clk) begin
        if (state == LOAD) begin
            if (lambda_gap > 10'sd0) begin
                denominator_align <= lambda_gap > 10'sd17 ? 5'd17 : lambda_gap[4:0];
                lambda_align <= 5'd0;
            end else begin
                denominator_align <= 5'd0;
                lambda_align <= lambda_gap < -10'sd17 ? 5'd17 : 5'd0 - lambda_gap[4:0];
            end
        end
    end

    wire divide_sn_req = (divide_state == DIV_READ && !bin_sn_req)
                      || (divide_state == DIV_WRITE && !bin_sn_req && (divide_k[0] || divide_k == 5'd16));
    wire divide_sn_we = divide_state == DIV_WRITE;
    wire [7:0] divide_sn_addr = divide_state == DIV_READ ? B_BASE + {5'd0, divide_k[4:3]} : RECORD_BASE + {4'd0, divide_k[4:1]};
    wire [127:0] divide_sn_wdata = divide_k == 5'd16 ? {64'd0, record} : {record, record_even};
    wire signed [33:0] quotient_round = divide_product + 34'sd32768;

    integer response_bit;

    always @(*) begin
        response_magnitude = divide_real[36:0] ^ {37{divide_real[37]}};
        response_magnitude = response_magnitude | (divide_imag[36:0] ^ {37{divide_imag[37]}});
        response_bits = 6'd0;
        energy_bits = 6'd0;
        for (response_bit = 0; response_bit < 36; response_bit = response_bit + 1) begin
            if (response_magnitude[response_bit])
                response_bits = response_bit[5:0] + 6'd1;
            if (divide_energy[response_bit])
                energy_bits = response_bit[5:0] + 6'd1;
        end
    end

    wire signed [37:0] shifted_real = response_shift[6] ? divide_real <<< (-response_shift) : divide_real >>> response_shift;
    wire signed [37:0] shifted_imag = response_shift[6] ? divide_imag <<< (-response_shift) : divide_imag >>> response_shift;
    wire [35:0] shifted_energy = divide_energy >> energy_shift;
    wire [16:0] denominator_half_next = {denominator_lane, 1'b0} >> denominator_align;
    wire [16:0] lambda_half_next = {lambda_mant, 1'b0} >> lambda_align;
    wire [16:0] total_next = ((denominator_half + 17'd1) >> 1) + ((lambda_half + 17'd1) >> 1);
    reg [4:0] total_bits;

    integer total_bit;

    always @(*) begin
        total_bits = 5'd0;
        for (total_bit = 0; total_bit < 17; total_bit = total_bit + 1)
            if (denominator_total[total_bit])
                total_bits = total_bit[4:0];
    end

    always @(posedge clk) begin
        if (stop || state == IDLE) begin
            divide_state <= DIV_IDLE;
            divide_busy <= 1'b0;
            divide_count <= 5'd0;
            b_valid <= 1'b0;
            quotient_exp_max <= -8'sd128;
            energy_shift_max <= 6'd0;
        end else begin
            case (divide_state)
                DIV_IDLE: begin
                    if (divide_launch) begin
                        divide_state <= DIV_READ;
                        divide_busy <= 1'b1;
                        divide_k <= work_k;
                        divide_real <= response_real;
                        divide_imag <= response_imag;
                        divide_energy <= energy[35:0];
                    end
                end
                DIV_READ: begin
                    divide_step <= 4'd0;
                    response_shift <= {1'b0, response_bits} - 7'sd15;
                    energy_shift <= energy_bits > 6'd16 ? energy_bits - 6'd16 : 6'd0;
                    if (!bin_sn_req)
                        divide_state <= DIV_PREPARE;
                end
                DIV_PREPARE: begin
                    divide_step <= divide_step + 4'd1;
                    case (divide_step)
                        4'd0: begin
                            normal_real <= shifted_real[15:0];
                            normal_imag <= shifted_imag[15:0];
                            energy_mant <= shifted_energy[15:0];
                        end
                        4'd1: denominator_lane <= frame_init ? 16'd0 : sn_rdata[16*divide_k[2:0] +: 16];
                        4'd2: begin
                            denominator_half <= denominator_half_next;
                            lambda_half <= lambda_half_next;
                        end
                        4'd3: denominator_total <= total_next == 17'd0 ? 17'd1 : total_next;
                        default: begin
                            total_top <= total_bits;
                            total_mant <= total_bits == 5'd16 ? denominator_total[16:1] : denominator_total[15:0] << (5'd15 - total_bits);
                            if (frame_init) begin
                                reciprocal <= 17'd0;
                                divide_state <= DIV_MULTIPLY;
                            end else begin
                                divide_state <= DIV_SEND;
                            end
                        end
                    endcase
                end
                DIV_SEND: begin
                    b_valid <= 1'b1;
                    b_mant <= total_mant;
                    if (b_valid && b_ready) begin
                        b_valid <= 1'b0;
                        divide_state <= DIV_WAIT;
                    end
                end
                DIV_WAIT: begin
                    divide_step <= 4'd0;
                    if (b_out_valid) begin
                        reciprocal <= b_out;
                        divide_state <= DIV_MULTIPLY;
                    end
                end
                DIV_MULTIPLY: begin
                    divide_step <= divide_step + 4'd1;
                    if (divide_step == 4'd5)
                        quotient_real <= quotient_round[31:16];
                    if (divide_step == 4'd6) begin
                        record <= {2'b00, energy_shift, energy_mant, record_exp, quotient_round[31:16], quotient_real};
                        if (record_exp > quotient_exp_max)
                            quotient_exp_max <= record_exp;
                        if (energy_shift > energy_shift_max)
                            energy_shift_max <= energy_shift;
                        divide_state <= DIV_WRITE;
                    end
                end
                DIV_WRITE: begin
                    if (!(divide_k[0] || divide_k == 5'd16)) begin
                        record_even <= record;
                        divide_state <= DIV_IDLE;
                        divide_busy <= 1'b0;
                        divide_count <= divide_count + 5'd1;
                    end else if (!bin_sn_req) begin
                        divide_state <= DIV_IDLE;
                        divide_busy <= 1'b0;
                        divide_count <= divide_count + 5'd1;
                    end
                end
                default: divide_state <= DIV_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        record_exp <= response_shift + 8'sd15 - $signed({3'd0, total_top});
        if (state == LABEL) begin
            divide_a <= {{2{gauss_imag_late[15]}}, gauss_imag_late};
            divide_b <= phase_cos;
        end else if (state == NUMERATOR) begin
            divide_a <= {{2{sf_rdata[31]}}, sf_rdata[31:16]};
            divide_b <= spectrum_word[31:16];
        end else begin
            divide_a <= {1'b0, reciprocal};
            divide_b <= divide_step == 4'd0 ? normal_real : normal_imag;
        end
    end

    trk_scale_mult #(.A_WIDTH(18), .B_WIDTH(16)) mult_divide (
        .clk(clk),
        .a(divide_a),
        .b(divide_b),
        .product(divide_product)
    );

    // Inverse real DFT over the quotient records
    reg idft_issue;
    reg [5:0] idft_s;
    reg [4:0] idft_k;
    reg [5:0] idft_issue_m;
    reg [4:0] idft_valid;
    reg [4:0] idft_half;
    reg [4:0] idft_first;
    reg [4:0] idft_last;
    reg [5:0] idft_tag_m [0:4];
    reg [5:0] idft_tag_s [0:4];
    reg signed [15:0] record_real;
    reg signed [15:0] record_imag;
    reg [4:0] record_align;
    wire [6:0] idft_m_step = {1'b0, idft_issue_m} + {1'b0, idft_s};
    wire [6:0] idft_m_wrap = idft_m_step - 7'd33;
    wire [63:0] record_read = idft_half[1] ? sn_rdata[127:64] : sn_rdata[63:0];
    wire signed [8:0] record_gap = quotient_exp_max - $signed(record_read[39:32]);

    integer idft_stage;

    always @(posedge clk) begin
        if (stop || state != IDFT) begin
            idft_issue <= 1'b0;
            idft_s <= 6'd0;
            idft_k <= 5'd0;
            idft_issue_m <= 6'd0;
            idft_valid <= 5'd0;
        end else begin
            idft_valid <= {idft_valid[3:0], idft_issue};
            if (idft_s == 6'd0 && idft_k == 5'd0 && !idft_issue && idft_valid == 5'd0 && !idft_started)
                idft_issue <= 1'b1;
            if (idft_issue) begin
                if (idft_k == 5'd16) begin
                    idft_k <= 5'd0;
                    idft_issue_m <= 6'd0;
                    idft_s <= idft_s + 6'd1;
                    if (idft_s == 6'd32)
                        idft_issue <= 1'b0;
                end else begin
                    idft_k <= idft_k + 5'd1;
                    idft_issue_m <= idft_m_step >= 7'd33 ? idft_m_wrap[5:0] : idft_m_step[5:0];
                end
            end
        end
        idft_half <= {idft_half[3:0], idft_k[0]};
        idft_first <= {idft_first[3:0], idft_k == 5'd0};
        idft_last <= {idft_last[3:0], idft_k == 5'd16};
        idft_tag_m[0] <= idft_issue_m;
        idft_tag_s[0] <= idft_s;
        for (idft_stage = 1; idft_stage < 5; idft_stage = idft_stage + 1) begin
            idft_tag_m[idft_stage] <= idft_tag_m[idft_stage - 1];
            idft_tag_s[idft_stage] <= idft_tag_s[idft_stage - 1];
        end
    end


    always @(posedge clk) begin
        if (stop || state != IDFT)
            idft_started <= 1'b0;
        else if (idft_issue)
            idft_started <= 1'b1;
    end

    // Stage 2 reads the record, 3 shifts, 4 rounds
    always @(posedge clk) begin
        record_real <= record_read[15:0];
        record_imag <= record_read[31:16];
        record_align <= record_gap > 9'sd17 ? 5'd17 : record_gap[4:0];
        idft_half_real <= $signed({record_real, 1'b0}) >>> record_align;
        idft_half_imag <= $signed({record_imag, 1'b0}) >>> record_align;
        idft_m <= idft_tag_m[2];
    end

    // Products are ready in stage 7
    reg [4:0] idft_product_valid;
    reg [4:0] idft_product_first;
    reg [4:0] idft_product_last;
    reg [5:0] idft_product_s [0:4];
    wire signed [33:0] idft_term;
    reg idft_term_valid;
    reg idft_term_first;
    reg idft_term_last;
    reg [5:0] idft_term_s;
    wire signed [37:0] idft_acc;
    reg [1:0] idft_acc_valid;
    reg [5:0] idft_acc_s [0:1];
    wire signed [37:0] idft_addend = {{4{idft_term[33]}}, idft_term};

    always @(posedge clk) begin
        if (stop || state != IDFT) begin
            idft_product_valid <= 5'd0;
            idft_term_valid <= 1'b0;
            idft_acc_valid <= 2'b00;
        end else begin
            idft_product_valid <= {idft_product_valid[3:0], idft_valid[4]};
            idft_term_valid <= idft_product_valid[4];
            idft_acc_valid <= {idft_acc_valid[0], idft_term_valid && idft_term_last};
        end
        idft_product_first <= {idft_product_first[3:0], idft_first[4]};
        idft_product_last <= {idft_product_last[3:0], idft_last[4]};
        idft_product_s[0] <= idft_tag_s[4];
        idft_product_s[1] <= idft_product_s[0];
        idft_product_s[2] <= idft_product_s[1];
        idft_product_s[3] <= idft_product_s[2];
        idft_product_s[4] <= idft_product_s[3];
        idft_term_first <= idft_product_first[4];
        idft_term_last <= idft_product_last[4];
        idft_term_s <= idft_product_s[4];
        idft_acc_s[0] <= idft_term_s;
        idft_acc_s[1] <= idft_acc_s[0];
    end

    // Terms of k > 0 count twice, so both products are doubled before the
    // difference
    wire idft_double = !idft_product_first[3];
    wire signed [32:0] idft_cos = idft_double ? {product_cos, 1'b0} : {product_cos[31], product_cos};
    wire signed [32:0] idft_sin = idft_double ? {product_sin, 1'b0} : {product_sin[31], product_sin};

    trk_scale_add #(.WIDTH(33), .LOW(17)) idft_difference (
        .clk(clk),
        .a(idft_cos),
        .b(~idft_sin),
        .carry_a(1'b1),
        .carry_b(1'b0),
        .sum(idft_term)
    );

    // The sum starts from 2^14, which rounds the response for free
    trk_scale_accumulate #(.WIDTH(38), .LOW(19), .IN_WIDTH(38), .INITIAL(16384)) idft_sum (
        .clk(clk),
        .enable(idft_term_valid),
        .first(idft_term_first),
        .subtract(1'b0),
        .addend(idft_addend),
        .sum(idft_acc)
    );

    // Response value and peak search
    reg signed [22:0] response_value;
    reg response_valid;
    reg [5:0] response_s;
    reg signed [22:0] peak_value;
    reg signed [22:0] previous_value;
    reg signed [22:0] left_value;
    reg signed [22:0] right_value;
    reg [5:0] peak_s;
    reg want_right;
    reg response_complete;

    // Values arrive 17 cycles apart, so the compare with the running peak
    // gets a cycle of its own
    reg response_greater;
    reg compare_valid;

    always @(posedge clk) begin
        if (idft_acc_valid[1]) begin
            response_value <= idft_acc[37:15];
            response_s <= idft_acc_s[1];
        end
        if (stop || state != IDFT) begin
            response_valid <= 1'b0;
            compare_valid <= 1'b0;
        end else begin
            response_valid <= idft_acc_valid[1];
            compare_valid <= response_valid;
        end
    end

    always @(posedge clk) begin
        if (response_valid)
            response_greater <= response_s == 6'd0 || response_value > peak_value;
    end

    always @(posedge clk) begin
        if (stop || state != IDFT) begin
            response_complete <= 1'b0;
            want_right <= 1'b0;
        end else if (compare_valid) begin
            previous_value <= response_value;
            if (response_greater) begin
                peak_value <= response_value;
                peak_s <= response_s;
                left_value <= previous_value;
                want_right <= 1'b1;
            end else if (want_right) begin
                right_value <= response_value;
                want_right <= 1'b0;
            end
            if (response_s == 6'd32)
                response_complete <= 1'b1;
        end
    end

    // Parabolic step by restoring division. The numerator
    // 16 (y[s*+1] - y[s*-1]) + 17 den equals 32 (y[s*] - y[s*-1]) + den, and
    // both come from two-stage adders that settle while the first steps
    // wait. Each quotient bit takes two cycles, with the borrow of the low
    // half registered in between.
    reg [3:0] subpixel_step;
    wire signed [23:0] left_gap;
    wire signed [23:0] right_gap;
    wire signed [24:0] curvature;
    wire [31:0] remainder_start;
    reg [31:0] remainder;
    reg [31:0] divisor;
    reg [16:0] low_difference;
    reg [4:0] quotient;
    reg [4:0] quotient_bit;
    reg division_high;
    reg skip_step;
    wire [17:0] high_borrow = {1'b0, remainder[31:16], 1'b1} + {1'b1, ~divisor[31:16], ~low_difference[16]};
    wire [16:0] high_difference = high_borrow[17:1];

    trk_scale_add #(.WIDTH(23), .LOW(12)) subpixel_left (
        .clk(clk),
        .a(peak_value),
        .b(~left_value),
        .carry_a(1'b1),
        .carry_b(1'b0),
        .sum(left_gap)
    );

    trk_scale_add #(.WIDTH(23), .LOW(12)) subpixel_right (
        .clk(clk),
        .a(peak_value),
        .b(~right_value),
        .carry_a(1'b1),
        .carry_b(1'b0),
        .sum(right_gap)
    );

    trk_scale_add #(.WIDTH(24), .LOW(12)) subpixel_curvature (
        .clk(clk),
        .a(left_gap),
        .b(right_gap),
        .carry_a(1'b0),
        .carry_b(1'b0),
        .sum(curvature)
    );

    trk_scale_add #(.WIDTH(31), .LOW(16)) subpixel_numerator (
        .clk(clk),
        .a({{2{left_gap[23]}}, left_gap, 5'd0}),
        .b({{6{curvature[24]}}, curvature}),
        .carry_a(1'b0),
        .carry_b(1'b0),
        .sum(remainder_start)
    );

    always @(posedge clk) begin
        if (stop || state != SUBPIXEL) begin
            subpixel_step <= 4'd0;
            detect_done <= 1'b0;
        end else begin
            detect_done <= 1'b0;
            case (subpixel_step)
                4'd8: begin
                    skip_step <= peak_s == 6'd0 || peak_s == 6'd32 || curvature <= 25'sd0;
                    remainder <= remainder_start;
                    divisor <= {{2{curvature[24]}}, curvature, 5'd0};
                    quotient <= 5'd0;
                    quotient_bit <= 5'b10000;
                    division_high <= 1'b0;
                    subpixel_step <= 4'd9;
                end
                4'd9: begin
                    division_high <= !division_high;
                    if (!division_high) begin
                        low_difference <= {1'b0, remainder[15:0]} - {1'b0, divisor[15:0]};
                    end else begin
                        if (!high_difference[16]) begin
                            remainder <= {high_difference[15:0], low_difference[15:0]};
                            quotient <= quotient | quotient_bit;
                        end
                        divisor <= divisor >> 1;
                        quotient_bit <= quotient_bit >> 1;
                        if (quotient_bit[0])
                            subpixel_step <= 4'd10;
                    end
                end
                4'd10: begin
                    scale <= {peak_s, 4'd0} - 12'd256 + (skip_step ? 12'd0 : {7'd0, quotient} - 12'd8);
                    detect_done <= 1'b1;
                    subpixel_step <= 4'd11;
                end
                4'd11: ;
                default: subpixel_step <= subpixel_step + 4'd1;
            endcase
        end
        if (state == IDLE && start && init)
            scale <= 12'd0;
    end

    // Update constants
    reg [4:0] rate_shift;
    reg signed [9:0] spectrum_exp;
    reg signed [9:0] new_term_exp;
    reg signed [9:0] old_term_exp;
    reg signed [9:0] numerator_common;
    reg signed [9:0] energy_exp;
    reg signed [9:0] denominator_common;
    reg [5:0] shift_old;
    reg [5:0] shift_new;
    reg [5:0] shift_denominator;
    reg signed [9:0] energy_base;
    reg [9:0] phase_step;
    reg [2:0] prepare_step;
    wire signed [9:0] old_gap = numerator_common - old_term_exp;
    wire signed [9:0] new_gap = numerator_common - new_term_exp;
    wire signed [9:0] denominator_gap = denominator_common - denominator_exp + 10'sd16;

    integer rate_bit;

    always @(*) begin
        rate_shift = 5'd0;
        for (rate_bit = 1; rate_bit < 17; rate_bit = rate_bit + 1)
            if (rate[rate_bit])
                rate_shift = rate_bit[4:0];
    end

    always @(posedge clk) begin
        if (stop || state != PREPARE) begin
            prepare_step <= 3'd0;
        end else begin
            prepare_step <= prepare_step + 3'd1;
            case (prepare_step)
                3'd0: begin
                    spectrum_exp <= $signed({6'd0, frame_shift}) - 10'sd15 + $signed({5'd0, spectrum_shift});
                    old_term_exp <= numerator_exp - 10'sd16;
                    phase_step <= scale[11] ? scale[9:0] + 10'd528 : scale[9:0];
                end
                3'd1: begin
                    new_term_exp <= $signed({5'd0, rate_shift}) - 10'sd28 + spectrum_exp;
                    energy_exp <= (spectrum_exp <<< 1) + $signed({4'd0, energy_shift_max}) - 10'sd16;
                end
                3'd2: begin
                    numerator_common <= frame_init || new_term_exp > old_term_exp ? new_term_exp : old_term_exp;
                    denominator_common <= frame_init || energy_exp > denominator_exp - 10'sd16 ? energy_exp : denominator_exp - 10'sd16;
                end
                3'd3: begin
                    shift_old <= old_gap > 10'sd40 ? 6'd40 : old_gap[5:0];
                    shift_new <= new_gap > 10'sd40 ? 6'd40 : new_gap[5:0];
                    shift_denominator <= denominator_gap > 10'sd40 ? 6'd40 : denominator_gap[5:0];
                    energy_base <= denominator_common - (spectrum_exp <<< 1) + 10'sd16;
                end
                default: ;
            endcase
        end
    end

    // Label: H[k] = rate * conj(Gs[k]) * exp(+j 2 pi k scale / 528) into the
    // spare feature words
    reg signed [15:0] gauss_real;
    reg signed [15:0] gauss_imag;
    reg [4:0] label_k;
    reg label_issue;
    reg [9:0] label_phase;
    reg [9:0] label_phase_next;
    reg [15:0] label_valid;
    reg [4:0] label_tag [0:15];
    wire signed [32:0] label_sum_real;
    wire signed [34:0] label_sum_imag;
    wire signed [15:0] label_q_real = label_sum_real[30:15];
    wire signed [15:0] label_q_imag = label_sum_imag[30:15];
    wire signed [33:0] update_p [0:5];
    reg signed [34:0] label_half_real;
    reg signed [34:0] label_half_imag;
    reg signed [15:0] label_real;
    reg signed [15:0] label_imag;
    wire signed [34:0] label_real_next = (label_half_real + 35'sd1) >>> 1;
    wire signed [34:0] label_imag_next = (label_half_imag + 35'sd1) >>> 1;
    reg label_done;

    always @(*) begin
        case (label_k)
            5'd0: begin gauss_real = 16'sd14745; gauss_imag = 16'sd0; end
            5'd1: begin gauss_real = -16'sd14140; gauss_imag = -16'sd1350; end
            5'd2: begin gauss_real = 16'sd12468; gauss_imag = 16'sd2403; end
            5'd3: begin gauss_real = -16'sd10106; gauss_imag = -16'sd2967; end
            5'd4: begin gauss_real = 16'sd7526; gauss_imag = 16'sd3013; end
            5'd5: begin gauss_real = -16'sd5147; gauss_imag = -16'sd2654; end
            5'd6: begin gauss_real = 16'sd3229; gauss_imag = 16'sd2075; end
            5'd7: begin gauss_real = -16'sd1856; gauss_imag = -16'sd1459; end
            5'd8: begin gauss_real = 16'sd975; gauss_imag = 16'sd930; end
            5'd9: begin gauss_real = -16'sd467; gauss_imag = -16'sd539; end
            5'd10: begin gauss_real = 16'sd203; gauss_imag = 16'sd286; end
            5'd11: begin gauss_real = -16'sd80; gauss_imag = -16'sd139; end
            5'd12: begin gauss_real = 16'sd28; gauss_imag = 16'sd62; end
            5'd13: begin gauss_real = -16'sd9; gauss_imag = -16'sd25; end
            5'd14: begin gauss_real = 16'sd2; gauss_imag = 16'sd9; end
            5'd15: begin gauss_real = 16'sd0; gauss_imag = -16'sd3; end
            default: begin gauss_real = 16'sd0; gauss_imag = 16'sd1; end
        endcase
    end

    trk_scale_phase label_table (
        .clk(clk),
        .index(label_phase),
        .cos(phase_cos),
        .sin(phase_sin)
    );

    wire [10:0] label_phase_sum = {1'b0, label_phase} + {1'b0, phase_step};

    always @(*) begin
        if (label_phase_sum >= 11'd528)
            label_phase_next = label_phase_sum[9:0] - 10'd528;
        else
            label_phase_next = label_phase_sum[9:0];
    end

    integer label_stage;

    always @(posedge clk) begin
        if (stop || state != LABEL) begin
            label_issue <= 1'b0;
            label_k <= 5'd0;
            label_phase <= 10'd0;
            label_valid <= 16'd0;
            label_done <= 1'b0;
        end else begin
            label_issue <= label_k != 5'd17;
            if (label_issue) begin
                label_k <= label_k + 5'd1;
                label_phase <= label_phase_next;
                if (label_k == 5'd16)
                    label_issue <= 1'b0;
            end
            label_valid <= {label_valid[14:0], label_issue};
            if (label_valid[15] && label_tag[15] == 5'd16)
                label_done <= 1'b1;
        end
        label_tag[0] <= label_k;
        for (label_stage = 1; label_stage < 16; label_stage = label_stage + 1)
            label_tag[label_stage] <= label_tag[label_stage - 1];
    end

    // Q = sr(conj(G) (cos, sin), 15) with the rounding bias added in the
    // low half
    trk_scale_add #(.WIDTH(32), .LOW(17), .BIAS(16384)) label_rotate_real (
        .clk(clk),
        .a(product_cos),
        .b(product_sin),
        .carry_a(1'b0),
        .carry_b(1'b0),
        .sum(label_sum_real)
    );

    trk_scale_add #(.WIDTH(34), .LOW(17), .BIAS(16384)) label_rotate_imag (
        .clk(clk),
        .a(update_p[2]),
        .b(~update_p[3]),
        .carry_a(1'b1),
        .carry_b(1'b0),
        .sum(label_sum_imag)
    );

    // Gauss values wait two cycles for the phase table
    always @(posedge clk) begin
        gauss_real_q <= gauss_real;
        gauss_imag_q <= gauss_imag;
        gauss_real_late <= gauss_real_q;
        gauss_imag_late <= gauss_imag_q;
        label_half_real <= $signed({update_p[0], 1'b0}) >>> rate_shift;
        label_half_imag <= $signed({update_p[1], 1'b0}) >>> rate_shift;
        label_real <= label_real_next[15:0];
        label_imag <= label_imag_next[15:0];
    end

    // Denominator update, two passes over k
    reg denominator_active;
    reg denominator_pass;
    reg [4:0] denominator_k;
    reg [1:0] denominator_slot;
    reg [11:0] denominator_delay;
    reg [4:0] denominator_tag [0:11];
    reg signed [17:0] old_denominator_a;
    reg signed [16:0] old_denominator_b;
    reg signed [16:0] energy_b;
    reg signed [17:0] energy_a;
    wire label_busy = state == LABEL && !label_done;
    reg [5:0] energy_align;
    wire signed [34:0] old_denominator_p;
    wire signed [34:0] energy_p;
    reg [15:0] held_denominator;
    reg [35:0] denominator_half_old;
    reg [35:0] denominator_half_new;
    wire [36:0] denominator_sum_full;
    wire [34:0] denominator_sum = denominator_sum_full[34:0];
    reg [34:0] denominator_or;
    reg [31:0] denominator_dither;
    reg [31:0] denominator_fraction;
    reg [15:0] denominator_high;
    reg denominator_carry;
    wire [15:0] denominator_out = denominator_high + {15'd0, denominator_carry};
    wire [16:0] denominator_dither_sum = {1'b0, denominator_fraction[15:0]} + {1'b0, denominator_dither[15:0]};
    reg [127:0] denominator_word;
    reg denominator_pending;
    reg [7:0] denominator_pending_addr;
    reg [127:0] denominator_pending_word;
    reg [4:0] denominator_left;
    reg [5:0] denominator_right;
    reg denominator_done;
    reg [5:0] denominator_bits;
    wire signed [9:0] denominator_raw_shift = denominator_bits == 6'd0 ? 10'sd0 : $signed({4'd0, denominator_bits}) - 10'sd16;
    wire signed [9:0] denominator_floor = -10'sd128 - denominator_common;
    wire signed [9:0] denominator_final_shift = denominator_raw_shift < denominator_floor ? denominator_floor : denominator_raw_shift;

    integer denominator_bit;

    always @(*) begin
        denominator_bits = 6'd0;
        for (denominator_bit = 0; denominator_bit < 35; denominator_bit = denominator_bit + 1)
            if (denominator_or[denominator_bit])
                denominator_bits = denominator_bit[5:0] + 6'd1;
    end

    wire denominator_sn_req = denominator_active && denominator_issue
                           && ((denominator_slot == 2'd0 && !frame_init) || denominator_slot == 2'd1);
    wire denominator_sn_write = denominator_active && denominator_slot == 2'd2 && denominator_pending;
    wire [7:0] denominator_sn_addr = denominator_slot == 2'd0 ? B_BASE + {5'd0, denominator_k[4:3]}
                                   : (denominator_slot == 2'd1 ? RECORD_BASE + {4'd0, denominator_k[4:1]} : denominator_pending_addr);
    wire [63:0] energy_record = denominator_tag[1][0] ? sn_rdata[127:64] : sn_rdata[63:0];
    wire signed [9:0] energy_gap = energy_base - $signed({4'd0, energy_record[61:56]});

    always @(posedge clk) begin
        if (stop || (state != LABEL && state != PREPARE)) begin
            denominator_active <= 1'b0;
            denominator_issue <= 1'b0;
            denominator_pass <= 1'b0;
            denominator_done <= 1'b0;
            denominator_delay <= 12'd0;
            denominator_pending <= 1'b0;
        end else if (state == LABEL) begin
            if (!denominator_active && !denominator_done && label_done) begin
                denominator_active <= 1'b1;
                denominator_issue <= 1'b1;
                denominator_k <= 5'd0;
                denominator_slot <= 2'd0;
                denominator_or <= 35'd0;
            end else if (denominator_active) begin
                denominator_slot <= denominator_slot == 2'd2 ? 2'd0 : denominator_slot + 2'd1;
                denominator_delay <= {denominator_delay[10:0], denominator_issue && denominator_slot == 2'd1};
                if (denominator_issue && denominator_slot == 2'd2) begin
                    denominator_k <= denominator_k + 5'd1;
                    if (denominator_k == 5'd16)
                        denominator_issue <= 1'b0;
                end
                if (denominator_delay[9] && !denominator_pass)
                    denominator_or <= denominator_or | denominator_sum;
                if (denominator_sn_write)
                    denominator_pending <= 1'b0;
                if (denominator_delay[11] && denominator_pass && (denominator_tag[11][2:0] == 3'd7 || denominator_tag[11] == 5'd16)) begin
                    denominator_pending <= 1'b1;
                    denominator_pending_addr <= B_BASE + {5'd0, denominator_tag[11][4:3]};
                end
                if (!denominator_issue && denominator_delay == 12'd0 && !denominator_pending && denominator_slot == 2'd2) begin
                    if (denominator_pass) begin
                        denominator_active <= 1'b0;
                        denominator_done <= 1'b1;
                    end else begin
                        denominator_pass <= 1'b1;
                        denominator_issue <= 1'b1;
                        denominator_k <= 5'd0;
                        denominator_slot <= 2'd0;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        if (state == LABEL && denominator_active && !denominator_pass && !denominator_issue && denominator_delay == 12'd0) begin
            denominator_left <= denominator_final_shift[9] ? 5'd0 - denominator_final_shift[4:0] : 5'd0;
            denominator_right <= denominator_final_shift[9] ? 6'd0
                               : (denominator_final_shift > 10'sd63 ? 6'd63 : denominator_final_shift[5:0]);
            denominator_exp_new <= denominator_common + denominator_final_shift;
        end
    end

    // Stage tags: slot 1 issue is stage 0, the record arrives in stage 2
    integer denominator_stage;

    always @(posedge clk) begin
        denominator_tag[0] <= denominator_k;
        for (denominator_stage = 1; denominator_stage < 12; denominator_stage = denominator_stage + 1)
            denominator_tag[denominator_stage] <= denominator_tag[denominator_stage - 1];
        if (denominator_slot == 2'd2 && denominator_issue)
            held_denominator <= frame_init ? 16'd0 : sn_rdata[16*denominator_k[2:0] +: 16];
        old_denominator_a <= label_busy ? rate : keep;
        energy_a <= state == NUMERATOR ? keep : rate;
        if (state == NUMERATOR) begin
            old_denominator_b <= {old_word_lanes[15], old_word_lanes[15:0]};
            energy_b <= {old_word_lanes[31], old_word_lanes[31:16]};
        end else if (label_busy) begin
            old_denominator_b <= {label_q_real[15], label_q_real};
            energy_b <= {label_q_imag[15], label_q_imag};
        end else begin
            old_denominator_b <= {1'b0, held_denominator};
            energy_b <= {1'b0, energy_record[55:40]};
        end
        energy_align <= energy_gap > 10'sd40 ? 6'd40 : energy_gap[5:0];
        denominator_half_old <= {old_denominator_p, 1'b0} >> shift_denominator;
        denominator_half_new <= {energy_p, 1'b0} >> energy_align_q[3];
        // Dithered rounding. The shifted sum keeps 16 bits below the point for
        // the dither, and a carry into 0xFFFF is dropped, which is the clamp.
        denominator_fraction <= ({denominator_sum, 16'd0} << denominator_left) >> denominator_right;
        denominator_high <= denominator_fraction[31:16];
        denominator_carry <= denominator_dither_sum[16] && denominator_fraction[31:16] != 16'hFFFF;
        if (denominator_delay[11]) begin
            case (denominator_tag[11][2:0])
                3'd0: denominator_word[15:0] <= denominator_out;
                3'd1: denominator_word[31:16] <= denominator_out;
                3'd2: denominator_word[47:32] <= denominator_out;
                3'd3: denominator_word[63:48] <= denominator_out;
                3'd4: denominator_word[79:64] <= denominator_out;
                3'd5: denominator_word[95:80] <= denominator_out;
                3'd6: denominator_word[111:96] <= denominator_out;
                default: denominator_word[127:112] <= denominator_out;
            endcase
        end
        if (denominator_delay[11] && (denominator_tag[11][2:0] == 3'd7 || denominator_tag[11] == 5'd16))
            denominator_pending_word <= denominator_tag[11] == 5'd16 ? {112'd0, denominator_out} : {denominator_out, denominator_word[111:0]};
    end


    // Dither generator, one step per k of the second pass. The register
    // holds the state one step ahead of the reference model, so the rounding
    // adder sees no XOR tree.
    always @(posedge clk) begin
        if (rst || (state == PREPARE && frame_init))
            denominator_dither <= xorshift(DENOMINATOR_SEED);
        else if (denominator_delay[10] && denominator_pass)
            denominator_dither <= xorshift(denominator_dither);
    end

    trk_scale_add #(.WIDTH(36), .LOW(18)) denominator_add (
        .clk(clk),
        .a({1'b0, denominator_half_old[35:1]}),
        .b({1'b0, denominator_half_new[35:1]}),
        .carry_a(denominator_half_old[0]),
        .carry_b(denominator_half_new[0]),
        .sum(denominator_sum_full)
    );

    always @(posedge clk) begin
        energy_align_q[0] <= energy_align;
        energy_align_q[1] <= energy_align_q[0];
        energy_align_q[2] <= energy_align_q[1];
        energy_align_q[3] <= energy_align_q[2];
    end

    trk_scale_mult #(.A_WIDTH(18), .B_WIDTH(17)) mult_old_denominator (
        .clk(clk),
        .a(old_denominator_a),
        .b(old_denominator_b),
        .product(old_denominator_p)
    );

    trk_scale_mult #(.A_WIDTH(18), .B_WIDTH(17)) mult_energy (
        .clk(clk),
        .a(energy_a),
        .b(energy_b),
        .product(energy_p)
    );

    // Numerator update, two passes over the 119 words
    reg numerator_active;
    reg numerator_pass;
    reg numerator_issue;
    reg [6:0] numerator_word;
    reg [1:0] numerator_slot;
    reg [4:0] label_read_k;
    reg [11:0] numerator_delay;
    reg [127:0] old_word;
    reg [1:0] word_lane;
    reg word_live;
    reg signed [34:0] term_old_real;
    reg signed [34:0] term_old_imag;
    reg signed [34:0] term_new_real;
    reg signed [34:0] term_new_imag;
    wire signed [34:0] raw_new_real;
    wire signed [32:0] raw_new_imag;
    reg signed [33:0] raw_old_real;
    reg signed [33:0] raw_old_imag;
    reg signed [33:0] raw_old_real_late;
    reg signed [33:0] raw_old_imag_late;
    wire signed [34:0] numerator_sum_real_full;
    wire signed [34:0] numerator_sum_imag_full;
    wire signed [33:0] numerator_sum_real = numerator_sum_real_full[33:0];
    wire signed [33:0] numerator_sum_imag = numerator_sum_imag_full[33:0];
    reg [32:0] numerator_or;
    reg [3:0] numerator_left;
    reg [5:0] numerator_right;
    reg [31:0] numerator_dither;
    reg [31:0] out_fraction_real;
    reg [31:0] out_fraction_imag;
    reg signed [15:0] out_high_real;
    reg signed [15:0] out_high_imag;
    reg out_carry_real;
    reg out_carry_imag;
    wire signed [15:0] out_real = out_high_real + {15'd0, out_carry_real};
    wire signed [15:0] out_imag = out_high_imag + {15'd0, out_carry_imag};
    wire [16:0] dither_sum_real = {1'b0, out_fraction_real[15:0]} + {1'b0, numerator_dither[15:0]};
    wire [16:0] dither_sum_imag = {1'b0, out_fraction_imag[15:0]} + {1'b0, numerator_dither[31:16]};
    reg [95:0] numerator_collect;
    reg numerator_pending;
    reg [6:0] numerator_pending_addr;
    reg [127:0] numerator_pending_word;
    reg numerator_done;
    reg [5:0] numerator_bits;
    wire signed [9:0] numerator_raw_shift = numerator_bits == 6'd0 ? 10'sd0 : $signed({4'd0, numerator_bits}) - 10'sd15;
    wire signed [9:0] numerator_floor = -10'sd128 - numerator_common;
    wire signed [9:0] numerator_final_shift = numerator_raw_shift < numerator_floor ? numerator_floor : numerator_raw_shift;

    integer numerator_bit;

    always @(*) begin
        numerator_bits = 6'd0;
        for (numerator_bit = 0; numerator_bit < 33; numerator_bit = numerator_bit + 1)
            if (numerator_or[numerator_bit])
                numerator_bits = numerator_bit[5:0] + 6'd1;
    end

    wire numerator_sn_req = numerator_active && ((numerator_issue && ((numerator_slot == 2'd0 && !frame_init) || numerator_slot == 2'd1))
                                                || (numerator_slot == 2'd2 && numerator_pending));
    wire numerator_sn_we = numerator_slot == 2'd2;
    wire [7:0] numerator_sn_addr = numerator_slot == 2'd0 ? {1'b0, numerator_word}
                                 : (numerator_slot == 2'd1 ? X_BASE + {1'b0, numerator_word} : {1'b0, numerator_pending_addr});
    reg [1:0] label_read_count;
    reg [2:0] word_arrive;
    wire numerator_sf_req = word_arrive[1] || label_read_count != 2'd0;

    always @(posedge clk) begin
        if (stop || state != NUMERATOR) begin
            numerator_active <= 1'b0;
            numerator_issue <= 1'b0;
            numerator_pass <= 1'b0;
            numerator_done <= 1'b0;
            numerator_delay <= 12'd0;
            numerator_pending <= 1'b0;
            label_read_count <= 2'd0;
        end else begin
            if (!numerator_active && !numerator_done) begin
                numerator_active <= 1'b1;
                numerator_issue <= 1'b1;
                numerator_word <= 7'd0;
                numerator_slot <= 2'd0;
                label_read_k <= 5'd0;
                numerator_or <= 33'd0;
            end else if (numerator_active) begin
                numerator_slot <= numerator_slot + 2'd1;
                if (numerator_sf_req)
                    label_read_k <= label_read_k == 5'd16 ? 5'd0 : label_read_k + 5'd1;
                if (numerator_issue && numerator_slot == 2'd3) begin
                    numerator_word <= numerator_word + 7'd1;
                    if (numerator_word == 7'd118)
                        numerator_issue <= 1'b0;
                end
                if (word_arrive[1])
                    label_read_count <= 2'd3;
                else if (label_read_count != 2'd0)
                    label_read_count <= label_read_count - 2'd1;
                numerator_delay <= {numerator_delay[10:0], word_live};
                if (numerator_delay[9] && !numerator_pass) begin
                    numerator_or <= numerator_or | (numerator_sum_real[32:0] ^ {33{numerator_sum_real[33]}})
                                                 | (numerator_sum_imag[32:0] ^ {33{numerator_sum_imag[33]}});
                end
                if (numerator_sn_req && numerator_slot == 2'd2)
                    numerator_pending <= 1'b0;
                if (numerator_delay[11] && numerator_pass && lane_tag[11] == 2'd3) begin
                    numerator_pending <= 1'b1;
                    numerator_pending_addr <= word_tag[11];
                end
                if (numerator_idle && !numerator_pending && numerator_slot == 2'd3) begin
                    if (numerator_pass) begin
                        numerator_active <= 1'b0;
                        numerator_done <= 1'b1;
                    end else begin
                        numerator_pass <= 1'b1;
                        numerator_issue <= 1'b1;
                        numerator_word <= 7'd0;
                        numerator_slot <= 2'd0;
                        label_read_k <= 5'd0;
                    end
                end
            end
        end
    end

    // Each label read is issued two cycles before its lane meets the
    // spectrum, so the four reads of a word straddle the next word's slots.
    reg [6:0] arrive_word [0:2];
    assign numerator_idle = !numerator_issue && word_arrive == 3'd0 && label_read_count == 2'd0
                       && numerator_delay == 12'd0 && !word_live;

    always @(posedge clk) begin
        if (stop || state != NUMERATOR) begin
            word_arrive <= 3'd0;
            word_live <= 1'b0;
        end else begin
            word_arrive <= {word_arrive[1:0], numerator_active && numerator_issue && numerator_slot == 2'd0};
            if (word_arrive[2]) begin
                word_live <= 1'b1;
                word_lane <= 2'd0;
            end else if (word_live) begin
                word_lane <= word_lane + 2'd1;
                if (word_lane == 2'd3)
                    word_live <= 1'b0;
            end
        end
        arrive_word[0] <= numerator_word;
        arrive_word[1] <= arrive_word[0];
        arrive_word[2] <= arrive_word[1];
        if (word_arrive[1])
            old_word <= frame_init ? 128'd0 : sn_rdata;
        if (word_arrive[2]) begin
            spectrum_word <= sn_rdata;
            old_word_lanes <= old_word;
            current_word <= arrive_word[2];
        end else if (word_live) begin
            spectrum_word <= spectrum_word >> 32;
            old_word_lanes <= old_word_lanes >> 32;
        end
    end



    integer update_stage;

    always @(posedge clk) begin
        lane_tag[0] <= word_lane;
        word_tag[0] <= current_word;
        for (update_stage = 1; update_stage < 12; update_stage = update_stage + 1) begin
            lane_tag[update_stage] <= lane_tag[update_stage - 1];
            word_tag[update_stage] <= word_tag[update_stage - 1];
        end
    end

    // The update borrows the multipliers of the denominator, the detection,
    // the division and the DFT.
    assign update_p[0] = old_denominator_p[33:0];
    assign update_p[1] = energy_p[33:0];
    assign update_p[2] = {{2{mac_product[31]}}, mac_product};
    assign update_p[3] = divide_product;
    assign update_p[4] = {{2{product_cos[31]}}, product_cos};
    assign update_p[5] = {{2{product_sin[31]}}, product_sin};

    always @(posedge clk) begin
        raw_old_real <= update_p[0];
        raw_old_imag <= update_p[1];
        raw_old_real_late <= raw_old_real;
        raw_old_imag_late <= raw_old_imag;
        term_old_real <= $signed({raw_old_real_late, 1'b0}) >>> shift_old;
        term_old_imag <= $signed({raw_old_imag_late, 1'b0}) >>> shift_old;
        term_new_real <= $signed({raw_new_real[33:0], 1'b0}) >>> shift_new;
        term_new_imag <= $signed({raw_new_imag[32], raw_new_imag, 1'b0}) >>> shift_new;
        // Dithered rounding. Only 32 bits of the shifted sum are kept, because
        // the new exponent leaves every value within 16 bits above the point.
        // A carry into 0x7FFF is dropped, which is the saturation.
        out_fraction_real <= ($signed({numerator_sum_real, 16'd0}) <<< numerator_left) >>> numerator_right;
        out_fraction_imag <= ($signed({numerator_sum_imag, 16'd0}) <<< numerator_left) >>> numerator_right;
        out_high_real <= out_fraction_real[31:16];
        out_high_imag <= out_fraction_imag[31:16];
        out_carry_real <= dither_sum_real[16] && out_fraction_real[31:16] != 16'h7FFF;
        out_carry_imag <= dither_sum_imag[16] && out_fraction_imag[31:16] != 16'h7FFF;
    end

    // Dither generator, one step per value of the second pass
    always @(posedge clk) begin
        if (rst || (state == PREPARE && frame_init))
            numerator_dither <= xorshift(NUMERATOR_SEED);
        else if (numerator_delay[10] && numerator_pass)
            numerator_dither <= xorshift(numerator_dither);
    end

    // New terms and sums use two-stage adders. The last bit of every
    // shifted term is its rounding carry.
    trk_scale_add #(.WIDTH(34), .LOW(17)) new_term_real (
        .clk(clk),
        .a(update_p[2]),
        .b(~update_p[3]),
        .carry_a(1'b1),
        .carry_b(1'b0),
        .sum(raw_new_real)
    );

    trk_scale_add #(.WIDTH(32), .LOW(16)) new_term_imag (
        .clk(clk),
        .a(product_cos),
        .b(product_sin),
        .carry_a(1'b0),
        .carry_b(1'b0),
        .sum(raw_new_imag)
    );

    trk_scale_add #(.WIDTH(34), .LOW(17)) numerator_add_real (
        .clk(clk),
        .a(term_old_real[34:1]),
        .b(term_new_real[34:1]),
        .carry_a(term_old_real[0]),
        .carry_b(term_new_real[0]),
        .sum(numerator_sum_real_full)
    );

    trk_scale_add #(.WIDTH(34), .LOW(17)) numerator_add_imag (
        .clk(clk),
        .a(term_old_imag[34:1]),
        .b(term_new_imag[34:1]),
        .carry_a(term_old_imag[0]),
        .carry_b(term_new_imag[0]),
        .sum(numerator_sum_imag_full)
    );

    function automatic [31:0] xorshift;
        input [31:0] value;
        reg [31:0] step;
        begin
            step = value ^ (value << 13);
            step = step ^ (step >> 17);
            xorshift = step ^ (step << 5);
        end
    endfunction

    always @(posedge clk) begin
        if (numerator_delay[11] && numerator_pass) begin
            if (lane_tag[11] == 2'd3)
                numerator_pending_word <= {out_imag, out_real, numerator_collect};
            else
                numerator_collect <= {out_imag, out_real, numerator_collect[95:32]};
        end
    end

    always @(posedge clk) begin
        if (state == NUMERATOR && numerator_active && !numerator_pass && numerator_idle) begin
            numerator_left <= numerator_final_shift[9] ? 4'd0 - numerator_final_shift[3:0] : 4'd0;
            numerator_right <= numerator_final_shift[9] ? 6'd0
                             : (numerator_final_shift > 10'sd63 ? 6'd63 : numerator_final_shift[5:0]);
            numerator_exp_new <= numerator_common + numerator_final_shift;
        end
    end

    // Bank request multiplexers
    always @(posedge clk) begin
        if (stop || state == IDLE) begin
            sn_ce <= 1'b0;
            sn_we <= 1'b0;
        end else if (bin_sn_req) begin
            sn_ce <= 1'b1;
            sn_we <= bin_sn_we;
            sn_addr <= bin_sn_addr;
            sn_wdata <= bin_sn_wdata;
        end else if (divide_sn_req) begin
            sn_ce <= 1'b1;
            sn_we <= divide_sn_we;
            sn_addr <= divide_sn_addr;
            sn_wdata <= divide_sn_wdata;
        end else if (idft_issue) begin
            sn_ce <= 1'b1;
            sn_we <= 1'b0;
            sn_addr <= RECORD_BASE + {4'd0, idft_k[4:1]};
        end else if (denominator_sn_req || denominator_sn_write) begin
            sn_ce <= 1'b1;
            sn_we <= denominator_sn_write;
            sn_addr <= denominator_sn_addr;
            sn_wdata <= denominator_pending_word;
        end else if (numerator_sn_req) begin
            sn_ce <= 1'b1;
            sn_we <= numerator_sn_we;
            sn_addr <= numerator_sn_addr;
            sn_wdata <= numerator_pending_word;
        end else begin
            sn_ce <= 1'b0;
            sn_we <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (stop || state == IDLE) begin
            sf_ce <= 1'b0;
            sf_we <= 1'b0;
        end else if (state == LOAD) begin
            sf_ce <= project_sf_ce;
            sf_we <= 1'b1;
            sf_addr <= project_sf_addr;
            sf_wdata <= project_sf_wdata;
        end else if (state == LABEL) begin
            sf_ce <= label_valid[15];
            sf_we <= 1'b1;
            sf_addr <= LABEL_BASE + {3'd0, label_tag[15]};
            sf_wdata <= {32'd0, label_imag, label_real};
        end else if (state == NUMERATOR) begin
            sf_ce <= numerator_sf_req;
            sf_we <= 1'b0;
            sf_addr <= LABEL_BASE + {3'd0, label_read_k};
        end else begin
            sf_ce <= issue_go;
            sf_we <= 1'b0;
            sf_addr <= issue_addr;
        end
    end

    // Phase sequence
    always @(posedge clk) begin
        if (stop) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= LOAD;
                        busy <= 1'b1;
                    end
                end
                LOAD: if (project_done) state <= PREPASS;
                PREPASS: if (prepass_done) state <= DFT;
                DFT: begin
                    if (divide_count == 5'd17 && divide_state == DIV_IDLE)
                        state <= frame_init ? PREPARE : IDFT;
                end
                IDFT: if (response_complete) state <= SUBPIXEL;
                SUBPIXEL: if (detect_done) state <= PREPARE;
                PREPARE: if (prepare_step == 3'd4) state <= LABEL;
                LABEL: if (label_done && denominator_done) state <= NUMERATOR;
                NUMERATOR: if (numerator_done) state <= FINISH;
                FINISH: begin
                    state <= IDLE;
                    busy <= 1'b0;
                    done <= 1'b1;
                end
                default: state <= IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
