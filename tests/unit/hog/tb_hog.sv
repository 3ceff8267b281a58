// Self-checking bench for trk_hog against the reference model vectors
`timescale 1ns / 1ps

module tb_hog;

  parameter NUM_CHANNELS = 8;

  localparam C = NUM_CHANNELS;
  localparam PACE = (C + 1) / 2;
  localparam FRAME_BEATS = 2048 + 33 * 32;
  localparam FRAME_CELLS = 33 * 16 * C;
  localparam FRAMES = 3;
  localparam WATCHDOG = 40000;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg start = 1'b0;
  reg abort = 1'b0;

  reg  [63:0] pix_tdata = 64'd0;
  reg         pix_tvalid = 1'b0;
  reg         pix_tuser = 1'b0;
  reg         pix_tlast = 1'b0;
  wire        pix_ready;
  wire        busy;
  wire        done;
  wire [C-1:0] f_ce;
  wire        f_we;
  wire [7:0]  f_addr;
  wire [C*128-1:0] f_wdata;
  wire [C*16-1:0] feat_or;
  wire        window_done;
  wire        cell_valid;
  wire [15:0] cell_data;
  wire        cell_last;
  wire        stream_error;

  always #1 clk = ~clk;

  trk_hog #(.NUM_CHANNELS(C)) dut (
    .clk(clk),
    .rst(rst),
    .start(start),
    .abort(abort),
    .busy(busy),
    .done(done),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .pix_ready(pix_ready),
    .f_ce(f_ce),
    .f_we(f_we),
    .f_addr(f_addr),
    .f_wdata(f_wdata),
    .feat_or(feat_or),
    .window_done(window_done),
    .cell_valid(cell_valid),
    .cell_data(cell_data),
    .cell_last(cell_last),
    .stream_error(stream_error)
  );

  reg [63:0]  pixels [0:FRAMES*FRAME_BEATS-1];
  reg [127:0] words [0:FRAMES*256*C-1];
  reg [15:0]  ors [0:FRAMES*C-1];
  reg [15:0]  cells [0:FRAMES*FRAME_CELLS-1];

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      if (failed < 20)
        $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // stream sender
  integer frame = 0;
  bit     sending = 0;
  bit     gaps = 0;
  integer bad_beat = -1;
  integer bad_kind = 0;
  integer beat = 0;
  integer cycle = 0;
  integer lfsr = 32'h1234_5678;

  function automatic bit coin();
    lfsr = (lfsr << 1) ^ (((lfsr >> 31) ^ (lfsr >> 21) ^ (lfsr >> 1) ^ lfsr) & 1);
    return (lfsr & 3) != 0;
  endfunction

  function automatic bit first_flag(integer index);
    return index == 0;
  endfunction

  function automatic bit last_flag(integer index);
    return (index == 2047) || (index >= 2048 && ((index - 2048) % 32) == 31);
  endfunction

  always @(posedge clk) begin
    if (pix_tvalid && pix_ready)
      beat = beat + 1;

    if (!sending || beat >= FRAME_BEATS) begin
      pix_tvalid <= 1'b0;
    end else if (!(pix_tvalid && !pix_ready)) begin
      pix_tvalid <= gaps ? coin() : 1'b1;
      pix_tdata <= pixels[frame * FRAME_BEATS + beat];
      pix_tuser <= first_flag(beat) ^ (beat == bad_beat && bad_kind == 1);
      pix_tlast <= last_flag(beat) ^ (beat == bad_beat && bad_kind == 2);
    end
  end

  // monitors
  integer accepted = 0;
  integer last_accept = 0;
  integer first_accept = 0;
  integer bad_accept = -1;
  integer word_count = 0;
  integer bank_writes = 0;
  bit     written [0:256*C-1];
  integer cell_count = 0;
  integer window_done_count = 0;
  integer done_count = 0;
  integer error_count = 0;
  integer error_cycle = -1;
  integer after_error_outputs = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (accepted >= FRAME_BEATS && pix_ready)
      check(0, "pix_ready high after the last patch beat");

    if (pix_tvalid && pix_ready) begin
      if (accepted == 0)
        first_accept = cycle;
      if (accepted == bad_beat)
        bad_accept = cycle;
      if (bad_accept >= 0 && cycle > bad_accept + 1)
        check(0, "beat accepted more than one cycle after a bad beat");
      if (accepted > 2048)
        check(cycle - last_accept >= PACE, $sformatf("patch beat %0d accepted %0d cycles after the previous", accepted, cycle - last_accept));
      if (accepted == 2047 && !gaps)
        check(cycle - first_accept == 2047, $sformatf("window took %0d cycles at full rate", cycle - first_accept + 1));
      last_accept = cycle;
      accepted = accepted + 1;
    end

    if (error_count != 0 && (f_ce != 0 || cell_valid))
      after_error_outputs = after_error_outputs + 1;

    if (f_ce != 0) begin
      check(f_we, "F write without we");
      for (int c = 0; c < C; c = c + 1) begin
        if (f_ce[c]) begin
          check(!written[f_addr * C + c], $sformatf("F word %0d channel %0d written twice", f_addr, c));
          written[f_addr * C + c] = 1'b1;
          check(f_wdata[c*128 +: 128] == words[(frame * 256 + f_addr) * C + c],
                $sformatf("F word %0d channel %0d: %h, expected %h", f_addr, c, f_wdata[c*128 +: 128], words[(frame * 256 + f_addr) * C + c]));
          bank_writes = bank_writes + 1;
        end
      end
      word_count = bank_writes / C;
    end

    if (window_done) begin
      window_done_count = window_done_count + 1;
      if (!gaps)
        $display("window_done %0d cycles after the first window beat", cycle - first_accept);
      check(bank_writes == 256 * C, $sformatf("window_done after %0d bank writes", bank_writes));
      for (int c = 0; c < C; c = c + 1)
        check(feat_or[c*16 +: 16] == ors[frame * C + c], $sformatf("feat_or channel %0d: %h, expected %h", c, feat_or[c*16 +: 16], ors[frame * C + c]));
    end

    if (cell_valid) begin
      check(cell_count < FRAME_CELLS && cell_data == cells[frame * FRAME_CELLS + cell_count],
            $sformatf("cell value %0d: %0d, expected %0d", cell_count, cell_data, cells[frame * FRAME_CELLS + cell_count]));
      check(cell_last == (((cell_count + 1) % (16 * C)) == 0), $sformatf("cell_last at value %0d", cell_count));
      cell_count = cell_count + 1;
    end else begin
      check(!cell_last, "cell_last without cell_valid");
    end

    if (done) begin
      done_count = done_count + 1;
      check(cell_count == FRAME_CELLS && word_count == 256 && window_done_count == 1, "done before every output");
    end

    if (stream_error) begin
      error_count = error_count + 1;
      error_cycle = cycle;
    end
  end

  task automatic clear_monitors();
    beat = 0;
    accepted = 0;
    bad_accept = -1;
    word_count = 0;
    bank_writes = 0;
    for (int i = 0; i < 256 * C; i = i + 1)
      written[i] = 1'b0;
    cell_count = 0;
    window_done_count = 0;
    done_count = 0;
    error_count = 0;
    error_cycle = -1;
    after_error_outputs = 0;
  endtask

  task automatic pulse_start();
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
  endtask

  task automatic good_frame(input integer index, input bit with_gaps);
    integer waited;
    clear_monitors();
    frame = index;
    gaps = with_gaps;
    bad_beat = -1;
    bad_kind = 0;
    sending = 1;
    pulse_start();
    waited = 0;
    while (done_count == 0 && error_count == 0 && waited < WATCHDOG) begin
      @(posedge clk);
      waited = waited + 1;
    end
    sending = 0;
    check(waited < WATCHDOG, $sformatf("watchdog in frame %0d", index));
    check(done_count == 1 && error_count == 0, $sformatf("frame %0d ended without done", index));
    repeat (3) @(posedge clk);
    check(!busy && !pix_ready, "busy or ready after done");
    $display("frame %0d (gaps %0d): %0d cycles from first beat to done, %0d words, %0d cell values",
             index, with_gaps, cycle - first_accept - 3, word_count, cell_count);
  endtask

  task automatic bad_frame(input integer at_beat, input integer kind);
    integer waited;
    clear_monitors();
    frame = 0;
    gaps = 0;
    bad_beat = at_beat;
    bad_kind = kind;
    sending = 1;
    pulse_start();
    waited = 0;
    while (error_count == 0 && done_count == 0 && waited < WATCHDOG) begin
      @(posedge clk);
      waited = waited + 1;
    end
    sending = 0;
    repeat (20) @(posedge clk);
    check(error_count == 1 && done_count == 0, $sformatf("bad beat %0d kind %0d: %0d errors, %0d done", at_beat, kind, error_count, done_count));
    check(bad_accept >= 0 && error_cycle == bad_accept + 2, $sformatf("bad beat %0d: error at %0d, beat at %0d", at_beat, error_cycle, bad_accept));
    check(after_error_outputs == 0, "outputs after stream_error");
    check(!busy && !pix_ready, "busy or ready after stream_error");
  endtask

  task automatic aborted_frame(input integer after_cycles);
    clear_monitors();
    frame = 0;
    gaps = 0;
    bad_beat = -1;
    sending = 1;
    pulse_start();
    repeat (after_cycles) @(posedge clk);
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    sending = 0;
    @(posedge clk);
    check(!busy && !pix_ready && f_ce == 0 && !cell_valid, "abort left the engine running");
    repeat (20) @(posedge clk);
    check(done_count == 0 && error_count == 0, "abort produced done or stream_error");
  endtask

  string dir;

  initial begin
    if (!$value$plusargs("vectors=%s", dir))
      dir = ".";
    $readmemh({dir, "/pixels.hex"}, pixels);
    $readmemh({dir, "/words.hex"}, words);
    $readmemh({dir, "/feat_or.hex"}, ors);
    $readmemh({dir, "/cells.hex"}, cells);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    good_frame(0, 0);
    good_frame(1, 1);
    good_frame(2, 0);

    bad_frame(0, 1);
    bad_frame(700, 1);
    bad_frame(1000, 2);
    bad_frame(2047, 2);
    bad_frame(2048 + 5 * 32 + 10, 1);
    bad_frame(2048 + 31, 2);
    bad_frame(2048 + 32 * 32 + 3, 2);
    good_frame(0, 1);

    aborted_frame(3000);
    good_frame(2, 1);

    $display("hog unit test (%0d channels): %0d passed, %0d failed", C, passed, failed);
    $finish;
  end

  initial begin
    #(2 * 400000);
    $display("hog unit test (%0d channels): watchdog time-out", C);
    $finish;
  end

endmodule
