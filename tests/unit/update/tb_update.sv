// Self-checking bench for trk_update against the reference model
`timescale 1ns/1ps

module tb_update;

    parameter NUM_CHANNELS = 8;
    localparam C = NUM_CHANNELS;
    localparam WORDS = 256;
    localparam B_WORDS = 102;
    localparam FRAME_LINES = 3 + 2 * C * WORDS + B_WORDS;
    localparam D_WRITES = 2 * 544;
    localparam MAX_FRAMES = 24;
    localparam MAX_STEPS = 2;
    // both passes' reads, 544 C and 576 C cycles, and at most 2 C + 64 around them
    localparam BUDGET = C * 1122 + 64;
    localparam HEADROOM_OFFSET = 80;

    logic clk = 1'b0;
    always #1 clk = ~clk;

    logic               rst;
    logic               start;
    logic               abort;
    logic               busy;
    logic               done;
    logic               init;
    logic [15:0]        eta;
    logic [11:0]        dx;
    logic [11:0]        dy;
    logic [C*8-1:0]     e_z;
    logic [C*4-1:0]     z_headroom;
    logic [C-1:0]       f_ce;
    logic [7:0]         f_addr;
    logic [C-1:0]       n_ce;
    logic               n_we;
    logic [7:0]         n_addr;
    logic [127:0]       n_wdata;
    logic               d_ce;
    logic               d_we;
    logic [7:0]         d_addr;
    logic [127:0]       d_wdata;
    logic [3:0]         rd_chan;
    logic [1:0]         rd_lane;
    logic [127:0]       f_word;
    logic [127:0]       n_word;
    logic [127:0]       d_rdata;
    logic [C*8-1:0]     e_a;
    logic [7:0]         e_b;

    trk_update #(.NUM_CHANNELS(C)) dut (
        .clk(clk), .rst(rst), .start(start), .abort(abort), .busy(busy), .done(done),
        .init(init), .eta(eta), .dx(dx), .dy(dy), .e_z(e_z), .z_headroom(z_headroom),
        .f_ce(f_ce), .f_addr(f_addr),
        .n_ce(n_ce), .n_we(n_we), .n_addr(n_addr), .n_wdata(n_wdata),
        .d_ce(d_ce), .d_we(d_we), .d_addr(d_addr), .d_wdata(d_wdata),
        .rd_chan(rd_chan), .rd_lane(rd_lane),
        .f_word(f_word), .n_word(n_word), .f_bin(32'd0), .n_bin(32'd0),
        .d_rdata(d_rdata), .e_a(e_a), .e_b(e_b)
    );

    logic [127:0] vectors [0:MAX_FRAMES*FRAME_LINES-1];
    logic [127:0] steps [0:MAX_STEPS*(1+2*FRAME_LINES)-1];
    logic [127:0] f_mem [0:C-1][0:WORDS-1];
    logic [127:0] n_mem [0:C-1][0:WORDS-1];
    logic [127:0] d_mem [0:WORDS-1];
    logic [127:0] d_keep [0:WORDS-1];
    logic [127:0] f_rdata [0:C-1];
    logic [127:0] n_rdata [0:C-1];
    logic [3:0]   rd_chan_q;
    logic         n_written [0:C-1][0:WORDS-1];
    logic         d_written [0:WORDS-1];
    logic         init_frame;
    integer       protocol_errors;
    integer       n_writes;
    integer       d_writes;
    integer       f_reads;
    integer       n_reads;

    function automatic logic [127:0] junk();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // macros: read data valid only in the cycle after the access
    always @(posedge clk) begin
        for (int c = 0; c < C; c++) begin
            if (f_ce[c])
                f_rdata[c] <= f_mem[c][f_addr];
            else
                f_rdata[c] <= junk();
            if (n_ce[c] && n_we)
                n_mem[c][n_addr] <= n_wdata;
            if (n_ce[c] && !n_we)
                n_rdata[c] <= n_mem[c][n_addr];
            else
                n_rdata[c] <= junk();
        end
        if (d_ce && d_we)
            d_mem[d_addr] <= d_wdata;
        if (d_ce && !d_we)
            d_rdata <= d_mem[d_addr];
        else
            d_rdata <= junk();

        // bank read: registered, two cycles after the access
        rd_chan_q <= rd_chan;
        f_word <= f_rdata[rd_chan_q];
        n_word <= n_rdata[rd_chan_q];
    end

    // access rules
    always @(posedge clk) begin
        if (!rst && busy) begin
            // the first pass reads every F word once, and N and D only come after it
            if (|f_ce)
                f_reads++;
            if (((|n_ce) || d_ce) && f_reads <= C * WORDS) begin
                $display("ERROR: %s access in the first pass, after %0d F reads", d_ce ? "D" : "N", f_reads);
                protocol_errors++;
            end
            if ((|n_ce) && !n_we)
                n_reads++;
            if ((|n_ce) && n_we) begin
                for (int c = 0; c < C; c++) begin
                    if (n_ce[c]) begin
                        if (n_written[c][n_addr]) begin
                            $display("ERROR: N[%0d] word %0d written twice", c, n_addr);
                            protocol_errors++;
                        end
                        n_written[c][n_addr] = 1'b1;
                        n_writes++;
                    end
                end
            end
            if ((|n_ce) && !n_we && init_frame) begin
                $display("ERROR: N read in an init frame");
                protocol_errors++;
            end
            if (d_ce && d_addr >= B_WORDS) begin
                $display("ERROR: D access to word %0d", d_addr);
                protocol_errors++;
            end
            if (d_ce && !d_we && init_frame && !d_written[d_addr]) begin
                $display("ERROR: D word %0d read in an init frame before it was written", d_addr);
                protocol_errors++;
            end
            if (d_ce && d_we) begin
                d_written[d_addr] = 1'b1;
                d_writes++;
            end
            if (dut.handoff_load && dut.handoff_valid && !(dut.take_bin && dut.handoff_end)) begin
                $display("ERROR: power sums of a word handed to the B engine before the last word was taken");
                protocol_errors++;
            end
        end
    end

    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL: %s", what);
        end
    endtask

    function automatic bit half_plane_lane(input int word, input int lane);
        return (lane == 0) || (lane == 2) || (lane == 1 && word % 8 == 0);
    endfunction

    // one frame of `source` at `base`; a frame with a repeat count runs that many times before the check
    task automatic run_frame(input int source, input int base, input int frame);
        logic [127:0] header;
        int repeats;
        int cycles;
        int mismatches;
        bit aborting;
        int abort_at;

        header = (source == 0) ? vectors[base] : steps[base];
        aborting = header[1];
        abort_at = int'(header[95:64]);
        repeats = (header[111:96] == 0) ? 1 : int'(header[111:96]);
        for (int c = 0; c < C; c++)
            for (int w = 0; w < WORDS; w++)
                f_mem[c][w] = line(source, base + 3 + c * WORDS + w);
        for (int w = 0; w < WORDS; w++)
            d_keep[w] = d_mem[w];
        init_frame = header[0];

        for (int repeat_index = 0; repeat_index < repeats; repeat_index++) begin
            for (int c = 0; c < C; c++)
                for (int w = 0; w < WORDS; w++)
                    n_written[c][w] = 1'b0;
            for (int w = 0; w < WORDS; w++)
                d_written[w] = 1'b0;
            n_writes = 0;
            d_writes = 0;
            f_reads = 0;
            n_reads = 0;

            // start
            @(negedge clk);
            start = 1'b1;
            init = header[0];
            eta = header[31:16];
            dx = header[43:32];
            dy = header[55:44];
            e_z = line(source, base + 1);
            z_headroom = line(source, base + 1)[HEADROOM_OFFSET +: C*4];
            @(negedge clk);
            start = 1'b0;
            init = 1'bx;
            eta = 'x;
            dx = 'x;
            dy = 'x;
            e_z = 'x;
            z_headroom = 'x;

            cycles = 1;
            while (!done && cycles < 20 * BUDGET && !(aborting && cycles == abort_at)) begin
                @(negedge clk);
                cycles++;
            end

            if (aborting) begin
                check(header[2] == (f_reads > C * WORDS),
                      $sformatf("frame %0d: abort after %0d F reads, meant for the %s pass", frame, f_reads,
                                header[2] ? "main" : "first"));
                abort = 1'b1;
                @(negedge clk);
                abort = 1'b0;
                check(!busy, $sformatf("frame %0d: idle after abort", frame));
                @(negedge clk);
                check(f_ce == '0 && n_ce == '0 && !d_ce, $sformatf("frame %0d: no bank request after abort", frame));
                repeat (20) begin
                    @(negedge clk);
                    if (busy || done || f_ce != '0 || n_ce != '0 || d_ce)
                        protocol_errors++;
                end
                check(protocol_errors == 0, $sformatf("frame %0d: access rules", frame));
                return;
            end

            // a repeated frame is counted once, unless one of its updates goes wrong
            if (!done || cycles > BUDGET || n_writes != C * WORDS || d_writes != D_WRITES
                || f_reads != 2 * C * WORDS || n_reads != (init_frame ? 0 : C * WORDS)
                || repeat_index == repeats - 1) begin
                check(done, $sformatf("frame %0d: done within watchdog", frame));
                check(cycles <= BUDGET, $sformatf("frame %0d: %0d cycles, budget %0d", frame, cycles, BUDGET));
                check(n_writes == C * WORDS && d_writes == D_WRITES,
                      $sformatf("frame %0d: %0d N writes, %0d D writes", frame, n_writes, d_writes));
                check(f_reads == 2 * C * WORDS && n_reads == (init_frame ? 0 : C * WORDS),
                      $sformatf("frame %0d: %0d F reads, %0d N reads", frame, f_reads, n_reads));
            end
            if (repeat_index == 0 || repeat_index == repeats - 1)
                $display("frame %0d: init %0d, %0d cycles%s", frame, init_frame, cycles,
                         repeats > 1 ? $sformatf(", update %0d of %0d", repeat_index + 1, repeats) : "");
            @(negedge clk);
            if (busy || repeat_index == repeats - 1)
                check(!busy, $sformatf("frame %0d: busy falls after done", frame));
        end

        // numerator words, half-plane lanes only
        mismatches = 0;
        for (int c = 0; c < C; c++)
            for (int w = 0; w < WORDS; w++) begin
                logic [127:0] want;
                want = line(source, base + 3 + C * WORDS + c * WORDS + w);
                for (int lane = 0; lane < 4; lane++)
                    if (half_plane_lane(w, lane) && n_mem[c][w][32*lane +: 32] !== want[32*lane +: 32]) begin
                        if (mismatches < 5)
                            $display("  N[%0d] word %0d lane %0d: got %08x want %08x", c, w, lane,
                                     n_mem[c][w][32*lane +: 32], want[32*lane +: 32]);
                        mismatches++;
                    end
            end
        check(mismatches == 0, $sformatf("frame %0d: numerator, %0d bins differ", frame, mismatches));

        mismatches = 0;
        for (int w = 0; w < WORDS; w++) begin
            logic [127:0] want;
            want = (w < B_WORDS) ? line(source, base + 3 + 2 * C * WORDS + w) : d_keep[w];
            if (d_mem[w] !== want) begin
                if (mismatches < 5)
                    $display("  D word %0d: got %032x want %032x", w, d_mem[w], want);
                mismatches++;
            end
        end
        check(mismatches == 0, $sformatf("frame %0d: denominator, %0d words differ", frame, mismatches));

        check(e_a === line(source, base + 2)[C*8-1:0],
              $sformatf("frame %0d: e_a %h, want %h", frame, e_a, line(source, base + 2)[C*8-1:0]));
        check(e_b === header[63:56], $sformatf("frame %0d: e_b %h, want %h", frame, e_b, header[63:56]));
        check(protocol_errors == 0, $sformatf("frame %0d: access rules", frame));
    endtask

    function automatic logic [127:0] line(input int source, input int index);
        return (source == 0) ? vectors[index] : steps[index];
    endfunction

    initial begin
        int frames;
        int step_runs;

        if (!$value$plusargs("frames=%d", frames))
            frames = 0;
        if (!$value$plusargs("steps=%d", step_runs))
            step_runs = 0;
        $readmemh("frames.hex", vectors);
        if (step_runs > 0)
            $readmemh("steps.hex", steps);

        rst = 1'b1;
        start = 1'b0;
        abort = 1'b0;
        init = 1'b0;
        eta = 16'd0;
        dx = 12'd0;
        dy = 12'd0;
        e_z = '0;
        z_headroom = '0;
        protocol_errors = 0;
        for (int c = 0; c < C; c++)
            for (int w = 0; w < WORDS; w++)
                n_mem[c][w] = junk();
        for (int w = 0; w < WORDS; w++)
            d_mem[w] = junk();
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        check(frames > 0, "vectors present");

        for (int frame = 0; frame < frames; frame++)
            run_frame(0, frame * FRAME_LINES, frame);

        // Denominator step: the target bin's 24-bit B must be within the tolerance,
        // in LSB of the high 16 bits, of the exact value after the repeated updates.
        for (int run = 0; run < step_runs; run++) begin
            int base;
            logic [127:0] settings;
            int got;
            int want;
            int tolerance;

            base = run * (1 + 2 * FRAME_LINES);
            settings = steps[base];
            run_frame(1, base + 1, frames + 2 * run);
            run_frame(1, base + 1 + FRAME_LINES, frames + 2 * run + 1);
            got = int'({d_mem[settings[7:0]][16*settings[10:8] +: 16], d_mem[settings[71:64]][8*settings[75:72] +: 8]});
            want = int'(settings[47:16]);
            tolerance = int'(settings[55:48]);
            check(got - want <= tolerance * 256 && want - got <= tolerance * 256,
                  $sformatf("denominator step %0d (ETA 0x%04x, %0d updates): B %.3f, exact %.3f, tolerance %0d",
                            run, steps[base + 1][31:16], steps[base + 1 + FRAME_LINES][111:96], got / 256.0,
                            want / 256.0, tolerance));
            $display("denominator step %0d: B %.3f, exact %.3f", run, got / 256.0, want / 256.0);
        end

        $display("update unit test: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    // watchdog, restarted by every start
    initial begin
        int idle;
        idle = 0;
        while (idle < 30 * BUDGET) begin
            @(posedge clk);
            idle = (start || abort) ? 0 : idle + 1;
        end
        $display("ERROR: watchdog time-out");
        $display("update unit test: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
