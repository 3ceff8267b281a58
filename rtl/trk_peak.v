`default_nettype none

// Peak search and parabolic subpixel interpolation of the real response.
// During the INV stream we keep the first strict maximum in emission order and
// report its row with scan_done. The ROWS3 stream then gives the four neighbours,
// and a small restoring divider per axis yields the fraction in 1/16 cell.
module trk_peak (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,
  input  wire        abort,
  output reg         busy,
  output reg         done,
  input  wire        resp_valid,
  input  wire [15:0] resp_data,
  input  wire [4:0]  resp_y,
  input  wire [4:0]  resp_x,
  input  wire [7:0]  resp_exp,
  output reg         scan_done,
  output wire [4:0]  peak_row,
  output reg  [11:0] dx,
  output reg  [11:0] dy,
  output reg  [15:0] peak,
  output reg  [7:0]  peak_exp
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] SCAN = 3'd1;
  localparam [2:0] NEIGHBOURS = 3'd2;
  localparam [2:0] SETUP = 3'd3;
  localparam [2:0] DIVIDE = 3'd4;
  localparam [2:0] FINISH = 3'd5;

  reg [2:0]  state;
  reg [9:0]  count;
  reg [2:0]  step;

  // input register
  reg        in_valid;
  reg [15:0] in_data;
  reg [4:0]  in_y;
  reg [4:0]  in_x;
  reg [7:0]  in_exp;

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= resp_valid;
    end
  end

  always @(posedge clk) begin
    in_data <= resp_data;
    in_y <= resp_y;
    in_x <= resp_x;
    in_exp <= resp_exp;
  end

  // sequencing
  wire scan_last;
  wire rows_last;

  assign scan_last = state == SCAN && in_valid && count == 10'd1023;
  assign rows_last = state == NEIGHBOURS && in_valid && count == 10'd95;

  always @(posedge clk) begin
    if (rst || abort) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      scan_done <= 1'b0;
      count <= 10'd0;
      step <= 3'd0;
    end else begin
      done <= 1'b0;
      scan_done <= 1'b0;
      case (state)
        IDLE: begin
          count <= 10'd0;
          if (start) begin
            state <= SCAN;
            busy <= 1'b1;
          end
        end
        SCAN: begin
          if (in_valid) begin
            count <= count + 10'd1;
          end
          if (scan_last) begin
            state <= NEIGHBOURS;
            scan_done <= 1'b1;
            count <= 10'd0;
          end
        end
        NEIGHBOURS: begin
          if (in_valid) begin
            count <= count + 10'd1;
          end
          if (rows_last) begin
            state <= SETUP;
            step <= 3'd0;
          end
        end
        SETUP: begin
          step <= step + 3'd1;
          if (step == 3'd2) begin
            state <= DIVIDE;
            step <= 3'd0;
          end
        end
        DIVIDE: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // running maximum
  reg signed [15:0] best;
  reg        [4:0]  best_y;
  reg        [4:0]  best_x;
  reg        [7:0]  best_exp;

  always @(posedge clk) begin
    if (state == SCAN && in_valid && (count == 10'd0 || $signed(in_data) > best)) begin
      best <= in_data;
      best_y <= in_y;
      best_x <= in_x;
      best_exp <= in_exp;
    end
  end

  assign peak_row = best_y;

  // neighbour capture
  wire [4:0] row_above;
  wire [4:0] row_below;
  wire [4:0] column_left;
  wire [4:0] column_right;
  reg  signed [15:0] left;
  reg  signed [15:0] right;
  reg  signed [15:0] above;
  reg  signed [15:0] below;

  assign row_above = best_y - 5'd1;
  assign row_below = best_y + 5'd1;
  assign column_left = best_x - 5'd1;
  assign column_right = best_x + 5'd1;

  always @(posedge clk) begin
    if (state == NEIGHBOURS && in_valid) begin
      if (in_y == best_y && in_x == column_left) begin
        left <= in_data;
      end
      if (in_y == best_y && in_x == column_right) begin
        right <= in_data;
      end
      if (in_y == row_above && in_x == best_x) begin
        above <= in_data;
      end
      if (in_y == row_below && in_x == best_x) begin
        below <= in_data;
      end
    end
  end

  // subpixel fraction per axis, 0 is x and 1 is y
  wire [8:0] fraction_x;
  wire [8:0] fraction_y;

  genvar axis;
  generate
    for (axis = 0; axis < 2; axis = axis + 1) begin : g_axis
      wire signed [15:0] minus;
      wire signed [15:0] plus;

      assign minus = axis == 0 ? left : above;
      assign plus = axis == 0 ? right : below;

      // setup step 0: numerator and half denominator
      reg signed [16:0] numerator;
      reg signed [18:0] curvature;

      always @(posedge clk) begin
        if (state == SETUP && step == 3'd0) begin
          numerator <= {plus[15], plus} - {minus[15], minus};
          curvature <= {{2{best[15]}}, best, 1'b0} - {{3{minus[15]}}, minus} - {{3{plus[15]}}, plus};
        end
      end

      // setup step 1: magnitude and sign
      reg        [16:0] magnitude;
      reg               negative;
      reg               flat;
      reg        [17:0] denominator;

      always @(posedge clk) begin
        if (state == SETUP && step == 3'd1) begin
          magnitude <= numerator[16] ? 17'd0 - numerator : numerator;
          negative <= numerator[16];
          flat <= curvature[18] || curvature == 19'd0;
          denominator <= {curvature[16:0], 1'b0};
        end
      end

      // setup step 2: dividend 32 |num| + den, divisor 2 den
      // DIVIDE takes two cycles per quotient bit, a subtract and then a select.
      // Its first bit only clamps the result at 8.
      reg  [22:0] remainder;
      reg  [22:0] divisor;
      reg  [22:0] difference;
      reg         clamp;
      reg  [2:0]  bits;
      wire [3:0]  quotient;

      assign quotient = clamp ? 4'd8 : {1'b0, bits};

      always @(posedge clk) begin
        if (state == SETUP && step == 3'd2) begin
          remainder <= {1'b0, magnitude, 5'd0} + {5'd0, denominator};
          divisor <= {1'b0, denominator, 4'd0};
          clamp <= 1'b0;
          bits <= 3'd0;
        end else if (state == DIVIDE && !step[0]) begin
          difference <= remainder - divisor;
        end else if (state == DIVIDE) begin
          divisor <= divisor >> 1;
          if (!difference[22]) begin
            remainder <= difference;
          end
          if (step == 3'd1) begin
            clamp <= !difference[22];
          end else begin
            bits <= {bits[1:0], !difference[22]};
          end
        end
      end

      wire [8:0] fraction;

      assign fraction = flat ? 9'd0 : negative ? 9'd0 - {5'd0, quotient} : {5'd0, quotient};

      if (axis == 0) begin : g_x
        assign fraction_x = fraction;
      end else begin : g_y
        assign fraction_y = fraction;
      end
    end
  endgenerate

  // position with wrap, in 1/16 cell
  always @(posedge clk) begin
    if (state == FINISH) begin
      dx <= {{3{best_x[4]}}, best_x, 4'd0} + {{3{fraction_x[8]}}, fraction_x};
      dy <= {{3{best_y[4]}}, best_y, 4'd0} + {{3{fraction_y[8]}}, fraction_y};
      peak <= best;
      peak_exp <= best_exp;
    end
  end

endmodule

`default_nettype wire
