// Four two-port working banks holding one 1,024-point block of one branch
module fde_bank_group (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [3:0]   rd_en,
    input  logic [31:0]  rd_addr,
    output logic [127:0] rd_data,
    input  logic [3:0]   wr_en,
    input  logic [31:0]  wr_addr,
    input  logic [127:0] wr_data
);

    fde_sram_2p u_bank0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rd_en     (rd_en[0]),
        .rd_addr   (rd_addr[7:0]),
        .rd_data   (rd_data[31:0]),
        .wr_en     (wr_en[0]),
        .wr_addr   (wr_addr[7:0]),
        .wr_data   (wr_data[31:0])
    );

    fde_sram_2p u_bank1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rd_en     (rd_en[1]),
        .rd_addr   (rd_addr[15:8]),
        .rd_data   (rd_data[63:32]),
        .wr_en     (wr_en[1]),
        .wr_addr   (wr_addr[15:8]),
        .wr_data   (wr_data[63:32])
    );

    fde_sram_2p u_bank2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rd_en     (rd_en[2]),
        .rd_addr   (rd_addr[23:16]),
        .rd_data   (rd_data[95:64]),
        .wr_en     (wr_en[2]),
        .wr_addr   (wr_addr[23:16]),
        .wr_data   (wr_data[95:64])
    );

    fde_sram_2p u_bank3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rd_en     (rd_en[3]),
        .rd_addr   (rd_addr[31:24]),
        .rd_data   (rd_data[127:96]),
        .wr_en     (wr_en[3]),
        .wr_addr   (wr_addr[31:24]),
        .wr_data   (wr_data[127:96])
    );

endmodule
