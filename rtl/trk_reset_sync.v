// Core reset synchronizer, both edges taken on the clock

`default_nettype none

module trk_reset_sync (
    input wire clk,
    input wire rst_n,
    input wire scan_mode,
    output wire rst_out
);

    // Assertion is synchronized as well as release, so that the stream
    // handshake registers and the logic behind them enter reset on the same
    // clock edge and no port changes between edges.
    wire released;

    trk_sync #(.WIDTH(1)) u_sync (
        .clk(clk),
        .d(rst_n),
        .q(released)
    );

    // scan bypass
    assign rst_out = scan_mode ? ~rst_n : ~released;

endmodule

`default_nettype wire
