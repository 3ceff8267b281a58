// Registered channel and lane select of the F and N read buses

`default_nettype none

module trk_bank_read #(
    parameter NUM_CHANNELS = 8
) (
    input wire clk,
    input wire rst,
    input wire [NUM_CHANNELS*128-1:0] f_rdata,
    input wire [NUM_CHANNELS*128-1:0] n_rdata,
    input wire [3:0] rd_chan,
    input wire [1:0] rd_lane,
    output reg [127:0] f_word,
    output reg [31:0] f_bin,
    output reg [127:0] n_word,
    output reg [31:0] n_bin
);

    localparam C = NUM_CHANNELS;

    // One-hot selects are registered with the access, so the cycle in which
    // the macro data arrive holds only an AND-OR in front of the registers.
    reg [C-1:0] word_select;
    reg [4*C-1:0] bin_select;

    integer c;
    integer lane;
    always @(posedge clk) begin
        for (c = 0; c < C; c = c + 1) begin
            word_select[c] <= rd_chan == c;
            for (lane = 0; lane < 4; lane = lane + 1)
                bin_select[4*c+lane] <= (rd_chan == c) & (rd_lane == lane);
        end
    end

    integer source;
    integer part;

    reg [127:0] f_any;
    reg [127:0] n_any;
    reg [31:0] f_lane_any;
    reg [31:0] n_lane_any;
    always @(*) begin
        f_any = 128'd0;
        n_any = 128'd0;
        f_lane_any = 32'd0;
        n_lane_any = 32'd0;
        for (source = 0; source < C; source = source + 1) begin
            f_any = f_any | (f_rdata[128*source +: 128] & {128{word_select[source]}});
            n_any = n_any | (n_rdata[128*source +: 128] & {128{word_select[source]}});
            for (part = 0; part < 4; part = part + 1) begin
                f_lane_any = f_lane_any | (f_rdata[128*source+32*part +: 32] & {32{bin_select[4*source+part]}});
                n_lane_any = n_lane_any | (n_rdata[128*source+32*part +: 32] & {32{bin_select[4*source+part]}});
            end
        end
    end

    always @(posedge clk) begin
        f_word <= f_any;
        n_word <= n_any;
        f_bin <= f_lane_any;
        n_bin <= n_lane_any;
    end

endmodule

`default_nettype wire
