// Dual-antenna frequency-domain equalizer for the 8-VSB demodulator
//
// Samples of both branches fill their rings, each window is copied to a bank group,
// transformed, weighted per bin and summed, transformed back and passed through the
// decision feedback canceller. Every bank and memory port is shared by OR: each unit
// drives all of its request outputs low while it has no pass, and the sequencer never
// runs two owners of one port at a time.
module hamadan_fde #(
    parameter int LANES = 2
) (
    input  logic        clk_dsp,
    input  logic        hclk,
    input  logic        dsp_rst_n,
    input  logic        hresetn,

    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [47:0] s_axis_tdata,
    input  logic        s_axis_tuser,

    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [15:0] m_axis_tdata,
    output logic        m_axis_tlast,
    output logic        m_axis_tuser,

    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // resets
    logic rst_n;

    fde_reset_sync u_dsp_reset_sync (
        .clk       (clk_dsp),
        .rst_n_pin (dsp_rst_n),
        .test_mode (test_mode),
        .rst_n     (rst_n)
    );

    logic clock_test_enable;

    assign clock_test_enable = test_mode | scan_en;

    // configuration from the register file
    logic        cfg_est_enable;
    logic        cfg_dfe_adapt;
    logic [9:0]  cfg_train_len;
    logic [23:0] cfg_train_period;
    logic [9:0]  cfg_train_offset;
    logic [7:0]  cfg_delay;
    logic [8:0]  cfg_guard;
    logic [31:0] cfg_sigma2;
    logic [2:0]  cfg_smooth_shift;
    logic [3:0]  cfg_ref_shift;
    logic [3:0]  cfg_level_shift;
    logic [7:0]  cfg_step;

    // sequencer controls and status
    logic        init_start;
    logic        ring_init_done;
    logic        est_init_done;
    logic [23:0] sample_count;
    logic [23:0] accept_limit;
    logic        mark_valid;
    logic [23:0] mark_pos;
    logic        fill_start;
    logic [9:0]  fill_window_start;
    logic [9:0]  fill_span_first;
    logic [9:0]  fill_span_last;
    logic        fill0_done;
    logic        fill1_done;
    logic [10:0] fill0_copied;
    logic [10:0] fill1_copied;
    logic        lane0_start;
    logic        lane0_inverse;
    logic        lane0_done;
    logic        lane1_start;
    logic        lane1_done;
    logic        est_start;
    logic        est_init;
    logic        est_first;
    logic [9:0]  est_offset;
    logic        est_done;
    logic        bin_start;
    logic        bin_done;
    logic        dfe_start;
    logic [9:0]  dfe_count;
    logic        dfe_train;
    logic        dfe_done;
    logic        dfe_busy;
    logic        est_busy;
    logic        bin_busy;
    logic        init_busy;
    logic        regs_mem_hold;
    logic        event_block_done;
    logic        event_train_done;
    logic        event_init_done;
    logic [15:0] block_count;
    logic        job_busy;
    logic [7:0]  skip_count;

    // ring ports
    logic        ring0_en;
    logic        ring0_we;
    logic [8:0]  ring0_addr;
    logic [63:0] ring0_wdata;
    logic [1:0]  ring0_wmask;
    logic [63:0] ring0_rdata;
    logic        ring1_en;
    logic        ring1_we;
    logic [8:0]  ring1_addr;
    logic [63:0] ring1_wdata;
    logic [1:0]  ring1_wmask;
    logic [63:0] ring1_rdata;
    logic        fill0_req;
    logic [8:0]  fill0_addr;
    logic        fill0_gnt;
    logic        fill1_req;
    logic [8:0]  fill1_addr;
    logic        fill1_gnt;

    // input and rings
    fde_input u_input (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .init_start     (init_start),
        .init_done      (ring_init_done),
        .accept_limit   (accept_limit),
        .sample_count   (sample_count),
        .mark_valid     (mark_valid),
        .mark_pos       (mark_pos),
        .fill0_req      (fill0_req),
        .fill0_addr     (fill0_addr),
        .fill0_gnt      (fill0_gnt),
        .fill1_req      (fill1_req),
        .fill1_addr     (fill1_addr),
        .fill1_gnt      (fill1_gnt),
        .ring0_en       (ring0_en),
        .ring0_we       (ring0_we),
        .ring0_addr     (ring0_addr),
        .ring0_wdata    (ring0_wdata),
        .ring0_wmask    (ring0_wmask),
        .ring1_en       (ring1_en),
        .ring1_we       (ring1_we),
        .ring1_addr     (ring1_addr),
        .ring1_wdata    (ring1_wdata),
        .ring1_wmask    (ring1_wmask)
    );

    fde_sram_1p u_ring0 (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .en             (ring0_en),
        .we             (ring0_we),
        .addr           (ring0_addr),
        .wdata          (ring0_wdata),
        .wmask          (ring0_wmask),
        .rdata          (ring0_rdata),
        .read_select    (1'b0),
        .read_back_data ()
    );

    fde_sram_1p u_ring1 (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .en             (ring1_en),
        .we             (ring1_we),
        .addr           (ring1_addr),
        .wdata          (ring1_wdata),
        .wmask          (ring1_wmask),
        .rdata          (ring1_rdata),
        .read_select    (1'b0),
        .read_back_data ()
    );

    // bank ports of each client
    logic [3:0]   fill0_wr_en;
    logic [31:0]  fill0_wr_addr;
    logic [127:0] fill0_wr_data;
    logic [3:0]   fill1_wr_en;
    logic [31:0]  fill1_wr_addr;
    logic [127:0] fill1_wr_data;

    logic [3:0]   lane0_rd_en;
    logic [31:0]  lane0_rd_addr;
    logic [127:0] lane0_rd_data;
    logic [3:0]   lane0_wr_en;
    logic [31:0]  lane0_wr_addr;
    logic [127:0] lane0_wr_data;
    logic [3:0]   lane1_rd_en;
    logic [31:0]  lane1_rd_addr;
    logic [3:0]   lane1_wr_en;
    logic [31:0]  lane1_wr_addr;
    logic [127:0] lane1_wr_data;

    logic [3:0]   bin_g0_rd_en;
    logic [31:0]  bin_g0_rd_addr;
    logic [3:0]   bin_g1_rd_en;
    logic [31:0]  bin_g1_rd_addr;
    logic [3:0]   bin_g0_wr_en;
    logic [31:0]  bin_g0_wr_addr;
    logic [127:0] bin_g0_wr_data;

    logic [3:0]   est_g0_rd_en;
    logic [31:0]  est_g0_rd_addr;
    logic [3:0]   est_g1_rd_en;
    logic [31:0]  est_g1_rd_addr;

    logic [3:0]   dfe_rd_en;
    logic [31:0]  dfe_rd_addr;

    logic [3:0]   group0_rd_en;
    logic [31:0]  group0_rd_addr;
    logic [127:0] group0_rd_data;
    logic [3:0]   group0_wr_en;
    logic [31:0]  group0_wr_addr;
    logic [127:0] group0_wr_data;
    logic [3:0]   group1_rd_en;
    logic [31:0]  group1_rd_addr;
    logic [127:0] group1_rd_data;
    logic [3:0]   group1_wr_en;
    logic [31:0]  group1_wr_addr;
    logic [127:0] group1_wr_data;

    logic [127:0] lane1_rd_data;

    assign lane0_rd_data = group0_rd_data;
    assign lane1_rd_data = group1_rd_data;

    fde_lane u_lane1 (
        .clk         (clk_dsp),
        .rst_n       (rst_n),
        .test_enable (clock_test_enable),
        .start       (lane1_start),
        .inverse     (1'b0),
        .done        (lane1_done),
        .rd_en       (lane1_rd_en),
        .rd_addr     (lane1_rd_addr),
        .rd_data     (lane1_rd_data),
        .wr_en       (lane1_wr_en),
        .wr_addr     (lane1_wr_addr),
        .wr_data     (lane1_wr_data)
    );

    // port merge by OR
    assign group0_rd_en   = lane0_rd_en | bin_g0_rd_en | est_g0_rd_en | dfe_rd_en;
    assign group0_rd_addr = lane0_rd_addr | bin_g0_rd_addr | est_g0_rd_addr | dfe_rd_addr;
    assign group0_wr_en   = lane0_wr_en | fill0_wr_en | bin_g0_wr_en;
    assign group0_wr_addr = lane0_wr_addr | fill0_wr_addr | bin_g0_wr_addr;
    assign group0_wr_data = lane0_wr_data | fill0_wr_data | bin_g0_wr_data;

    assign group1_rd_en   = lane1_rd_en | bin_g1_rd_en | est_g1_rd_en;
    assign group1_rd_addr = lane1_rd_addr | bin_g1_rd_addr | est_g1_rd_addr;
    assign group1_wr_en   = lane1_wr_en | fill1_wr_en;
    assign group1_wr_addr = lane1_wr_addr | fill1_wr_addr;
    assign group1_wr_data = lane1_wr_data | fill1_wr_data;

    // fills
    fde_fill u_fill0 (
        .clk          (clk_dsp),
        .rst_n        (rst_n),
        .start        (fill_start),
        .window_start (fill_window_start),
        .span_first   (fill_span_first),
        .span_last    (fill_span_last),
        .done         (fill0_done),
        .copied       (fill0_copied),
        .ring_req     (fill0_req),
        .ring_addr    (fill0_addr),
        .ring_gnt     (fill0_gnt),
        .ring_rdata   (ring0_rdata),
        .wr_en        (fill0_wr_en),
        .wr_addr      (fill0_wr_addr),
        .wr_data      (fill0_wr_data)
    );

    fde_fill u_fill1 (
        .clk          (clk_dsp),
        .rst_n        (rst_n),
        .start        (fill_start),
        .window_start (fill_window_start),
        .span_first   (fill_span_first),
        .span_last    (fill_span_last),
        .done         (fill1_done),
        .copied       (fill1_copied),
        .ring_req     (fill1_req),
        .ring_addr    (fill1_addr),
        .ring_gnt     (fill1_gnt),
        .ring_rdata   (ring1_rdata),
        .wr_en        (fill1_wr_en),
        .wr_addr      (fill1_wr_addr),
        .wr_data      (fill1_wr_data)
    );

    // bank groups
    fde_bank_group u_group0 (
        .clk       (clk_dsp),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rd_en     (group0_rd_en),
        .rd_addr   (group0_rd_addr),
        .rd_data   (group0_rd_data),
        .wr_en     (group0_wr_en),
        .wr_addr   (group0_wr_addr),
        .wr_data   (group0_wr_data)
    );

    fde_bank_group u_group1 (
        .clk       (clk_dsp),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rd_en     (group1_rd_en),
        .rd_addr   (group1_rd_addr),
        .rd_data   (group1_rd_data),
        .wr_en     (group1_wr_en),
        .wr_addr   (group1_wr_addr),
        .wr_data   (group1_wr_data)
    );

    // butterfly lanes
    fde_lane u_lane0 (
        .clk         (clk_dsp),
        .rst_n       (rst_n),
        .test_enable (clock_test_enable),
        .start       (lane0_start),
        .inverse     (lane0_inverse),
        .done        (lane0_done),
        .rd_en       (lane0_rd_en),
        .rd_addr     (lane0_rd_addr),
        .rd_data     (lane0_rd_data),
        .wr_en       (lane0_wr_en),
        .wr_addr     (lane0_wr_addr),
        .wr_data     (lane0_wr_data)
    );

    // weight, estimate and reference memories
    logic        est_ref_en;
    logic [8:0]  est_ref_addr;
    logic        regs_ref_en;
    logic        regs_ref_we;
    logic [8:0]  regs_ref_addr;
    logic [63:0] regs_ref_wdata;
    logic [1:0]  regs_ref_wmask;
    logic [63:0] ref_rdata;
    logic        regs_ref_read_select;
    logic [63:0] ref_read_back;

    logic        est_emem0_en;
    logic        est_emem0_we;
    logic [8:0]  est_emem0_addr;
    logic [63:0] est_emem0_wdata;
    logic        est_emem1_en;
    logic        est_emem1_we;
    logic [8:0]  est_emem1_addr;
    logic [63:0] est_emem1_wdata;
    logic        regs_emem0_en;
    logic        regs_emem1_en;
    logic        regs_emem_we;
    logic [8:0]  regs_emem_addr;
    logic [63:0] regs_emem_wdata;
    logic [1:0]  regs_emem_wmask;
    logic [63:0] emem0_rdata;
    logic [63:0] emem1_rdata;
    logic        regs_emem0_read_select;
    logic        regs_emem1_read_select;
    logic [63:0] emem0_read_back;
    logic [63:0] emem1_read_back;

    logic        est_wmem0_en;
    logic        est_wmem1_en;
    logic [8:0]  est_wmem_addr;
    logic [63:0] est_wmem0_wdata;
    logic [63:0] est_wmem1_wdata;
    logic        bin_wmem_en;
    logic [8:0]  bin_wmem_addr;
    logic        regs_wmem0_en;
    logic        regs_wmem1_en;
    logic        regs_wmem_we;
    logic [8:0]  regs_wmem_addr;
    logic [63:0] regs_wmem_wdata;
    logic [1:0]  regs_wmem_wmask;
    logic [63:0] wmem0_rdata;
    logic [63:0] wmem1_rdata;
    logic        regs_wmem0_read_select;
    logic        regs_wmem1_read_select;
    logic [63:0] wmem0_read_back;
    logic [63:0] wmem1_read_back;

    fde_sram_1p #(
        .READ_BACK (1'b1)
    ) u_ref (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .en             (est_ref_en | regs_ref_en),
        .we             (regs_ref_we),
        .addr           (est_ref_addr | regs_ref_addr),
        .wdata          (regs_ref_wdata),
        .wmask          (regs_ref_wmask),
        .rdata          (ref_rdata),
        .read_select    (regs_ref_read_select),
        .read_back_data (ref_read_back)
    );

    fde_sram_1p #(
        .READ_BACK (1'b1)
    ) u_emem0 (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .en             (est_emem0_en | regs_emem0_en),
        .we             (est_emem0_we | regs_emem_we),
        .addr           (est_emem0_addr | regs_emem_addr),
        .wdata          (est_emem0_wdata | regs_emem_wdata),
        .wmask          ((est_emem0_en ? 2'b11 : 2'b00) | regs_emem_wmask),
        .rdata          (emem0_rdata),
        .read_select    (regs_emem0_read_select),
        .read_back_data (emem0_read_back)
    );

    fde_sram_1p #(
        .READ_BACK (1'b1)
    ) u_emem1 (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .en             (est_emem1_en | regs_emem1_en),
        .we             (est_emem1_we | regs_emem_we),
        .addr           (est_emem1_addr | regs_emem_addr),
        .wdata          (est_emem1_wdata | regs_emem_wdata),
        .wmask          ((est_emem1_en ? 2'b11 : 2'b00) | regs_emem_wmask),
        .rdata          (emem1_rdata),
        .read_select    (regs_emem1_read_select),
        .read_back_data (emem1_read_back)
    );

    fde_sram_1p #(
        .READ_BACK (1'b1)
    ) u_wmem0 (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .en             (est_wmem0_en | bin_wmem_en | regs_wmem0_en),
        .we             (est_wmem0_en | regs_wmem_we),
        .addr           (est_wmem_addr | bin_wmem_addr | regs_wmem_addr),
        .wdata          (est_wmem0_wdata | regs_wmem_wdata),
        .wmask          ((est_wmem0_en ? 2'b11 : 2'b00) | regs_wmem_wmask),
        .rdata          (wmem0_rdata),
        .read_select    (regs_wmem0_read_select),
        .read_back_data (wmem0_read_back)
    );

    fde_sram_1p #(
        .READ_BACK (1'b1)
    ) u_wmem1 (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .en             (est_wmem1_en | bin_wmem_en | regs_wmem1_en),
        .we             (est_wmem1_en | regs_wmem_we),
        .addr           (est_wmem_addr | bin_wmem_addr | regs_wmem_addr),
        .wdata          (est_wmem1_wdata | regs_wmem_wdata),
        .wmask          ((est_wmem1_en ? 2'b11 : 2'b00) | regs_wmem_wmask),
        .rdata          (wmem1_rdata),
        .read_select    (regs_wmem1_read_select),
        .read_back_data (wmem1_read_back)
    );

    // bin unit
    fde_bin u_bin (
        .clk         (clk_dsp),
        .rst_n       (rst_n),
        .test_enable (clock_test_enable),
        .start       (bin_start),
        .done        (bin_done),
        .busy        (bin_busy),
        .g0_rd_en    (bin_g0_rd_en),
        .g0_rd_addr  (bin_g0_rd_addr),
        .g0_rd_data  (group0_rd_data),
        .g1_rd_en    (bin_g1_rd_en),
        .g1_rd_addr  (bin_g1_rd_addr),
        .g1_rd_data  (group1_rd_data),
        .g0_wr_en    (bin_g0_wr_en),
        .g0_wr_addr  (bin_g0_wr_addr),
        .g0_wr_data  (bin_g0_wr_data),
        .wmem_en     (bin_wmem_en),
        .wmem_addr   (bin_wmem_addr),
        .wmem0_rdata (wmem0_rdata),
        .wmem1_rdata (wmem1_rdata)
    );

    // estimator
    fde_estimator u_est (
        .clk          (clk_dsp),
        .rst_n        (rst_n),
        .test_enable  (clock_test_enable),
        .start        (est_start),
        .init         (est_init),
        .first        (est_first),
        .offset       (est_offset),
        .delay        (cfg_delay),
        .sigma2       (cfg_sigma2),
        .smooth_shift (cfg_smooth_shift),
        .ref_shift    (cfg_ref_shift),
        .done         (est_done),
        .init_done    (est_init_done),
        .busy         (est_busy),
        .g0_rd_en     (est_g0_rd_en),
        .g0_rd_addr   (est_g0_rd_addr),
        .g0_rd_data   (group0_rd_data),
        .g1_rd_en     (est_g1_rd_en),
        .g1_rd_addr   (est_g1_rd_addr),
        .g1_rd_data   (group1_rd_data),
        .ref_en       (est_ref_en),
        .ref_addr     (est_ref_addr),
        .ref_rdata    (ref_rdata),
        .emem0_en     (est_emem0_en),
        .emem0_we     (est_emem0_we),
        .emem0_addr   (est_emem0_addr),
        .emem0_wdata  (est_emem0_wdata),
        .emem0_rdata  (emem0_rdata),
        .emem1_en     (est_emem1_en),
        .emem1_we     (est_emem1_we),
        .emem1_addr   (est_emem1_addr),
        .emem1_wdata  (est_emem1_wdata),
        .emem1_rdata  (emem1_rdata),
        .wmem0_en     (est_wmem0_en),
        .wmem1_en     (est_wmem1_en),
        .wmem_addr    (est_wmem_addr),
        .wmem0_wdata  (est_wmem0_wdata),
        .wmem1_wdata  (est_wmem1_wdata)
    );

    // decision feedback canceller
    logic        tap_en;
    logic        tap_we;
    logic [5:0]  tap_index;
    logic [15:0] tap_wdata;
    logic [15:0] tap_rdata;

    fde_canceller u_dfe (
        .clk           (clk_dsp),
        .rst_n         (rst_n),
        .test_enable   (clock_test_enable),
        .start         (dfe_start),
        .count         (dfe_count),
        .train         (dfe_train),
        .level_shift   (cfg_level_shift),
        .step          (cfg_step),
        .adapt         (cfg_dfe_adapt),
        .done          (dfe_done),
        .busy          (dfe_busy),
        .rd_en         (dfe_rd_en),
        .rd_addr       (dfe_rd_addr),
        .rd_data       (group0_rd_data),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .tap_en        (tap_en),
        .tap_we        (tap_we),
        .tap_index     (tap_index),
        .tap_wdata     (tap_wdata),
        .tap_rdata     (tap_rdata)
    );

    // sequencer
    fde_sequencer #(
        .LANES (LANES)
    ) u_seq (
        .clk               (clk_dsp),
        .rst_n             (rst_n),
        .est_enable        (cfg_est_enable),
        .train_len         (cfg_train_len),
        .train_period      (cfg_train_period),
        .train_offset      (cfg_train_offset),
        .delay             (cfg_delay),
        .guard             (cfg_guard),
        .init_start        (init_start),
        .ring_init_done    (ring_init_done),
        .est_init_done     (est_init_done),
        .init_busy         (init_busy),
        .sample_count      (sample_count),
        .accept_limit      (accept_limit),
        .mark_valid        (mark_valid),
        .mark_pos          (mark_pos),
        .fill_start        (fill_start),
        .fill_window_start (fill_window_start),
        .fill_span_first   (fill_span_first),
        .fill_span_last    (fill_span_last),
        .fill0_done        (fill0_done),
        .fill1_done        (fill1_done),
        .fill0_copied      (fill0_copied),
        .fill1_copied      (fill1_copied),
        .lane0_start       (lane0_start),
        .lane0_inverse     (lane0_inverse),
        .lane0_done        (lane0_done),
        .lane1_start       (lane1_start),
        .lane1_done        (lane1_done),
        .est_start         (est_start),
        .est_init          (est_init),
        .est_first         (est_first),
        .est_offset        (est_offset),
        .est_done          (est_done),
        .bin_start         (bin_start),
        .bin_done          (bin_done),
        .dfe_start         (dfe_start),
        .dfe_count         (dfe_count),
        .dfe_train         (dfe_train),
        .dfe_done          (dfe_done),
        .regs_mem_hold     (regs_mem_hold),
        .event_block_done  (event_block_done),
        .event_train_done  (event_train_done),
        .event_init_done   (event_init_done),
        .block_count       (block_count),
        .job_busy          (job_busy),
        .skip_count        (skip_count)
    );

    // register access from the AHB side
    logic        h_req;
    logic [15:0] h_addr;
    logic        h_write;
    logic [31:0] h_wdata;
    logic        h_ack;
    logic        h_error;
    logic [31:0] h_rdata;
    logic        d_req;
    logic [15:0] d_addr;
    logic        d_write;
    logic [31:0] d_wdata;
    logic        d_ack;
    logic [31:0] d_rdata;
    logic        d_irq;

    fde_ahb u_ahb (
        .hclk        (hclk),
        .hresetn     (hresetn),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hsize       (hsize),
        .hwdata      (hwdata),
        .hready      (hready),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .hrdata      (hrdata),
        .req         (h_req),
        .addr        (h_addr),
        .write       (h_write),
        .wdata       (h_wdata),
        .ack         (h_ack),
        .error       (h_error),
        .rdata       (h_rdata)
    );

    fde_reg_bridge u_bridge (
        .hclk        (hclk),
        .hresetn     (hresetn),
        .h_req       (h_req),
        .h_addr      (h_addr),
        .h_write     (h_write),
        .h_wdata     (h_wdata),
        .h_ack       (h_ack),
        .h_error     (h_error),
        .h_rdata     (h_rdata),
        .h_irq       (irq),
        .clk_dsp     (clk_dsp),
        .dsp_rst_n   (rst_n),
        .d_req       (d_req),
        .d_addr      (d_addr),
        .d_write     (d_write),
        .d_wdata     (d_wdata),
        .d_ack       (d_ack),
        .d_rdata     (d_rdata),
        .d_irq       (d_irq)
    );

    fde_regs u_regs (
        .clk              (clk_dsp),
        .rst_n            (rst_n),
        .req              (d_req),
        .addr             (d_addr),
        .write            (d_write),
        .wdata            (d_wdata),
        .ack              (d_ack),
        .rdata            (d_rdata),
        .irq              (d_irq),
        .cfg_est_enable   (cfg_est_enable),
        .cfg_dfe_adapt    (cfg_dfe_adapt),
        .cfg_train_len    (cfg_train_len),
        .cfg_train_period (cfg_train_period),
        .cfg_train_offset (cfg_train_offset),
        .cfg_delay        (cfg_delay),
        .cfg_guard        (cfg_guard),
        .cfg_sigma2       (cfg_sigma2),
        .cfg_smooth_shift (cfg_smooth_shift),
        .cfg_ref_shift    (cfg_ref_shift),
        .cfg_level_shift  (cfg_level_shift),
        .cfg_step         (cfg_step),
        .init_busy        (init_busy),
        .est_busy         (est_busy),
        .bin_busy         (bin_busy),
        .dfe_busy         (dfe_busy),
        .mem_hold         (regs_mem_hold),
        .event_block_done (event_block_done),
        .event_train_done (event_train_done),
        .event_init_done  (event_init_done),
        .block_count      (block_count),
        .job_busy         (job_busy),
        .skip_count       (skip_count),
        .ref_en           (regs_ref_en),
        .ref_we           (regs_ref_we),
        .ref_addr         (regs_ref_addr),
        .ref_wdata        (regs_ref_wdata),
        .ref_wmask        (regs_ref_wmask),
        .ref_rdata        (ref_read_back),
        .ref_read_select  (regs_ref_read_select),
        .emem0_en         (regs_emem0_en),
        .emem1_en         (regs_emem1_en),
        .emem_we          (regs_emem_we),
        .emem_addr        (regs_emem_addr),
        .emem_wdata       (regs_emem_wdata),
        .emem_wmask       (regs_emem_wmask),
        .emem0_rdata      (emem0_read_back),
        .emem0_read_select (regs_emem0_read_select),
        .emem1_rdata      (emem1_read_back),
        .emem1_read_select (regs_emem1_read_select),
        .wmem0_en         (regs_wmem0_en),
        .wmem1_en         (regs_wmem1_en),
        .wmem_we          (regs_wmem_we),
        .wmem_addr        (regs_wmem_addr),
        .wmem_wdata       (regs_wmem_wdata),
        .wmem_wmask       (regs_wmem_wmask),
        .wmem0_rdata      (wmem0_read_back),
        .wmem0_read_select (regs_wmem0_read_select),
        .wmem1_rdata      (wmem1_read_back),
        .wmem1_read_select (regs_wmem1_read_select),
        .tap_en           (tap_en),
        .tap_we           (tap_we),
        .tap_index        (tap_index),
        .tap_wdata        (tap_wdata),
        .tap_rdata        (tap_rdata)
    );

endmodule
