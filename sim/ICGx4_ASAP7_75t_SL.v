// Simulation model of the ASAP7 integrated clock gate

`default_nettype none

module ICGx4_ASAP7_75t_SL (
    GCLK,
    ENA,
    SE,
    CLK
);

    output wire GCLK;
    input wire ENA;
    input wire SE;
    input wire CLK;

    reg enable_latch;

    // latch transparent while CLK is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

`default_nettype wire
