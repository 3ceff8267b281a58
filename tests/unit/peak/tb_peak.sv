`timescale 1ns/1ps
`default_nettype none

module tb_peak;
  `include "peak_params.vh"

  localparam integer WORDS = 6 + 1024;
  localparam integer WATCHDOG = 2000;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg start = 1'b0;
  reg abort = 1'b0;
  reg resp_valid = 1'b0;
  reg [15:0] resp_data = 16'd0;
  reg [4:0] resp_y = 5'd0;
  reg [4:0] resp_x = 5'd0;
  reg [7:0] resp_exp = 8'd0;
  wire busy;
  wire done;
  wire scan_done;
  wire [4:0] peak_row;
  wire [11:0] dx;
  wire [11:0] dy;
  wire [15:0] peak;
  wire [7:0] peak_exp;

  always #1 clk = ~clk;

  trk_peak dut (
    .clk(clk),
    .rst(rst),
    .start(start),
    .abort(abort),
    .busy(busy),
    .done(done),
    .resp_valid(resp_valid),
    .resp_data(resp_data),
    .resp_y(resp_y),
    .resp_x(resp_x),
    .resp_exp(resp_exp),
    .scan_done(scan_done),
    .peak_row(peak_row),
    .dx(dx),
    .dy(dy),
    .peak(peak),
    .peak_exp(peak_exp)
  );

  reg [15:0] vectors [0:CASES * WORDS - 1];

  integer passed = 0;
  integer failed = 0;
  integer scan_pulses = 0;
  integer done_pulses = 0;

  always @(posedge clk) begin
    if (scan_done) scan_pulses = scan_pulses + 1;
    if (done) done_pulses = done_pulses + 1;
  end

  function automatic [4:0] bitrev5(input [4:0] k);
    bitrev5 = {k[0], k[1], k[2], k[3], k[4]};
  endfunction

  task automatic check(input integer index, input string name, input [15:0] value, input [15:0] expected);
    if (value !== expected) begin
      failed = failed + 1;
      if (failed < 20) $display("case %0d: %s = %h, expected %h", index, name, value, expected);
    end else begin
      passed = passed + 1;
    end
  endtask

  task automatic send_row(input integer base, input [4:0] y, input integer gaps);
    integer k;
    for (k = 0; k < 32; k = k + 1) begin
      while (gaps != 0 && ($urandom % 4) == 0) begin
        resp_valid = 1'b0;
        @(negedge clk);
      end
      resp_valid = 1'b1;
      resp_y = y;
      resp_x = bitrev5(k[4:0]);
      resp_data = vectors[base + 6 + 32 * y + resp_x];
      @(negedge clk);
    end
    resp_valid = 1'b0;
  endtask

  task automatic run_case(input integer index, input integer gaps, input integer abort_row);
    integer base;
    integer y;
    integer wait_cycles;
    reg [4:0] row;
    base = index * WORDS;
    resp_exp = vectors[base][7:0];
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (busy !== 1'b1) begin
      failed = failed + 1;
      $display("case %0d: busy low after start", index);
    end
    scan_pulses = 0;
    done_pulses = 0;

    // INV stream
    for (y = 0; y < 32; y = y + 1) begin
      if (y == abort_row) begin
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
        if (busy !== 1'b0) begin
          failed = failed + 1;
          $display("case %0d: busy high after abort", index);
        end
        return;
      end
      send_row(base, y[4:0], gaps);
      if (y == 31) begin
        wait_cycles = 0;
        while (scan_pulses == 0 && wait_cycles < 8) begin
          @(negedge clk);
          wait_cycles = wait_cycles + 1;
        end
      end else if (scan_pulses != 0) begin
        failed = failed + 1;
        $display("case %0d: scan_done before the end of the scan", index);
      end
    end
    check(index, "scan_done pulses", scan_pulses, 1);
    check(index, "peak_row", {11'd0, peak_row}, vectors[base + 5]);

    // ROWS3 stream
    row = vectors[base + 5][4:0];
    send_row(base, row - 5'd1, gaps);
    send_row(base, row, gaps);
    send_row(base, row + 5'd1, gaps);

    wait_cycles = 0;
    while (done_pulses == 0 && wait_cycles < WATCHDOG) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (done_pulses == 0) begin
      $display("watchdog: case %0d never finished", index);
      $display("peak unit test: %0d passed, %0d failed", passed, failed + 1);
      $fatal(1);
    end
    check(index, "done pulses", done_pulses, 1);
    check(index, "busy", {15'd0, busy}, 16'd0);
    check(index, "dx", {{4{dx[11]}}, dx}, vectors[base + 1]);
    check(index, "dy", {{4{dy[11]}}, dy}, vectors[base + 2]);
    check(index, "peak", peak, vectors[base + 3]);
    check(index, "peak_exp", {8'd0, peak_exp}, {8'd0, vectors[base + 4][7:0]});
  endtask

  initial begin
    integer index;
    $readmemh("cases.hex", vectors);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // an aborted scan must leave no trace
    run_case(CASES - 1, 0, 13);
    repeat (3) @(negedge clk);

    for (index = 0; index < CASES; index = index + 1) begin
      run_case(index, index % 2, -1);
      repeat (index % 3) @(negedge clk);
    end

    $display("peak unit test: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule

`default_nettype wire
