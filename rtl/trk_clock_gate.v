// Unit clock gate

`default_nettype none

module trk_clock_gate (
    input wire clk,
    input wire en,
    input wire test_en,
    output wire gclk
);

    // SLVT x4 like the clock tree around it, fast enough to drive the first
    // branch buffer within the 40 ps that the clock plan gives the gate.
    ICGx4_ASAP7_75t_SL u_icg (
        .GCLK(gclk),
        .ENA(en),
        .SE(test_en),
        .CLK(clk)
    );

endmodule

`default_nettype wire
