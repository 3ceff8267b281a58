`default_nettype none

// HOG front end: takes the search window and the 33 scale patches from the
// pixel stream and turns every 4x4 cell into NUM_CHANNELS orientation sums.
// Eight pixels a beat run through central differences, comparison binning and
// a ring of cell-pair accumulators that rotates once per beat. A finished
// window cell row is windowed two cells a cycle and written to the F banks,
// while finished patch cells are queued and sent out one value a cycle.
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
  localparam ACC = 13;
  localparam PAIR = 2 * C * ACC;
  localparam [4:0] PAIR_VALUES = 2 * C[4:0];
  localparam [1:0] PACE_GAP = PACE[1:0] - 2'd3;

  genvar pixel;
  genvar half;
  genvar channel;
  genvar entry;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] WINDOW = 3'd1;
  localparam [2:0] WINDOW_FLUSH = 3'd2;
  localparam [2:0] PATCH = 3'd3;
  localparam [2:0] PATCH_FLUSH = 3'd4;
  localparam [2:0] DRAIN = 3'd5;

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
  reg [10:0] window_beat;
  reg [4:0]  patch_beat;
  reg [5:0]  patch_count;
  reg [3:0]  flush_beat;
  reg [1:0]  pace_wait;
  reg [1:0]  credits;

  wire in_window = state == WINDOW;
  wire in_patch = state == PATCH;
  wire take = in_valid & (in_window | in_patch);

  wire window_error = (in_user != (window_beat == 11'd0)) | (in_last != (window_beat == 11'd2047));
  wire patch_error = in_user | (in_last != (patch_beat == 5'd31));
  wire error = take & (in_window ? window_error : patch_error);
  wire good = take & ~error;

  // A patch beat in rows 4, 8 or 12 finishes a cell pair and needs a queue slot.
  wire patch_row_ends_cells = (patch_beat[2:1] == 2'd0) & (patch_beat[4:3] != 2'd0);

  wire flush_issue = (state == WINDOW_FLUSH) | ((state == PATCH_FLUSH) & (credits != 2'd0));
  wire pair_taken = (good & in_patch & patch_row_ends_cells) | (state == PATCH_FLUSH & credits != 2'd0);
  wire pair_sent;

  wire [11:0] window_claimed = {1'b0, window_beat} + {11'd0, in_valid} + {11'd0, pix_ready};
  wire        window_open = ~window_claimed[11];
  wire        patch_open = ~pix_ready & ~take & (pace_wait == 2'd0) & (~patch_row_ends_cells | (credits != 2'd0));

  always @(posedge clk) begin
    if (rst | abort) begin
      state <= IDLE;
      busy <= 1'b0;
      pix_ready <= 1'b0;
      done <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      done <= 1'b0;
      stream_error <= 1'b0;
      case (state)
        IDLE: begin
          pix_ready <= 1'b0;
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
          end else if (good & (window_beat == 11'd2047)) begin
            state <= WINDOW_FLUSH;
          end
        end

        WINDOW_FLUSH: begin
          pix_ready <= 1'b0;
          if (flush_beat == 4'd15)
            state <= PATCH;
        end

        PATCH: begin
          pix_ready <= patch_open;
          if (error) begin
            state <= IDLE;
            busy <= 1'b0;
            pix_ready <= 1'b0;
            stream_error <= 1'b1;
          end else if (good & (patch_beat == 5'd31)) begin
            state <= PATCH_FLUSH;
            pix_ready <= 1'b0;
          end
        end

        PATCH_FLUSH: begin
          pix_ready <= 1'b0;
          if (flush_issue & flush_beat[0]) begin
            if (patch_count == 6'd32)
              state <= DRAIN;
            else
              state <= PATCH;
          end
        end

        default: begin
          pix_ready <= 1'b0;
          if (credits == 2'd2) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // beat counters
  always @(posedge clk) begin
    if (rst | (state == IDLE)) begin
      window_beat <= 11'd0;
      patch_beat <= 5'd0;
      patch_count <= 6'd0;
      flush_beat <= 4'd0;
      pace_wait <= 2'd0;
    end else begin
      if (good & in_window)
        window_beat <= window_beat + 11'd1;

      if (good & in_patch)
        patch_beat <= patch_beat + 5'd1;

      if (flush_issue)
        flush_beat <= flush_beat + 4'd1;

      if ((state == PATCH_FLUSH) & flush_issue & flush_beat[0]) begin
        patch_count <= patch_count + 6'd1;
        flush_beat <= 4'd0;
      end

      if (take)
        pace_wait <= PACE_GAP;
      else if (pace_wait != 2'd0)
        pace_wait <= pace_wait - 2'd1;
    end
  end

  // Every patch cell pair holds one of two queue slots from the beat that
  // finishes it until its last value leaves.
  always @(posedge clk) begin
    if (rst | (state == IDLE))
      credits <= 2'd2;
    else
      credits <= credits - {1'b0, pair_taken} + {1'b0, pair_sent};
  end

  wire patch_mode = (state == PATCH) | (state == PATCH_FLUSH);

  // row and beat of the pixels being processed
  reg [6:0] source_row;
  reg [3:0] source_beat;
  reg       row_top;
  reg       row_bottom;
  reg       beat_first;
  reg       beat_last;
  reg       issue;

  always @(*) begin
    case (state)
      WINDOW: begin
        source_row = window_beat[10:4] - 7'd1;
        source_beat = window_beat[3:0];
        issue = good & (window_beat[10:4] != 7'd0);
        row_bottom = 1'b0;
        beat_last = window_beat[3:0] == 4'd15;
      end
      WINDOW_FLUSH: begin
        source_row = 7'd127;
        source_beat = flush_beat;
        issue = 1'b1;
        row_bottom = 1'b1;
        beat_last = flush_beat == 4'd15;
      end
      PATCH: begin
        source_row = {3'd0, patch_beat[4:1] - 4'd1};
        source_beat = {3'd0, patch_beat[0]};
        issue = good & (patch_beat[4:1] != 4'd0);
        row_bottom = 1'b0;
        beat_last = patch_beat[0];
      end
      default: begin
        source_row = 7'd15;
        source_beat = {3'd0, flush_beat[0]};
        issue = flush_issue;
        row_bottom = 1'b1;
        beat_last = flush_beat[0];
      end
    endcase
    row_top = source_row == 7'd0;
    beat_first = source_beat == 4'd0;
  end

  // Control travels with the data: valid, patch, first and last row of a
  // cell row, cell row, beat, and the last pair of a patch.
  localparam CTL = 13;

  wire [CTL-1:0] ctl_issue = {patch_mode, source_row[1:0] == 2'd0, source_row[1:0] == 2'd3, source_row[6:2], source_beat, (state == PATCH_FLUSH) & flush_beat[0]};

  // Beats and their position flags are registered once more before the line
  // buffers. The shift enable is copied per beat slot because one copy would
  // fan out to 2048 flops.
  reg [63:0]    beat_data;
  reg [CTL-1:0] beat_ctl;
  reg           beat_issue;
  reg           beat_patch;
  reg           beat_top;
  reg           beat_bottom;
  reg           beat_left;
  reg           beat_right;

  (* keep *) reg [31:0] line_shift;

  always @(posedge clk) begin
    if (rst | abort | error | (state == IDLE)) begin
      beat_issue <= 1'b0;
      line_shift <= 32'd0;
    end else begin
      beat_issue <= issue;
      line_shift <= {32{take | flush_issue}};
    end
  end

  always @(posedge clk) begin
    beat_data <= in_data;
    beat_ctl <= ctl_issue;
    beat_patch <= patch_mode;
    beat_top <= row_top;
    beat_bottom <= row_bottom;
    beat_left <= beat_first;
    beat_right <= beat_last;
  end

  // line buffers
  reg [16*64-1:0] line_near;
  reg [16*64-1:0] line_far;

  wire [63:0] near_tap = beat_patch ? line_near[1*64 +: 64] : line_near[15*64 +: 64];
  wire [7:0]  near_next = beat_patch ? line_near[0 +: 8] : line_near[14*64 +: 8];
  wire [63:0] far_tap = beat_patch ? line_far[1*64 +: 64] : line_far[15*64 +: 64];
  wire [7:0]  far_last = line_far[56 +: 8];

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_line
      wire [63:0] near_in;
      wire [63:0] far_in;

      if (entry == 0) begin : g_first
        assign near_in = beat_data;
        assign far_in = near_tap;
      end else begin : g_next
        assign near_in = line_near[64*entry-64 +: 64];
        assign far_in = line_far[64*entry-64 +: 64];
      end

      always @(posedge clk) begin
        if (line_shift[entry])
          line_near[64*entry +: 64] <= near_in;
        if (line_shift[16+entry])
          line_far[64*entry +: 64] <= far_in;
      end
    end
  endgenerate

  reg [7:1]     valid;
  reg [CTL-1:0] ctl1;
  reg [CTL-1:0] ctl2;
  reg [CTL-1:0] ctl3;
  reg [CTL-1:0] ctl4;
  reg [CTL-1:0] ctl5;
  reg [CTL-1:0] ctl6;
  reg [CTL-1:0] ctl7;
  reg [CTL-1:0] ctl8;

  always @(posedge clk) begin
    if (rst | abort | error | (state == IDLE))
      valid <= 7'd0;
    else
      valid <= {valid[6:1], beat_issue};
  end

  always @(posedge clk) begin
    ctl1 <= beat_ctl;
    ctl2 <= ctl1;
    ctl3 <= ctl2;
    ctl4 <= ctl3;
    ctl5 <= ctl4;
    ctl6 <= ctl5;
    ctl7 <= ctl6;
    ctl8 <= ctl7;
  end

  wire       ctl7_patch = ctl7[12];
  wire       ctl7_first = ctl7[11];
  wire       ctl7_last = ctl7[10];
  wire [4:0] ctl1_row = ctl1[9:5];
  wire [3:0] ctl1_beat = ctl1[4:1];
  wire       ctl8_patch = ctl8[12];
  wire [4:0] ctl8_row = ctl8[9:5];
  wire [3:0] ctl8_beat = ctl8[4:1];
  wire       ctl8_end = ctl8[0];

  // operands with border clamping
  reg [63:0] op_up;
  reg [63:0] op_centre;
  reg [63:0] op_down;
  reg [7:0]  op_left;
  reg [7:0]  op_right;

  always @(posedge clk) begin
    op_centre <= near_tap;
    op_up <= beat_top ? near_tap : far_tap;
    op_down <= beat_bottom ? near_tap : beat_data;
    op_left <= beat_left ? near_tap[7:0] : far_last;
    op_right <= beat_right ? near_tap[63:56] : near_next;
  end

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
        assign left = op_centre[8*pixel-8 +: 8];
      end

      if (pixel == 7) begin : g_right_edge
        assign right = op_right;
      end else begin : g_right_inner
        assign right = op_centre[8*pixel+8 +: 8];
      end

      // central differences
      reg [8:0] gx;
      reg [8:0] gy;
      reg [7:0] value2;

      always @(posedge clk) begin
        gx <= {1'b0, right} - {1'b0, left};
        gy <= {1'b0, op_down[8*pixel +: 8]} - {1'b0, op_up[8*pixel +: 8]};
        value2 <= op_centre[8*pixel +: 8];
      end

      // magnitudes and half-plane side
      reg [7:0] ax;
      reg [7:0] ay;
      reg       positive;
      reg [7:0] value3;

      always @(posedge clk) begin
        ax <= gx[8] ? (~gx[7:0] + 8'd1) : gx[7:0];
        ay <= gy[8] ? (~gy[7:0] + 8'd1) : gy[7:0];
        positive <= (gx != 9'd0) & ((gy == 9'd0) | (gx[8] == gy[8]));
        value3 <= value2;
      end

      // Compare |gy| against |gx| on the right of the vertical and the other
      // way round on the left, so ties fall into the upper bin on both sides.
      reg [7:0]  numer;
      reg [7:0]  denom;
      reg [11:0] numer12;
      reg [10:0] numer5;
      reg [11:0] denom12;
      reg [10:0] denom5;
      reg [8:0]  mag4;
      reg        side4;
      reg [7:0]  value4;

      always @(posedge clk) begin
        numer <= positive ? ay : ax;
        denom <= positive ? ax : ay;
        numer12 <= positive ? ({1'b0, ay, 3'd0} + {2'd0, ay, 2'd0}) : ({1'b0, ax, 3'd0} + {2'd0, ax, 2'd0});
        numer5 <= positive ? ({1'b0, ay, 2'd0} + {3'd0, ay}) : ({1'b0, ax, 2'd0} + {3'd0, ax});
        denom12 <= positive ? ({1'b0, ax, 3'd0} + {2'd0, ax, 2'd0}) : ({1'b0, ay, 3'd0} + {2'd0, ay, 2'd0});
        denom5 <= positive ? ({1'b0, ax, 2'd0} + {3'd0, ax}) : ({1'b0, ay, 2'd0} + {3'd0, ay});
        mag4 <= {1'b0, ax} + {1'b0, ay};
        side4 <= positive;
        value4 <= value3;
      end

      // orientation bin
      reg [2:0] bin5;
      reg [8:0] mag5;
      reg [7:0] value5;

      wire edge_low = numer12 >= {1'b0, denom5};
      wire edge_mid = numer >= denom;
      wire edge_high = {1'b0, numer5} >= denom12;

      always @(posedge clk) begin
        bin5[2] <= ~side4;
        bin5[1] <= edge_mid;
        bin5[0] <= edge_high | (edge_low & ~edge_mid);
        mag5 <= mag4;
        value5 <= value4;
      end

      assign bin[3*pixel +: 3] = bin5;
      assign magnitude[9*pixel +: 9] = mag5;
      assign intensity[8*pixel +: 8] = value5;
    end
  endgenerate

  // Ring of cell-pair sums, one entry per beat of a row. It advances once per
  // processed beat, so the entry for beat j is back at the head when the next
  // row reaches beat j. Patches use the first two entries only.
  reg  [16*PAIR-1:0] ring;
  wire [PAIR-1:0]    ring_head = ctl7_patch ? ring[1*PAIR +: PAIR] : ring[15*PAIR +: PAIR];
  wire [PAIR-1:0]    ring_sum;
  wire [PAIR-1:0]    pair_value = ring[0 +: PAIR];

  generate
    for (half = 0; half < 2; half = half + 1) begin : g_cell
      for (channel = 0; channel < C; channel = channel + 1) begin : g_channel
        localparam [7:0] MASK = bin_mask(C, channel);
        localparam       PIXEL_SUM = (C == 10) && (channel == 9);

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

        // cell partial sum over four pixels
        reg [9:0]  left_pair;
        reg [9:0]  right_pair;
        reg [10:0] partial;

        always @(posedge clk) begin
          left_pair <= {1'b0, pick0} + {1'b0, pick1};
          right_pair <= {1'b0, pick2} + {1'b0, pick3};
          partial <= {1'b0, left_pair} + {1'b0, right_pair};
        end

        // accumulate, restarting on the first row of a cell row
        localparam SLOT = (half * C + channel) * ACC;

        wire [ACC-1:0] head = ctl7_first ? {ACC{1'b0}} : ring_head[SLOT +: ACC];

        assign ring_sum[SLOT +: ACC] = head + {2'd0, partial};
      end
    end
  endgenerate

  (* keep *) reg [15:0] ring_shift;

  always @(posedge clk) begin
    if (rst | abort | error | (state == IDLE))
      ring_shift <= 16'd0;
    else
      ring_shift <= {16{valid[6]}};
  end

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_ring
      wire [PAIR-1:0] ring_in;

      if (entry == 0) begin : g_first
        assign ring_in = ring_sum;
      end else begin : g_next
        assign ring_in = ring[PAIR*entry-PAIR +: PAIR];
      end

      always @(posedge clk) begin
        if (ring_shift[entry])
          ring[PAIR*entry +: PAIR] <= ring_in;
      end
    end
  endgenerate

  // Finished pairs leave on the last row of a cell row and sit in ring entry 0
  // for the one cycle that pair_ready is high.
  reg pair_ready;

  always @(posedge clk) begin
    if (rst | abort | error | (state == IDLE))
      pair_ready <= 1'b0;
    else
      pair_ready <= valid[7] & ctl7_last;
  end

  // Window weight w(y) w(x), rounded to 16 bits. It is built from the stage 1
  // control in four 4-bit slices and then waits for the pair at stage 8.
  reg [15:0] weight_row;
  reg [31:0] weight_col;
  reg [31:0] weight5;
  reg [31:0] weight6;
  reg [31:0] weight7;
  reg [31:0] weight;

  always @(posedge clk) begin
    weight_row <= window_rom(ctl1_row);
    weight_col <= {window_rom({ctl1_beat, 1'b1}), window_rom({ctl1_beat, 1'b0})};
    weight6 <= weight5;
    weight7 <= weight6;
    weight <= weight7;
  end

  generate
    for (half = 0; half < 2; half = half + 1) begin : g_weight
      reg  [19:0] slice0;
      reg  [19:0] slice1;
      reg  [19:0] slice2;
      reg  [19:0] slice3;
      reg  [23:0] low;
      reg  [23:0] high;
      wire [31:0] product = {high, 8'd0} + {8'd0, low} + 32'h0000_8000;

      always @(posedge clk) begin
        slice0 <= weight_row * weight_col[16*half +: 4];
        slice1 <= weight_row * weight_col[16*half+4 +: 4];
        slice2 <= weight_row * weight_col[16*half+8 +: 4];
        slice3 <= weight_row * weight_col[16*half+12 +: 4];
        low <= {4'd0, slice0} + {slice1, 4'd0};
        high <= {4'd0, slice2} + {slice3, 4'd0};
        weight5[16*half +: 16] <= product[31:16];
      end
    end
  endgenerate

  // windowing multiply over three stages, then the F word
  reg       window_valid9;
  reg       window_valid10;
  reg       window_valid11;
  reg [4:0] window_row9;
  reg [4:0] window_row10;
  reg [4:0] window_row11;
  reg [3:0] window_beat9;
  reg [3:0] window_beat10;
  reg [3:0] window_beat11;

  always @(posedge clk) begin
    if (rst | abort | error | (state == IDLE)) begin
      window_valid9 <= 1'b0;
      window_valid10 <= 1'b0;
      window_valid11 <= 1'b0;
    end else begin
      window_valid9 <= pair_ready & ~ctl8_patch;
      window_valid10 <= window_valid9;
      window_valid11 <= window_valid10;
    end
  end

  always @(posedge clk) begin
    window_row9 <= ctl8_row;
    window_beat9 <= ctl8_beat;
    window_row10 <= window_row9;
    window_beat10 <= window_beat9;
    window_row11 <= window_row10;
    window_beat11 <= window_beat10;
  end

  reg [C*64-1:0] feature_word;
  reg [C*32-1:0] feature;

  generate
    for (half = 0; half < 2; half = half + 1) begin : g_window
      for (channel = 0; channel < C; channel = channel + 1) begin : g_channel
        localparam SLOT = (half * C + channel) * ACC;

        wire [ACC-1:0] value = pair_value[SLOT +: ACC];
        reg  [16:0]    slice0;
        reg  [16:0]    slice1;
        reg  [16:0]    slice2;
        reg  [16:0]    slice3;
        reg  [20:0]    low;
        reg  [20:0]    high;
        wire [28:0]    product = {high, 8'd0} + {8'd0, low} + 29'h1000;

        always @(posedge clk) begin
          slice0 <= value * weight[16*half +: 4];
          slice1 <= value * weight[16*half+4 +: 4];
          slice2 <= value * weight[16*half+8 +: 4];
          slice3 <= value * weight[16*half+12 +: 4];
          low <= {4'd0, slice0} + {slice1, 4'd0};
          high <= {4'd0, slice2} + {slice3, 4'd0};
          feature[(2*channel+half)*16 +: 16] <= product[28:13];
        end
      end
    end

    for (channel = 0; channel < C; channel = channel + 1) begin : g_bank
      // even beats fill lanes 0 and 1, odd beats lanes 2 and 3
      always @(posedge clk) begin
        if (window_valid11 & ~window_beat11[0])
          feature_word[channel*64 +: 32] <= feature[2*channel*16 +: 32];
        if (window_valid11 & window_beat11[0])
          feature_word[channel*64+32 +: 32] <= feature[2*channel*16 +: 32];
      end

      for (entry = 0; entry < 4; entry = entry + 1) begin : g_lane
        assign f_wdata[channel*128+32*entry +: 32] = {16'd0, feature_word[channel*64+16*entry +: 16]};
      end

      always @(posedge clk) begin
        if (start & (state == IDLE))
          feat_or[channel*16 +: 16] <= 16'd0;
        else if (window_valid11)
          feat_or[channel*16 +: 16] <= feat_or[channel*16 +: 16] | feature[2*channel*16 +: 16] | feature[(2*channel+1)*16 +: 16];
      end
    end
  endgenerate

  // F write, one word every second pair
  always @(posedge clk) begin
    if (rst | abort | error | (state == IDLE)) begin
      f_ce <= {C{1'b0}};
      f_we <= 1'b0;
      window_done <= 1'b0;
    end else begin
      f_ce <= {C{window_valid11 & window_beat11[0]}};
      f_we <= window_valid11 & window_beat11[0];
      window_done <= f_we & (f_addr == 8'hff);
    end
  end

  always @(posedge clk) begin
    f_addr <= {window_row11, window_beat11[3:1]};
  end

  // patch cell queue: one pair held, one pair being sent
  reg [PAIR-1:0] held_value;
  reg            held_valid;
  reg            held_end;
  reg [PAIR-1:0] send_value;
  reg [4:0]      send_count;
  reg            send_end;

  wire pair_arrives = pair_ready & ctl8_patch;
  wire sending = send_count != 5'd0;
  wire send_final = send_count == 5'd1;
  wire send_free = ~sending | send_final;

  assign pair_sent = send_final;

  always @(posedge clk) begin
    if (rst | abort | error | (state == IDLE)) begin
      held_valid <= 1'b0;
      send_count <= 5'd0;
      cell_valid <= 1'b0;
      cell_last <= 1'b0;
    end else begin
      cell_valid <= sending;
      cell_last <= send_final & send_end;

      if (sending)
        send_count <= send_count - 5'd1;

      if (send_free & held_valid) begin
        send_count <= PAIR_VALUES;
        held_valid <= pair_arrives;
      end else if (send_free & pair_arrives) begin
        send_count <= PAIR_VALUES;
      end else if (pair_arrives) begin
        held_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    cell_data <= {3'd0, send_value[ACC-1:0]};
    send_value <= {{ACC{1'b0}}, send_value[PAIR-1:ACC]};

    if (send_free & held_valid) begin
      send_value <= held_value;
      send_end <= held_end;
    end else if (send_free & pair_arrives) begin
      send_value <= pair_value;
      send_end <= ctl8_end;
    end

    if (pair_arrives) begin
      held_value <= pair_value;
      held_end <= ctl8_end;
    end
  end

endmodule

`default_nettype wire
