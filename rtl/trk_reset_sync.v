// Reset synchronizer, asynchronous assertion and synchronous release

`default_nettype none

module trk_reset_sync (
    input wire clk,
    input wire rst_n,
    input wire scan_mode,
    output wire rst_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // scan bypass
    assign rst_out = scan_mode ? ~rst_n : ~stage2;

endmodule

`default_nettype wire
