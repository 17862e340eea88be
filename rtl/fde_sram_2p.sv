// Two-port 256x32 SRAM: port A reads, port B writes, both registered at the macro
module fde_sram_2p (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data
);

    logic        rd_en_q;
    logic        wr_en_q;
    logic [7:0]  rd_addr_q;
    logic [7:0]  wr_addr_q;
    logic [31:0] wr_data_q;
    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic        a_men;
    logic        b_men;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en_q <= 1'b0;
            wr_en_q <= 1'b0;
        end else begin
            rd_en_q <= rd_en;
            wr_en_q <= wr_en;
        end
    end

    always_ff @(posedge clk) begin
        if (rd_en) begin
            rd_addr_q <= rd_addr;
        end
        if (wr_en) begin
            wr_addr_q <= wr_addr;
            wr_data_q <= wr_data;
        end
    end

    assign a_men = rd_en_q & ~test_mode;
    assign b_men = wr_en_q & ~test_mode;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (rd_addr_q),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (32'hffff_ffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr_q),
        .B_DIN       (wr_data_q),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (32'hffff_ffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // read register loads every cycle, the macro holds its output between reads
    always_ff @(posedge clk) begin
        rd_data <= a_dout;
    end

endmodule
