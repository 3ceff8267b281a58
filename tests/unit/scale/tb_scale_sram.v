// Behavioural single-port SRAM for the unit bench
module tb_scale_sram #(
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire             ce,
    input  wire             we,
    input  wire [7:0]       addr,
    input  wire [WIDTH-1:0] wdata,
    output reg  [WIDTH-1:0] rdata
);

    reg [WIDTH-1:0] memory [0:255];

    always @(posedge clk) begin
        if (ce) begin
            if (we)
                memory[addr] <= wdata;
            else
                rdata <= memory[addr];
        end
    end

endmodule
