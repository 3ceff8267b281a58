// Self-checking top-level testbench of wesel_trk
`timescale 1ns/1ps

module wesel_trk_tb;

  localparam int MAX_FRAMES = 160;
  localparam int STREAM_FRAMES = 16;
  localparam int WINDOW_BEATS = 2048;
  localparam int PATCH_BEATS = 32;
  localparam int PATCHES = 33;
  localparam int FRAME_BEATS = WINDOW_BEATS + PATCHES * PATCH_BEATS;
  localparam int TRACK_LIMIT = 130000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  // pix_tready and res_tvalid are 0 after this many core_clk edges of core_rst_n low
  localparam int CORE_RESET_TAKEN = 4;
  // core edges from the fabric edge that drives fabric_rst_n low until pix_tready has fallen:
  // one fabric cycle before the reset is sampled, then 5
  localparam int FABRIC_RESET_TAKEN = 8;
  localparam int OUTCOME_TIMEOUT = 160000;
  localparam int IDLE_NS = 20500;
  // peak accuracy against the floating-point Algorithm (specification, Algorithm)
  localparam real PEAK_TOLERANCE = 0.03;
  // a fading case streams its frames from this slot, mixed from the two ends in slots 0 and 1
  localparam int MIX_SLOT = 2;
  localparam int MIX_FULL = 80;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h00C;
  localparam logic [11:0] ADDR_ETA = 12'h010;
  localparam logic [11:0] ADDR_LAMBDA = 12'h014;
  localparam logic [11:0] ADDR_SCALE_ETA = 12'h018;
  localparam logic [11:0] ADDR_SCALE_LAMBDA = 12'h01C;

  localparam logic [31:0] START = 32'h001;
  localparam logic [31:0] INIT = 32'h002;
  localparam logic [31:0] BUSY = 32'h001;
  localparam logic [31:0] DONE = 32'h002;
  localparam logic [31:0] BUSY_ERR = 32'h004;
  localparam logic [31:0] MODEL_VALID = 32'h100;
  localparam logic [31:0] CORE_RESET = 32'h200;

  localparam int CODE_NONE = 0;
  localparam int CODE_TRACKED = 1;
  localparam int CODE_INITIALIZED = 2;
  localparam int CODE_STREAM_ERROR = 3;
  localparam int CODE_NO_MODEL = 4;
  localparam int CODE_ABORTED = 5;

  // framing faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_EARLY_LAST = 1;
  localparam int FAULT_MISSING_LAST = 2;
  localparam int FAULT_USER_INSIDE = 3;
  localparam int FAULT_NO_USER = 4;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [63:0] pix_tdata = 64'h0;
  logic pix_tvalid = 1'b0;
  logic pix_tuser = 1'b0;
  logic pix_tlast = 1'b0;
  wire pix_tready;
  wire [63:0] res_tdata;
  wire res_tvalid;
  logic res_tready = 1'b0;
  wire irq;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd0;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = 32'h0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;

  wesel_trk dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .pix_tready(pix_tready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .irq(irq),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string tests [$];
  string case_root = "tests/cases";
  int unsigned seed = 1;
  real core_period = 0.8417;
  real fabric_period = 2.5;
  real fabric_offset = 0.317;

  int error_count = 0;

  function automatic void fail(string check, string detail);
    error_count++;
    $display("BENCH FAIL %s at %0.3f ns: %s", check, $realtime, detail);
    if (error_count >= 20) begin
      $display("BENCH FAIL after %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  bit clocks_running = 1'b0;

  initial begin
    wait (clocks_running);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_running);
    #(fabric_offset);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  longint core_cycle = 0;
  longint fabric_cycle = 0;
  int core_reset_edges = 0;
  realtime core_rise_time = 0.0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // case data
  logic [127:0] frame_mem [0:MAX_FRAMES];
  logic [63:0] result_mem [0:MAX_FRAMES];
  logic [63:0] stream_mem [0:STREAM_FRAMES * FRAME_BEATS - 1];
  logic [39:0] peak_mem [0:MAX_FRAMES];
  logic [71:0] mix_mem [0:MAX_FRAMES];
  bit fade_case = 1'b0;
  int result_of_frame [0:MAX_FRAMES - 1];
  int frame_count = 0;
  int result_count = 0;
  int channels = 0;

  // AHB-Lite master
  typedef struct {
    int id;
    bit write;
    bit [11:0] addr;
    bit [2:0] size;
    bit [1:0] trans;
    bit sel;
    bit [31:0] wdata;
  } ahb_transfer;

  ahb_transfer ahb_queue [$];
  int ahb_next_id = 0;
  int ahb_done_count = 0;
  int ahb_error_total = 0;
  logic [31:0] ahb_read_log [int];
  bit ahb_error_log [int];
  bit ahb_served_log [int];
  longint ahb_done_cycle [int];
  bit bus_noise = 1'b0;

  logic bus_data = 1'b0;
  ahb_transfer data_transfer;
  int data_cycles = 0;
  bit address_busy = 1'b0;
  ahb_transfer address_transfer;

  // The single slave drives HREADY only while it owns the data phase, as a
  // one-slave interconnect would.
  assign ahb_hready = bus_data ? ahb_hreadyout : 1'b1;

  logic fabric_rst_seen = 1'b1;
  bit fabric_armed = 1'b0;
  bit irq_seen = 1'b0;
  bit [1:0] irq_enable_model = 2'b00;
  longint irq_enable_cycle = 0;

  logic [31:0] status_history [0:2];
  longint status_history_cycle [0:2];
  int status_history_count = 0;

  function automatic void check_irq_level(logic [31:0] status);
    logic expected;
    for (int index = 0; index < 2; index++) begin
      status_history[index] = status_history[index + 1];
      status_history_cycle[index] = status_history_cycle[index + 1];
    end
    status_history[2] = status;
    status_history_cycle[2] = fabric_cycle;
    status_history_count++;

    // three equal reads close together mean STATUS held still long enough for the registered irq
    if (status_history_count >= 3 && status_history[0] == status && status_history[1] == status
        && fabric_cycle - status_history_cycle[0] <= 12 && fabric_cycle - irq_enable_cycle >= 10) begin
      expected = (status[1] & irq_enable_model[0]) | (status[2] & irq_enable_model[1]);
      if (irq !== expected) begin
        fail("irq_level", $sformatf("irq %b with STATUS 0x%03h and IRQ_EN %0d", irq, status, irq_enable_model));
      end
    end
  endfunction

  function automatic void ahb_complete(ahb_transfer transfer, logic [31:0] rdata, bit error, bit served);
    if (transfer.id != ahb_done_count) begin
      fail("ahb_order", $sformatf("transfer %0d completed while %0d was due", transfer.id, ahb_done_count));
    end
    ahb_read_log[transfer.id] = rdata;
    ahb_error_log[transfer.id] = error;
    ahb_served_log[transfer.id] = served;
    ahb_done_cycle[transfer.id] = fabric_cycle;
    ahb_done_count = transfer.id + 1;
    if (error) begin
      ahb_error_total++;
    end
    if (!served) begin
      return;
    end
    if (!transfer.write && !error && $isunknown(rdata)) begin
      fail("x_output", $sformatf("ahb_hrdata has X reading 0x%03h", transfer.addr));
    end
    if (transfer.write && !error && transfer.addr == ADDR_IRQ_EN && transfer.size == 3'd2) begin
      irq_enable_model = transfer.wdata[1:0];
      irq_enable_cycle = fabric_cycle;
    end
    if (!transfer.write && !error && transfer.addr == ADDR_STATUS) begin
      check_irq_level(rdata);
    end else begin
      status_history_count = 0;
    end
  endfunction

  always @(posedge fabric_clk) begin
    bit ready;
    ready = !bus_data || ahb_hreadyout === 1'b1;
    fabric_rst_seen <= fabric_rst_n;
    if (irq === 1'b1) begin
      irq_seen = 1'b1;
    end
    if (fabric_rst_n !== 1'b1) begin
      irq_enable_model = 2'b00;
      irq_enable_cycle = fabric_cycle;
    end

    // fabric outputs
    if (fabric_rst_seen !== 1'b1 && irq !== 1'b0) begin
      fail("irq_reset", "irq is not 0 during the fabric reset");
    end
    if (fabric_armed && $isunknown({irq, ahb_hreadyout, ahb_hresp})) begin
      fail("x_output", "X on irq, ahb_hreadyout or ahb_hresp");
    end

    // data phase
    if (bus_data) begin
      if (ahb_hreadyout === 1'b1) begin
        if (data_cycles == 0 && ahb_hresp !== 1'b0) begin
          fail("ahb_error_cycles", $sformatf("one-cycle ERROR response to 0x%03h", data_transfer.addr));
        end
        if (data_cycles == 1 && ahb_hresp !== 1'b1) begin
          fail("ahb_error_cycles", $sformatf("ahb_hresp fell in the second ERROR cycle (0x%03h)", data_transfer.addr));
        end
        ahb_complete(data_transfer, ahb_hrdata, ahb_hresp === 1'b1, 1'b1);
      end else begin
        if (ahb_hresp !== 1'b1) begin
          fail("ahb_wait_state", $sformatf("wait state without ERROR on 0x%03h", data_transfer.addr));
        end
        if (data_cycles >= 1) begin
          fail("ahb_error_cycles", $sformatf("ERROR response to 0x%03h longer than two cycles", data_transfer.addr));
        end
        if (data_cycles >= 8) begin
          $finish;
        end
      end
      data_cycles++;
    end else if (fabric_armed && ahb_hresp !== 1'b0) begin
      fail("ahb_hresp_idle", "ERROR with no transfer in its data phase");
    end

    // address phase
    if (ready) begin
      if (address_busy && fabric_rst_n === 1'b1 && address_transfer.sel && address_transfer.trans[1]) begin
        data_transfer = address_transfer;
        data_cycles = 0;
        bus_data <= 1'b1;
        ahb_hwdata <= address_transfer.write ? address_transfer.wdata : (bus_noise ? $urandom : 32'h0);
      end else begin
        if (address_busy) begin
          ahb_complete(address_transfer, 32'h0, 1'b0, 1'b0);
        end
        bus_data <= 1'b0;
      end

      if (ahb_queue.size() > 0) begin
        address_transfer = ahb_queue.pop_front();
        address_busy = 1'b1;
        ahb_hsel <= address_transfer.sel;
        ahb_haddr <= address_transfer.addr;
        ahb_htrans <= address_transfer.trans;
        ahb_hwrite <= address_transfer.write;
        ahb_hsize <= address_transfer.size;
      end else begin
        address_busy = 1'b0;
        ahb_htrans <= 2'd0;
        ahb_hsel <= bus_noise ? 1'($urandom) : 1'b0;
        ahb_haddr <= bus_noise ? 12'($urandom) : 12'h0;
        ahb_hwrite <= bus_noise ? 1'($urandom) : 1'b0;
        ahb_hsize <= bus_noise ? 3'($urandom) : 3'd0;
      end
      ahb_hburst <= bus_noise ? 3'($urandom) : 3'd0;
      ahb_hprot <= bus_noise ? 4'($urandom) : 4'd0;
    end
  end

  // pixel stream
  int gap_percent = 0;
  int gap_longest = 1;
  int pause_beat = -1;
  int pause_cycles = 0;
  bit pix_noise = 1'b0;
  bit hold_valid = 1'b0;
  logic frame_open = 1'b0;
  int offer_beat = -1;
  bit stream_busy = 1'b0;
  bit stream_abort = 1'b0;
  int stream_taken = 0;
  int stream_extra = 0;
  longint first_beat_cycle = 0;
  longint last_beat_cycle = 0;
  bit core_armed = 1'b0;

  always @(posedge core_clk) begin
    if (pix_tvalid && pix_tready === 1'b1) begin
      if (!frame_open) begin
        fail("pix_idle", $sformatf("beat %0d taken while no frame runs", offer_beat));
      end
      if (offer_beat == 0) begin
        first_beat_cycle <= core_cycle;
      end
      last_beat_cycle <= core_cycle;
    end
  end

  // Handshakes are seen here, in a clocked block, so that the next beat is
  // driven after exactly the edge that accepted the current one.
  int send_frame = 0;
  int send_beat = 0;
  int send_stop = FRAME_BEATS;
  int send_fault = FAULT_NONE;
  int send_fault_beat = -1;
  int gap_left = 0;
  int drain_step = 0;
  bit send_active = 1'b0;

  function automatic void send_offer(int beat);
    bit user;
    bit last;
    beat_flags(beat, user, last);
    if (beat == send_fault_beat) begin
      case (send_fault)
        FAULT_EARLY_LAST: last = 1'b1;
        FAULT_MISSING_LAST: last = 1'b0;
        FAULT_USER_INSIDE: user = 1'b1;
        FAULT_NO_USER: user = 1'b0;
        default: ;
      endcase
    end
    pix_tvalid <= 1'b1;
    pix_tdata <= stream_mem[send_frame * FRAME_BEATS + beat];
    pix_tuser <= user;
    pix_tlast <= last;
    offer_beat <= beat;
  endfunction

  // optional gap before each beat
  function automatic void send_next(int beat);
    int gap = 0;
    if (gap_percent > 0 && $urandom % 100 < gap_percent) begin
      gap = 1 + $urandom % gap_longest;
      if ($urandom % 200 == 0) begin
        gap = 100 + $urandom % 300;
      end
    end
    if (beat == pause_beat) begin
      gap = pause_cycles;
      pause_beat = -1;
    end
    if (gap == 0) begin
      send_offer(beat);
    end else begin
      gap_left = gap;
      pix_tvalid <= 1'b0;
      if (pix_noise) begin
        pix_tdata <= {$urandom, $urandom};
        pix_tuser <= 1'($urandom);
        pix_tlast <= 1'($urandom);
      end
    end
  endfunction

  function automatic void send_end();
    send_active = 1'b0;
    stream_busy = 1'b0;
  endfunction

  always @(posedge core_clk) begin
    if (!send_active && stream_busy && !stream_abort) begin
      send_active = 1'b1;
      send_beat = 0;
      drain_step = 0;
      send_next(0);
    end else if (stream_busy && stream_abort) begin
      send_end();
    end else if (send_active && drain_step > 0) begin
      // after a framing error the sender goes on offering beats; two more
      // handshakes are allowed while pix_tready falls, none after that
      if (pix_tready === 1'b1) begin
        if (drain_step <= 2) begin
          stream_extra++;
        end else begin
          fail("pix_tready_fault", $sformatf("pix_tready still 1 %0d cycles after the framing error at beat %0d", drain_step, send_fault_beat));
        end
      end
      drain_step++;
      if (drain_step > 12) begin
        frame_open <= 1'b0;
        pix_tvalid <= 1'b0;
        send_end();
      end else if (send_fault_beat + drain_step < FRAME_BEATS) begin
        send_offer(send_fault_beat + drain_step);
      end
    end else if (send_active && pix_tvalid && pix_tready === 1'b1) begin
      stream_taken++;
      if (send_beat == send_fault_beat) begin
        drain_step = 1;
        if (send_beat + 1 < FRAME_BEATS) begin
          send_offer(send_beat + 1);
        end
      end else begin
        send_beat++;
        if (send_beat == send_stop) begin
          if (!hold_valid || send_stop < FRAME_BEATS) begin
            pix_tvalid <= 1'b0;
          end
          if (send_stop == FRAME_BEATS) begin
            frame_open <= 1'b0;
          end
          send_end();
        end else begin
          send_next(send_beat);
        end
      end
    end else if (send_active && !pix_tvalid) begin
      if (gap_left > 1) begin
        gap_left--;
      end else begin
        gap_left = 0;
        send_offer(send_beat);
      end
    end
  end

  // result stream
  logic [63:0] expected_beats [$];
  bit check_file_seq = 1'b0;
  int res_seq = 0;
  int beats_received = 0;
  logic res_waiting = 1'b0;
  logic [63:0] res_last = 64'h0;
  int res_ready_percent = 100;
  int res_stall_left = 0;
  bit res_hold = 1'b0;

  bit check_peak = 1'b0;
  real expected_peaks [$];
  int peaks_checked = 0;
  int peaks_outside = 0;
  real ratio_lowest = 0.0;
  real ratio_highest = 0.0;

  function automatic real power_of_two(real value, int exponent);
    for (int step = 0; step < exponent; step++) begin
      value = value * 2.0;
    end
    for (int step = 0; step > exponent; step--) begin
      value = value / 2.0;
    end
    return value;
  endfunction

  // peak.hex: 32-bit signed mantissa in bits 31:0, 8-bit signed exponent in bits 39:32
  function automatic real float_peak(logic [39:0] word);
    return power_of_two($itor($signed(word[31:0])), $signed(word[39:32]));
  endfunction

  // Misses are counted and failed once by peak_verdict, so that a long case
  // reports all of them before the error limit stops the run.
  function automatic void check_peak_accuracy(logic [63:0] beat, real expected);
    real reported;
    real ratio;
    reported = power_of_two($itor($signed(beat[59:44])), $signed(beat[43:36]));
    ratio = reported / expected;
    if (ratio < 1.0 - PEAK_TOLERANCE || ratio > 1.0 + PEAK_TOLERANCE) begin
      $display("peak of beat %0d: reported %0.6g, floating point %0.6g, ratio %0.4f, outside %0.0f%%",
               beats_received, reported, expected, ratio, 100.0 * PEAK_TOLERANCE);
      peaks_outside++;
    end else begin
      $display("peak of beat %0d: reported %0.6g, floating point %0.6g, ratio %0.4f", beats_received, reported, expected, ratio);
    end
    if (peaks_checked == 0 || ratio < ratio_lowest) begin
      ratio_lowest = ratio;
    end
    if (peaks_checked == 0 || ratio > ratio_highest) begin
      ratio_highest = ratio;
    end
    peaks_checked++;
  endfunction

  function automatic void peaks_start();
    check_peak = 1'b1;
    peaks_checked = 0;
    peaks_outside = 0;
  endfunction

  function automatic void peak_verdict();
    $display("peak accuracy: %0d of %0d beats checked, %0d outside %0.0f%%, ratio %0.4f to %0.4f",
             peaks_checked, result_count, peaks_outside, 100.0 * PEAK_TOLERANCE, ratio_lowest, ratio_highest);
    if (peaks_checked != result_count) begin
      fail("peak_accuracy", $sformatf("%0d of %0d peaks checked", peaks_checked, result_count));
    end
    if (peaks_outside > 0) begin
      fail("peak_accuracy", $sformatf("%0d of %0d beats outside %0.0f%% of the floating-point peak, ratio %0.4f to %0.4f",
                                      peaks_outside, peaks_checked, 100.0 * PEAK_TOLERANCE, ratio_lowest, ratio_highest));
    end
    check_peak = 1'b0;
  endfunction

  function automatic string beat_text(logic [63:0] beat);
    return $sformatf("%016h (dx %0d dy %0d scale %0d peak %0d exp %0d seq %0d)", beat,
                     $signed(beat[11:0]), $signed(beat[23:12]), $signed(beat[35:24]), $signed(beat[59:44]),
                     $signed(beat[43:36]), beat[63:60]);
  endfunction

  always @(posedge core_clk) begin
    logic [63:0] expected;
    if (core_rst_n !== 1'b1 && core_reset_edges >= CORE_RESET_TAKEN) begin
      res_waiting <= 1'b0;
      res_seq = 0;
    end else if (core_armed) begin
      if (res_waiting && res_tvalid !== 1'b1 && core_rst_n === 1'b1) begin
        fail("res_tvalid_held", "res_tvalid fell before its beat was accepted");
      end else if (res_waiting && res_tdata !== res_last) begin
        fail("res_tdata_stable", $sformatf("res_tdata changed from %016h to %016h while waiting", res_last, res_tdata));
      end
      if ($isunknown({pix_tready, res_tvalid}) || (res_tvalid === 1'b1 && $isunknown(res_tdata))) begin
        fail("x_output", "X on pix_tready, res_tvalid or res_tdata");
      end
      res_waiting <= res_tvalid === 1'b1 && res_tready !== 1'b1;
      res_last <= res_tdata;
      if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
        if (expected_beats.size() == 0) begin
          fail("res_unexpected", $sformatf("result beat %s with none expected", beat_text(res_tdata)));
        end else begin
          expected = expected_beats.pop_front();
          if (check_file_seq && expected[63:60] != 4'(res_seq)) begin
            fail("case_seq", $sformatf("expected.hex beat has seq %0d where the bench counts %0d", expected[63:60], res_seq % 16));
          end
          expected[63:60] = 4'(res_seq);
          if (res_tdata !== expected) begin
            fail("res_beat", $sformatf("beat %0d is %s, want %s", beats_received, beat_text(res_tdata), beat_text(expected)));
          end else begin
            $display("result beat %0d matches: %s", beats_received, beat_text(res_tdata));
          end
          if (check_peak && expected_peaks.size() == 0) begin
            fail("peak_accuracy", $sformatf("beat %0d has no floating-point peak", beats_received));
          end else if (check_peak) begin
            check_peak_accuracy(res_tdata, expected_peaks.pop_front());
          end
        end
        res_seq++;
        beats_received++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (res_hold) begin
      res_tready <= 1'b0;
    end else if (res_stall_left > 0) begin
      res_stall_left--;
      res_tready <= 1'b0;
    end else if (res_ready_percent >= 100) begin
      res_tready <= 1'b1;
    end else begin
      res_tready <= $urandom % 100 < res_ready_percent;
      if ($urandom % 400 == 0) begin
        res_stall_left = 50 + $urandom % 800;
      end
    end
    if (pix_noise) begin
      scan_in <= 16'($urandom);
    end
  end

  // ports during core reset
  always @(posedge core_clk) begin
    core_rise_time = $realtime;
    core_reset_edges <= core_rst_n === 1'b0 ? core_reset_edges + 1 : 0;
  end

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 && core_armed && core_reset_edges >= CORE_RESET_TAKEN) begin
      if (pix_tready !== 1'b0) begin
        fail("pix_tready_reset", "pix_tready is not 0 during the core reset");
      end
      if (res_tvalid !== 1'b0) begin
        fail("res_tvalid_reset", "res_tvalid is not 0 during the core reset");
      end
    end
    if (scan_mode === 1'b0 && scan_out !== 16'h0) begin
      fail("scan_out", $sformatf("scan_out 0x%04h with scan_mode 0", scan_out));
    end
  end

  // The neighbours sample pix_tready and res_tvalid on core_clk, so they may
  // only change right after a rising edge, also when core_rst_n falls.
  always @(pix_tready or res_tvalid) begin
    if (core_armed && $realtime != core_rise_time) begin
      fail("port_edge", $sformatf("pix_tready %b res_tvalid %b changed %0.3f ns after a core_clk edge",
                                  pix_tready, res_tvalid, $realtime - core_rise_time));
    end
  end

  // end of update as seen on irq
  logic irq_core = 1'b0;
  longint irq_rise_cycle = 0;

  always @(posedge core_clk) begin
    irq_core <= irq;
    if (irq === 1'b1 && irq_core !== 1'b1) begin
      irq_rise_cycle <= core_cycle;
    end
  end


  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  function automatic bit frame_init(int frame);
    return frame_mem[frame + 1][0];
  endfunction

  function automatic int count_data_lines(string path);
    int fd;
    int lines = 0;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        lines++;
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_case(string name);
    string folder;
    int frame_lines;
    int result_lines;
    int stream_lines;
    int tracking = 0;
    folder = $sformatf("%s/c%0d/%s", case_root, channels, name);
    frame_lines = count_data_lines({folder, "/frames.hex"});
    result_lines = count_data_lines({folder, "/expected.hex"});
    stream_lines = count_data_lines({folder, "/stream.hex"});
    if (frame_lines < 0 || result_lines < 0 || stream_lines < 0) begin
      fail("case_files", $sformatf("cannot open frames.hex, expected.hex or stream.hex in %s", folder));
      $finish;
    end

    for (int index = 0; index <= MAX_FRAMES; index++) begin
      frame_mem[index] = '0;
      result_mem[index] = '0;
    end
    $readmemh({folder, "/frames.hex"}, frame_mem);
    $readmemh({folder, "/expected.hex"}, result_mem);
    $readmemh({folder, "/stream.hex"}, stream_mem);
    frame_count = int'(frame_mem[0]);
    result_count = int'(result_mem[0]);

    // sanity of the files themselves
    if (frame_count < 1 || frame_count > MAX_FRAMES || frame_lines != frame_count + 1) begin
      fail("case_files", $sformatf("%s: frames.hex gives %0d frames in %0d lines", folder, frame_count, frame_lines));
      $finish;
    end
    if (fade_case) begin
      load_mix(folder, stream_lines);
    end else if (stream_lines != frame_count * FRAME_BEATS || frame_count > STREAM_FRAMES) begin
      fail("case_files", $sformatf("%s: stream.hex has %0d beats for %0d frames", folder, stream_lines, frame_count));
      $finish;
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      result_of_frame[frame] = frame_init(frame) ? -1 : tracking;
      if (!frame_init(frame)) begin
        tracking++;
      end
    end
    if (!frame_init(0) || result_count != tracking || result_lines != result_count + 1) begin
      fail("case_files", $sformatf("%s: %0d result beats for %0d tracking frames, frame 0 init %0d", folder, result_count, tracking, frame_init(0)));
      $finish;
    end
    if (check_peak) begin
      load_peaks(folder);
    end
    $display("case %s: %0d frames, %0d result beats", folder, frame_count, result_count);
  endtask

  // mix.hex: the weight of the second end in bits 71:64 and the frame's checksum in bits 63:0
  task automatic load_mix(string folder, int stream_lines);
    int mix_lines;
    mix_lines = count_data_lines({folder, "/mix.hex"});
    for (int index = 0; index <= MAX_FRAMES; index++) begin
      mix_mem[index] = '0;
    end
    if (mix_lines >= 0) begin
      $readmemh({folder, "/mix.hex"}, mix_mem);
    end
    if (stream_lines != 2 * FRAME_BEATS) begin
      fail("case_files", $sformatf("%s: stream.hex has %0d beats for the two ends of a fade", folder, stream_lines));
      $finish;
    end
    if (mix_lines != frame_count + 1 || int'(mix_mem[0]) != frame_count) begin
      fail("case_files", $sformatf("%s: mix.hex has %0d lines for %0d frames", folder, mix_lines, frame_count));
      $finish;
    end
    for (int index = 1; index <= frame_count; index++) begin
      if (mix_mem[index][71:64] > MIX_FULL) begin
        fail("case_files", $sformatf("%s: mix.hex line %0d has the weight %0d", folder, index, mix_mem[index][71:64]));
        $finish;
      end
    end
  endtask

  // Frame k of a fade, pixel by pixel (a (80 - w) + b w + 40) / 80, into the
  // mixing slot. Its Fletcher sum must equal the model's.
  function automatic void mix_frame(int frame);
    logic [63:0] beat;
    longint unsigned first = 0;
    longint unsigned second = 0;
    int weight;
    int pixel;
    weight = int'(mix_mem[frame + 1][71:64]);
    for (int index = 0; index < FRAME_BEATS; index++) begin
      for (int lane = 0; lane < 8; lane++) begin
        pixel = int'(stream_mem[index][8 * lane +: 8]) * (MIX_FULL - weight)
              + int'(stream_mem[FRAME_BEATS + index][8 * lane +: 8]) * weight + MIX_FULL / 2;
        beat[8 * lane +: 8] = 8'(pixel / MIX_FULL);
      end
      stream_mem[MIX_SLOT * FRAME_BEATS + index] = beat;
      first += beat;
      second += first;
    end
    if (second != mix_mem[frame + 1][63:0]) begin
      fail("mix_checksum", $sformatf("frame %0d mixed at weight %0d sums to %016h, mix.hex gives %016h",
                                     frame, weight, second, mix_mem[frame + 1][63:0]));
    end
  endfunction

  task automatic load_peaks(string folder);
    int peak_lines;
    peak_lines = count_data_lines({folder, "/peak.hex"});
    for (int index = 0; index <= MAX_FRAMES; index++) begin
      peak_mem[index] = '0;
    end
    if (peak_lines >= 0) begin
      $readmemh({folder, "/peak.hex"}, peak_mem);
    end
    if (peak_lines != result_count + 1 || int'(peak_mem[0]) != result_count) begin
      fail("case_files", $sformatf("%s: peak.hex has %0d lines for %0d result beats", folder, peak_lines, result_count));
      $finish;
    end
    for (int index = 1; index <= result_count; index++) begin
      if (!(float_peak(peak_mem[index]) > 0.0)) begin
        fail("case_files", $sformatf("%s: peak.hex line %0d is no positive peak", folder, index));
        $finish;
      end
    end
  endtask

  function automatic int ahb_push(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size = 3'd2, bit [1:0] trans = 2'd2, bit sel = 1'b1);
    ahb_transfer transfer;
    transfer.id = ahb_next_id;
    transfer.write = write;
    transfer.addr = addr;
    transfer.size = size;
    transfer.trans = trans;
    transfer.sel = sel;
    transfer.wdata = wdata;
    ahb_next_id++;
    ahb_queue.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic ahb_wait(int id);
    int cycles = 0;
    while (ahb_done_count <= id) begin
      @(posedge fabric_clk);
      cycles++;
      if (cycles > 2000) begin
        fail("ahb_hang", $sformatf("transfer %0d never completed", id));
        $finish;
      end
    end
  endtask

  task automatic ahb_idle();
    while (ahb_queue.size() > 0 || address_busy || bus_data) begin
      @(posedge fabric_clk);
    end
  endtask

  function automatic string response_name(bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0, string check = "ahb_response");
    int id;
    id = ahb_push(1'b1, addr, data);
    ahb_wait(id);
    if (ahb_error_log[id] != expect_error) begin
      fail(check, $sformatf("write 0x%03h = 0x%08h got %s, want %s", addr, data, response_name(ahb_error_log[id]), response_name(expect_error)));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    id = ahb_push(1'b0, addr, 32'h0);
    ahb_wait(id);
    if (ahb_error_log[id]) begin
      fail("ahb_response", $sformatf("read 0x%03h got ERROR", addr));
    end
    data = ahb_read_log[id];
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, string check);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail(check, $sformatf("0x%03h reads 0x%08h, want 0x%08h", addr, data, expected));
    end
  endtask

  function automatic logic [31:0] status_of(int code, bit model_valid, bit done = 1'b1, bit busy = 1'b0, bit busy_error = 1'b0);
    return (model_valid ? MODEL_VALID : 32'h0) | (32'(code) << 4) | (done ? DONE : 32'h0) | (busy ? BUSY : 32'h0) | (busy_error ? BUSY_ERR : 32'h0);
  endfunction

  function automatic string status_text(logic [31:0] status);
    return $sformatf("0x%03h (CORE_RESET %0d MODEL_VALID %0d CODE %0d BUSY_ERR %0d DONE %0d BUSY %0d)",
                     status, status[9], status[8], status[6:4], status[2], status[1], status[0]);
  endfunction

  task automatic status_check(logic [31:0] expected, string check);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status !== expected) begin
      fail(check, $sformatf("STATUS %s, want %s", status_text(status), status_text(expected)));
    end
  endtask

  task automatic irq_check(logic expected, string check);
    fabric_cycles(3);
    if (irq !== expected) begin
      fail(check, $sformatf("irq %b, want %b", irq, expected));
    end
  endtask

  function automatic void beat_flags(int beat, output bit user, output bit last);
    user = beat == 0;
    if (beat < WINDOW_BEATS) begin
      last = beat == WINDOW_BEATS - 1;
    end else begin
      last = (beat - WINDOW_BEATS) % PATCH_BEATS == PATCH_BEATS - 1;
    end
  endfunction

  task automatic offer(int frame, int beat, bit user, bit last);
    pix_tvalid <= 1'b1;
    pix_tdata <= stream_mem[frame * FRAME_BEATS + beat];
    pix_tuser <= user;
    pix_tlast <= last;
    offer_beat <= beat;
  endtask

  task automatic stream_frame(int frame, int stop_after = FRAME_BEATS, int fault = FAULT_NONE, int fault_beat = -1);
    if (fade_case) begin
      mix_frame(frame);
      send_frame = MIX_SLOT;
    end else begin
      send_frame = frame;
    end
    send_stop = stop_after;
    send_fault = fault;
    send_fault_beat = fault == FAULT_NONE ? -1 : fault_beat;
    stream_taken = 0;
    stream_extra = 0;
    stream_busy = 1'b1;
  endtask

  task automatic stream_stop();
    stream_abort = 1'b1;
    while (stream_busy) begin
      @(posedge core_clk);
    end
    stream_abort = 1'b0;
  endtask

  task automatic wait_stream();
    int cycles = 0;
    while (stream_busy) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 3 * OUTCOME_TIMEOUT) begin
        fail("pix_stalled", $sformatf("pixel stream stuck after %0d beats", stream_taken));
        $finish;
      end
    end
  endtask

  task automatic wait_beats(string what);
    int cycles = 0;
    res_hold = 1'b0;
    while (expected_beats.size() > 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > OUTCOME_TIMEOUT) begin
        fail("res_missing", $sformatf("%0d result beats never came (%s)", expected_beats.size(), what));
        expected_beats.delete();
      end
    end
  endtask

  // resets

  // Beats of the abandoned frame may still pass until the synchronized reset
  // reaches the port registers. After that a new first beat is offered and
  // must not be taken. The change is made at a falling edge, clear of the
  // rising edge that takes the last beat.
  task automatic reset_reaches_ports();
    core_cycles(CORE_RESET_TAKEN);
    @(negedge core_clk);
    frame_open <= 1'b0;
    offer(0, 0, 1'b1, 1'b0);
  endtask

  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    longint fabric_start;
    #(core_period * ($urandom % 1000) / 1000.0);
    core_rst_n = 1'b0;
    stream_abort = 1'b1;
    fabric_start = fabric_cycle;
    reset_reaches_ports();
    core_cycles(cycles - CORE_RESET_TAKEN);
    while (fabric_cycle - fabric_start < FABRIC_RESET_CYCLES + 1) begin
      @(posedge fabric_clk);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    expected_beats.delete();
    while (stream_busy) begin
      @(posedge core_clk);
    end
    stream_abort = 1'b0;
  endtask

  // CORE_RESET must show within three core and three fabric cycles, which is
  // by the fifth fabric edge. Reads go back to back, and a read that completes
  // at the eighth edge shows the state of the fifth.
  task automatic watch_core_reset();
    longint start;
    int first_id;
    int last_id;
    longint seen_after = -1;
    wait (core_rst_n === 1'b0);
    start = fabric_cycle;
    first_id = ahb_next_id;
    last_id = first_id;
    while (fabric_cycle - start < 10) begin
      if (ahb_queue.size() < 2) begin
        last_id = ahb_push(1'b0, ADDR_STATUS, 32'h0);
      end
      @(posedge fabric_clk);
    end
    ahb_wait(last_id);
    for (int id = first_id; id <= last_id; id++) begin
      if (seen_after < 0 && ahb_served_log[id] && ahb_read_log[id][9]) begin
        seen_after = ahb_done_cycle[id] - start + 1;
      end
    end
    if (seen_after < 0 || seen_after > 8) begin
      fail("core_reset_seen", $sformatf("CORE_RESET first read 1 at fabric edge %0d after core_rst_n fell", seen_after));
    end
  endtask

  task automatic core_reset_watched(int cycles = CORE_RESET_CYCLES);
    fork
      core_reset(cycles);
      watch_core_reset();
    join
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    int reads = 0;
    status = CORE_RESET;
    while (status[9]) begin
      reg_read(ADDR_STATUS, status);
      reads++;
      if (reads > 30) begin
        fail("core_reset_release", "CORE_RESET still 1 long after core_rst_n rose");
        return;
      end
    end
  endtask

  // Asserted for exactly `cycles` rising edges. The first transfer after the
  // release is queued so that its address phase is the first edge out of reset;
  // the transfer placed inside the reset must leave ETA alone.
  task automatic fabric_reset(int cycles = FABRIC_RESET_CYCLES, bit first_write = 1'b1);
    int id_inside;
    int id_first;
    ahb_idle();
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b0;
    @(negedge fabric_clk);
    id_inside = ahb_push(1'b1, ADDR_ETA, 32'h0000_1234);
    fabric_cycles(cycles - 1);
    @(negedge fabric_clk);
    if (first_write) begin
      id_first = ahb_push(1'b1, ADDR_IRQ_EN, 32'h1);
    end else begin
      id_first = ahb_push(1'b0, ADDR_ID, 32'h0);
    end
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    ahb_wait(id_first);
    if (ahb_served_log[id_inside]) begin
      fail("ahb_in_reset", "a transfer was answered during the fabric reset");
    end
    if (!ahb_served_log[id_first] || ahb_error_log[id_first]) begin
      fail("ahb_first_transfer", "the first transfer after the fabric reset was not served with OKAY");
    end
    if (!first_write && ahb_read_log[id_first] !== {24'h5754_01, 8'(channels)}) begin
      fail("ahb_first_transfer", $sformatf("ID read in the first cycle gave 0x%08h", ahb_read_log[id_first]));
    end
    reg_check(ADDR_ETA, 32'h0000_0666, "fabric_reset_values");
    if (first_write) begin
      reg_check(ADDR_IRQ_EN, 32'h1, "ahb_first_transfer");
    end
  endtask

  task automatic both_reset();
    longint start;
    ahb_idle();
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b0;
    #0.1;
    core_rst_n = 1'b0;
    stream_abort = 1'b1;
    start = core_cycle;
    reset_reaches_ports();
    while (core_cycle - start < CORE_RESET_CYCLES) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    expected_beats.delete();
    while (stream_busy) begin
      @(posedge core_clk);
    end
    stream_abort = 1'b0;
    wait_core_running();
    reg_check(ADDR_ETA, 32'h0000_0666, "fabric_reset_values");
  endtask

  // Both resets are asserted from time 0 with the minimum lengths. The ID
  // read goes in the first fabric cycle after the release. The stream ports
  // are undefined at power-up until the reset has reached their registers
  // (interface, Resets): the neighbours count as held in reset over the
  // first CORE_RESET_TAKEN core_clk edges, and the port checks start on the
  // falling edge after them, where both ports must be 0.
  task automatic power_up();
    logic [31:0] id;
    int id_first;
    fork
      begin
        core_cycles(CORE_RESET_TAKEN);
        @(negedge core_clk);
        core_armed = 1'b1;
        core_cycles(CORE_RESET_CYCLES - CORE_RESET_TAKEN);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        fabric_cycles(2);
        fabric_armed = 1'b1;
        fabric_cycles(FABRIC_RESET_CYCLES - 3);
        @(negedge fabric_clk);
        id_first = ahb_push(1'b0, ADDR_ID, 32'h0);
        @(posedge fabric_clk);
        fabric_rst_n <= 1'b1;
      end
    join
    ahb_wait(id_first);
    id = ahb_read_log[id_first];
    if (!ahb_served_log[id_first] || ahb_error_log[id_first]) begin
      fail("ahb_first_transfer", "ID read in the first fabric cycle after reset not served");
    end
    if (id[31:8] !== 24'h5754_01 || id[7:0] < 6 || id[7:0] > 10) begin
      fail("reset_values", $sformatf("ID reads 0x%08h", id));
      $finish;
    end
    channels = id[7:0];
    $display("ID 0x%08h: %0d channels", id, channels);

    wait_core_running();
    reg_check(ADDR_CTRL, 32'h0, "reset_values");
    status_check(32'h0, "reset_values");
    reg_check(ADDR_IRQ_EN, 32'h0, "reset_values");
    reg_check(ADDR_ETA, 32'h0000_0666, "reset_values");
    reg_check(ADDR_SCALE_ETA, 32'h0000_0666, "reset_values");
  endtask

  // frames
  task automatic configure(int frame);
    logic [127:0] word;
    word = frame_mem[frame + 1];
    reg_write(ADDR_ETA, {16'h0, word[31:16]});
    reg_write(ADDR_LAMBDA, word[63:32]);
    reg_write(ADDR_SCALE_ETA, {16'h0, word[79:64]});
    reg_write(ADDR_SCALE_LAMBDA, word[127:96]);
  endtask

  task automatic start_frame(int frame, bit expect_beat = 1'b1);
    if (!frame_init(frame) && expect_beat) begin
      expected_beats.push_back(result_mem[result_of_frame[frame] + 1]);
      if (check_peak) begin
        expected_peaks.push_back(float_peak(peak_mem[result_of_frame[frame] + 1]));
      end
    end
    frame_open <= 1'b1;
    reg_write(ADDR_CTRL, frame_init(frame) ? (START | INIT) : START);
  endtask

  task automatic launch_frame(int frame, int stop_after = FRAME_BEATS, int fault = FAULT_NONE, int fault_beat = -1);
    configure(frame);
    stream_frame(frame, stop_after, fault, fault_beat);
    start_frame(frame, fault == FAULT_NONE);
  endtask

  task automatic wait_outcome(string what);
    int cycles = 0;
    while (irq !== 1'b1) begin
      @(posedge fabric_clk);
      cycles++;
      if (cycles > OUTCOME_TIMEOUT) begin
        fail("outcome_timeout", $sformatf("no outcome on irq (%s)", what));
        return;
      end
    end
  endtask

  task automatic finish_frame(logic [31:0] expected, string what);
    wait_outcome(what);
    status_check(expected, {"status_", what});
    reg_write(ADDR_STATUS, DONE);
    status_check(expected & ~DONE, {"status_", what});
    irq_check(1'b0, "irq_clear");
  endtask

  task automatic run_frame(int frame);
    bit init;
    init = frame_init(frame);
    launch_frame(frame);
    wait_outcome($sformatf("frame %0d", frame));
    if (stream_busy) begin
      fail("outcome_early", $sformatf("frame %0d ended with %0d beats taken", frame, stream_taken));
    end
    finish_frame(status_of(init ? CODE_INITIALIZED : CODE_TRACKED, 1'b1), init ? "initialized" : "tracked");
    wait_stream();
  endtask

  task automatic run_pair();
    run_frame(0);
    run_frame(1);
  endtask

  // LM-1: nothing may start or end after a reset of one domain
  task automatic check_quiet(logic [31:0] status, string what);
    frame_open <= 1'b0;
    offer(1, 0, 1'b1, 1'b0);
    core_cycles(300);
    status_check(status, {"quiet_", what});
    pix_tvalid <= 1'b0;
  endtask

  task automatic check_no_model();
    configure(1);
    frame_open <= 1'b0;
    offer(1, 0, 1'b1, 1'b0);
    reg_write(ADDR_CTRL, START);
    wait_outcome("no model");
    status_check(status_of(CODE_NO_MODEL, 1'b0), "status_no_model");
    reg_write(ADDR_STATUS, DONE);
    core_cycles(100);
    pix_tvalid <= 1'b0;
  endtask

  task automatic check_aborted(string what);
    wait_core_running();
    wait_outcome(what);
    status_check(status_of(CODE_ABORTED, 1'b0), {"status_aborted_", what});
    reg_write(ADDR_STATUS, DONE);
    check_quiet(status_of(CODE_ABORTED, 1'b0, 1'b0), what);
  endtask

  task automatic set_stalls();
    gap_percent = 10 + $urandom % 30;
    gap_longest = 1 + $urandom % 8;
    res_ready_percent = 40 + $urandom % 50;
    pix_noise = 1'b1;
    bus_noise = 1'b1;
    $display("stalls: %0d%% pixel gaps up to %0d cycles, res_tready %0d%%", gap_percent, gap_longest, res_ready_percent);
  endtask

  // tests
  task automatic test_workload();
    int cycles;
    int longest = 0;
    load_case("workload");
    check_file_seq = 1'b1;
    hold_valid = 1'b1;
    reg_write(ADDR_IRQ_EN, 32'h1);
    $display("FIGURE workload_start_ns %0.3f", $realtime);
    for (int frame = 0; frame < frame_count; frame++) begin
      run_frame(frame);
      if (!frame_init(frame)) begin
        cycles = int'(irq_rise_cycle - first_beat_cycle);
        $display("track_cycles frame %0d: %0d", frame, cycles);
        if (cycles > longest) begin
          longest = cycles;
        end
      end
    end
    wait_beats("workload");
    hold_valid = 1'b0;
    pix_tvalid <= 1'b0;
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    if (longest == 0) begin
      fail("track_cycles", "no tracking frame measured");
    end
    if (longest > TRACK_LIMIT) begin
      fail("track_cycles", $sformatf("%0d core cycles, limit %0d", longest, TRACK_LIMIT));
    end

    // idle with both clocks running
    core_cycles(20);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    #(IDLE_NS);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    status_check(status_of(CODE_TRACKED, 1'b1, 1'b0), "status_idle");
    $display("FIGURE track_cycles %0d", longest);
  endtask

  task automatic test_stalls();
    int held;
    longint wait_cycles;
    logic [31:0] status;
    load_case("motion");
    check_file_seq = 1'b1;
    set_stalls();
    reg_write(ADDR_IRQ_EN, 32'h1);

    // one tracking frame's beat is held back until the next frame must wait for it
    if (frame_count < 3) begin
      fail("case_files", "the stall test needs three frames");
      return;
    end
    held = 1 + $urandom % (frame_count - 2);
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame == held) begin
        res_hold = 1'b1;
        run_frame(frame);
        if (expected_beats.size() == 0) begin
          fail("res_hold", "the held beat was taken");
        end
        wait_cycles = irq_rise_cycle - last_beat_cycle;
      end else if (frame == held + 1) begin
        launch_frame(frame);
        wait_stream();
        for (longint cycle = 0; cycle < wait_cycles; cycle++) begin
          @(posedge core_clk);
          if (irq === 1'b1) begin
            fail("res_hold", $sformatf("frame %0d ended while the beat of frame %0d was still held", frame, held));
            break;
          end
        end
        status_check(status_of(CODE_TRACKED, 1'b1, 1'b0, 1'b1), "status_res_hold");
        res_hold = 1'b0;
        finish_frame(status_of(CODE_TRACKED, 1'b1), "tracked");
      end else begin
        run_frame(frame);
      end
    end
    wait_beats("stalls");
  endtask

  task automatic test_ahb();
    logic [11:0] rw_addr [5] = '{ADDR_IRQ_EN, ADDR_ETA, ADDR_LAMBDA, ADDR_SCALE_ETA, ADDR_SCALE_LAMBDA};
    logic [31:0] rw_mask [5] = '{32'h0000_0003, 32'h0000_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF, 32'h00FF_FFFF};
    logic [31:0] patterns [5];
    logic [11:0] unmapped [6] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    logic [2:0] bad_sizes [7] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    logic [31:0] value;
    int id_write;
    int id_read;
    int id_start;
    int id_config;
    int errors_before;
    int cycles;
    load_case("workload");
    check_file_seq = 1'b1;
    bus_noise = 1'b1;

    // RW registers, read straight after the write
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, $urandom};
    for (int index = 0; index < 5; index++) begin
      foreach (patterns[pattern]) begin
        id_write = ahb_push(1'b1, rw_addr[index], patterns[pattern]);
        id_read = ahb_push(1'b0, rw_addr[index], 32'h0);
        ahb_wait(id_read);
        if (ahb_error_log[id_write] || ahb_error_log[id_read]) begin
          fail("ahb_response", $sformatf("ERROR on 0x%03h", rw_addr[index]));
        end
        if (ahb_read_log[id_read] !== (patterns[pattern] & rw_mask[index])) begin
          fail("rw_register", $sformatf("0x%03h reads 0x%08h after writing 0x%08h", rw_addr[index], ahb_read_log[id_read], patterns[pattern]));
        end
      end
    end
    reg_write(ADDR_IRQ_EN, 32'h0);

    // read-only and write-only
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_check(ADDR_ID, {24'h5754_01, 8'(channels)}, "ro_register");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    status_check(32'h0, "ro_register");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CTRL, INIT);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_check(ADDR_CTRL, 32'h0, "ctrl_reads_zero");
    status_check(32'h0, "ctrl_without_start");

    // sizes and alignment
    foreach (bad_sizes[index]) begin
      id_write = ahb_push(1'b1, ADDR_IRQ_EN, 32'h3, bad_sizes[index]);
      id_read = ahb_push(1'b0, ADDR_IRQ_EN, 32'h0, bad_sizes[index]);
      id_start = ahb_push(1'b1, ADDR_CTRL, START | INIT, bad_sizes[index]);
      ahb_wait(id_start);
      if (!ahb_error_log[id_write] || !ahb_error_log[id_read] || !ahb_error_log[id_start]) begin
        fail("ahb_size", $sformatf("size %0d not answered with ERROR", bad_sizes[index]));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      id_write = ahb_push(1'b1, ADDR_IRQ_EN + 12'(offset), 32'h3);
      id_read = ahb_push(1'b0, ADDR_ETA + 12'(offset), 32'h0);
      id_start = ahb_push(1'b1, ADDR_CTRL + 12'(offset), START | INIT);
      ahb_wait(id_start);
      if (!ahb_error_log[id_write] || !ahb_error_log[id_read] || !ahb_error_log[id_start]) begin
        fail("ahb_align", $sformatf("offset %0d not answered with ERROR", offset));
      end
    end
    reg_check(ADDR_IRQ_EN, 32'h0, "ahb_error_effect");
    status_check(32'h0, "ahb_error_effect");

    // unmapped addresses
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_check(unmapped[index], 32'h0, "unmapped");
    end

    // transfer types
    id_write = ahb_push(1'b1, ADDR_IRQ_EN, 32'h3, 3'd2, 2'd0);
    id_write = ahb_push(1'b1, ADDR_IRQ_EN, 32'h3, 3'd2, 2'd1);
    id_write = ahb_push(1'b1, ADDR_IRQ_EN, 32'h3, 3'd2, 2'd2, 1'b0);
    id_start = ahb_push(1'b1, ADDR_CTRL, START, 3'd2, 2'd0);
    ahb_wait(id_start);
    reg_check(ADDR_IRQ_EN, 32'h0, "ahb_idle_transfer");
    status_check(32'h0, "ahb_idle_transfer");
    id_write = ahb_push(1'b1, ADDR_IRQ_EN, 32'h2, 3'd2, 2'd3);
    ahb_wait(id_write);
    reg_check(ADDR_IRQ_EN, 32'h2, "ahb_seq_transfer");

    // a burst with an ERROR in the middle
    id_write = ahb_push(1'b1, ADDR_ETA, 32'h1111, 3'd2, 2'd2);
    id_write = ahb_push(1'b1, ADDR_LAMBDA, 32'h0022_3333, 3'd2, 2'd3);
    id_write = ahb_push(1'b1, ADDR_ETA, 32'h4444, 3'd1, 2'd3);
    id_read = ahb_push(1'b0, ADDR_ETA, 32'h0, 3'd2, 2'd3);
    id_start = ahb_push(1'b0, ADDR_LAMBDA, 32'h0, 3'd2, 2'd3);
    ahb_wait(id_start);
    if (!ahb_error_log[id_write] || ahb_read_log[id_read] !== 32'h1111 || ahb_read_log[id_start] !== 32'h0022_3333) begin
      fail("ahb_burst", $sformatf("ERROR %0d, ETA 0x%08h, LAMBDA 0x%08h", ahb_error_log[id_write], ahb_read_log[id_read], ahb_read_log[id_start]));
    end
    reg_write(ADDR_IRQ_EN, 32'h0);

    // init frame with a DONE clear in every cycle, so one lands with the outcome
    launch_frame(0);
    wait_stream();
    reg_write(ADDR_IRQ_EN, 32'h1);
    errors_before = ahb_error_total;
    irq_seen = 1'b0;
    cycles = 0;
    while (!irq_seen && cycles < OUTCOME_TIMEOUT) begin
      if (ahb_queue.size() < 3) begin
        id_write = ahb_push(1'b1, ADDR_STATUS, DONE);
      end
      @(posedge fabric_clk);
      cycles++;
    end
    ahb_wait(id_write);
    if (!irq_seen) begin
      fail("done_set_wins", "DONE never seen while DONE was cleared in every cycle");
    end
    if (ahb_error_total != errors_before) begin
      fail("ahb_response", "STATUS write got ERROR");
    end
    status_check(status_of(CODE_INITIALIZED, 1'b1, 1'b0), "status_done_set_wins");

    // LM-4: configuration write in the cycle after START, then more writes while busy
    configure(1);
    stream_frame(1);
    expected_beats.push_back(result_mem[result_of_frame[1] + 1]);
    frame_open <= 1'b1;
    id_start = ahb_push(1'b1, ADDR_CTRL, START);
    id_config = ahb_push(1'b1, ADDR_ETA, 32'h7777);
    ahb_wait(id_config);
    if (ahb_error_log[id_start] || !ahb_error_log[id_config]) begin
      fail("busy_write", $sformatf("START %s, ETA write right after it %s", response_name(ahb_error_log[id_start]), response_name(ahb_error_log[id_config])));
    end
    reg_write(ADDR_LAMBDA, 32'h0000_0001, 1'b1, "busy_write");
    reg_write(ADDR_SCALE_ETA, 32'h0000_0001, 1'b1, "busy_write");
    reg_write(ADDR_SCALE_LAMBDA, 32'h0000_0001, 1'b1, "busy_write");
    reg_write(ADDR_CTRL, START, 1'b1, "busy_write");
    reg_write(ADDR_CTRL, START | INIT, 1'b1, "busy_write");
    reg_write(ADDR_CTRL, 32'h0, 1'b1, "busy_write");
    reg_check(ADDR_ETA, {16'h0, frame_mem[2][31:16]}, "busy_write_effect");
    reg_check(ADDR_LAMBDA, frame_mem[2][63:32], "busy_write_effect");
    status_check(status_of(CODE_INITIALIZED, 1'b1, 1'b0, 1'b1, 1'b1), "status_busy_error");
    irq_check(1'b0, "irq_mask");
    reg_write(ADDR_IRQ_EN, 32'h3);
    irq_check(1'b1, "irq_busy_error");
    reg_write(ADDR_IRQ_EN, 32'h1);
    irq_check(1'b0, "irq_mask");
    reg_write(ADDR_STATUS, BUSY_ERR | 32'h0000_0371);
    status_check(status_of(CODE_INITIALIZED, 1'b1, 1'b0, 1'b1), "status_busy_error_clear");

    // outcome, then irq level behaviour
    wait_outcome("frame 1 after busy writes");
    status_check(status_of(CODE_TRACKED, 1'b1), "status_tracked");
    fabric_cycles(20);
    irq_check(1'b1, "irq_level");
    reg_write(ADDR_IRQ_EN, 32'h2);
    irq_check(1'b0, "irq_mask");
    reg_write(ADDR_IRQ_EN, 32'h1);
    irq_check(1'b1, "irq_level");
    reg_write(ADDR_STATUS, DONE);
    irq_check(1'b0, "irq_clear");
    status_check(status_of(CODE_TRACKED, 1'b1, 1'b0), "status_tracked");
    wait_stream();
    reg_check(ADDR_ETA, {16'h0, frame_mem[2][31:16]}, "busy_write_effect");

    // the model must have been updated with the frame's own ETA
    run_frame(2);
    wait_beats("ahb");
  endtask

  task automatic reset_in_window(int frame);
    int beats;
    beats = 1 + $urandom % (WINDOW_BEATS - 1);
    launch_frame(frame);
    while (stream_taken < beats) begin
      @(posedge core_clk);
    end
  endtask

  task automatic reset_in_processing(int frame);
    launch_frame(frame);
    wait_stream();
    core_cycles(1 + $urandom % 1000);
  endtask

  task automatic reset_in_update(int frame);
    int received;
    received = beats_received;
    launch_frame(frame);
    wait (beats_received > received);
    core_cycles(1 + $urandom % 200);
  endtask

  task automatic reset_after_start();
    configure(0);
    pix_tvalid <= 1'b0;
    frame_open <= 1'b1;
    reg_write(ADDR_CTRL, START | INIT);
  endtask

  // Frame 2's beat is held by the gimbal controller while frame 3's window
  // streams in, so both handshakes are high when core_rst_n falls. The
  // controller takes the beat up again `ready_delay` edges after the fall.
  task automatic reset_with_streams(int ready_delay);
    int beats;
    run_pair();
    res_hold = 1'b1;
    launch_frame(2);
    wait_outcome("frame 2 with its beat held");
    finish_frame(status_of(CODE_TRACKED, 1'b1), "tracked");
    wait_stream();
    launch_frame(3);
    beats = 1 + $urandom % (WINDOW_BEATS - 1);
    while (stream_taken < beats) begin
      @(posedge core_clk);
    end
    if (res_tvalid !== 1'b1) begin
      fail("reset_streams", "the held result beat is gone before the reset");
    end
    fork
      core_reset_watched();
      begin
        wait (core_rst_n === 1'b0);
        core_cycles(ready_delay);
        res_hold = 1'b0;
      end
    join
    check_aborted($sformatf("streams %0d", ready_delay));
  endtask

  // The done toggle stands at 1 after a NO_MODEL outcome, and an init frame
  // waits for pixels when core_rst_n falls. The toggle's clear must not pass
  // for that frame's outcome.
  task automatic reset_done_toggle();
    check_no_model();
    reset_after_start();
    core_cycles($urandom % 40);
    core_reset_watched();
    check_aborted("done toggle");
  endtask

  task automatic test_core_reset();
    load_case("workload");
    reg_write(ADDR_IRQ_EN, 32'h1);
    run_pair();

    reset_in_window(2);
    core_reset_watched();
    check_aborted("window");
    check_no_model();
    run_pair();

    reset_in_processing(2);
    core_reset_watched();
    check_aborted("processing");
    run_pair();

    reset_in_update(2);
    core_reset_watched();
    check_aborted("update");

    // two STARTs in a row, so the command toggle is caught at 0 and at 1
    for (int round = 0; round < 2; round++) begin
      reset_after_start();
      core_cycles($urandom % 4);
      core_reset_watched();
      check_aborted($sformatf("crossing %0d", round));
    end

    for (int round = 0; round < 16; round++) begin
      reset_done_toggle();
    end

    // START while the fabric sees the core in reset
    fork
      core_reset(3 * CORE_RESET_CYCLES);
      begin
        logic [31:0] status;
        status = 32'h0;
        wait (core_rst_n === 1'b0);
        while (!status[9]) begin
          reg_read(ADDR_STATUS, status);
        end
        reg_write(ADDR_CTRL, START | INIT);
        status_check(status_of(CODE_ABORTED, 1'b0) | CORE_RESET, "status_start_in_reset");
      end
    join
    check_aborted("start in reset");

    // pixel window and held result beat at the fall
    reset_with_streams(0);
    reset_with_streams(1);
    reset_with_streams(2 + $urandom % 4);

    // In scan mode the core takes its reset straight from the pin, so it
    // must still enter and leave reset with core_rst_n.
    scan_mode = 1'b1;
    core_reset_watched();
    wait_core_running();
    @(negedge fabric_clk);
    scan_mode = 1'b0;
    status_check(status_of(CODE_ABORTED, 1'b0, 1'b0), "scan_mode_reset");

    run_pair();
    wait_beats("core reset");
  endtask

  // Fabric reset in the middle of a frame, with an init frame's registers and
  // START as the first transfers after the release. The core must have left
  // the old frame by then: every transfer gets OKAY, the new frame takes a
  // whole stream from its first beat, and the old frame reports nothing.
  task automatic fabric_reset_restart(string what);
    logic [127:0] word;
    int ids [$];
    word = frame_mem[1];
    ahb_idle();
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b0;
    fork
      begin
        core_cycles(FABRIC_RESET_TAKEN);
        @(negedge core_clk);
        frame_open <= 1'b0;
        stream_stop();
        pix_tvalid <= 1'b0;
      end
      begin
        fabric_cycles(FABRIC_RESET_CYCLES - 1);
        @(negedge fabric_clk);
        ids.push_back(ahb_push(1'b1, ADDR_IRQ_EN, 32'h1));
        ids.push_back(ahb_push(1'b1, ADDR_ETA, {16'h0, word[31:16]}));
        ids.push_back(ahb_push(1'b1, ADDR_LAMBDA, word[63:32]));
        ids.push_back(ahb_push(1'b1, ADDR_SCALE_ETA, {16'h0, word[79:64]}));
        ids.push_back(ahb_push(1'b1, ADDR_SCALE_LAMBDA, word[127:96]));
        ids.push_back(ahb_push(1'b1, ADDR_CTRL, START | INIT));
        @(posedge fabric_clk);
        fabric_rst_n <= 1'b1;
      end
    join
    expected_beats.delete();
    stream_frame(0);
    frame_open <= 1'b1;
    ahb_wait(ids[ids.size() - 1]);
    foreach (ids[index]) begin
      if (!ahb_served_log[ids[index]] || ahb_error_log[ids[index]]) begin
        fail("restart_after_reset", $sformatf("transfer %0d after the fabric reset (%s) not served with OKAY", index, what));
      end
    end
    wait_outcome({"restart ", what});
    if (stream_busy) begin
      fail("restart_after_reset", $sformatf("outcome after the fabric reset (%s) with %0d beats of the new frame taken", what, stream_taken));
    end
    finish_frame(status_of(CODE_INITIALIZED, 1'b1), "initialized");
    wait_stream();
    run_frame(1);
  endtask

  // An idle core with a valid model and the command toggle at 1. A fabric
  // reset alone clears the toggle, which must not be taken as a START.
  task automatic fabric_reset_idle_toggle();
    run_frame(0);
    core_cycles($urandom % 50);
    fabric_reset();
    check_quiet(32'h0, "idle toggle");
  endtask

  task automatic test_fabric_reset();
    longint start;
    load_case("workload");
    reg_write(ADDR_IRQ_EN, 32'h1);
    run_pair();

    // in the window: the model stays valid, so frame 2 tracks on
    reset_in_window(2);
    fork
      fabric_reset();
      begin
        start = core_cycle;
        wait (fabric_rst_n === 1'b0);
        core_cycles(FABRIC_RESET_TAKEN);
        stream_abort = 1'b1;
        frame_open <= 1'b0;
      end
    join
    wait_stream();
    stream_abort = 1'b0;
    expected_beats.delete();
    check_quiet(32'h0, "fabric window");
    run_frame(2);

    // in the update: the model is lost
    reset_in_update(3);
    fabric_reset(FABRIC_RESET_CYCLES, 1'b0);
    reg_write(ADDR_IRQ_EN, 32'h1);
    check_quiet(32'h0, "fabric update");
    check_no_model();
    run_pair();

    // right after START, twice for both toggle values
    for (int round = 0; round < 2; round++) begin
      reset_after_start();
      fork
        fabric_reset();
        begin
          wait (fabric_rst_n === 1'b0);
          core_cycles(FABRIC_RESET_TAKEN);
          frame_open <= 1'b0;
        end
      join
      check_quiet(32'h0, $sformatf("fabric crossing %0d", round));
    end
    run_pair();

    // mid-frame, with the next frame set up right behind the release
    reset_in_window(2);
    fabric_reset_restart("window");
    reset_in_processing(2);
    fabric_reset_restart("processing");
    reset_in_update(2);
    fabric_reset_restart("update");

    // the command toggle falls while the core is idle; a reset first, so
    // that each round's init frame leaves the toggle at 1
    fabric_reset();
    check_quiet(32'h0, "idle");
    for (int round = 0; round < 8; round++) begin
      fabric_reset_idle_toggle();
    end
    run_frame(1);
    wait_beats("fabric reset");
  endtask

  task automatic test_both_reset();
    load_case("workload");
    reg_write(ADDR_IRQ_EN, 32'h1);
    run_pair();

    reset_in_window(2);
    both_reset();
    reg_write(ADDR_IRQ_EN, 32'h1);
    check_quiet(32'h0, "both window");
    check_no_model();
    run_pair();

    reset_in_processing(2);
    both_reset();
    reg_write(ADDR_IRQ_EN, 32'h1);
    check_quiet(32'h0, "both processing");

    reset_after_start();
    both_reset();
    reg_write(ADDR_IRQ_EN, 32'h1);
    check_quiet(32'h0, "both crossing");
    check_no_model();
    run_pair();
    wait_beats("both resets");
  endtask

  task automatic test_random_start();
    load_case("workload");
    check_file_seq = 1'b1;
    reg_write(ADDR_IRQ_EN, 32'h1);
    run_frame(0);
    run_frame(1);
    run_frame(2);
    wait_beats("random start");
  endtask

  task automatic test_malformed();
    int fault_beat;
    bit user;
    bit last;
    load_case("workload");
    check_file_seq = 1'b1;
    reg_write(ADDR_IRQ_EN, 32'h1);
    check_no_model();
    run_frame(0);

    // a corrupted copy of each tracking frame goes first
    for (int frame = 1; frame < frame_count; frame++) begin
      int fault;
      fault = 1 + (frame - 1) % 4;
      case (fault)
        FAULT_EARLY_LAST: begin
          do begin
            fault_beat = $urandom % FRAME_BEATS;
            beat_flags(fault_beat, user, last);
          end while (last);
        end
        FAULT_MISSING_LAST: fault_beat = ($urandom % 2) ? WINDOW_BEATS - 1 : WINDOW_BEATS + PATCH_BEATS * ($urandom % PATCHES) + PATCH_BEATS - 1;
        FAULT_USER_INSIDE: fault_beat = 1 + $urandom % (FRAME_BEATS - 1);
        default: fault_beat = 0;
      endcase
      $display("frame %0d: fault %0d at beat %0d", frame, fault, fault_beat);
      launch_frame(frame, FRAME_BEATS, fault, fault_beat);
      wait_stream();
      finish_frame(status_of(CODE_STREAM_ERROR, 1'b1), "stream_error");
      run_frame(frame);
    end
    wait_beats("malformed");

    // a stream that stops early waits until a core reset
    launch_frame(1, 1 + $urandom % (FRAME_BEATS - 1));
    wait_stream();
    core_cycles(3000);
    status_check(status_of(CODE_TRACKED, 1'b1, 1'b0, 1'b1), "status_stopped_stream");
    expected_beats.delete();
    core_reset_watched();
    check_aborted("stopped stream");
    check_no_model();
  endtask

  // An init frame that ends before its update must leave the model as it
  // was, the scale unit's dither generators included, so the frames after
  // it give the beats of a model that never saw it. Frames 0 to 3 of the
  // reinit case train the model; then a copy of frame 0 with INIT ends
  // early, three ways in turn with a core reset between them: TLAST missing
  // on the frame's last beat (STREAM_ERROR, MODEL_VALID kept), a fabric
  // reset while the patches stream, and a fabric reset right after START.
  // Frames 4 to 6 must then equal the case file.
  task automatic test_reinit();
    int cut;
    load_case("reinit");
    check_file_seq = 1'b1;
    gap_percent = 5;
    gap_longest = 3;
    reg_write(ADDR_IRQ_EN, 32'h1);
    for (int way = 0; way < 3; way++) begin
      if (way > 0) begin
        idle_core_reset();
        reg_write(ADDR_IRQ_EN, 32'h1);
      end
      for (int frame = 0; frame < 4; frame++) begin
        run_frame(frame);
      end
      case (way)
        0: begin
          $display("reinit: init frame without TLAST on its last beat");
          launch_frame(0, FRAME_BEATS, FAULT_MISSING_LAST, FRAME_BEATS - 1);
          wait_stream();
          finish_frame(status_of(CODE_STREAM_ERROR, 1'b1), "stream_error");
        end
        1: begin
          cut = WINDOW_BEATS + 2 * PATCH_BEATS + $urandom % 889;
          $display("reinit: fabric reset after %0d beats of the init frame", cut);
          launch_frame(0);
          while (stream_taken < cut) begin
            @(posedge core_clk);
          end
          fork
            fabric_reset();
            begin
              wait (fabric_rst_n === 1'b0);
              core_cycles(FABRIC_RESET_TAKEN);
              stream_abort = 1'b1;
              frame_open <= 1'b0;
            end
          join
          wait_stream();
          stream_abort = 1'b0;
          check_quiet(32'h0, "reinit fabric reset in the patches");
        end
        default: begin
          $display("reinit: fabric reset right after the init frame's START");
          reset_after_start();
          fork
            fabric_reset();
            begin
              wait (fabric_rst_n === 1'b0);
              core_cycles(FABRIC_RESET_TAKEN);
              frame_open <= 1'b0;
            end
          join
          check_quiet(32'h0, "reinit fabric reset after start");
        end
      endcase
      for (int frame = 4; frame < frame_count; frame++) begin
        run_frame(frame);
      end
      wait_beats($sformatf("reinit, way %0d", way));
    end
  endtask

  // The core edge at which res_tvalid last fell. The core reset clears
  // res_tvalid on the same edge as the logic behind it (specification,
  // Clocks, resets and modes), so with a beat held this edge is the first
  // that the core spends in reset.
  longint res_fall_cycle = -1;
  logic res_tvalid_seen = 1'b0;

  always @(negedge core_clk) begin
    if (res_tvalid_seen === 1'b1 && res_tvalid !== 1'b1) begin
      res_fall_cycle = core_cycle;
    end
    res_tvalid_seen = res_tvalid;
  end

  // Core edges from the one at which wait_stream returns after the subpixel
  // case's tracking frame to the first edge of the scale unit's subpixel
  // division, at 6, 8 and 10 channels, with no pixel gaps (the step after
  // the inverse DFT and peak in Scale filter unit document, Timing). The
  // division takes two edges per quotient bit, the low half first (Scale
  // filter unit document, Detection), so a stop at edge LEAD + 2 j + 1
  // leaves it after the low half of bit j. make channels runs the test with
  // TRK_WINDOW_CHECK, which compares each stop with the division's state
  // inside the design.
  localparam int SUBPIXEL_LEAD_6 = 16685;
  localparam int SUBPIXEL_LEAD_8 = 16688;
  localparam int SUBPIXEL_LEAD_10 = 16695;
  // edges from the one after which core_rst_n falls to the first edge in
  // reset: two synchronizer flops, then the registers; one more when the
  // first flop goes metastable
  localparam int CORE_RESET_LATENCY = 3;
  // tries at most per low half
  localparam int SUBPIXEL_TRIES = 12;
  // +subpixel_shift=N moves the bench's count of division edges by N, for
  // the run of make channels that the window check must fail
  int subpixel_shift = 0;

  function automatic int subpixel_lead();
    case (channels)
      6: return SUBPIXEL_LEAD_6;
      8: return SUBPIXEL_LEAD_8;
      default: return SUBPIXEL_LEAD_10;
    endcase
  endfunction

  // The beat of the frame just ended is held on res_tvalid and must equal
  // the next expected beat.
  task automatic check_held_beat(string what);
    logic [63:0] expected;
    if (res_tvalid !== 1'b1 || expected_beats.size() == 0) begin
      fail("subpixel_held", $sformatf("no held beat to compare (%s)", what));
      return;
    end
    expected = expected_beats[0];
    expected[63:60] = 4'(res_seq);
    if (res_tdata !== expected) begin
      fail("res_beat", $sformatf("held beat is %s, want %s (%s)", beat_text(res_tdata), beat_text(expected), what));
    end else begin
      $display("held beat matches: %s", beat_text(res_tdata));
    end
  endtask

  // The scale unit's subpixel division stopped by a core reset after each
  // of its five low halves ("abort returns every part to idle at once",
  // Scale filter unit document, Timing). A try runs the init frame, then the
  // tracking frame with its beat held and compared on the port, then a copy
  // of the tracking frame that a core reset stops near the division. The
  // held beat falls at the first edge in reset, which gives the stop's place
  // in the division; a try that misses its place, because the synchronizer
  // took the reset a cycle late, is made again with the reset moved. The
  // tracking frame of the next try, and of a last init and tracking pair,
  // must give the case file's beat: the case is chosen so that a division
  // that does not start afresh after such a stop reports another scale
  // offset (tests/gen_cases.py, SUBPIXEL_SCENES).
  task automatic test_subpixel_reset();
    bit [4:0] stopped = 5'b0;
    int tries = 0;
    load_case("subpixel");
    check_file_seq = 1'b1;
    gap_percent = 0;
    reg_write(ADDR_IRQ_EN, 32'h1);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      int place;
      int delay;
      int aimed;
      place = 2 * bit_index + 1;
      delay = subpixel_lead() + subpixel_shift + place - CORE_RESET_LATENCY;
      aimed = 0;
      while (!stopped[bit_index] && aimed < SUBPIXEL_TRIES) begin
        longint start;
        int stop;
        aimed++;
        tries++;
        run_frame(0);
        res_hold = 1'b1;
        run_frame(1);
        check_held_beat($sformatf("subpixel try %0d", tries));
        launch_frame(1);
        wait_stream();
        @(negedge core_clk);
        start = core_cycle;
        core_cycles(delay);
        res_fall_cycle = -1;
        core_reset_watched();
        res_hold = 1'b0;
        check_aborted($sformatf("subpixel try %0d", tries));
        stop = int'(res_fall_cycle - start) - subpixel_lead() - subpixel_shift;
        $display("subpixel try %0d: core reset %0d edges into the division (aiming at %0d)", tries, stop, place);
`ifdef TRK_WINDOW_CHECK
        check_division_stop(stop);
