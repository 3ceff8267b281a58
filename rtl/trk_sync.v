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

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule

`default_nettype wire
