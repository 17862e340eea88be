// Four-state check of the control outputs after reset, on the RTL or a netlist
module hamadan_fde_xcheck_tb;

    import fde_tb_pkg::*;

    localparam real DSP_PERIOD_NS = 8.333;
    localparam real AHB_PERIOD_NS = 20.0;
    localparam int  BLOCK_SAMPLES = 768;
    localparam int  WAIT_LIMIT = 20000;

    logic clk_dsp = 1'b0;
    logic hclk = 1'b0;
    logic dsp_rst_n = 1'b0;
    logic hresetn = 1'b0;

    always #(DSP_PERIOD_NS / 2.0) clk_dsp = ~clk_dsp;

    // hclk starts at an odd offset so that its phase against clk_dsp drifts
    initial begin
        #3.1;
        forever begin
            hclk = ~hclk;
            #(AHB_PERIOD_NS / 2.0);
        end
    end

    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [47:0] s_axis_tdata = '0;
    logic        s_axis_tuser = 1'b0;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic [15:0] m_axis_tdata;
    logic        m_axis_tlast;
    logic        m_axis_tuser;
    logic        hsel;
    logic [15:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    // the block is the only subordinate on the bus
    assign hready = hreadyout;

    hamadan_fde dut (.*);

    fde_tb_ahb_master master (.*);

    // unknown outputs, counted from the release of both resets
    logic checking = 1'b0;
    int   unknown_control = 0;
    int   unknown_symbols = 0;
    int   symbols = 0;
    logic last_seen = 1'b0;

    always @(posedge clk_dsp) begin
        if (checking) begin
            if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
                unknown_control++;
                if (unknown_control <= 5) begin
                    $display("ERROR: %t s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                             $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast);
                end
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
                symbols++;
                if ($isunknown({m_axis_tdata, m_axis_tuser})) begin
                    unknown_symbols++;
                end
                if (m_axis_tlast === 1'b1) begin
                    last_seen = 1'b1;
                end
            end
        end
    end

    always @(posedge hclk) begin
        if (checking && $isunknown({hreadyout, hresp, irq})) begin
            unknown_control++;
            if (unknown_control <= 5) begin
                $display("ERROR: %t hreadyout %b hresp %b irq %b", $realtime, hreadyout, hresp, irq);
            end
        end
    end

    // The sink takes a symbol in about two cycles of three, so the canceller also stalls.
    always @(posedge clk_dsp) begin
        #1.0;
        m_axis_tready = ($urandom_range(2) != 0);
    end

    int accepted = 0;
    int waited = 0;
    int failures = 0;

    initial begin
        // Assertions are held off until the reset has passed the synchronizer, because
        // its stages start unknown and so does every disable condition behind them.
        $assertoff(0, dut);
        void'($urandom(7));

        repeat (4) @(posedge clk_dsp);
        $asserton(0, dut);
        repeat (16) @(posedge clk_dsp);
        @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        #5.3;
        dsp_rst_n = 1'b1;
        checking = 1'b1;

        master.checking = 1'b1;
        repeat (4) @(posedge hclk);
        master.write(ADDR_IRQ_ENABLE, 32'h7);
        master.expect_read(ADDR_ID, ID_VALUE, "identification");

        while (irq !== 1'b1 && waited < WAIT_LIMIT) begin
            @(posedge hclk);
            waited++;
        end
        if (irq !== 1'b1) begin
            $display("ERROR: irq did not rise after the initialization pass");
            failures++;
        end
        master.write(ADDR_IRQ_STATUS, 32'h7);

        // one block of samples, back to back
        @(posedge clk_dsp);
        #1.0;
        while (accepted < BLOCK_SAMPLES) begin
            s_axis_tvalid = 1'b1;
            s_axis_tdata = {$urandom, $urandom};
            @(posedge clk_dsp);
            if (s_axis_tready === 1'b1) begin
                accepted++;
            end
            #1.0;
        end
        s_axis_tvalid = 1'b0;

        waited = 0;
        while (!last_seen && waited < WAIT_LIMIT) begin
            @(posedge clk_dsp);
            waited++;
        end

        $display("%0d samples accepted, %0d symbols taken, %0d with unknown data", accepted, symbols, unknown_symbols);
        if (!last_seen || symbols != BLOCK_SAMPLES) begin
            $display("ERROR: the block did not end within %0d cycles", WAIT_LIMIT);
            failures++;
        end
        if (unknown_control == 0 && unknown_symbols == 0 && failures == 0 && master.errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $error("%0d unknown control outputs, %0d symbols with unknown data, %0d other faults, %0d AHB errors",
                   unknown_control, unknown_symbols, failures, master.errors);
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
