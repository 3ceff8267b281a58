`timescale 1ns/1ps
`default_nettype none

module tb_recip;
  `include "recip_params.vh"

  localparam integer RANDOM_CYCLES = 20000;
  localparam integer WATCHDOG = 60000;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg a_valid = 1'b0;
  reg [15:0] a_mant = 16'h8000;
  reg b_valid = 1'b0;
  reg [15:0] b_mant = 16'h8000;
  wire a_out_valid;
  wire b_out_valid;
  wire b_ready;
  wire [16:0] a_out;
  wire [16:0] b_out;

  always #1 clk = ~clk;

  trk_recip dut (
    .clk(clk),
    .rst(rst),
    .a_valid(a_valid),
    .a_mant(a_mant),
    .a_out_valid(a_out_valid),
    .a_out(a_out),
    .b_valid(b_valid),
    .b_mant(b_mant),
    .b_ready(b_ready),
    .b_out_valid(b_out_valid),
    .b_out(b_out)
  );

  reg [16:0] expected [0:32767];

  // history of accepted inputs, indexed by cycle
  reg        sent_a [0:15];
  reg [15:0] sent_a_mant [0:15];
  reg        sent_b [0:15];
  reg [15:0] sent_b_mant [0:15];

  integer cycle = 0;
  integer passed = 0;
  integer failed = 0;
  integer sent = 0;
  integer received = 0;
  longint worst_error = 0;
  longint worst_mant = 1;

  task automatic check_output(input reg valid_seen, input reg valid_sent,
                              input reg [15:0] mant, input reg [16:0] value, input string port);
    longint error;
    if (valid_seen !== valid_sent) begin
      failed = failed + 1;
      if (failed < 10) $display("cycle %0d: port %s valid %b, expected %b", cycle, port, valid_seen, valid_sent);
    end else if (valid_sent) begin
      received = received + 1;
      if (value !== expected[mant - 16'h8000]) begin
        failed = failed + 1;
        if (failed < 10) $display("cycle %0d: port %s mant %h gave %h, expected %h", cycle, port, mant, value, expected[mant - 16'h8000]);
      end else begin
        passed = passed + 1;
      end
      error = longint'(value) * longint'(mant) - (64'sd1 << 31);
      if (error < 0) error = -error;
      if (error * worst_mant > worst_error * longint'(mant)) begin
        worst_error = error;
        worst_mant = longint'(mant);
      end
    end
  endtask

  // scoreboard
  always @(posedge clk) begin
    if (!rst) begin
      integer slot;
      integer past;
      slot = cycle % 16;
      past = (cycle - LATENCY) % 16;
      if (b_ready !== !a_valid) begin
        failed = failed + 1;
        $display("cycle %0d: b_ready %b with a_valid %b", cycle, b_ready, a_valid);
      end
      if (cycle >= LATENCY) begin
        check_output(a_out_valid, sent_a[past], sent_a_mant[past], a_out, "A");
        check_output(b_out_valid, sent_b[past], sent_b_mant[past], b_out, "B");
      end else if (a_out_valid || b_out_valid) begin
        failed = failed + 1;
        $display("cycle %0d: output valid too early", cycle);
      end
      sent_a[slot] = a_valid;
      sent_a_mant[slot] = a_mant;
      sent_b[slot] = b_valid && !a_valid;
      sent_b_mant[slot] = b_mant;
      if (a_valid) sent = sent + 1;
      if (b_valid && !a_valid) sent = sent + 1;
      cycle = cycle + 1;
      if (cycle > WATCHDOG) begin
        $display("watchdog: no end after %0d cycles", WATCHDOG);
        $display("recip unit test: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
      end
    end
  end

  initial begin
    integer index;
    $readmemh("expected.hex", expected);
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // every mantissa on port A, back to back
    for (index = 0; index < 32768; index = index + 1) begin
      a_valid = 1'b1;
      a_mant = 16'h8000 + index[15:0];
      b_valid = 1'b1;
      b_mant = $urandom | 16'h8000;
      @(negedge clk);
    end

    // both ports, random traffic
    for (index = 0; index < RANDOM_CYCLES; index = index + 1) begin
      a_valid = ($urandom % 2) == 0;
      a_mant = $urandom | 16'h8000;
      b_valid = ($urandom % 4) != 0;
      b_mant = $urandom | 16'h8000;
      @(negedge clk);
    end
    a_valid = 1'b0;
    b_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    if (received != sent) begin
      $display("%0d inputs accepted, %0d results seen", sent, received);
      failed = failed + 1;
    end
    $display("worst error over the test %0.4f LSB at mant %h", real'(worst_error) / real'(worst_mant), worst_mant[15:0]);
    $display("recip unit test: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule

`default_nettype wire