`endif
        if (res_fall_cycle < 0) begin
          fail("subpixel_stop", "res_tvalid did not fall in the core reset");
          return;
        end
        if (stop >= 1 && stop <= 9 && stop % 2 == 1) begin
          stopped[(stop - 1) / 2] = 1'b1;
        end
        delay += place - stop;
      end
    end
    run_pair();
    wait_beats("subpixel reset");
    if (stopped != 5'b11111) begin
      fail("subpixel_stop", $sformatf("after %0d tries the division was stopped after the low halves %05b only", tries, stopped));
    end else begin
      $display("subpixel reset: the division was stopped after each of its five low halves in %0d tries", tries);
    end
  endtask

`ifdef TRK_WINDOW_CHECK
  // make channels only, as it reaches inside the design: the state of the
  // scale unit's division at the first falling edge with the unit stopped,
  // as the number of division edges run before the stop (0 before the
  // division, 10 after it), against the bench's own figure.
  int division_place = -1;
  bit division_stopped = 1'b0;

  always @(negedge core_clk) begin
    if (dut.u_scale.stop === 1'b1 && !division_stopped) begin
      division_place = -1;
      if (dut.u_scale.state == 4'd5 && dut.u_scale.subpixel_step == 4'd9) begin
        for (int index = 0; index < 5; index++) begin
          if (dut.u_scale.quotient_bit == 5'(16 >> index)) begin
            division_place = 2 * index + int'(dut.u_scale.division_high);
          end
        end
      end else if (dut.u_scale.state == 4'd5 && dut.u_scale.subpixel_step >= 4'd10) begin
        division_place = 10;
      end
      $display("scale unit stopped: state %0d, subpixel step %0d, quotient_bit %05b, half flag %b, division edges run %0d",
               dut.u_scale.state, dut.u_scale.subpixel_step, dut.u_scale.quotient_bit, dut.u_scale.division_high, division_place);
    end
    division_stopped <= dut.u_scale.stop === 1'b1;
  end

  task automatic check_division_stop(int stop);
    if (stop >= 0 && stop <= 10 && division_place != stop) begin
      fail("subpixel_window", $sformatf("the bench counts %0d division edges before the stop, the design ran %0d", stop, division_place));
    end
  endtask
`endif

  // The flat, edge, lowcontrast and zoom cases in turn, with an idle core
  // reset between them so that each case starts from its own result count.
  task automatic test_scenes();
    string names [4] = '{"flat", "edge", "lowcontrast", "zoom"};
    foreach (names[index]) begin
      if (index > 0) begin
        idle_core_reset();
      end
      test_case(names[index]);
    end
  endtask

  // The last frame has ended and its DONE is clear.
  task automatic idle_core_reset();
    int code;
    code = frame_init(frame_count - 1) ? CODE_INITIALIZED : CODE_TRACKED;
    core_reset_watched();
    wait_core_running();
    check_quiet(status_of(code, 1'b0, 1'b0), "idle core reset");
  endtask

  // Every frame takes its own register values. The first frame's patches
  // pause for longer than the forward FFT, so the init frame waits for them.
  task automatic test_config();
    pause_beat = WINDOW_BEATS + 16 * PATCH_BEATS;
    pause_cycles = 30000;
    test_case("config");
    if (pause_beat >= 0) begin
      fail("pause", "the pixel pause was never made");
    end
  endtask

  // Besides the bit-exact compare, every reported peak must lie within the
  // specification's accuracy of the floating-point response in peak.hex.
  task automatic test_peak();
    peaks_start();
    test_case("peak");
    peak_verdict();
  endtask

  // An init frame and 150 tracking frames of a texture that fades towards a
  // second one, at one ETA. Every beat is compared and its peak judged.
  task automatic test_learning(string name);
    peaks_start();
    fade_case = 1'b1;
    test_case(name);
    fade_case = 1'b0;
    peak_verdict();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "stalls": test_stalls();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_reset": test_both_reset();
      "random_start": test_random_start();
      "malformed": test_malformed();
      "flat": test_case("flat");
      "edge": test_case("edge");
      "lowcontrast": test_case("lowcontrast");
      "zoom": test_case("zoom");
      "reinit": test_reinit();
      "subpixel_reset": test_subpixel_reset();
      "scenes": test_scenes();
      "config": test_config();
      "peak": test_peak();
      "learning": test_learning("learning");
      "learning_slow": test_learning("learning_slow");
      default: fail("plusargs", $sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic test_case(string name);
    load_case(name);
    check_file_seq = 1'b1;
    gap_percent = 5;
    gap_longest = 3;
    res_ready_percent = 80;
    reg_write(ADDR_IRQ_EN, 32'h1);
    for (int frame = 0; frame < frame_count; frame++) begin
      run_frame(frame);
    end
    wait_beats(name);
  endtask


  // watchdog in simulated time
  int limit_us = 4000;

  initial begin
    wait (clocks_running);
    #(limit_us * 1000.0);
    fail("watchdog", $sformatf("test still running after %0d us", limit_us));
    $finish;
  end

  initial begin
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("subpixel_shift=%d", subpixel_shift));

    // "+test=peak,learning_slow" runs the tests in turn
    first = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == 8'h2C) begin
        tests.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end
    end
    // 151 frames take 5.1 ms at 10 channels
    foreach (tests[index]) begin
      if (tests[index] == "learning" || tests[index] == "learning_slow") begin
        limit_us = 8000;
      end
    end
    void'($value$plusargs("timeout_us=%d", limit_us));
    void'($urandom(seed));
    fabric_offset = 0.3 + 0.001 * ($urandom % 900);
    $display("test %s, seed %0d, core_clk %0.4f ns, fabric_clk offset %0.3f ns", test_name, seed, core_period, fabric_offset);
    for (int index = 0; index < 3; index++) begin
      status_history[index] = 32'h0;
      status_history_cycle[index] = 0;
    end

    clocks_running = 1'b1;
    if (test_name != "workload") begin
      pix_noise = 1'b1;
    end
    power_up();

    // an idle core reset between two tests restarts the result count
    foreach (tests[index]) begin
      if (index > 0) begin
        idle_core_reset();
      end
      run_test(tests[index]);
    end

    ahb_idle();
    if (expected_beats.size() != 0) begin
      fail("res_missing", $sformatf("%0d result beats never came", expected_beats.size()));
    end
    if (error_count == 0) begin
      $display("%0d result beats compared", beats_received);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  end

endmodule
