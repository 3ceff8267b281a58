`default_nettype none

// cos and sin of 2 pi m / 33 in Q15
module trk_scale_cos (
    input  wire [5:0]         m,
    output reg  signed [15:0] cos,
    output reg  signed [15:0] sin
);

    always @(*) begin
        case (m)
            6'd0: begin cos = 16'sd32767; sin = 16'sd0; end
            6'd1: begin cos = 16'sd32175; sin = 16'sd6201; end
            6'd2: begin cos = 16'sd30420; sin = 16'sd12178; end
            6'd3: begin cos = 16'sd27565; sin = 16'sd17715; end
            6'd4: begin cos = 16'sd23715; sin = 16'sd22612; end
            6'd5: begin cos = 16'sd19007; sin = 16'sd26691; end
            6'd6: begin cos = 16'sd13612; sin = 16'sd29806; end
            6'd7: begin cos = 16'sd7725; sin = 16'sd31843; end
            6'd8: begin cos = 16'sd1559; sin = 16'sd32730; end
            6'd9: begin cos = -16'sd4663; sin = 16'sd32433; end
            6'd10: begin cos = -16'sd10717; sin = 16'sd30965; end
            6'd11: begin cos = -16'sd16384; sin = 16'sd28377; end
            6'd12: begin cos = -16'sd21458; sin = 16'sd24764; end
            6'd13: begin cos = -16'sd25757; sin = 16'sd20255; end
            6'd14: begin cos = -16'sd29124; sin = 16'sd15015; end
            6'd15: begin cos = -16'sd31440; sin = 16'sd9232; end
            6'd16: begin cos = -16'sd32619; sin = 16'sd3115; end
            6'd17: begin cos = -16'sd32619; sin = -16'sd3115; end
            6'd18: begin cos = -16'sd31440; sin = -16'sd9232; end
            6'd19: begin cos = -16'sd29124; sin = -16'sd15015; end
            6'd20: begin cos = -16'sd25757; sin = -16'sd20255; end
            6'd21: begin cos = -16'sd21458; sin = -16'sd24764; end
            6'd22: begin cos = -16'sd16384; sin = -16'sd28377; end
            6'd23: begin cos = -16'sd10717; sin = -16'sd30965; end
            6'd24: begin cos = -16'sd4663; sin = -16'sd32433; end
            6'd25: begin cos = 16'sd1559; sin = -16'sd32730; end
            6'd26: begin cos = 16'sd7725; sin = -16'sd31843; end
            6'd27: begin cos = 16'sd13612; sin = -16'sd29806; end
            6'd28: begin cos = 16'sd19007; sin = -16'sd26691; end
            6'd29: begin cos = 16'sd23715; sin = -16'sd22612; end
            6'd30: begin cos = 16'sd27565; sin = -16'sd17715; end
            6'd31: begin cos = 16'sd30420; sin = -16'sd12178; end
            6'd32: begin cos = 16'sd32175; sin = -16'sd6201; end
            default: begin cos = 16'sd0; sin = 16'sd0; end
        endcase
    end

endmodule

`default_nettype wire
