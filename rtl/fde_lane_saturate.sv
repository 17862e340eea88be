// Clamp a signed value to the 16-bit word
module fde_lane_saturate #(
    parameter int WIDTH = 17
) (
    input  logic signed [WIDTH-1:0] value,
    output logic signed [15:0]      result
);

    always_comb begin
        if (value > 32767) begin
            result = 16'sh7fff;
        end else if (value < -32768) begin
            result = -16'sh8000;
        end else begin
            result = value[15:0];
        end
    end

endmodule
