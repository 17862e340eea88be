// Scan shift through every chain of a hamadan_fde netlist
module hamadan_fde_scan_tb;

    localparam int CHAINS = 16;
    localparam int MARGIN = 64;
    localparam real PERIOD_NS = 40.0;

    logic        clk = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    // both clocks shift at 25 MHz from one source, since no chain crosses domains
    hamadan_fde dut (
        .clk_dsp       (clk),
        .hclk          (clk),
        .dsp_rst_n     (1'b1),
        .hresetn       (1'b1),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .s_axis_tdata  (48'd0),
        .s_axis_tuser  (1'b0),
        .m_axis_tvalid (),
        .m_axis_tready (1'b1),
        .m_axis_tdata  (),
        .m_axis_tlast  (),
        .m_axis_tuser  (),
        .hsel          (1'b0),
        .haddr         (16'd0),
        .htrans        (2'd0),
        .hwrite        (1'b0),
        .hsize         (3'd0),
        .hwdata        (32'd0),
        .hready        (1'b1),
        .hreadyout     (),
        .hresp         (),
        .hrdata        (),
        .irq           (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    int length [CHAINS];
    int inverted [CHAINS];
    int cycles;
    int seed = 1;

    // expected lengths from the netlist, as +length0=836 +inverted0=0 and so on
    initial begin
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            inverted[chain] = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $fatal(1, "no expected length for chain %0d", chain);
            end
            void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]));
            if (length[chain] + MARGIN > cycles) begin
                cycles = length[chain] + MARGIN;
            end
        end
        void'($value$plusargs("seed=%d", seed));
    end

    logic [CHAINS-1:0] shifted_in [];
    logic [CHAINS-1:0] shifted_out [];

    int failures = 0;

    initial begin
        void'($urandom(seed));
        #1;
        shifted_in = new[cycles];
        shifted_out = new[cycles];

        // The input changes on the falling edge and the output is sampled just before it,
        // so a bit entered before rising edge t leaves a chain of n registers before
        // rising edge t + n.
        @(negedge clk);
        for (int t = 0; t < cycles; t++) begin
            shifted_out[t] = scan_out;
            shifted_in[t] = CHAINS'($urandom);
            scan_in = shifted_in[t];
            @(negedge clk);
        end

        // the shortest delay at which the output repeats the input, for each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            int delay;
            delay = 0;
            for (int candidate = 1; candidate <= cycles - MARGIN && delay == 0; candidate++) begin
                bit same;
                same = 1'b1;
                for (int t = candidate; t < cycles; t++) begin
                    if (shifted_out[t][chain] !== (shifted_in[t - candidate][chain] ^ inverted[chain][0])) begin
                        same = 1'b0;
                        break;
                    end
                end
                if (same) begin
                    delay = candidate;
                end
            end
            if (delay == length[chain]) begin
                $display("chain %2d  %4d registers  shifts in %4d cycles  pass", chain, length[chain], delay);
            end else begin
                failures++;
                if (delay == 0) begin
                    $display("chain %2d  %4d registers  the pattern never comes out whole  FAIL", chain, length[chain]);
                end else begin
                    $display("chain %2d  %4d registers  shifts in %4d cycles  FAIL", chain, length[chain], delay);
                end
            end
        end

        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $error("%0d of %0d chains failed", failures, CHAINS);
            $display("SCAN FAIL");
        end
        $finish;
    end

endmodule
