// Self-checking bench for trk_update against the reference model
`timescale 1ns/1ps

module tb_update;

    parameter NUM_CHANNELS = 8;
    localparam C = NUM_CHANNELS;
    localparam WORDS = 256;
    localparam B_WORDS = 68;
    localparam FRAME_LINES = 3 + 2 * C * WORDS + B_WORDS;
    localparam MAX_FRAMES = 16;
    localparam BUDGET = C * 680 + 64;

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
        .init(init), .eta(eta), .dx(dx), .dy(dy), .e_z(e_z),
        .f_ce(f_ce), .f_addr(f_addr),
        .n_ce(n_ce), .n_we(n_we), .n_addr(n_addr), .n_wdata(n_wdata),
        .d_ce(d_ce), .d_we(d_we), .d_addr(d_addr), .d_wdata(d_wdata),
        .rd_chan(rd_chan), .rd_lane(rd_lane),
        .f_word(f_word), .n_word(n_word), .f_bin(32'd0), .n_bin(32'd0),
        .d_rdata(d_rdata), .e_a(e_a), .e_b(e_b)
    );

    logic [127:0] vectors [0:MAX_FRAMES*FRAME_LINES-1];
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

    initial begin
        int frames;
        int base;
        int cycles;
        int mismatches;
        bit aborting;
        int abort_at;

        if (!$value$plusargs("frames=%d", frames))
            frames = 0;
        $readmemh("frames.hex", vectors);

        rst = 1'b1;
        start = 1'b0;
        abort = 1'b0;
        init = 1'b0;
        eta = 16'd0;
        dx = 12'd0;
        dy = 12'd0;
        e_z = '0;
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

        for (int frame = 0; frame < frames; frame++) begin
            base = frame * FRAME_LINES;
            aborting = vectors[base][1];
            abort_at = int'(vectors[base][95:64]);
            for (int c = 0; c < C; c++)
                for (int w = 0; w < WORDS; w++) begin
                    f_mem[c][w] = vectors[base + 3 + c * WORDS + w];
                    n_written[c][w] = 1'b0;
                end
            for (int w = 0; w < WORDS; w++) begin
                d_keep[w] = d_mem[w];
                d_written[w] = 1'b0;
            end
            n_writes = 0;
            d_writes = 0;
            init_frame = vectors[base][0];

            // start
            @(negedge clk);
            start = 1'b1;
            init = vectors[base][0];
            eta = vectors[base][31:16];
            dx = vectors[base][43:32];
            dy = vectors[base][55:44];
            e_z = vectors[base + 1][C*8-1:0];
            @(negedge clk);
            start = 1'b0;
            init = 1'bx;
            eta = 'x;
            dx = 'x;
            dy = 'x;
            e_z = 'x;

            cycles = 1;
            while (!done && cycles < 20 * BUDGET && !(aborting && cycles == abort_at)) begin
                @(negedge clk);
                cycles++;
            end

            if (aborting) begin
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
                continue;
            end

            check(done, $sformatf("frame %0d: done within watchdog", frame));
            check(cycles <= BUDGET, $sformatf("frame %0d: %0d cycles, budget %0d", frame, cycles, BUDGET));
            $display("frame %0d: init %0d, %0d cycles", frame, init_frame, cycles);
            @(negedge clk);
            check(!busy, $sformatf("frame %0d: busy falls after done", frame));

            // numerator words, half-plane lanes only
            mismatches = 0;
            for (int c = 0; c < C; c++)
                for (int w = 0; w < WORDS; w++) begin
                    logic [127:0] want;
                    want = vectors[base + 3 + C * WORDS + c * WORDS + w];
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
                want = (w < B_WORDS) ? vectors[base + 3 + 2 * C * WORDS + w] : d_keep[w];
                if (d_mem[w] !== want) begin
                    if (mismatches < 5)
                        $display("  D word %0d: got %032x want %032x", w, d_mem[w], want);
                    mismatches++;
                end
            end
            check(mismatches == 0, $sformatf("frame %0d: denominator, %0d words differ", frame, mismatches));

            check(e_a === vectors[base + 2][C*8-1:0],
                  $sformatf("frame %0d: e_a %h, want %h", frame, e_a, vectors[base + 2][C*8-1:0]));
            check(e_b === vectors[base][63:56],
                  $sformatf("frame %0d: e_b %h, want %h", frame, e_b, vectors[base][63:56]));
            check(n_writes == C * WORDS && d_writes == 544,
                  $sformatf("frame %0d: %0d N writes, %0d D writes", frame, n_writes, d_writes));
            check(protocol_errors == 0, $sformatf("frame %0d: access rules", frame));
        end

        $display("update unit test: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    // watchdog
    initial begin
        #(2 * 30 * BUDGET * MAX_FRAMES);
        $display("ERROR: watchdog time-out");
        $display("update unit test: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
