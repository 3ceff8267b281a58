`default_nettype none

// Correlation response R = sum over channels of conj(A) Z / (B + lambda).
// We take one channel-bin per cycle, align each product to the largest channel
// exponent, and divide through a reciprocal from trk_recip port A. Every column
// is run twice: the first pass finds its exponent e_r[v] from the largest bin,
// the second recomputes each bin and writes it as 16-bit complex into D.
module trk_corr #(
  parameter NUM_CHANNELS = 8
) (
  input  wire                      clk,
  input  wire                      rst,
  input  wire                      start,
  input  wire                      abort,
  output reg                       busy,
  output reg                       done,
  input  wire [NUM_CHANNELS*8-1:0] e_a,
  input  wire [NUM_CHANNELS*8-1:0] e_z,
  input  wire [7:0]                e_b,
  input  wire [23:0]               lambda,
  output reg  [NUM_CHANNELS-1:0]   f_ce,
  output reg  [NUM_CHANNELS-1:0]   n_ce,
  output reg  [7:0]                addr,
  output reg  [3:0]                rd_chan,
  output reg  [1:0]                rd_lane,
  input  wire [31:0]               f_bin,
  input  wire [31:0]               n_bin,
  output reg                       d_ce,
  output reg                       d_we,
  output reg  [7:0]                d_addr,
  output reg  [127:0]              d_wdata,
  input  wire [127:0]              d_rdata,
  output reg                       recip_valid,
  output reg  [15:0]               recip_mant,
  input  wire                      recip_out_valid,
  input  wire [16:0]               recip_out,
  output wire [17*8-1:0]           e_r
);

  localparam C = NUM_CHANNELS;
  localparam [3:0] LAST_CHANNEL = C - 1;
  localparam [3:0] DEN_CHANNEL = C - 3;

  // leading zeros, the field padded below with a single one
  function [6:0] leading_zeros;
    input [63:0] value;
    integer bit_index;
    begin
      leading_zeros = 7'd64;
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        if (value[bit_index]) begin
          leading_zeros = 63 - bit_index;
        end
      end
    end
  endfunction

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] SETUP = 2'd1;
  localparam [1:0] RUN = 2'd2;
  localparam [1:0] DRAIN = 2'd3;

  reg [1:0] state;
  reg [3:0] setup_count;

  // run constants
  reg        [7:0]  e_b_copy;
  reg        [23:0] lambda_copy;
  reg signed [8:0]  exp_sum [0:C-1];
  reg signed [8:0]  exp_max;
  reg        [5:0]  term_shift [0:C-1];
  reg signed [9:0]  exp_base;
  reg signed [7:0]  den_exp;
  reg        [5:0]  b_shift;
  reg        [5:0]  lambda_shift;
  reg        [31:0] lambda_aligned;

  // issue counters
  reg       issuing;
  reg [3:0] chan;
  reg [4:0] row;
  reg [4:0] column;
  reg       second;
  wire [4:0] column_rev;
  wire       bin_end;
  wire       segment_end;

  assign column_rev = {column[0], column[1], column[2], column[3], column[4]};
  assign bin_end = chan == LAST_CHANNEL;
  assign segment_end = bin_end && row == 5'd31;

  // control
  wire pack_last;
  reg  final_pending;

  always @(posedge clk) begin
    if (rst || abort) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      issuing <= 1'b0;
      setup_count <= 4'd0;
      final_pending <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            busy <= 1'b1;
            setup_count <= 4'd0;
          end
        end
        SETUP: begin
          setup_count <= setup_count + 4'd1;
          if (setup_count == LAST_CHANNEL + 4'd3) begin
            state <= RUN;
            issuing <= 1'b1;
          end
        end
        RUN: begin
          if (segment_end && second && column == 5'd16) begin
            state <= DRAIN;
            issuing <= 1'b0;
          end
        end
        DRAIN: begin
          if (pack_last) begin
            final_pending <= 1'b1;
          end
          if (final_pending && d_ce && d_we) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            final_pending <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // setup: copies, exponent sums, largest sum, shifts
  integer index;

  always @(posedge clk) begin
    if (state == IDLE && start) begin
      e_b_copy <= e_b;
      lambda_copy <= lambda;
      for (index = 0; index < C; index = index + 1) begin
        exp_sum[index] <= {e_a[index*8+7], e_a[index*8 +: 8]} + {e_z[index*8+7], e_z[index*8 +: 8]};
      end
    end
  end

  always @(posedge clk) begin
    if (state == SETUP) begin
      if (setup_count == 4'd0 || (setup_count <= LAST_CHANNEL && exp_sum[setup_count] > exp_max)) begin
        exp_max <= exp_sum[setup_count];
      end
    end
  end

  always @(posedge clk) begin
    if (state == SETUP && setup_count == LAST_CHANNEL + 4'd1) begin
      for (index = 0; index < C; index = index + 1) begin
        if ({exp_max[8], exp_max} - {exp_sum[index][8], exp_sum[index]} > 10'd36) begin
          term_shift[index] <= 6'd36;
        end else begin
          term_shift[index] <= exp_max[5:0] - exp_sum[index][5:0];
        end
      end
      exp_base <= {exp_max[8], exp_max} - 10'sd11;
    end
  end

  // denominator constants, settled after three setup cycles
  wire signed [7:0] lambda_exp;
  wire signed [8:0] b_gap;
  wire signed [8:0] lambda_gap;

  assign lambda_exp = lambda_copy[23:16];
  assign b_gap = {den_exp[7], den_exp} - {e_b_copy[7], e_b_copy};
  assign lambda_gap = {den_exp[7], den_exp} - {lambda_exp[7], lambda_exp};

  always @(posedge clk) begin
    if (state == SETUP) begin
      den_exp <= $signed(e_b_copy) > lambda_exp ? e_b_copy : lambda_exp;
      b_shift <= b_gap > 9'sd32 ? 6'd32 : b_gap[5:0];
      lambda_shift <= lambda_gap > 9'sd32 ? 6'd32 : lambda_gap[5:0];
      lambda_aligned <= {lambda_copy[15:0], 16'd0} >> lambda_shift;
    end
  end

  // segment order P1(0) P1(1) P2(0) P1(2) P2(1) ... P1(16) P2(15) P2(16)
  always @(posedge clk) begin
    if (state != RUN) begin
      chan <= 4'd0;
      row <= 5'd0;
      column <= 5'd0;
      second <= 1'b0;
    end else begin
      chan <= bin_end ? 4'd0 : chan + 4'd1;
      if (bin_end) begin
        row <= row + 5'd1;
      end
      if (segment_end) begin
        if (!second && column == 5'd0) begin
          column <= 5'd1;
        end else if (!second) begin
          second <= 1'b1;
          column <= column - 5'd1;
        end else if (column == 5'd15) begin
          column <= 5'd16;
        end else begin
          second <= 1'b0;
          column <= column + 5'd2;
        end
      end
    end
  end

  // F and N reads
  integer lane;

  always @(posedge clk) begin
    if (rst || abort) begin
      f_ce <= {C{1'b0}};
      n_ce <= {C{1'b0}};
    end else begin
      for (lane = 0; lane < C; lane = lane + 1) begin
        f_ce[lane] <= issuing && chan == lane;
        n_ce[lane] <= issuing && chan == lane;
      end
    end
  end

  always @(posedge clk) begin
    addr <= {row, column_rev[4:2]};
    rd_chan <= chan;
    rd_lane <= column_rev[1:0];
  end

  // channel tags: first, last, channel, row, column, pass
  localparam TAG = 17;

  wire [TAG-1:0]   issue_tag;
  reg  [9*TAG-1:0] tags;
  reg  [9:1]       tag_valid;

  assign issue_tag = {second, column, row, chan, chan == LAST_CHANNEL, chan == 4'd0};

  always @(posedge clk) begin
    if (rst || abort) begin
      tag_valid <= 9'd0;
    end else begin
      tag_valid <= {tag_valid[8:1], issuing};
    end
  end

  always @(posedge clk) begin
    tags <= {tags[8*TAG-1:0], issue_tag};
  end

  wire [3:0] tag6_chan;
  wire       tag8_first;
  wire       tag9_last;
  wire [4:0] tag9_row;
  wire [4:0] tag9_column;
  wire       tag9_second;

  assign tag6_chan = tags[5*TAG+5:5*TAG+2];
  assign tag8_first = tags[7*TAG];
  assign tag9_last = tags[8*TAG+1];
  assign tag9_row = tags[8*TAG+10:8*TAG+6];
  assign tag9_column = tags[8*TAG+15:8*TAG+11];
  assign tag9_second = tags[8*TAG+16];

  // products: conj(A) Z, with A from N and Z from F, sliced by 4 bits of Z
  wire signed [15:0] a_re;
  wire signed [15:0] a_im;
  wire signed [15:0] z_re;
  wire signed [15:0] z_im;

  assign a_re = n_bin[15:0];
  assign a_im = n_bin[31:16];
  assign z_re = f_bin[15:0];
  assign z_im = f_bin[31:16];

  reg signed [19:0] slice_rr [0:3];
  reg signed [19:0] slice_ii [0:3];
  reg signed [19:0] slice_ri [0:3];
  reg signed [19:0] slice_ir [0:3];

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
      wire signed [4:0] zr_part;
      wire signed [4:0] zi_part;

      if (slice == 3) begin : g_top
        assign zr_part = {z_re[15], z_re[15:12]};
        assign zi_part = {z_im[15], z_im[15:12]};
      end else begin : g_low
        assign zr_part = {1'b0, z_re[slice*4+3:slice*4]};
        assign zi_part = {1'b0, z_im[slice*4+3:slice*4]};
      end

      always @(posedge clk) begin
        slice_rr[slice] <= a_re * zr_part;
        slice_ii[slice] <= a_im * zi_part;
        slice_ri[slice] <= a_re * zi_part;
        slice_ir[slice] <= a_im * zr_part;
      end
    end
  endgenerate

  function signed [23:0] pair_sum;
    input signed [19:0] low;
    input signed [19:0] high;
    begin
      pair_sum = {{4{low[19]}}, low} + {high, 4'd0};
    end
  endfunction

  reg signed [23:0] pair_rr [0:1];
  reg signed [23:0] pair_ii [0:1];
  reg signed [23:0] pair_ri [0:1];
  reg signed [23:0] pair_ir [0:1];

  always @(posedge clk) begin
    for (index = 0; index < 2; index = index + 1) begin
      pair_rr[index] <= pair_sum(slice_rr[2*index], slice_rr[2*index+1]);
      pair_ii[index] <= pair_sum(slice_ii[2*index], slice_ii[2*index+1]);
      pair_ri[index] <= pair_sum(slice_ri[2*index], slice_ri[2*index+1]);
      pair_ir[index] <= pair_sum(slice_ir[2*index], slice_ir[2*index+1]);
    end
  end

  reg signed [31:0] product_rr;
  reg signed [31:0] product_ii;
  reg signed [31:0] product_ri;
  reg signed [31:0] product_ir;

  always @(posedge clk) begin
    product_rr <= {{8{pair_rr[0][23]}}, pair_rr[0]} + {pair_rr[1], 8'd0};
    product_ii <= {{8{pair_ii[0][23]}}, pair_ii[0]} + {pair_ii[1], 8'd0};
    product_ri <= {{8{pair_ri[0][23]}}, pair_ri[0]} + {pair_ri[1], 8'd0};
    product_ir <= {{8{pair_ir[0][23]}}, pair_ir[0]} + {pair_ir[1], 8'd0};
  end

  // cross terms and their alignment shift
  reg signed [32:0] term_re;
  reg signed [32:0] term_im;
  reg        [5:0]  term_align;

  always @(posedge clk) begin
    term_re <= {product_rr[31], product_rr} + {product_ii[31], product_ii};
    term_im <= {product_ri[31], product_ri} - {product_ir[31], product_ir};
    term_align <= term_shift[tag6_chan];
  end

  // align with round half up: shift to one extra bit, which the accumulator
  // adds back as a carry in
  reg signed [33:0] half_re;
  reg signed [33:0] half_im;

  always @(posedge clk) begin
    half_re <= $signed({term_re, 1'b0}) >>> term_align;
    half_im <= $signed({term_im, 1'b0}) >>> term_align;
  end

  // accumulate over channels, |P| < 10 * 2^31 fits 36 bits
  wire [35:0] acc_base_re;
  wire [35:0] acc_base_im;
  wire [36:0] acc_sum_re;
  wire [36:0] acc_sum_im;
  reg signed [35:0] acc_re;
  reg signed [35:0] acc_im;

  assign acc_base_re = tag8_first ? 36'd0 : acc_re;
  assign acc_base_im = tag8_first ? 36'd0 : acc_im;
  assign acc_sum_re = {acc_base_re, 1'b1} + {{3{half_re[33]}}, half_re};
  assign acc_sum_im = {acc_base_im, 1'b1} + {{3{half_im[33]}}, half_im};

  always @(posedge clk) begin
    acc_re <= acc_sum_re[36:1];
    acc_im <= acc_sum_im[36:1];
  end

  // bin tags: row, column, pass
  reg [16:10] bin_valid;
  reg [10:0]  bin_tag [10:16];

  always @(posedge clk) begin
    if (rst || abort) begin
      bin_valid <= 7'd0;
    end else begin
      bin_valid <= {bin_valid[15:10], tag_valid[9] && tag9_last};
    end
  end

  always @(posedge clk) begin
    bin_tag[10] <= {tag9_second, tag9_column, tag9_row};
    for (index = 11; index <= 16; index = index + 1) begin
      bin_tag[index] <= bin_tag[index - 1];
    end
  end

  // normalize P: shared count of redundant sign bits
  wire [34:0] sign_free_re;
  wire [34:0] sign_free_im;
  reg  signed [35:0] p_re;
  reg  signed [35:0] p_im;
  reg  [5:0]  p_norm;

  assign sign_free_re = acc_re[34:0] ^ {35{acc_re[35]}};
  assign sign_free_im = acc_im[34:0] ^ {35{acc_im[35]}};

  always @(posedge clk) begin
    p_re <= acc_re;
    p_im <= acc_im;
    p_norm <= leading_zeros({sign_free_re | sign_free_im, 1'b1, 28'd0});
  end

  wire [35:0] shifted_re;
  wire [35:0] shifted_im;
  reg  signed [15:0] pm_re;
  reg  signed [15:0] pm_im;
  reg  [5:0]  pm_norm;

  assign shifted_re = p_re << p_norm;
  assign shifted_im = p_im << p_norm;

  always @(posedge clk) begin
    pm_re <= shifted_re[35:20];
    pm_im <= shifted_im[35:20];
    pm_norm <= p_norm;
  end

  // denominator: read B, add lambda, normalize, send to the reciprocal
  wire read_b;
  reg  [4:0] den_row [0:1];
  reg  [1:0] den_valid;

  // B is read with channel C - 3, so its reciprocal meets the normalized P
  // of the same bin whatever C is.
  assign read_b = issuing && chan == DEN_CHANNEL;

  always @(posedge clk) begin
    if (rst || abort) begin
      den_valid <= 2'd0;
    end else begin
      den_valid <= {den_valid[0], read_b};
    end
  end

  always @(posedge clk) begin
    den_row[0] <= row;
    den_row[1] <= den_row[0];
  end

  reg [15:0] b_value;
  reg [31:0] b_aligned;
  reg [32:0] den_total;
  reg [32:0] den_field;
  reg [5:0]  den_zeros;
  reg        den_zero;

  always @(posedge clk) begin
    b_value <= d_rdata[den_row[1][2:0]*16 +: 16];
    b_aligned <= {b_value, 16'd0} >> b_shift;
    den_total <= {1'b0, b_aligned} + {1'b0, lambda_aligned};
    den_field <= den_total;
    den_zeros <= leading_zeros({den_total, 1'b1, 30'd0});
    den_zero <= den_total == 33'd0;
  end

  wire [32:0] den_normal;
  wire signed [8:0] den_scale;

  assign den_normal = den_field << den_zeros;
  assign den_scale = {den_exp[7], den_exp} + 9'sd1 - {3'd0, den_zeros};

  reg [5:2] den_stage;

  always @(posedge clk) begin
    if (rst || abort) begin
      den_stage <= 4'd0;
      recip_valid <= 1'b0;
    end else begin
      den_stage <= {den_stage[4:2], den_valid[1]};
      recip_valid <= den_stage[5];
    end
  end

  always @(posedge clk) begin
    recip_mant <= den_normal[32:17];
  end

  // The reciprocal arrives six cycles after recip_valid, in step with pm, so the
  // exponent and the zero flag wait seven cycles here.
  reg signed [8:0] scale_delay [0:6];
  reg        [6:0] zero_delay;

  always @(posedge clk) begin
    scale_delay[0] <= den_scale;
    zero_delay <= {zero_delay[5:0], den_zero};
    for (index = 1; index < 7; index = index + 1) begin
      scale_delay[index] <= scale_delay[index - 1];
    end
  end

  // R = pm / (B + lambda), pm sliced by 4 bits, and the bin exponent
  wire [16:0] rinv;
  reg signed [21:0] quotient_re [0:3];
  reg signed [21:0] quotient_im [0:3];
  reg signed [10:0] e_bin_early;

  assign rinv = zero_delay[6] || !recip_out_valid ? 17'd0 : recip_out;

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_quotient
      wire signed [4:0] re_part;
      wire signed [4:0] im_part;

      if (slice == 3) begin : g_top
        assign re_part = {pm_re[15], pm_re[15:12]};
        assign im_part = {pm_im[15], pm_im[15:12]};
      end else begin : g_low
        assign re_part = {1'b0, pm_re[slice*4+3:slice*4]};
        assign im_part = {1'b0, pm_im[slice*4+3:slice*4]};
      end

      always @(posedge clk) begin
        quotient_re[slice] <= re_part * $signed({1'b0, rinv});
        quotient_im[slice] <= im_part * $signed({1'b0, rinv});
      end
    end
  endgenerate

  always @(posedge clk) begin
    e_bin_early <= {exp_base[9], exp_base} - {{2{scale_delay[6][8]}}, scale_delay[6]} - {5'd0, pm_norm};
  end

  function signed [31:0] quotient_sum;
    input signed [21:0] part0;
    input signed [21:0] part1;
    input signed [21:0] part2;
    input signed [21:0] part3;
    begin
      quotient_sum = {{10{part0[21]}}, part0}
                   + {{6{part1[21]}}, part1, 4'd0}
                   + {{2{part2[21]}}, part2, 8'd0}
                   + {part3[19:0], 12'd0};
    end
  endfunction

  reg signed [31:0] r_re;
  reg signed [31:0] r_im;
  reg signed [10:0] e_bin;
  reg        [7:0]  column_exp;
  reg        [7:0]  e_r_reg [0:16];

  always @(posedge clk) begin
    r_re <= quotient_sum(quotient_re[0], quotient_re[1], quotient_re[2], quotient_re[3]);
    r_im <= quotient_sum(quotient_im[0], quotient_im[1], quotient_im[2], quotient_im[3]);
    e_bin <= e_bin_early;
    column_exp <= e_r_reg[bin_tag[12][9:5]];
  end

  // first pass: top bit of each bin, largest per column
  wire [31:0] r_magnitude;
  reg  [5:0]  r_zeros;
  reg  signed [10:0] e_bin_top;
  reg  signed [10:0] column_max;

  assign r_magnitude = (r_re ^ {32{r_re[31]}}) | (r_im ^ {32{r_im[31]}});

  always @(posedge clk) begin
    r_zeros <= leading_zeros({r_magnitude, 1'b1, 31'd0});
    e_bin_top <= e_bin + 11'sd32;
  end

  wire signed [10:0] bin_top;
  wire               column_first;
  wire               column_last;

  assign bin_top = e_bin_top - {5'd0, r_zeros};
  assign column_first = bin_tag[14][4:0] == 5'd0;
  assign column_last = bin_tag[15][4:0] == 5'd31;

  always @(posedge clk) begin
    if (bin_valid[14] && !bin_tag[14][10]) begin
      if (column_first || bin_top > column_max) begin
        column_max <= bin_top;
      end
    end
  end

  wire signed [10:0] column_top;

  assign column_top = column_max - 11'sd15;

  always @(posedge clk) begin
    if (bin_valid[15] && !bin_tag[15][10] && column_last) begin
      if (column_top > 11'sd127) begin
        e_r_reg[bin_tag[15][9:5]] <= 8'd127;
      end else if (column_top < -11'sd128) begin
        e_r_reg[bin_tag[15][9:5]] <= 8'h80;
      end else begin
        e_r_reg[bin_tag[15][9:5]] <= column_top[7:0];
      end
    end
  end

  genvar column_index;
  generate
    for (column_index = 0; column_index < 17; column_index = column_index + 1) begin : g_e_r
      assign e_r[column_index*8 +: 8] = e_r_reg[column_index];
    end
  endgenerate

  // second pass: scale to the column exponent, shift clamped to 0..33
  wire signed [11:0] out_gap;
  reg         [5:0]  out_shift;
  reg  signed [31:0] out_re;
  reg  signed [31:0] out_im;

  assign out_gap = {{4{column_exp[7]}}, column_exp} - {e_bin[10], e_bin};

  always @(posedge clk) begin
    if (out_gap < 12'sd0) begin
      out_shift <= 6'd0;
    end else if (out_gap > 12'sd33) begin
      out_shift <= 6'd33;
    end else begin
      out_shift <= out_gap[5:0];
    end
    out_re <= r_re;
    out_im <= r_im;
  end

  // round half up by adding half an output LSB before the shift
  wire [33:0] round_bit;
  reg  signed [33:0] biased_re;
  reg  signed [33:0] biased_im;
  reg         [5:0]  biased_shift;

  assign round_bit = ({33'd0, 1'b1} << out_shift) >> 1;

  always @(posedge clk) begin
    biased_re <= {{2{out_re[31]}}, out_re} + round_bit;
    biased_im <= {{2{out_im[31]}}, out_im} + round_bit;
    biased_shift <= out_shift;
  end

  reg signed [33:0] result_re;
  reg signed [33:0] result_im;

  always @(posedge clk) begin
    result_re <= biased_re >>> biased_shift;
    result_im <= biased_im >>> biased_shift;
  end

  // saturate and pack four lanes into a D word
  function [15:0] saturate16;
    input signed [33:0] value;
    begin
      if (value > 34'sd32767) begin
        saturate16 = 16'h7FFF;
      end else if (value < -34'sd32768) begin
        saturate16 = 16'h8000;
      end else begin
        saturate16 = value[15:0];
      end
    end
  endfunction

  wire       pack;
  wire [1:0] pack_lane;
  reg        write_pending;
  reg  [7:0] write_addr;

  assign pack = bin_valid[16] && bin_tag[16][10];
  assign pack_lane = bin_tag[16][1:0];
  assign pack_last = pack && bin_tag[16][9:0] == {5'd16, 5'd31};

  always @(posedge clk) begin
    if (pack) begin
      d_wdata[pack_lane*32 +: 32] <= {saturate16(result_im), saturate16(result_re)};
    end
  end

  // D port: B reads first, a finished word goes out in the next free cycle
  always @(posedge clk) begin
    if (rst || abort) begin
      d_ce <= 1'b0;
      d_we <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (read_b) begin
        d_ce <= 1'b1;
        d_we <= 1'b0;
      end else if (write_pending) begin
        d_ce <= 1'b1;
        d_we <= 1'b1;
        write_pending <= 1'b0;
      end else begin
        d_ce <= 1'b0;
        d_we <= 1'b0;
      end
      if (pack && pack_lane == 2'd3) begin
        write_pending <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (pack && pack_lane == 2'd3) begin
      write_addr <= 8'd120 + {bin_tag[16][9:5], bin_tag[16][4:2]};
    end
    if (read_b) begin
      d_addr <= {1'b0, column, row[4:3]};
    end else begin
      d_addr <= write_addr;
    end
  end

endmodule

`default_nettype wire
