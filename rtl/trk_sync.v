// Two-flop synchronizer

`default_nettype none

module trk_sync #(
    parameter WIDTH = 1
) (
    input wire clk,
    input wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // No reset. The receivers track the output during either reset, so the
    // stages must keep following the sender.
    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

`ifdef TRK_SYNC_JITTER
    // Metastability model for the bench, never defined for synthesis. A
    // first stage that samples a change may settle to the old value, so the
    // change is taken one receiver cycle late, at random and never twice in
    // a row. Every instance starts from the same seed, so the LFSR also
    // takes in d, which sets apart the instances that share a clock.
    reg [15:0] lfsr = 16'hACE1;
    reg [WIDTH-1:0] held = {WIDTH{1'b0}};
    wire [WIDTH-1:0] draw;
    wire [WIDTH-1:0] late = (d ^ stage1) & ~held & draw;

    genvar i;

    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_draw
            assign draw[i] = lfsr[i % 16];
        end
    endgenerate

    always @(posedge clk) begin
        if (lfsr == 16'd0)
            lfsr <= 16'hACE1;
        else
            lfsr <= {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'd0) ^ {15'd0, ^d};
        held <= late;
        stage1 <= (d & ~late) | (stage1 & late);
    end
`else
    always @(posedge clk) begin
        stage1 <= d;
    end
`endif

    always @(posedge clk) begin
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule

`default_nettype wire
