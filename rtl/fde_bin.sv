// Per-bin weighting and branch sum
//
// The bin pass reads bins k and k + 1 of both spectra and of both weights in one cycle,
// forms Z = W0 * Y0 + W1 * Y1 for each and writes Z over Y0 in group 0. A pair is read
// every cycle without stalls, so each stage runs a fixed number of cycles behind the pass
// counter, and the bank and word of every stage are decoded from that counter.
module fde_bin (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         start,
    output logic         done,
    output logic         busy,
    output logic [3:0]   g0_rd_en,
    output logic [31:0]  g0_rd_addr,
    input  logic [127:0] g0_rd_data,
    output logic [3:0]   g1_rd_en,
    output logic [31:0]  g1_rd_addr,
    input  logic [127:0] g1_rd_data,
    output logic [3:0]   g0_wr_en,
    output logic [31:0]  g0_wr_addr,
    output logic [127:0] g0_wr_data,
    output logic         wmem_en,
    output logic [8:0]   wmem_addr,
    input  logic [63:0]  wmem0_rdata,
    input  logic [63:0]  wmem1_rdata
);

    localparam int PAIRS = 512;
    localparam int CAPTURE_DELAY = 3;
    localparam int WRITE_DELAY = 6;
    localparam int LAST_WRITE = WRITE_DELAY + PAIRS - 1;

    // digit sum of the location in base 4
    function automatic logic [1:0] bank_of(input logic [9:0] location);
        bank_of = location[1:0] + location[3:2] + location[5:4] + location[7:6] + location[9:8];
    endfunction

    // banks of an even bin and the next
    function automatic logic [3:0] pair_enables(input logic [1:0] bank);
        case (bank)
            2'd0: pair_enables = 4'b0011;
            2'd1: pair_enables = 4'b0110;
            2'd2: pair_enables = 4'b1100;
            default: pair_enables = 4'b1001;
        endcase
    endfunction

    function automatic logic signed [32:0] product_re(input logic [31:0] a, input logic [31:0] b);
        product_re = $signed(a[15:0]) * $signed(b[15:0]) - $signed(a[31:16]) * $signed(b[31:16]);
    endfunction

    function automatic logic signed [32:0] product_im(input logic [31:0] a, input logic [31:0] b);
        product_im = $signed(a[15:0]) * $signed(b[31:16]) + $signed(a[31:16]) * $signed(b[15:0]);
    endfunction

    // one part of Z
    function automatic logic [15:0] weighted_sum(input logic signed [32:0] p0, input logic signed [32:0] p1);
        logic signed [33:0] sum;
        logic signed [20:0] rounded;
        sum = p0 + p1 + 34'sd4096;
        rounded = sum[33:13];
        if (rounded > 21'sd32767) begin
            weighted_sum = 16'h7fff;
        end else if (rounded < -21'sd32768) begin
            weighted_sum = 16'h8000;
        end else begin
            weighted_sum = rounded[15:0];
        end
    endfunction

    // pass control
    logic [9:0] cycle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy  <= 1'b0;
            done  <= 1'b0;
            cycle <= '0;
        end else begin
            busy <= (start && !busy) || (busy && !done);
            done <= busy && cycle == LAST_WRITE;
            if (start && !busy) begin
                cycle <= '0;
            end else if (busy) begin
                cycle <= cycle + 10'd1;
            end
        end
    end

    // group and weight reads
    logic       read_active;
    logic [8:0] read_pair;
    logic [1:0] read_bank;
    logic [3:0] read_enables;

    assign read_active = busy && cycle < PAIRS;
    assign read_pair = cycle[8:0];
    assign read_bank = bank_of({read_pair, 1'b0});
    assign read_enables = read_active ? pair_enables(read_bank) : 4'd0;

    assign g0_rd_en = read_enables;
    assign g1_rd_en = read_enables;
    assign g0_rd_addr = read_active ? {4{read_pair[8:1]}} : 32'd0;
    assign g1_rd_addr = read_active ? {4{read_pair[8:1]}} : 32'd0;
    assign wmem_en = read_active;
    assign wmem_addr = read_active ? read_pair : 9'd0;

    // returning pair in bin order
    logic [8:0]   capture_pair;
    logic [1:0]   capture_bank;
    logic [255:0] g0_doubled;
    logic [255:0] g1_doubled;
    logic [63:0]  y0_pair;
    logic [63:0]  y1_pair;

    assign capture_pair = cycle[8:0] - CAPTURE_DELAY;
    assign capture_bank = bank_of({capture_pair, 1'b0});
    assign g0_doubled = {g0_rd_data, g0_rd_data};
    assign g1_doubled = {g1_rd_data, g1_rd_data};
    assign y0_pair = g0_doubled[32 * capture_bank +: 64];
    assign y1_pair = g1_doubled[32 * capture_bank +: 64];

    // datapath clock
    logic datapath_clk;

    fde_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (test_enable),
        .gclk        (datapath_clk)
    );

    // capture
    logic [31:0] y0_q [2];
    logic [31:0] y1_q [2];
    logic [31:0] w0_q [2];
    logic [31:0] w1_q [2];

    always_ff @(posedge datapath_clk) begin
        y0_q[0] <= y0_pair[31:0];
        y0_q[1] <= y0_pair[63:32];
        y1_q[0] <= y1_pair[31:0];
        y1_q[1] <= y1_pair[63:32];
        w0_q[0] <= wmem0_rdata[31:0];
        w0_q[1] <= wmem0_rdata[63:32];
        w1_q[0] <= wmem1_rdata[31:0];
        w1_q[1] <= wmem1_rdata[63:32];
    end

    // branch products
    logic signed [32:0] p0_re [2];
    logic signed [32:0] p0_im [2];
    logic signed [32:0] p1_re [2];
    logic signed [32:0] p1_im [2];

    always_ff @(posedge datapath_clk) begin
        for (int i = 0; i < 2; i++) begin
            p0_re[i] <= product_re(w0_q[i], y0_q[i]);
            p0_im[i] <= product_im(w0_q[i], y0_q[i]);
            p1_re[i] <= product_re(w1_q[i], y1_q[i]);
            p1_im[i] <= product_im(w1_q[i], y1_q[i]);
        end
    end

    // branch sum
    logic [31:0] z_q [2];

    always_ff @(posedge datapath_clk) begin
        for (int i = 0; i < 2; i++) begin
            z_q[i] <= {weighted_sum(p0_im[i], p1_im[i]), weighted_sum(p0_re[i], p1_re[i])};
        end
    end

    // write over Y0 in group 0
    logic       write_active;
    logic [8:0] write_pair;
    logic [1:0] write_bank;
    logic [1:0] write_bank_odd;

    assign write_pair = cycle[8:0] - WRITE_DELAY;
    assign write_active = busy && cycle >= WRITE_DELAY && cycle <= LAST_WRITE;
    assign write_bank = bank_of({write_pair, 1'b0});
    assign write_bank_odd = write_bank + 2'd1;

    assign g0_wr_en = write_active ? pair_enables(write_bank) : 4'd0;
    assign g0_wr_addr = write_active ? {4{write_pair[8:1]}} : 32'd0;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            if (write_active && write_bank == b) begin
                g0_wr_data[32 * b +: 32] = z_q[0];
            end else if (write_active && write_bank_odd == b) begin
                g0_wr_data[32 * b +: 32] = z_q[1];
            end else begin
                g0_wr_data[32 * b +: 32] = 32'd0;
            end
        end
    end

endmodule
