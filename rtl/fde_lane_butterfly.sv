// Radix-4 butterfly with halving and saturation, pair sums registered
module fde_lane_butterfly (
    input  logic               clk,
    input  logic               inverse,
    input  logic signed [16:0] in_re [4],
    input  logic signed [16:0] in_im [4],
    output logic signed [15:0] out_re [4],
    output logic signed [15:0] out_im [4]
);

    logic signed [17:0] sum02_re;
    logic signed [17:0] sum02_im;
    logic signed [17:0] diff02_re;
    logic signed [17:0] diff02_im;
    logic signed [17:0] sum13_re;
    logic signed [17:0] sum13_im;
    logic signed [17:0] diff13_re;
    logic signed [17:0] diff13_im;
    logic signed [18:0] y_re [4];
    logic signed [18:0] y_im [4];
    logic signed [17:0] half_re [4];
    logic signed [17:0] half_im [4];

    // pair sums
    // The inverse butterfly swaps j and -j, which is the same as reversing the
    // difference of inputs 1 and 3.
    always_ff @(posedge clk) begin
        sum02_re  <= 18'(in_re[0]) + 18'(in_re[2]);
        sum02_im  <= 18'(in_im[0]) + 18'(in_im[2]);
        diff02_re <= 18'(in_re[0]) - 18'(in_re[2]);
        diff02_im <= 18'(in_im[0]) - 18'(in_im[2]);
        sum13_re  <= 18'(in_re[1]) + 18'(in_re[3]);
        sum13_im  <= 18'(in_im[1]) + 18'(in_im[3]);
        if (inverse) begin
            diff13_re <= 18'(in_re[3]) - 18'(in_re[1]);
            diff13_im <= 18'(in_im[3]) - 18'(in_im[1]);
        end else begin
            diff13_re <= 18'(in_re[1]) - 18'(in_re[3]);
            diff13_im <= 18'(in_im[1]) - 18'(in_im[3]);
        end
    end

    // outputs
    assign y_re[0] = 19'(sum02_re) + 19'(sum13_re);
    assign y_im[0] = 19'(sum02_im) + 19'(sum13_im);
    assign y_re[1] = 19'(diff02_re) + 19'(diff13_im);
    assign y_im[1] = 19'(diff02_im) - 19'(diff13_re);
    assign y_re[2] = 19'(sum02_re) - 19'(sum13_re);
    assign y_im[2] = 19'(sum02_im) - 19'(sum13_im);
    assign y_re[3] = 19'(diff02_re) - 19'(diff13_im);
    assign y_im[3] = 19'(diff02_im) + 19'(diff13_re);

    // halve and saturate
    for (genvar p = 0; p < 4; p++) begin : g_output
        logic signed [18:0] biased_re;
        logic signed [18:0] biased_im;

        assign biased_re  = y_re[p] + 19'sd1;
        assign biased_im  = y_im[p] + 19'sd1;
        assign half_re[p] = biased_re[18:1];
        assign half_im[p] = biased_im[18:1];

        fde_lane_saturate #(
            .WIDTH (18)
        ) u_saturate_re (
            .value  (half_re[p]),
            .result (out_re[p])
        );

        fde_lane_saturate #(
            .WIDTH (18)
        ) u_saturate_im (
            .value  (half_im[p]),
            .result (out_im[p])
        );
    end

endmodule
