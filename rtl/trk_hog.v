`default_nettype none

// HOG front end for the search window and the 33 scale patches. Every storage
// ring turns over once a cycle, so a beat is only processed in the cycle its
// slot comes round (every 16 cycles in the window, every 2 * ceil(C/2) in a
// patch). Cell sums gather in one ring, finished cell rows move to a hold ring,
// and the window features are made from the hold ring by a few shared
// multipliers over the following cell row. Patch cells leave one value a cycle.
module trk_hog #(
  parameter NUM_CHANNELS = 8
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        start,
  input  wire                        abort,
  output reg                         busy,
  output reg                         done,
  input  wire [63:0]                 pix_tdata,
  input  wire                        pix_tvalid,
  input  wire                        pix_tuser,
  input  wire                        pix_tlast,
  output reg                         pix_ready,
  output reg  [NUM_CHANNELS-1:0]     f_ce,
  output reg                         f_we,
  output reg  [7:0]                  f_addr,
  output wire [NUM_CHANNELS*128-1:0] f_wdata,
  output reg  [NUM_CHANNELS*16-1:0]  feat_or,
  output reg                         window_done,
  output reg                         cell_valid,
  output reg  [15:0]                 cell_data,
  output reg                         cell_last,
  output reg                         stream_error
);

  localparam C = NUM_CHANNELS;
  localparam PACE = (C + 1) / 2;
  localparam PERIOD = 2 * PACE;
  localparam ACC = 13;
  localparam PAIR = 2 * C * ACC;
  localparam GROUP = (C + 3) / 4;
  localparam LAPS = (C + GROUP - 1) / GROUP;
  localparam PATCH_ENTRY = 16 - PERIOD;
  localparam FIRST_TAP = PATCH_ENTRY + PACE - 1;
  localparam SECOND_TAP = PATCH_ENTRY + (2 * C - 1) % PERIOD;
  localparam [3:0] MID_SLOT = PACE;
  localparam [3:0] PATCH_LAST_SLOT = PERIOD - 1;
  localparam [1:0] LAST_LAP = LAPS - 1;
  localparam [4:0] PAIR_VALUES = 2 * C;

  genvar pixel;
  genvar half;
  genvar channel;
  genvar entry;
  genvar lane;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] WINDOW = 3'd1;
  localparam [2:0] WINDOW_FLUSH = 3'd2;
  localparam [2:0] WINDOW_WAIT = 3'd3;
  localparam [2:0] PATCH = 3'd4;
  localparam [2:0] PATCH_FLUSH = 3'd5;
  localparam [2:0] DRAIN = 3'd6;

  // Bins summed by each channel. Channel 9 at ten channels is the pixel sum.
  function [7:0] bin_mask;
    input integer channels;
    input integer index;
    begin
      if (channels == 6) begin
        case (index)
          0: bin_mask = 8'b1000_0001;
          1: bin_mask = 8'b0000_0010;
          2: bin_mask = 8'b0000_0100;
          3: bin_mask = 8'b0001_1000;
          4: bin_mask = 8'b0010_0000;
          default: bin_mask = 8'b0100_0000;
        endcase
      end else if (channels == 7) begin
        if (index == 0)
          bin_mask = 8'b1000_0001;
        else
          bin_mask = 8'b1 << index;
      end else if (index < 8) begin
        bin_mask = 8'b1 << index;
      end else if (index == 8) begin
        bin_mask = 8'hff;
      end else begin
        bin_mask = 8'h00;
      end
    end
  endfunction

  function [15:0] window_rom;
    input [4:0] index;
    begin
      case (index)
        5'd0: window_rom = 16'd158;
        5'd1: window_rom = 16'd1411;
        5'd2: window_rom = 16'd3869;
        5'd3: window_rom = 16'd7438;
        5'd4: window_rom = 16'd11980;
        5'd5: window_rom = 16'd17321;
        5'd6: window_rom = 16'd23256;
        5'd7: window_rom = 16'd29556;
        5'd8: window_rom = 16'd35979;
        5'd9: window_rom = 16'd42279;
        5'd10: window_rom = 16'd48214;
        5'd11: window_rom = 16'd53555;
        5'd12: window_rom = 16'd58097;
        5'd13: window_rom = 16'd61666;
        5'd14: window_rom = 16'd64124;
        5'd15: window_rom = 16'd65377;
        5'd16: window_rom = 16'd65377;
        5'd17: window_rom = 16'd64124;
        5'd18: window_rom = 16'd61666;
        5'd19: window_rom = 16'd58097;
        5'd20: window_rom = 16'd53555;
        5'd21: window_rom = 16'd48214;
        5'd22: window_rom = 16'd42279;
        5'd23: window_rom = 16'd35979;
        5'd24: window_rom = 16'd29556;
        5'd25: window_rom = 16'd23256;
        5'd26: window_rom = 16'd17321;
        5'd27: window_rom = 16'd11980;
        5'd28: window_rom = 16'd7438;
        5'd29: window_rom = 16'd3869;
        5'd30: window_rom = 16'd1411;
        default: window_rom = 16'd158;
      endcase
    end
  endfunction

  // input registers
  reg [63:0] in_data;
  reg        in_user;
  reg        in_last;
  reg        in_valid;

  always @(posedge clk) begin
    in_data <= pix_tdata;
    in_user <= pix_tuser;
    in_last <= pix_tlast;
  end

  always @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= pix_tvalid & pix_ready;
  end

  // frame control
  reg [2:0]  state;
  reg        patch_mode;
  reg [3:0]  slot;
  reg [10:0] window_beat;
  reg [5:0]  patch_beat;
  reg [10:0] issue_beat;
  reg [5:0]  patch_count;
  reg [3:0]  flush_beat;
  reg        pend_valid;
  reg [63:0] pend_data;

  wire in_window = state == WINDOW;
  wire in_patch = state == PATCH;
  wire take = in_valid & (in_window | in_patch);

  wire window_error = (in_user != (window_beat == 11'd0)) | (in_last != (window_beat == 11'd2047));
  wire patch_error = in_user | (in_last != (patch_beat[4:0] == 5'd31));
  wire error = take & (in_window ? window_error : patch_error);
  wire good = take & ~error;
  wire clear = rst | abort | error | (state == IDLE);

  // Beats are claimed one cycle ahead because pix_ready is a register. A beat
  // is only asked for when it would land exactly in its slot.
  wire [3:0]  slot_last = patch_mode ? PATCH_LAST_SLOT : 4'd15;
  wire [3:0]  slot_next = (slot == slot_last) ? 4'd0 : slot + 4'd1;
  wire [4:0]  slot_plus = {1'b0, slot} + 5'd2;
  wire [3:0]  patch_ahead = (slot_plus >= PERIOD) ? slot_plus[3:0] - PERIOD[3:0] : slot_plus[3:0];
  wire [11:0] window_claimed = {1'b0, window_beat} + {11'd0, in_valid} + {11'd0, pix_ready};
  wire [5:0]  patch_claimed = patch_beat + {5'd0, in_valid} + {5'd0, pix_ready};
  wire        window_open = ~window_claimed[11] & (window_claimed[3:0] == slot_plus[3:0]);
  wire        patch_open = ~patch_claimed[5] & (patch_ahead == (patch_claimed[0] ? MID_SLOT : 4'd0));

  // source beat and slot match
  wire [63:0] source = pend_valid ? pend_data : in_data;
  wire        pending = pend_valid | good;
  wire [3:0]  patch_target = issue_beat[0] ? MID_SLOT : 4'd0;

  reg       issue;
  reg       compute;
  reg [6:0] process_row;
  reg [3:0] process_beat;
  reg       row_bottom;
  reg       beat_left;
  reg       beat_right;
  reg       pair_end;

  always @(*) begin
    issue = 1'b0;
    process_row = 7'd127;
    process_beat = flush_beat;
    row_bottom = 1'b1;
    pair_end = 1'b0;
    case (state)
      WINDOW: begin
        issue = pending & (slot == issue_beat[3:0]);
        process_row = issue_beat[10:4] - 7'd1;
        process_beat = issue_beat[3:0];
        row_bottom = 1'b0;
      end
      WINDOW_FLUSH: begin
        issue = 1'b1;
      end
      PATCH: begin
        issue = pending & (slot == patch_target);
        process_row = {3'd0, issue_beat[4:1] - 4'd1};
        process_beat = {3'd0, issue_beat[0]};
        row_bottom = 1'b0;
      end
      PATCH_FLUSH: begin
        issue = slot == (flush_beat[0] ? MID_SLOT : 4'd0);
        process_row = 7'd15;
        process_beat = {3'd0, flush_beat[0]};
        pair_end = flush_beat[0];
      end
      default: begin
        issue = 1'b0;
      end
    endcase

    if (state == WINDOW)
      compute = issue & (issue_beat[10:4] != 7'd0);
    else if (state == PATCH)
      compute = issue & (issue_beat[4:1] != 4'd0);
    else
      compute = issue;

    if (patch_mode) begin
      beat_left = ~process_beat[0];
      beat_right = process_beat[0];
    end else begin
      beat_left = process_beat == 4'd0;
      beat_right = process_beat == 4'd15;
    end
  end

  wire row_top = process_row == 7'd0;

  reg  window_ended;
  wire pipe_busy;
  wire send_busy;

  always @(posedge clk) begin
    if (rst | abort) begin
      state <= IDLE;
      busy <= 1'b0;
      pix_ready <= 1'b0;
      done <= 1'b0;
      stream_error <= 1'b0;
      patch_mode <= 1'b0;
    end else begin
      done <= 1'b0;
      stream_error <= 1'b0;
      pix_ready <= 1'b0;
      case (state)
        IDLE: begin
          patch_mode <= 1'b0;
          if (start) begin
            state <= WINDOW;
            busy <= 1'b1;
            pix_ready <= 1'b1;
          end
        end

        WINDOW: begin
          pix_ready <= window_open;
          if (error) begin
            state <= IDLE;
            busy <= 1'b0;
            pix_ready <= 1'b0;
            stream_error <= 1'b1;
          end else if (issue & (issue_beat == 11'd2047)) begin
            state <= WINDOW_FLUSH;
          end
        end

        WINDOW_FLUSH: begin
          if (flush_beat == 4'd15)
            state <= WINDOW_WAIT;
        end

        WINDOW_WAIT: begin
          if (window_ended) begin
            state <= PATCH;
            patch_mode <= 1'b1;
          end
        end

        PATCH: begin
          pix_ready <= patch_open;
          if (error) begin
            state <= IDLE;
            busy <= 1'b0;
            pix_ready <= 1'b0;
            stream_error <= 1'b1;
          end else if (issue & (issue_beat[4:0] == 5'd31)) begin
            state <= PATCH_FLUSH;
            pix_ready <= 1'b0;
          end
        end

        PATCH_FLUSH: begin
          if (issue & flush_beat[0])
            state <= (patch_count == 6'd32) ? DRAIN : PATCH;
        end

        default: begin
          if (~pipe_busy & ~send_busy) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // beat counters and slot
  always @(posedge clk) begin
    if (rst | (state == IDLE)) begin
      slot <= 4'd15;
      window_beat <= 11'd0;
      patch_beat <= 6'd0;
      issue_beat <= 11'd0;
      patch_count <= 6'd0;
      flush_beat <= 4'd0;
    end else begin
      slot <= slot_next;

      if (good & in_window)
        window_beat <= window_beat + 11'd1;

      if (good & in_patch)
        patch_beat <= patch_beat + 6'd1;

      if (issue & (in_window | in_patch))
        issue_beat <= issue_beat + 11'd1;

      if (issue & ((state == WINDOW_FLUSH) | (state == PATCH_FLUSH)))
        flush_beat <= flush_beat + 4'd1;

      if ((state == WINDOW_WAIT) & window_ended) begin
        slot <= 4'd0;
        issue_beat <= 11'd0;
        flush_beat <= 4'd0;
      end

      if ((state == PATCH_FLUSH) & issue & flush_beat[0]) begin
        patch_count <= patch_count + 6'd1;
        patch_beat <= 6'd0;
        issue_beat <= 11'd0;
        flush_beat <= 4'd0;
      end
    end
  end

  // A beat that arrives off its slot waits here for one turn of the rings.
  always @(posedge clk) begin
    if (clear)
      pend_valid <= 1'b0;
    else
      pend_valid <= pending & ~issue;
  end

  always @(posedge clk) begin
    if (~pend_valid)
      pend_data <= in_data;
  end

  // Control travels with the data: patch, first and last row of a cell row,
  // cell row, beat, and the last pair of a patch.
  localparam CTL = 13;

  wire [CTL-1:0] ctl_issue = {patch_mode, process_row[1:0] == 2'd0, process_row[1:0] == 2'd3, process_row[6:2], process_beat, pair_end};

  // beat stage
  reg [63:0]    beat_data;
  reg           beat_valid;
  reg [CTL-1:0] beat_ctl;
  reg           beat_top;
  reg           beat_bottom;
  reg           beat_first;
  reg           beat_final;

  (* keep *) reg [1:0] line_write;

  always @(posedge clk) begin
    if (clear) begin
      beat_valid <= 1'b0;
      line_write <= 2'd0;
    end else begin
      beat_valid <= compute;
      line_write <= {2{issue}};
    end
  end

  always @(posedge clk) begin
    beat_data <= source;
    beat_ctl <= ctl_issue;
    beat_top <= row_top;
    beat_bottom <= row_bottom;
    beat_first <= beat_left;
    beat_final <= beat_right;
  end

  // Line buffers. Entry 0 takes the new beat or the recirculated head, so the
  // row above always sits at the head when a beat reaches its slot.
  reg [16*64-1:0] line_near;
  reg [16*64-1:0] line_far;

  // A patch uses the last PERIOD entries only, so the head is always entry
  // 15 and the mode select sits in front of entry 16 - PERIOD.
  (* keep *) reg [7:0] line_patch;

  always @(posedge clk) begin
    line_patch <= {8{patch_mode}};
  end

  wire [63:0] near_head = line_near[15*64 +: 64];
  wire [63:0] far_head = line_far[15*64 +: 64];
  wire [63:0] near_in = line_write[0] ? beat_data : near_head;
  wire [63:0] far_in = line_write[1] ? near_head : far_head;
  wire [7:0]  near_next = line_patch[0] ? line_near[(PATCH_ENTRY+PACE-1)*64 +: 8] : line_near[14*64 +: 8];
  wire [7:0]  far_last = line_patch[7] ? line_far[(PATCH_ENTRY+PACE-1)*64+56 +: 8] : line_far[56 +: 8];

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_line
      if (entry == 0) begin : g_first
        always @(posedge clk) begin
          line_near[63:0] <= near_in;
          line_far[63:0] <= far_in;
        end
      end else if (entry == PATCH_ENTRY) begin : g_patch
        for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : g_byte
          always @(posedge clk) begin
            line_near[64*entry+8*pixel +: 8] <= line_patch[pixel] ? near_in[8*pixel +: 8] : line_near[64*entry-64+8*pixel +: 8];
            line_far[64*entry+8*pixel +: 8] <= line_patch[pixel] ? far_in[8*pixel +: 8] : line_far[64*entry-64+8*pixel +: 8];
          end
        end
      end else begin : g_next
        always @(posedge clk) begin
          line_near[64*entry +: 64] <= line_near[64*entry-64 +: 64];
          line_far[64*entry +: 64] <= line_far[64*entry-64 +: 64];
        end
      end
    end
  endgenerate

  // operands with border clamping
  wire [63:0] op_up = beat_top ? near_head : far_head;
  wire [63:0] op_down = beat_bottom ? near_head : beat_data;
  wire [7:0]  op_left = beat_first ? near_head[7:0] : far_last;
  wire [7:0]  op_right = beat_final ? near_head[63:56] : near_next;

  reg           grad_valid;
  reg           side_valid;
  reg           bin_valid;
  reg           sum_valid;
  reg [CTL-1:0] grad_ctl;
  reg [CTL-1:0] side_ctl;
  reg [CTL-1:0] bin_ctl;
  reg [CTL-1:0] sum_ctl;

  always @(posedge clk) begin
    if (clear) begin
      grad_valid <= 1'b0;
      side_valid <= 1'b0;
      bin_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      grad_valid <= beat_valid;
      side_valid <= grad_valid;
      bin_valid <= side_valid;
      sum_valid <= bin_valid;
    end
  end

  always @(posedge clk) begin
    grad_ctl <= beat_ctl;
    side_ctl <= grad_ctl;
    bin_ctl <= side_ctl;
    sum_ctl <= bin_ctl;
  end

  assign pipe_busy = beat_valid | grad_valid | side_valid | bin_valid | sum_valid;

  wire [8*3-1:0] bin;
  wire [8*9-1:0] magnitude;
  wire [8*8-1:0] intensity;

  generate
    for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : g_pixel
      wire [7:0] left;
      wire [7:0] right;

      if (pixel == 0) begin : g_left_edge
        assign left = op_left;
      end else begin : g_left_inner
        assign left = near_head[8*pixel-8 +: 8];
      end

      if (pixel == 7) begin : g_right_edge
        assign right = op_right;
      end else begin : g_right_inner
        assign right = near_head[8*pixel+8 +: 8];
      end

      // central differences
      reg [8:0] gx;
      reg [8:0] gy;
      reg [7:0] value_grad;

      always @(posedge clk) begin
        gx <= {1'b0, right} - {1'b0, left};
        gy <= {1'b0, op_down[8*pixel +: 8]} - {1'b0, op_up[8*pixel +: 8]};
        value_grad <= near_head[8*pixel +: 8];
      end

      // magnitudes and half-plane side
      reg [7:0] ax;
      reg [7:0] ay;
      reg       positive;
      reg [7:0] value_side;

      always @(posedge clk) begin
        ax <= gx[8] ? (~gx[7:0] + 8'd1) : gx[7:0];
        ay <= gy[8] ? (~gy[7:0] + 8'd1) : gy[7:0];
        positive <= (gx != 9'd0) & ((gy == 9'd0) | (gx[8] == gy[8]));
        value_side <= value_grad;
      end

      // Compare |gy| against |gx| on the right of the vertical and the other
      // way round on the left, so ties fall into the upper bin on both sides.
      wire [7:0]  numer = positive ? ay : ax;
      wire [7:0]  denom = positive ? ax : ay;
      wire [11:0] numer12 = {1'b0, numer, 3'd0} + {2'd0, numer, 2'd0};
      wire [10:0] numer5 = {1'b0, numer, 2'd0} + {3'd0, numer};
      wire [11:0] denom12 = {1'b0, denom, 3'd0} + {2'd0, denom, 2'd0};
      wire [10:0] denom5 = {1'b0, denom, 2'd0} + {3'd0, denom};
      wire        edge_low = numer12 >= {1'b0, denom5};
      wire        edge_mid = numer >= denom;
      wire        edge_high = {1'b0, numer5} >= denom12;

      // orientation bin
      reg [2:0] pixel_bin;
      reg [8:0] pixel_mag;
      reg [7:0] value_bin;

      always @(posedge clk) begin
        pixel_bin[2] <= ~positive;
        pixel_bin[1] <= edge_mid;
        pixel_bin[0] <= edge_high | (edge_low & ~edge_mid);
        pixel_mag <= {1'b0, ax} + {1'b0, ay};
        value_bin <= value_side;
      end

      assign bin[3*pixel +: 3] = pixel_bin;
      assign magnitude[9*pixel +: 9] = pixel_mag;
      assign intensity[8*pixel +: 8] = value_bin;
    end
  endgenerate

  wire       sum_patch = sum_ctl[12];
  wire       sum_last = sum_ctl[10];
  wire [3:0] sum_beat = sum_ctl[4:1];
  wire       sum_end = sum_ctl[0];
  wire       side_patch = side_ctl[12];
  wire       side_last = side_ctl[10];
  wire [4:0] side_row = side_ctl[9:5];
  wire [3:0] side_beat = side_ctl[4:1];

  // Cell-pair sums gather in the accumulation ring. The last row of a cell row
  // writes the finished pair into the hold ring instead, where it stays for
  // the whole of the next cell row.
  reg  [16*PAIR-1:0] acc_ring;
  reg  [16*PAIR-1:0] hold_ring;
  wire [PAIR-1:0]    acc_head;
  wire [PAIR-1:0]    hold_head;

  // The ring controls fan out to every bit of a pair, so each is kept in
  // eight copies.
  (* keep *) reg [7:0] acc_write;
  (* keep *) reg [7:0] hold_write;
  (* keep *) reg [7:0] acc_patch;
  (* keep *) reg [7:0] hold_patch;

  always @(posedge clk) begin
    acc_patch <= {8{patch_mode}};
    hold_patch <= {8{patch_mode}};
    if (clear) begin
      acc_write <= 8'd0;
      hold_write <= 8'd0;
    end else begin
      acc_write <= {8{bin_valid}};
      hold_write <= {8{bin_valid & bin_ctl[10]}};
    end
  end

  wire restart = bin_valid & bin_ctl[11];

  assign acc_head = acc_ring[15*PAIR +: PAIR];
  assign hold_head = hold_ring[15*PAIR +: PAIR];

  generate
    for (half = 0; half < 2; half = half + 1) begin : g_cell
      for (channel = 0; channel < C; channel = channel + 1) begin : g_channel
        localparam [7:0] MASK = bin_mask(C, channel);
        localparam       PIXEL_SUM = (C == 10) && (channel == 9);
        localparam       SLOT = (half * C + channel) * ACC;

        wire [8:0] pick0;
        wire [8:0] pick1;
        wire [8:0] pick2;
        wire [8:0] pick3;

        if (PIXEL_SUM) begin : g_sum
          assign pick0 = {1'b0, intensity[8*(4*half+0) +: 8]};
          assign pick1 = {1'b0, intensity[8*(4*half+1) +: 8]};
          assign pick2 = {1'b0, intensity[8*(4*half+2) +: 8]};
          assign pick3 = {1'b0, intensity[8*(4*half+3) +: 8]};
        end else begin : g_bins
          assign pick0 = MASK[bin[3*(4*half+0) +: 3]] ? magnitude[9*(4*half+0) +: 9] : 9'd0;
          assign pick1 = MASK[bin[3*(4*half+1) +: 3]] ? magnitude[9*(4*half+1) +: 9] : 9'd0;
          assign pick2 = MASK[bin[3*(4*half+2) +: 3]] ? magnitude[9*(4*half+2) +: 9] : 9'd0;
          assign pick3 = MASK[bin[3*(4*half+3) +: 3]] ? magnitude[9*(4*half+3) +: 9] : 9'd0;
        end

        // four pixels of one cell row
        reg [10:0] partial;

        always @(posedge clk) begin
          partial <= {2'd0, pick0} + {2'd0, pick1} + {2'd0, pick2} + {2'd0, pick3};
        end

        localparam COPY = (half * C + channel) % 8;

        wire [ACC-1:0] sum = acc_head[SLOT +: ACC] + {2'd0, partial};

        wire [ACC-1:0] acc_in = acc_write[COPY] ? sum : acc_head[SLOT +: ACC];
        wire [ACC-1:0] hold_in = hold_write[COPY] ? sum : hold_head[SLOT +: ACC];

        always @(posedge clk) begin
          acc_ring[SLOT +: ACC] <= acc_in;
          hold_ring[SLOT +: ACC] <= hold_in;
          acc_ring[PATCH_ENTRY*PAIR+SLOT +: ACC] <= acc_patch[COPY] ? acc_in : acc_ring[PATCH_ENTRY*PAIR-PAIR+SLOT +: ACC];
          hold_ring[PATCH_ENTRY*PAIR+SLOT +: ACC] <= hold_patch[COPY] ? hold_in : hold_ring[PATCH_ENTRY*PAIR-PAIR+SLOT +: ACC];
        end
      end
    end
  endgenerate

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_ring
      if (entry == 15) begin : g_head
        // The head is cleared on its way in for the first row of a cell row,
        // which keeps the restart out of the add. A slot that restarts is
        // always rewritten, so nothing is lost.
        always @(posedge clk) begin
          acc_ring[15*PAIR +: PAIR] <= restart ? {PAIR{1'b0}} : acc_ring[14*PAIR +: PAIR];
          hold_ring[15*PAIR +: PAIR] <= hold_ring[14*PAIR +: PAIR];
        end
      end else if ((entry != 0) && (entry != PATCH_ENTRY)) begin : g_next
        always @(posedge clk) begin
          acc_ring[PAIR*entry +: PAIR] <= acc_ring[PAIR*entry-PAIR +: PAIR];
          hold_ring[PAIR*entry +: PAIR] <= hold_ring[PAIR*entry-PAIR +: PAIR];
        end
      end
    end
  endgenerate

  // Window sweep. Each of the LAPS turns of the hold ring windows GROUP
  // channels of both cells of every pair as it passes the head. The count
  // starts two cycles before the first pair is at the head, which is the
  // time the weights take.
  reg       sweep_active;
  reg [1:0] sweep_lap;
  reg [3:0] sweep_slot;
  reg [4:0] sweep_row;

  wire sweep_start = side_valid & ~side_patch & side_last & (side_beat == 4'd15);

  always @(posedge clk) begin
    if (clear) begin
      sweep_active <= 1'b0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
    end else if (sweep_active & (sweep_slot == 4'd15) & (sweep_lap == LAST_LAP)) begin
      sweep_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (sweep_start) begin
      sweep_lap <= 2'd0;
      sweep_slot <= 4'd0;
      sweep_row <= side_row;
    end else begin
      sweep_slot <= sweep_slot + 4'd1;
      if (sweep_slot == 4'd15)
        sweep_lap <= sweep_lap + 2'd1;
    end
  end

  // Window weight w(y) w(x), rounded to 16 bits, in two stages.
  reg        rom_valid;
  reg        weight_valid;
  reg        value_valid;
  reg        product_valid;
  reg        feature_valid;
  reg [1:0]  rom_lap;
  reg [1:0]  weight_lap;
  reg [1:0]  value_lap;
  reg [1:0]  product_lap;
  reg [1:0]  feature_lap;
  reg [8:0]  rom_place;
  reg [8:0]  weight_place;
  reg [8:0]  value_place;
  reg [8:0]  product_place;
  reg [8:0]  feature_place;
  reg [15:0] rom_row;
  reg [31:0] rom_col;

  always @(posedge clk) begin
    if (clear) begin
      rom_valid <= 1'b0;
      weight_valid <= 1'b0;
      value_valid <= 1'b0;
      product_valid <= 1'b0;
      feature_valid <= 1'b0;
    end else begin
      rom_valid <= sweep_active;
      weight_valid <= rom_valid;
      value_valid <= weight_valid;
      product_valid <= value_valid;
      feature_valid <= product_valid;
    end
  end

  always @(posedge clk) begin
    rom_lap <= sweep_lap;
    rom_place <= {sweep_row, sweep_slot};
    rom_row <= window_rom(sweep_row);
    rom_col <= {window_rom({sweep_slot, 1'b1}), window_rom({sweep_slot, 1'b0})};
    weight_lap <= rom_lap;
    weight_place <= rom_place;
    value_lap <= weight_lap;
    value_place <= weight_place;
    product_lap <= value_lap;
    product_place <= value_place;
    feature_lap <= product_lap;
    feature_place <= product_place;
  end

  reg [31:0]        weight;
  reg [GROUP*32-1:0] feature;

  // Each 4-bit slice is two radix-4 digits picked from 0, x, 2x and 3x, so a
  // slice is a single add. Both 3x values are formed a stage early.
  function [14:0] value_digit;
    input [12:0] value;
    input [14:0] value3;
    input [1:0]  digit;
    begin
      case (digit)
        2'd0: value_digit = 15'd0;
        2'd1: value_digit = {2'd0, value};
        2'd2: value_digit = {1'b0, value, 1'b0};
        default: value_digit = value3;
      endcase
    end
  endfunction

  function [17:0] row_digit;
    input [15:0] row;
    input [17:0] row3;
    input [1:0]  digit;
    begin
      case (digit)
        2'd0: row_digit = 18'd0;
        2'd1: row_digit = {2'd0, row};
        2'd2: row_digit = {1'b0, row, 1'b0};
        default: row_digit = row3;
      endcase
    end
  endfunction

  reg [17:0] row3;

  always @(posedge clk) begin
    row3 <= {2'd0, window_rom(sweep_row)} + {1'b0, window_rom(sweep_row), 1'b0};
  end

  generate
    for (half = 0; half < 2; half = half + 1) begin : g_weight
      reg  [19:0] slice0;
      reg  [19:0] slice1;
      reg  [19:0] slice2;
      reg  [19:0] slice3;
      wire [31:0] product = {12'd0, slice0} + {8'd0, slice1, 4'd0} + {4'd0, slice2, 8'd0} + {slice3, 12'd0} + 32'h0000_8000;

      always @(posedge clk) begin
        slice0 <= {2'd0, row_digit(rom_row, row3, rom_col[16*half +: 2])} + {row_digit(rom_row, row3, rom_col[16*half+2 +: 2]), 2'd0};
        slice1 <= {2'd0, row_digit(rom_row, row3, rom_col[16*half+4 +: 2])} + {row_digit(rom_row, row3, rom_col[16*half+6 +: 2]), 2'd0};
        slice2 <= {2'd0, row_digit(rom_row, row3, rom_col[16*half+8 +: 2])} + {row_digit(rom_row, row3, rom_col[16*half+10 +: 2]), 2'd0};
        slice3 <= {2'd0, row_digit(rom_row, row3, rom_col[16*half+12 +: 2])} + {row_digit(rom_row, row3, rom_col[16*half+14 +: 2]), 2'd0};
        weight[16*half +: 16] <= product[31:16];
      end
    end

    // windowing multiply in two stages
    for (half = 0; half < 2; half = half + 1) begin : g_window
      for (channel = 0; channel < GROUP; channel = channel + 1) begin : g_channel
        reg [ACC-1:0] value;
        reg [ACC+1:0] value3;
        reg [16:0]    slice0;
        reg [16:0]    slice1;
        reg [16:0]    slice2;
        reg [16:0]    slice3;

        integer lap;

        reg [ACC-1:0] picked;

        always @(*) begin
          picked = {ACC{1'b0}};
          for (lap = 0; lap < LAPS; lap = lap + 1) begin
            if ((weight_lap == lap) && (lap * GROUP + channel < C))
              picked = hold_head[((half * C) + lap * GROUP + channel) * ACC +: ACC];
          end
        end

        always @(posedge clk) begin
          value <= picked;
          value3 <= {2'd0, picked} + {1'b0, picked, 1'b0};
        end

        wire [28:0] product = {12'd0, slice0} + {8'd0, slice1, 4'd0} + {4'd0, slice2, 8'd0} + {slice3, 12'd0} + 29'h1000;

        always @(posedge clk) begin
          slice0 <= {2'd0, value_digit(value, value3, weight[16*half +: 2])} + {value_digit(value, value3, weight[16*half+2 +: 2]), 2'd0};
          slice1 <= {2'd0, value_digit(value, value3, weight[16*half+4 +: 2])} + {value_digit(value, value3, weight[16*half+6 +: 2]), 2'd0};
          slice2 <= {2'd0, value_digit(value, value3, weight[16*half+8 +: 2])} + {value_digit(value, value3, weight[16*half+10 +: 2]), 2'd0};
          slice3 <= {2'd0, value_digit(value, value3, weight[16*half+12 +: 2])} + {value_digit(value, value3, weight[16*half+14 +: 2]), 2'd0};
          feature[(half*GROUP+channel)*16 +: 16] <= product[28:13];
        end
      end
    end
  endgenerate

  // F word: the even pair fills lanes 0 and 1, the odd pair lanes 2 and 3
  reg [GROUP*32-1:0] feature_even;
  reg [GROUP*64-1:0] word;
  reg [1:0]          write_lap;

  always @(posedge clk) begin
    feature_even <= feature;
    word <= {feature, feature_even};
  end

  generate
    for (channel = 0; channel < C; channel = channel + 1) begin : g_bank
      localparam       POSITION = channel % GROUP;
      localparam [1:0] CHANNEL_LAP = channel / GROUP;

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        assign f_wdata[channel*128+32*lane +: 32] = {16'd0, word[(lane*GROUP+POSITION)*16 +: 16]};
      end

      always @(posedge clk) begin
        if (start & (state == IDLE))
          feat_or[channel*16 +: 16] <= 16'd0;
        else if (feature_valid & (feature_lap == CHANNEL_LAP))
          feat_or[channel*16 +: 16] <= feat_or[channel*16 +: 16] | feature[POSITION*16 +: 16] | feature[(GROUP+POSITION)*16 +: 16];
      end

      always @(posedge clk) begin
        if (clear)
          f_ce[channel] <= 1'b0;
        else
          f_ce[channel] <= feature_valid & feature_place[0] & (feature_lap == CHANNEL_LAP);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (clear) begin
      f_we <= 1'b0;
      window_done <= 1'b0;
      window_ended <= 1'b0;
    end else begin
      f_we <= feature_valid & feature_place[0];
      window_done <= f_we & (f_addr == 8'hff) & (write_lap == LAST_LAP);
      if (window_done)
        window_ended <= 1'b1;
      if (state == PATCH)
        window_ended <= 1'b0;
    end
  end

  always @(posedge clk) begin
    f_addr <= feature_place[8:1];
    write_lap <= feature_lap;
  end

  // Patch cells. Both pairs of a patch cell row are taken from fixed hold
  // ring taps: the first when the second is finished, the second 2C cycles
  // later when the first has been sent.
  reg [PAIR-1:0] send_value;
  reg [4:0]      send_count;
  reg            send_second;
  reg            send_end;
  reg            end_pending;

  wire pair_finished = sum_valid & sum_patch & sum_last & sum_beat[0];
  wire send_final = send_count == 5'd1;

  assign send_busy = (send_count != 5'd0) | send_second;

  always @(posedge clk) begin
    if (clear) begin
      send_count <= 5'd0;
      send_second <= 1'b0;
      cell_valid <= 1'b0;
      cell_last <= 1'b0;
    end else begin
      cell_valid <= send_count != 5'd0;
      cell_last <= send_final & ~send_second & send_end;

      if (pair_finished) begin
        send_count <= PAIR_VALUES;
        send_second <= 1'b1;
      end else if (send_final & send_second) begin
        send_count <= PAIR_VALUES;
        send_second <= 1'b0;
      end else if (send_count != 5'd0) begin
        send_count <= send_count - 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    cell_data <= {3'd0, send_value[ACC-1:0]};

    if (pair_finished) begin
      send_value <= hold_ring[FIRST_TAP*PAIR +: PAIR];
      end_pending <= sum_end;
    end else if (send_final & send_second) begin
      send_value <= hold_ring[SECOND_TAP*PAIR +: PAIR];
      send_end <= end_pending;
    end else begin
      send_value <= {{ACC{1'b0}}, send_value[PAIR-1:ACC]};
    end
  end

endmodule

`default_nettype wire
