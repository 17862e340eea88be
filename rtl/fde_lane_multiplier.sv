// Complex product with a Q1.14 twiddle, rounded once per part
module fde_lane_multiplier (
    input  logic               clk,
    input  logic               conjugate,
    input  logic signed [15:0] data_re,
    input  logic signed [15:0] data_im,
    input  logic signed [15:0] twiddle_re,
    input  logic signed [15:0] twiddle_im,
    output logic signed [16:0] product_re,
    output logic signed [16:0] product_im
);

    logic signed [30:0] re_re;
    logic signed [30:0] im_im;
    logic signed [30:0] re_im;
    logic signed [30:0] im_re;
    logic signed [31:0] sum_re;
    logic signed [31:0] sum_im;
    logic signed [31:0] rounded_re;
    logic signed [31:0] rounded_im;

    // partial products
    always_ff @(posedge clk) begin
        re_re <= data_re * twiddle_re;
        im_im <= data_im * twiddle_im;
        re_im <= data_re * twiddle_im;
        im_re <= data_im * twiddle_re;
    end

    // sums and rounding
    always_comb begin
        if (conjugate) begin
            sum_re = re_re + im_im;
            sum_im = im_re - re_im;
        end else begin
            sum_re = re_re - im_im;
            sum_im = re_im + im_re;
        end
    end

    assign rounded_re = sum_re + 32'sd8192;
    assign rounded_im = sum_im + 32'sd8192;

    // The sums stay below 2^30 because the twiddle magnitude is at most 2^14.
    always_ff @(posedge clk) begin
        product_re <= rounded_re[30:14];
        product_im <= rounded_im[30:14];
    end

endmodule
