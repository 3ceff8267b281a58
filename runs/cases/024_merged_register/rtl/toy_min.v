`default_nettype none

module toy_min (
    input wire clk,
    input wire rst,
    input wire start,
    input wire drain_done,
    output reg [5:0] f_ce,
    output reg recip_valid
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] RUN = 2'd2;
    localparam [1:0] DRAIN = 2'd3;

    reg [1:0] state;
    reg issuing;
    reg [3:0] chan;
    reg [4:0] row;

    wire bin_end = chan == 4'd5;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            issuing <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (start) begin
                        state <= RUN;
                        issuing <= 1'b1;
                    end
                RUN:
                    if (bin_end && row == 5'd31) begin
                        state <= DRAIN;
                        issuing <= 1'b0;
                    end
                DRAIN:
                    if (drain_done)
                        state <= IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (!issuing) begin
            chan <= 4'd0;
            row <= 5'd0;
        end else begin
            chan <= bin_end ? 4'd0 : chan + 4'd1;
            if (bin_end)
                row <= row + 5'd1;
        end
    end

    // f_ce[3] and den_valid[0] have the same next state, so synthesis merges them
    integer lane;
    reg [1:0] den_valid;
    always @(posedge clk) begin
        if (rst) begin
            f_ce <= 6'd0;
            den_valid <= 2'd0;
            recip_valid <= 1'b0;
        end else begin
            for (lane = 0; lane < 6; lane = lane + 1)
                f_ce[lane] <= issuing && chan == lane;
            den_valid <= {den_valid[0], issuing && chan == 4'd3};
            recip_valid <= den_valid[1];
        end
    end

endmodule

`default_nettype wire
