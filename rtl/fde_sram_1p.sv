// Single-port 512x64 SRAM with registered inputs and a registered read port
module fde_sram_1p #(
    parameter bit READ_BACK = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    input  logic [1:0]  wmask,
    output logic [63:0] rdata,
    input  logic        read_select,
    output logic [63:0] read_back_data
);

    logic        en_q;
    logic        we_q;
    logic [8:0]  addr_q;
    logic [63:0] wdata_q;
    logic [1:0]  wmask_q;
    logic [63:0] dout;
    logic        macro_en;

    // access registers beside the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            en_q <= 1'b0;
            we_q <= 1'b0;
        end else begin
            en_q <= en;
            we_q <= en & we;
        end
    end

    // Address, data and mask have no reset, so an asserted reset never moves them under an enabled access.
    always_ff @(posedge clk) begin
        if (en) begin
            addr_q  <= addr;
            wdata_q <= wdata;
            wmask_q <= wmask;
        end
    end

    assign macro_en = en_q & ~test_mode;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_en),
        .A_WEN       (we_q),
        .A_REN       (~we_q),
        .A_ADDR      (addr_q),
        .A_DIN       (wdata_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({{32{wmask_q[1]}}, {32{wmask_q[0]}}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // The read register loads every cycle, because the macro holds its output between
    // reads and an enable would add a multiplexer to the slowest path of the block.
    always_ff @(posedge clk) begin
        rdata <= dout;
    end

    // The register file's copy of the read data is gated here with a registered select,
    // so the long bus to the register file stays at zero unless this memory is read
    // back and the register file merges the memories by OR.
    if (READ_BACK) begin : g_read_back
        logic read_select_held;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_select_held <= 1'b0;
            end else begin
                read_select_held <= read_select;
            end
        end

        assign read_back_data = rdata & {64{read_select_held}};
    end else begin : g_no_read_back
        assign read_back_data = 64'd0;
    end

endmodule
