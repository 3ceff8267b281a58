// Result beat holding register

`default_nettype none

module trk_result (
    input wire clk,
    input wire rst,
    input wire load,
    input wire [11:0] dx,
    input wire [11:0] dy,
    input wire [11:0] scale,
    input wire [15:0] peak,
    input wire [7:0] peak_exp,
    output reg [63:0] res_tdata,
    output reg res_valid,
    input wire res_tready,
    output wire empty
);

    reg [3:0] beat_count;

    always @(posedge clk) begin
        if (rst)
            res_valid <= 1'b0;
        else if (load)
            res_valid <= 1'b1;
        else if (res_tready)
            res_valid <= 1'b0;
    end

    // The count advances at load because a held beat is only lost together
    // with the count, by core reset.
    always @(posedge clk) begin
        if (rst)
            beat_count <= 4'd0;
        else if (load)
            beat_count <= beat_count + 4'd1;
    end

    always @(posedge clk) begin
        if (load)
            res_tdata <= {beat_count, peak, peak_exp, scale, dy, dx};
    end

    assign empty = ~res_valid;

endmodule

`default_nettype wire
