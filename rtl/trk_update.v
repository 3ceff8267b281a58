`default_nettype none

// Model update A' = (1 - eta) A + eta conj(G_d) Z and B' = (1 - eta) B + eta sum |Z|^2.
// We walk the half-plane word by word, and within a word channel by channel: each
// slot reads Z and A, pushes the word's bins through the blend pipeline and writes
// the N word back. Once a word's last channel has been summed, a small engine does
// the read-modify-write of the 24-bit B, whose 16 high bits and 8 low bits sit in
// separate D words. A preamble sets e_a' from the top bit of each spectrum (e_z less
// its headroom) and from the OR of the mantissas we wrote last time. A first pass
// then reads F alone and ORs every bin's power sum, which sets e_b', so nothing can
// overflow. The blend rounds with a dither from two xorshift generators.
module trk_update #(
    parameter NUM_CHANNELS = 8
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      start,
    input  wire                      abort,
    output reg                       busy,
    output reg                       done,
    input  wire                      init,
    input  wire [15:0]               eta,
    input  wire [11:0]               dx,
    input  wire [11:0]               dy,
    input  wire [NUM_CHANNELS*8-1:0] e_z,
    input  wire [NUM_CHANNELS*4-1:0] z_headroom,
    output reg  [NUM_CHANNELS-1:0]   f_ce,
    output reg  [7:0]                f_addr,
    output reg  [NUM_CHANNELS-1:0]   n_ce,
    output reg                       n_we,
    output reg  [7:0]                n_addr,
    output reg  [127:0]              n_wdata,
    output reg                       d_ce,
    output reg                       d_we,
    output reg  [7:0]                d_addr,
    output reg  [127:0]              d_wdata,
    output reg  [3:0]                rd_chan,
    output wire [1:0]                rd_lane,
    input  wire [127:0]              f_word,
    input  wire [127:0]              n_word,
    input  wire [31:0]               f_bin,
    input  wire [31:0]               n_bin,
    input  wire [127:0]              d_rdata,
    output reg  [NUM_CHANNELS*8-1:0] e_a,
    output reg  [7:0]                e_b
);

    localparam C = NUM_CHANNELS;
    localparam PREAMBLE = C + 6;
    localparam SETTLE_CYCLES = 3'd3;

    localparam IDLE = 3'd0;
    localparam PRE = 3'd1;
    localparam SURVEY = 3'd2;
    localparam SETTLE = 3'd3;
    localparam RUN = 3'd4;
    localparam DRAIN = 3'd5;

    localparam [31:0] NUMERATOR_SEED = 32'h2545F491;
    localparam [31:0] DENOMINATOR_SEED = 32'h9E3779B9;

    assign rd_lane = 2'd0;

    function [4:0] bitrev5;
        input [4:0] value;
        begin
            bitrev5 = {value[0], value[1], value[2], value[3], value[4]};
        end
    endfunction

    // leading zeros below the sign of a one's complement magnitude
    function [3:0] headroom15;
        input [14:0] value;
        integer bit_index;
        begin
            headroom15 = 4'd15;
            for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1)
                if (value[bit_index])
                    headroom15 = 4'd14 - bit_index[3:0];
        end
    endfunction

    function [4:0] headroom16;
        input [15:0] value;
        integer bit_index;
        begin
            headroom16 = 5'd16;
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
                if (value[bit_index])
                    headroom16 = 5'd15 - bit_index[4:0];
        end
    endfunction

    // bit length, at least 1
    function automatic [5:0] bit_length36;
        input [35:0] value;
        integer bit_index;
        begin
            bit_length36 = 6'd1;
            for (bit_index = 1; bit_index < 36; bit_index = bit_index + 1)
                if (value[bit_index])
                    bit_length36 = bit_index[5:0] + 6'd1;
        end
    endfunction

    function automatic [31:0] xorshift;
        input [31:0] value;
        reg [31:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 17);
            xorshift = mixed ^ (mixed << 5);
        end
    endfunction

    function [14:0] magnitude15;
        input [15:0] value;
        begin
            magnitude15 = value[14:0] ^ {15{value[15]}};
        end
    endfunction

    // ------------------------------------------------------------------
    // Control

    reg [2:0] state;
    reg [4:0] pre_count;
    reg [2:0] settle_count;
    reg       init_mode;
    reg       surveying;
    reg [17:0] blend_weight;
    reg [11:0] shift_x;
    reg [11:0] shift_y;
    reg [C*8-1:0] z_exponent;
    reg [C*4-1:0] z_room;

    wire any_pending;
    wire survey_pending;
    wire survey_done;
    wire run_done;
    wire settle_last = (state == SETTLE) && (settle_count == SETTLE_CYCLES);

    always @(posedge clk) begin
        if (rst || abort) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b0;
            pre_count <= 5'd0;
        end else begin
            done <= 1'b0;
            if (done)
                busy <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= PRE;
                        busy <= 1'b1;
                        pre_count <= 5'd0;
                    end
                end
                PRE: begin
                    pre_count <= pre_count + 5'd1;
                    if (pre_count == PREAMBLE)
                        state <= SURVEY;
                end
                SURVEY: begin
                    if (survey_done)
                        state <= SETTLE;
                end
                SETTLE: begin
                    if (settle_last)
                        state <= RUN;
                end
                RUN: begin
                    if (run_done)
                        state <= DRAIN;
                end
                DRAIN: begin
                    if (!any_pending) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // e_b' waits for the last power sum of the first pass to reach the OR
    always @(posedge clk) begin
        if (state != SETTLE || survey_pending)
            settle_count <= 3'd0;
        else
            settle_count <= settle_count + 3'd1;
    end

    always @(posedge clk) begin
        if (state == IDLE && start)
            surveying <= 1'b1;
        else if (settle_last)
            surveying <= 1'b0;
    end

    always @(posedge clk) begin
        if (state == IDLE && start) begin
            init_mode <= init;
            // An init frame blends with weight exactly 1 against an old value of 0
            blend_weight <= init ? 18'h10000 : {2'b00, eta};
            shift_x <= dx;
            shift_y <= dy;
            z_exponent <= e_z;
            z_room <= z_headroom;
        end
    end

    // ------------------------------------------------------------------
    // Preamble: exponents and shifts

    reg signed [10:0] z_max;
    reg [C*11-1:0]    e_a_next;
    reg [C*6-1:0]     a_shift;
    reg [C*5-1:0]     cross_shift;
    reg [C*6-1:0]     power_shift;
    reg [C*15-1:0]    or_a;
    reg [15:0]        or_b;
    reg               magnitude_valid;
    reg [14:0]        magnitude_bits;
    reg [3:0]         magnitude_chan;

    // largest e_z, the reference of the power terms
    wire signed [10:0] z_current = {{3{z_exponent[pre_count[3:0]*8+7]}}, z_exponent[pre_count[3:0]*8 +: 8]};

    always @(posedge clk) begin
        if (state == PRE && pre_count < C) begin
            if (pre_count == 5'd0 || z_current > z_max)
                z_max <= z_current;
        end
    end

    genvar channel;
    generate
        for (channel = 0; channel < C; channel = channel + 1) begin : exponents
            wire signed [10:0] a_old = {{3{e_a[channel*8+7]}}, e_a[channel*8 +: 8]};
            wire signed [10:0] z_old = {{3{z_exponent[channel*8+7]}}, z_exponent[channel*8 +: 8]};
            wire [3:0]         z_top_room = z_room[channel*4 +: 4];
            wire signed [10:0] a_next = e_a_next[channel*11 +: 11];
            reg [3:0]          a_room;
            reg signed [10:0]  a_effective;
            reg signed [10:0]  top_plus;
            wire signed [10:0] a_delta = a_next - a_old;
            wire signed [10:0] z_delta = a_next - z_old;
            wire signed [10:0] power_delta = z_max - z_old;

            always @(posedge clk) begin
                if (state == PRE) begin
                    a_room <= headroom15(or_a[channel*15 +: 15]);
                    a_effective <= a_old - {7'd0, a_room};
                    top_plus <= z_old - {7'd0, z_top_room} + 11'sd1;
                    if (init_mode || top_plus > a_effective)
                        e_a_next[channel*11 +: 11] <= top_plus;
                    else
                        e_a_next[channel*11 +: 11] <= a_effective;

                    if (a_delta > 11'sd16)
                        a_shift[channel*6 +: 6] <= 6'sd16;
                    else if (a_delta < -11'sd16)
                        a_shift[channel*6 +: 6] <= -6'sd16;
                    else
                        a_shift[channel*6 +: 6] <= a_delta[5:0];

                    // z + 14, the right shift of P ahead of its rounding (z is at least -14)
                    if (z_delta > 11'sd17)
                        cross_shift[channel*5 +: 5] <= 5'd31;
                    else
                        cross_shift[channel*5 +: 5] <= z_delta[4:0] + 5'd14;

                    if (power_delta > 11'sd16)
                        power_shift[channel*6 +: 6] <= 6'd33;
                    else
                        power_shift[channel*6 +: 6] <= {power_delta[4:0], 1'b0};
                end
            end

            // magnitude OR of what we write, for the next preamble
            always @(posedge clk) begin
                if (settle_last)
                    or_a[channel*15 +: 15] <= 15'd0;
                else if (magnitude_valid && magnitude_chan == channel)
                    or_a[channel*15 +: 15] <= or_a[channel*15 +: 15] | magnitude_bits;
            end
        end
    endgenerate

    // e_b' from the OR of the first pass's power sums, once it is complete
    wire signed [10:0] b_old = {{3{e_b[7]}}, e_b};
    reg [35:0]         largest_sum;
    reg [5:0]          power_bits;
    reg [4:0]          b_room;
    reg signed [10:0]  b_effective;
    reg signed [10:0]  e_power;
    reg signed [10:0]  e_b_next;
    reg signed [5:0]   b_shift;
    reg [5:0]          sum_shift;
    wire signed [10:0] b_delta = e_b_next - b_old;
    wire signed [10:0] sum_delta = e_b_next - {z_max[9:0], 1'b0} - 11'sd8;

    always @(posedge clk) begin
        if (state == SETTLE) begin
            b_room <= headroom16(or_b);
            b_effective <= b_old - {6'd0, b_room};
            power_bits <= bit_length36(largest_sum);
            e_power <= {z_max[9:0], 1'b0} + {5'd0, power_bits} - 11'sd16;
            if (init_mode || e_power > b_effective)
                e_b_next <= e_power;
            else
                e_b_next <= b_effective;

            if (b_delta > 11'sd25)
                b_shift <= 6'sd25;
            else if (b_delta < -11'sd16)
                b_shift <= -6'sd16;
            else
                b_shift <= b_delta[5:0];

            // k + 23 for the S shift k, which is at least t - 24
            if (sum_delta > 11'sd36)
                sum_shift <= 6'd59;
            else
                sum_shift <= sum_delta[5:0] + 6'd23;
        end
    end

    // commit at the end of the update
    always @(posedge clk) begin : commit
        integer commit_index;
        if (state == DRAIN && !any_pending && !rst && !abort) begin
            for (commit_index = 0; commit_index < C; commit_index = commit_index + 1)
                e_a[commit_index*8 +: 8] <= e_a_next[commit_index*11 +: 8];
            e_b <= e_b_next[7:0];
        end
    end

    // ------------------------------------------------------------------
    // Slot issue: read F and N of one channel, or write a finished N word.
    // The first pass reads F alone, in slots as long as the word's bins.

    reg [4:0] word_p;
    reg [2:0] word_j;
    reg [3:0] chan;
    reg [1:0] slot_wait;

    reg        pending_valid;
    reg [95:0] pending_word;
    reg [3:0]  pending_chan;
    reg [7:0]  pending_addr;

    // reads keep their rhythm, a finished word goes out in the next free cycle
    wire read_now = (state == RUN || state == SURVEY) && (slot_wait == 2'd0);
    wire write_now = pending_valid && !read_now;
    wire last_word = (word_p == 5'd31) && (word_j == 3'd7);
    wire last_chan = (chan == C - 1);
    assign survey_done = read_now && last_word && last_chan && (state == SURVEY);
    assign run_done = read_now && last_word && last_chan && (state == RUN);

    always @(posedge clk) begin
        if (rst || abort || state == IDLE) begin
            word_p <= 5'd0;
            word_j <= 3'd0;
            chan <= 4'd0;
            slot_wait <= 2'd0;
        end else if (read_now) begin
            // Word 0 of a row has three bins. The main pass gives word 1 three cycles
            // too, because the B engine needs 18 cycles for word 0 before word 1 hands over.
            if (surveying)
                slot_wait <= (word_j == 3'd0) ? 2'd2 : 2'd1;
            else
                slot_wait <= (word_j[2:1] == 2'd0) ? 2'd2 : 2'd1;
            if (last_chan) begin
                chan <= 4'd0;
                {word_p, word_j} <= {word_p, word_j} + 8'd1;
            end else begin
                chan <= chan + 4'd1;
            end
        end else if (slot_wait != 2'd0) begin
            slot_wait <= slot_wait - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (rst || abort) begin
            f_ce <= {C{1'b0}};
            n_ce <= {C{1'b0}};
            n_we <= 1'b0;
        end else if (write_now) begin
            f_ce <= {C{1'b0}};
            n_ce <= {{(C-1){1'b0}}, 1'b1} << pending_chan;
            n_we <= 1'b1;
        end else if (read_now) begin
            f_ce <= {{(C-1){1'b0}}, 1'b1} << chan;
            n_ce <= (init_mode || surveying) ? {C{1'b0}} : {{(C-1){1'b0}}, 1'b1} << chan;
            n_we <= 1'b0;
        end else begin
            f_ce <= {C{1'b0}};
            n_ce <= {C{1'b0}};
            n_we <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (write_now) begin
            n_addr <= pending_addr;
        end else if (read_now) begin
            f_addr <= {word_p, word_j};
            n_addr <= {word_p, word_j};
            rd_chan <= chan;
        end
    end

    // label of the next word, computed while this one runs
    wire       label_start = (pre_count == 5'd0 && state == PRE)
                             || (read_now && !surveying && chan == 4'd0 && !last_word);
    wire [7:0] label_word = (state == PRE) ? 8'd0 : {word_p, word_j} + 8'd1;
    wire       label_valid;
    wire [1:0] label_lane;
    wire       label_parity;
    wire signed [15:0] label_re;
    wire signed [15:0] label_im;

    trk_update_label label_unit (
        .clk(clk),
        .rst(rst || abort),
        .start(label_start),
        .p(label_word[7:3]),
        .j(label_word[2:0]),
        .dx(shift_x),
        .dy(shift_y),
        .out_valid(label_valid),
        .out_lane(label_lane),
        .out_parity(label_parity),
        .out_re(label_re),
        .out_im(label_im)
    );

    reg [31:0] label_store [0:5];

    always @(posedge clk) begin
        if (label_valid)
            label_store[{label_parity, label_lane} - {2'd0, label_parity}] <= {label_im, label_re};
    end

    // ------------------------------------------------------------------
    // Read return and bin feed

    // slot fields: chan, p, j, a_shift, cross_shift, power_shift
    localparam SLOT_WIDTH = 4 + 5 + 3 + 6 + 5 + 6;

    reg [2:0]            slot_valid;
    reg [SLOT_WIDTH-1:0] slot_info [0:2];

    always @(posedge clk) begin
        if (rst || abort)
            slot_valid <= 3'd0;
        else
            slot_valid <= {slot_valid[1:0], read_now};
    end

    always @(posedge clk) begin
        slot_info[0] <= {chan, word_p, word_j, a_shift[chan*6 +: 6], cross_shift[chan*5 +: 5], power_shift[chan*6 +: 6]};
        slot_info[1] <= slot_info[0];
        slot_info[2] <= slot_info[1];
    end

    reg [95:0]           hold_z;
    reg [95:0]           hold_a;
    reg [SLOT_WIDTH-1:0] hold_info;
    reg                  feed_active;
    reg [1:0]            feed_bin;

    wire [2:0] hold_j = hold_info[SLOT_WIDTH-10 -: 3];
    wire       hold_wide = (hold_j == 3'd0);
    wire [1:0] feed_lane = hold_wide ? feed_bin : {feed_bin[0], 1'b0};
    wire       feed_last = hold_wide ? (feed_bin == 2'd2) : (feed_bin == 2'd1);

    always @(posedge clk) begin
        if (slot_valid[2]) begin
            hold_z <= f_word[95:0];
            hold_a <= n_word[95:0];
            hold_info <= slot_info[2];
        end
    end

    always @(posedge clk) begin
        if (rst || abort) begin
            feed_active <= 1'b0;
            feed_bin <= 2'd0;
        end else if (slot_valid[2]) begin
            feed_active <= 1'b1;
            feed_bin <= 2'd0;
        end else if (feed_active) begin
            feed_bin <= feed_bin + 2'd1;
            if (feed_last)
                feed_active <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Blend pipeline, one bin a cycle

    reg [10:0] stage_valid;

    always @(posedge clk) begin
        if (rst || abort)
            stage_valid <= 11'd0;
        else
            stage_valid <= {stage_valid[9:0], feed_active};
    end

    // bin fields: chan, p, j, lane, first, last
    localparam BIN_WIDTH = 4 + 5 + 3 + 2 + 1 + 1;

    reg [BIN_WIDTH-1:0] bin_info [0:10];
    reg signed [15:0]   z_re;
    reg signed [15:0]   z_im;
    reg signed [15:0]   a_re;
    reg signed [15:0]   a_im;
    reg signed [15:0]   l_re;
    reg signed [15:0]   l_im;
    reg signed [5:0]    a_shift0;
    reg [4:0]           cross_shift0 [0:5];
    reg [5:0]           power_shift0 [0:5];

    wire [31:0] feed_label = label_store[{hold_j[0], feed_lane} - {2'd0, hold_j[0]}];

    always @(posedge clk) begin
        z_re <= hold_z[feed_lane*32 +: 16];
        z_im <= hold_z[feed_lane*32+16 +: 16];
        a_re <= hold_a[feed_lane*32 +: 16];
        a_im <= hold_a[feed_lane*32+16 +: 16];
        l_re <= feed_label[15:0];
        l_im <= feed_label[31:16];
        a_shift0 <= hold_info[16:11];
        cross_shift0[0] <= hold_info[10:6];
        power_shift0[0] <= hold_info[5:0];
        bin_info[0] <= {hold_info[SLOT_WIDTH-1 -: 12], feed_lane, feed_bin == 2'd0, feed_last};
    end

    always @(posedge clk) begin : bin_shift
        integer stage;
        for (stage = 1; stage < 11; stage = stage + 1)
            bin_info[stage] <= bin_info[stage-1];
        for (stage = 1; stage < 6; stage = stage + 1) begin
            cross_shift0[stage] <= cross_shift0[stage-1];
            power_shift0[stage] <= power_shift0[stage-1];
        end
    end

    // conj(G_d) Z and |Z|^2, each a sum of two products in one tree
    wire [31:0] cross_re;
    wire [31:0] cross_im;
    wire [31:0] power;

    trk_update_mul #(.PAIR(1), .NEGATE(1), .LATENCY(4)) multiply_re (
        .clk(clk), .a(l_re), .b(z_re), .c(l_im), .d(z_im), .product(cross_re));
    trk_update_mul #(.PAIR(1), .LATENCY(4)) multiply_im (
        .clk(clk), .a(l_re), .b(z_im), .c(l_im), .d(z_re), .product(cross_im));
    trk_update_mul #(.PAIR(1), .LATENCY(4)) square (
        .clk(clk), .a(z_re), .b(z_re), .c(z_im), .d(z_im), .product(power));

    // old A to the new exponent, in two steps
    reg signed [15:0] a_step_re;
    reg signed [15:0] a_step_im;
    reg               a_round1;
    reg signed [15:0] a_aligned_re [2:10];
    reg signed [15:0] a_aligned_im [2:10];

    wire [5:0] a_left = 6'd0 - a_shift0;
    wire [5:0] a_right = a_shift0 - 6'd1;

    always @(posedge clk) begin
        if (a_shift0[5] || a_shift0 == 6'd0) begin
            a_step_re <= a_re <<< a_left[4:0];
            a_step_im <= a_im <<< a_left[4:0];
            a_round1 <= 1'b0;
        end else begin
            a_step_re <= a_re >>> a_right[3:0];
            a_step_im <= a_im >>> a_right[3:0];
            a_round1 <= 1'b1;
        end
    end

    wire signed [16:0] a_step_re_inc = {a_step_re[15], a_step_re} + 17'sd1;
    wire signed [16:0] a_step_im_inc = {a_step_im[15], a_step_im} + 17'sd1;

    always @(posedge clk) begin : a_align
        integer stage;
        if (init_mode) begin
            a_aligned_re[2] <= 16'd0;
            a_aligned_im[2] <= 16'd0;
        end else begin
            a_aligned_re[2] <= a_round1 ? a_step_re_inc[16:1] : a_step_re;
            a_aligned_im[2] <= a_round1 ? a_step_im_inc[16:1] : a_step_im;
        end
        for (stage = 3; stage < 11; stage = stage + 1) begin
            a_aligned_re[stage] <= a_aligned_re[stage-1];
            a_aligned_im[stage] <= a_aligned_im[stage-1];
        end
    end

    // stage 5: shift right by (15 + z - 1) and by (power_shift - 1)
    reg signed [16:0] cross_step_re;
    reg signed [16:0] cross_step_im;
    reg [31:0]        power_step;

    wire [4:0] cross_right = cross_shift0[4];
    wire signed [31:0] cross_shifted_re = $signed(cross_re) >>> cross_right;
    wire signed [31:0] cross_shifted_im = $signed(cross_im) >>> cross_right;
    wire [5:0] power_right = power_shift0[4] - 6'd1;

    always @(posedge clk) begin
        cross_step_re <= cross_shifted_re[16:0];
        cross_step_im <= cross_shifted_im[16:0];
        if (power_shift0[4] == 6'd0)
            power_step <= power;
        else
            power_step <= power >> power_right;
    end

    // stage 6: round
    reg signed [15:0] cross_rounded_re;
    reg signed [15:0] cross_rounded_im;
    reg [31:0]        power_term;
    reg               power_round;

    wire signed [17:0] cross_step_re_inc = {cross_step_re[16], cross_step_re} + 18'sd1;
    wire signed [17:0] cross_step_im_inc = {cross_step_im[16], cross_step_im} + 18'sd1;

    always @(posedge clk) begin : cross_round
        integer stage;
        cross_rounded_re <= cross_step_re_inc[16:1];
        cross_rounded_im <= cross_step_im_inc[16:1];
        if (power_shift0[5] == 6'd0) begin
            power_term <= power_step;
            power_round <= 1'b0;
        end else begin
            power_term <= {1'b0, power_step[31:1]};
            power_round <= power_step[0];
        end
    end

    // stage 7: difference to blend, and the power sum over channels
    reg signed [16:0] delta_re;
    reg signed [16:0] delta_im;

    always @(posedge clk) begin
        delta_re <= {cross_rounded_re[15], cross_rounded_re} - {a_aligned_re[6][15], a_aligned_re[6]};
        delta_im <= {cross_rounded_im[15], cross_rounded_im} - {a_aligned_im[6][15], a_aligned_im[6]};
    end

    wire signed [34:0] blend_re;
    wire signed [34:0] blend_im;

    trk_update_mul #(.A_WIDTH(17), .B_WIDTH(18)) multiply_blend_re (
        .clk(clk), .a(delta_re), .b(blend_weight), .c(17'd0), .d(18'd0), .product(blend_re));
    trk_update_mul #(.A_WIDTH(17), .B_WIDTH(18)) multiply_blend_im (
        .clk(clk), .a(delta_im), .b(blend_weight), .c(17'd0), .d(18'd0), .product(blend_im));

    // final: new A into the write word
    wire [BIN_WIDTH-1:0] final_info = bin_info[10];
    wire [3:0]  final_chan = final_info[BIN_WIDTH-1 -: 4];
    wire [7:0]  final_addr = final_info[BIN_WIDTH-5 -: 8];
    wire [1:0]  final_lane = final_info[3:2];
    wire        final_first = final_info[1];
    wire        final_last = final_info[0];

    // Numerator dither, stepped as a bin leaves stage 9 so that the add at stage 10
    // sees a register. Only an init frame seeds it, a tracking frame carries on.
    reg [31:0] a_dither;

    always @(posedge clk) begin
        if (rst || (state == IDLE && start && init))
            a_dither <= NUMERATOR_SEED;
        else if (stage_valid[9] && !surveying)
            a_dither <= xorshift(a_dither);
    end

    // A'' + floor((eta (P' - A'') + r) / 2^16) as one add, with the dither r below A''
    wire signed [33:0] total_re = $signed({{2{a_aligned_re[10][15]}}, a_aligned_re[10], a_dither[15:0]}) + blend_re[33:0];
    wire signed [33:0] total_im = $signed({{2{a_aligned_im[10][15]}}, a_aligned_im[10], a_dither[31:16]}) + blend_im[33:0];
    wire [15:0] new_re = total_re[31:16];
    wire [15:0] new_im = total_im[31:16];

    // lanes 0 and 1 wait here, lane 2 is always the last bin of a slot
    reg [63:0] word_buffer;
    wire       final_wide = (final_info[6:4] == 3'd0);

    always @(posedge clk) begin
        if (stage_valid[10] && !final_last) begin
            if (final_lane[0]) begin
                word_buffer[63:32] <= {new_im, new_re};
            end else begin
                word_buffer[31:0] <= {new_im, new_re};
                if (final_first)
                    word_buffer[63:32] <= 32'd0;
            end
        end
    end

    wire word_done = stage_valid[10] && final_last && !surveying;

    // the OR of the new values is taken a cycle later, off the adder path
    always @(posedge clk) begin
        if (rst || abort)
            magnitude_valid <= 1'b0;
        else
            magnitude_valid <= stage_valid[10] && !surveying;
    end

    always @(posedge clk) begin
        magnitude_bits <= magnitude15(new_re) | magnitude15(new_im);
        magnitude_chan <= final_chan;
    end

    always @(posedge clk) begin
        if (word_done) begin
            pending_word <= {new_im, new_re, final_wide ? word_buffer[63:32] : 32'd0, word_buffer[31:0]};
            pending_chan <= final_chan;
            pending_addr <= final_addr;
        end
    end

    always @(posedge clk) begin
        if (rst || abort)
            pending_valid <= 1'b0;
        else if (word_done)
            pending_valid <= 1'b1;
        else if (write_now)
            pending_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (write_now)
            n_wdata <= {32'd0, pending_word};
    end

    // ------------------------------------------------------------------
    // Power sum per word, handed to the B engine after the last channel

    reg [35:0] power_sum [0:2];
    reg [35:0] handoff_sum [0:2];
    reg        handoff_valid;
    reg [4:0]  handoff_p;
    reg [2:0]  handoff_j;
    reg [1:0]  handoff_bin;
    reg        take_bin;

    wire [BIN_WIDTH-1:0] sum_info = bin_info[6];
    wire [3:0]  sum_chan = sum_info[BIN_WIDTH-1 -: 4];
    wire [1:0]  sum_lane = sum_info[3:2];
    // The running sum of a bin is picked a stage early. Two bins in a row
    // never share a lane, so the pick never misses a write in flight.
    wire [BIN_WIDTH-1:0] pick_info = bin_info[5];
    wire [3:0]  pick_chan = pick_info[BIN_WIDTH-1 -: 4];
    wire [1:0]  pick_lane = pick_info[3:2];
    reg  [35:0] sum_base;

    always @(posedge clk) begin
        sum_base <= (pick_chan == 4'd0) ? 36'd0 : power_sum[pick_lane];
    end

    // the rounding of the power term is the carry into the sum
    wire [35:0] sum_next = sum_base + {4'd0, power_term} + {35'd0, power_round};

    always @(posedge clk) begin
        if (stage_valid[6]) begin
            power_sum[sum_lane] <= sum_next;
            if (sum_chan == C - 1)
                handoff_sum[sum_lane] <= sum_next;
        end
    end

    wire handoff_load = stage_valid[6] && sum_chan == C - 1 && sum_info[0] && !surveying;

    // first pass: OR of every bin's sum, a cycle after the add
    reg        survey_valid;
    reg [35:0] survey_sum;

    always @(posedge clk) begin
        if (rst || abort)
            survey_valid <= 1'b0;
        else
            survey_valid <= stage_valid[6] && sum_chan == C - 1 && surveying;
        survey_sum <= sum_next;
    end

    always @(posedge clk) begin
        if (state == IDLE && start)
            largest_sum <= 36'd0;
        else if (survey_valid)
            largest_sum <= largest_sum | survey_sum;
    end

    wire handoff_wide = (handoff_j == 3'd0);
    wire handoff_end = handoff_wide ? (handoff_bin == 2'd2) : (handoff_bin == 2'd1);

    always @(posedge clk) begin
        if (handoff_load) begin
            handoff_p <= sum_info[BIN_WIDTH-5 -: 5];
            handoff_j <= sum_info[BIN_WIDTH-10 -: 3];
        end
    end

    always @(posedge clk) begin
        if (rst || abort) begin
            handoff_valid <= 1'b0;
            handoff_bin <= 2'd0;
        end else if (handoff_load) begin
            handoff_valid <= 1'b1;
            handoff_bin <= 2'd0;
        end else if (take_bin) begin
            handoff_bin <= handoff_bin + 2'd1;
            if (handoff_end)
                handoff_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // B engine, one bin per six-cycle round. A bin at take cycle t reads its high
    // word at t and its low word at t + 1. It reads the high word again at t + 9
    // and writes it at t + 11, and the low word at t + 14 and t + 16. Rounds start
    // only on phase 1, so the six accesses of three bins in flight never meet.
    // We read each word a second time just before writing it so that no full word
    // has to wait in registers through the pipeline.

    localparam LOW_BASE = 8'd68;

    reg [2:0]  phase;
    reg [15:0] b_valid;

    always @(posedge clk) begin
        if (rst || abort || state == IDLE)
            phase <= 3'd0;
        else
            phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
    end

    always @(*) begin
        take_bin = (phase == 3'd1) && handoff_valid;
    end

    always @(posedge clk) begin
        if (rst || abort)
            b_valid <= 16'd0;
        else
            b_valid <= {b_valid[14:0], take_bin};
    end

    // bin position: v, p
    reg [9:0]  d_info [0:15];
    reg [35:0] sum_value;
    reg [24:0] sum_step;
    reg        sum_over;
    reg [23:0] sum_aligned [3:6];
    reg [15:0] b_high;
    reg [23:0] b_stored;
    reg [23:0] b_step;
    reg        b_round;
    reg [23:0] b_aligned [6:10];
    reg signed [24:0] b_delta_value;
    reg [23:0] b_new;

    wire [1:0] take_lane = handoff_wide ? handoff_bin : {handoff_bin[0], 1'b0};
    wire [4:0] take_v = bitrev5({handoff_j, take_lane});

    always @(posedge clk) begin : d_shift
        integer stage;
        d_info[0] <= {take_v, handoff_p};
        sum_value <= handoff_sum[take_lane];
        for (stage = 1; stage < 16; stage = stage + 1)
            d_info[stage] <= d_info[stage-1];
    end

    // Sum to e_b' - 8, saturated at the 24-bit limit. S enters 24 bits up, so the one
    // right shifter also does the left shifts, and it stops a bit short for the rounding.
    wire [59:0] sum_shifted = {sum_value, 24'd0} >> sum_shift;
    wire [25:0] sum_step_inc = {1'b0, sum_step} + 26'd1;

    always @(posedge clk) begin : sum_align
        integer stage;
        sum_step <= sum_shifted[24:0];
        sum_over <= |sum_shifted[59:25];
        if (sum_over || sum_step_inc[25])
            sum_aligned[3] <= 24'hFFFFFF;
        else
            sum_aligned[3] <= sum_step_inc[24:1];
        for (stage = 4; stage < 7; stage = stage + 1)
            sum_aligned[stage] <= sum_aligned[stage-1];
    end

    // old B to e_b', high part from the first read, low part from the second
    wire [2:0]  high_lane = d_info[1][2:0];
    wire [3:0]  low_lane = d_info[2][3:0];
    wire [5:0]  b_left = 6'd0 - b_shift;
    wire [5:0]  b_right = b_shift - 6'd1;
    wire [24:0] b_step_inc = {1'b0, b_step} + 25'd1;

    always @(posedge clk) begin : b_align
        integer stage;
        b_high <= d_rdata[high_lane*16 +: 16];
        b_stored <= {b_high, d_rdata[low_lane*8 +: 8]};
        if (b_shift[5] || b_shift == 6'd0) begin
            b_step <= b_stored << b_left[4:0];
            b_round <= 1'b0;
        end else begin
            b_step <= b_stored >> b_right[4:0];
            b_round <= 1'b1;
        end
        if (init_mode)
            b_aligned[6] <= 24'd0;
        else
            b_aligned[6] <= b_round ? b_step_inc[24:1] : b_step;
        for (stage = 7; stage < 11; stage = stage + 1)
            b_aligned[stage] <= b_aligned[stage-1];
        b_delta_value <= {1'b0, sum_aligned[6]} - {1'b0, b_aligned[6]};
    end

    wire signed [42:0] b_blend;

    trk_update_mul #(.A_WIDTH(25), .B_WIDTH(18)) multiply_blend_b (
        .clk(clk), .a(b_delta_value), .b(blend_weight), .c(25'd0), .d(18'd0), .product(b_blend));

    // denominator dither, stepped a cycle ahead of its bin's add
    reg [31:0] b_dither;

    always @(posedge clk) begin
        if (rst || (state == IDLE && start && init))
            b_dither <= DENOMINATOR_SEED;
        else if (b_valid[8])
            b_dither <= xorshift(b_dither);
    end

    wire signed [41:0] b_total = $signed({2'b00, b_aligned[10], b_dither[15:0]}) + b_blend[41:0];

    // held for the low write five cycles later
    always @(posedge clk) begin
        if (b_valid[9])
            b_new <= b_total[39:16];
    end

    // D port
    wire [4:0]   high_v = d_info[10][9:5];
    wire [4:0]   high_p = d_info[10][4:0];
    wire [4:0]   low_v = d_info[15][9:5];
    wire [4:0]   low_p = d_info[15][4:0];
    wire         read_high_again = b_valid[8];
    wire         write_high = b_valid[10];
    wire         read_low_again = b_valid[13];
    wire         write_low = b_valid[15];

    // In an init frame the first bin of each word writes the other lanes as 0
    wire         high_first = init_mode && high_p[2:0] == 3'd0;
    wire         low_first = init_mode && low_p[3:0] == 4'd0;
    wire [127:0] high_base = high_first ? 128'd0 : d_rdata;
    wire [127:0] low_base = low_first ? 128'd0 : d_rdata;

    always @(posedge clk) begin
        if (rst || abort) begin
            d_ce <= 1'b0;
            d_we <= 1'b0;
        end else if (take_bin || b_valid[0]) begin
            d_ce <= !init_mode;
            d_we <= 1'b0;
        end else if (read_high_again) begin
            d_ce <= !(init_mode && d_info[8][2:0] == 3'd0);
            d_we <= 1'b0;
        end else if (read_low_again) begin
            d_ce <= !(init_mode && d_info[13][3:0] == 4'd0);
            d_we <= 1'b0;
        end else if (write_high || write_low) begin
            d_ce <= 1'b1;
            d_we <= 1'b1;
        end else begin
            d_ce <= 1'b0;
            d_we <= 1'b0;
        end
    end

    always @(posedge clk) begin : d_request
        integer lane_index;
        if (take_bin)
            d_addr <= {1'b0, take_v, handoff_p[4:3]};
        else if (b_valid[0])
            d_addr <= LOW_BASE + {2'd0, d_info[0][9:5], d_info[0][4]};
        else if (read_high_again)
            d_addr <= {1'b0, d_info[8][9:5], d_info[8][4:3]};
        else if (write_high)
            d_addr <= {1'b0, high_v, high_p[4:3]};
        else if (read_low_again)
            d_addr <= LOW_BASE + {2'd0, d_info[13][9:5], d_info[13][4]};
        else if (write_low)
            d_addr <= LOW_BASE + {2'd0, low_v, low_p[4]};

        if (write_high) begin
            for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1)
                d_wdata[lane_index*16 +: 16] <= (lane_index == high_p[2:0]) ? b_new[23:8] : high_base[lane_index*16 +: 16];
        end else if (write_low) begin
            for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1)
                d_wdata[lane_index*8 +: 8] <= (lane_index == low_p[3:0]) ? b_new[7:0] : low_base[lane_index*8 +: 8];
        end
    end

    always @(posedge clk) begin
        if (settle_last)
            or_b <= 16'd0;
        else if (write_high)
            or_b <= or_b | b_new[23:8];
    end

    assign survey_pending = (|slot_valid) || feed_active || (|stage_valid) || survey_valid;
    assign any_pending = (|slot_valid) || feed_active || (|stage_valid) || pending_valid || magnitude_valid
                         || handoff_valid || (|b_valid);

endmodule

`default_nettype wire
