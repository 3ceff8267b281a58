// Simulation model of the 256x128 single-port SRAM macro

`default_nettype none

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 128;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0] rd_out;
    input wire [ADDR_WIDTH-1:0] addr_in;
    input wire we_in;
    input wire [BITS-1:0] wd_in;
    input wire clk;
    input wire ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    // The kit model ORs a write into the old word. The macro replaces the
    // whole word, so this model does too.
    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
    end

    // Read data is only defined in the cycle after a read access, so every
    // other cycle (idle or write) returns X to catch late or early sampling.
    always @(posedge clk) begin
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
        else
            rd_out <= {BITS{1'bx}};
    end

endmodule

`default_nettype wire
