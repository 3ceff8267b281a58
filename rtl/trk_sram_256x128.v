// 256x128 single-port SRAM wrapper

`default_nettype none

module trk_sram_256x128 (
    input wire clk,
    input wire rst,
    input wire ce,
    input wire we,
    input wire [7:0] addr,
    input wire [127:0] wdata,
    output wire [127:0] rdata
);

    // Keep the macro idle during core reset so that the model contents
    // survive it while the bank clocks are held open.
    wire macro_ce = ce & ~rst;

    fakeram_256x128 u_ram (
        .rd_out(rdata),
        .addr_in(addr),
        .we_in(we),
        .wd_in(wdata),
        .clk(clk),
        .ce_in(macro_ce)
    );

endmodule

`default_nettype wire
