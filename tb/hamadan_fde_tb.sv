// Top-level testbench of hamadan_fde
module hamadan_fde_tb;

    import fde_tb_pkg::*;

    localparam int ERROR_LIMIT = 40;
    localparam int SYMBOL_TIMEOUT = 60000;

    // clocks
    real  dsp_period_ns = 8.333;
    real  hclk_period_ns = 20.0;
    logic clk_dsp = 1'b0;
    logic hclk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", dsp_period_ns)) begin
            dsp_period_ns = 8.333;
        end
        forever begin
            #(dsp_period_ns / 2.0);
            clk_dsp = ~clk_dsp;
        end
    end

    // hclk starts at an odd offset, and its phase against clk_dsp drifts by 3.3 ns a cycle
    initial begin
        #3.1;
        forever begin
            hclk = ~hclk;
            #(hclk_period_ns / 2.0);
        end
    end

    // resets
    logic dsp_rst_n = 1'b0;
    logic hresetn = 1'b0;

    // ports
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic [47:0] s_axis_tdata;
    logic        s_axis_tuser;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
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
    logic [15:0] scan_out;

    // another subordinate's wait state
    logic other_wait = 1'b0;

    assign hready = hreadyout & ~other_wait;

    hamadan_fde dut (
        .clk_dsp       (clk_dsp),
        .hclk          (hclk),
        .dsp_rst_n     (dsp_rst_n),
        .hresetn       (hresetn),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .irq           (irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    fde_tb_ahb_master u_ahb (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hready    (hready),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .hrdata    (hrdata)
    );

    fde_tb_source u_source (
        .clk    (clk_dsp),
        .tvalid (s_axis_tvalid),
        .tready (s_axis_tready),
        .tdata  (s_axis_tdata),
        .tuser  (s_axis_tuser)
    );

    fde_tb_sink u_sink (
        .clk    (clk_dsp),
        .tvalid (m_axis_tvalid),
        .tready (m_axis_tready),
        .tdata  (m_axis_tdata),
        .tlast  (m_axis_tlast),
        .tuser  (m_axis_tuser)
    );

    task automatic finish_run();
        int total;
        total = errors;
        $display("%0d errors, %0d AHB transfers, %0d clk_dsp cycles", total, u_ahb.transfers, u_sink.cycle);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    always @(posedge clk_dsp) begin
        if (errors > ERROR_LIMIT) begin
            $display("too many errors, run stopped");
            finish_run();
        end
    end

    // unknown control outputs once reset has acted
    logic dsp_checks = 1'b0;
    logic ahb_checks = 1'b0;

    always @(posedge clk_dsp) begin
        if (dsp_checks && $isunknown(s_axis_tready)) begin
            fail("s_axis_tready unknown");
        end
    end

    logic ahb_reset_checks = 1'b0;

    always @(posedge hclk) begin
        if (ahb_checks && $isunknown(irq)) begin
            fail("irq unknown");
        end
        if (ahb_reset_checks && !hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)) begin
            fail("hreadyout, hresp or irq not idle while hresetn is low");
        end
    end

    // resets at their minimum lengths
    task automatic dsp_reset_begin();
        dsp_checks = 1'b0;
        u_sink.checking = 1'b0;
        dsp_rst_n = 1'b0;
    endtask

    task automatic dsp_reset_release(input real extra_ns);
        fork
            repeat (16) @(posedge clk_dsp);
            repeat (4) @(posedge hclk);
        join
        #(extra_ns + 1.0);
        dsp_rst_n = 1'b1;
        shadow_reset();
    endtask

    task automatic dsp_checks_on();
        dsp_checks = 1'b1;
        u_sink.checking = 1'b1;
    endtask

    // settle_cycles of hclk let the AHB side see the domain out of reset
    task automatic dsp_reset_end(input real extra_ns, input int settle_cycles);
        dsp_reset_release(extra_ns);
        repeat (3) @(posedge clk_dsp);
        dsp_checks_on();
        repeat (settle_cycles) @(posedge hclk);
    endtask

    task automatic dsp_reset(input real extra_ns);
        dsp_reset_begin();
        dsp_reset_end(extra_ns, 4);
    endtask

    // hresetn is released just after a rising hclk edge
    task automatic ahb_reset_begin();
        ahb_checks = 1'b0;
        u_ahb.checking = 1'b0;
        hresetn = 1'b0;
    endtask

    task automatic ahb_reset_end();
        fork
            repeat (3) @(posedge hclk);
            repeat (4) @(posedge clk_dsp);
        join
        @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        ahb_checks = 1'b1;
        u_ahb.checking = 1'b1;
    endtask

    // Runs the queued transfers from the first hclk cycle after hresetn ends.
    task automatic ahb_reset_then_run(output logic aborted);
        ahb_reset_begin();
        ahb_reset_end();
        u_ahb.start_now = 1'b1;
        u_ahb.run(aborted);
        u_ahb.start_now = 1'b0;
    endtask

    task automatic both_resets();
        dsp_reset_begin();
        ahb_reset_begin();
        fork
            dsp_reset_end(0.0, 4);
            ahb_reset_end();
        join
    endtask

    // register values that software has written
    logic [31:0] shadow [REGISTER_COUNT];

    function automatic void shadow_reset();
        for (int index = 0; index < REGISTER_COUNT; index++) begin
            shadow[index] = reset_value(register_address(index));
        end
    endfunction

    task automatic write_register(input logic [15:0] address, input logic [31:0] value);
        u_ahb.write(address, value);
        if (is_writable(address)) begin
            shadow[address[5:2]] = stored_value(address, value, shadow[ADDR_TRAIN[5:2]], shadow[ADDR_DELAY[5:2]]);
        end
    endtask

    // Reads every read/write register and ID back. The register at target may also hold
    // alternative, which it then keeps in the shadow.
    task automatic check_registers(input string what, input logic [15:0] target, input logic [31:0] alternative);
        logic aborted;
        logic [15:0] address;
        logic [31:0] value;
        u_ahb.clear();
        for (int index = 0; index < REGISTER_COUNT; index++) begin
            u_ahb.add_read(register_address(index));
        end
        u_ahb.run(aborted);
        for (int index = 0; index < REGISTER_COUNT; index++) begin
            address = register_address(index);
            value   = u_ahb.response_rdata[index];
            if (aborted || u_ahb.response_error[index]) begin
                fail($sformatf("%s: read of 0x%04h failed", what, address));
            end else if (address == target && value === alternative) begin
                shadow[index] = alternative;
            end else if ((is_writable(address) || address == ADDR_ID) && value !== shadow[index]) begin
                fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, shadow[index]));
            end
        end
    endtask

    task automatic wait_init_done();
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            u_ahb.read(ADDR_STATUS, status);
            polls++;
            if (polls == 200) begin
                fail("initialization pass never ends");
                return;
            end
        end while (status[STATUS_INIT_BUSY]);
    endtask

    // case files
    string       case_name;
    logic [31:0] meta [5];
    logic [31:0] register_writes [2 * MAX_WRITES];
    logic [31:0] reference [BINS];
    logic [31:0] block_words [MAX_BLOCKS];
    logic [31:0] memory_expected [BINS];
    logic [15:0] taps_expected [TAPS];
    int          write_count;
    int          sample_count;
    int          symbol_count;
    int          reference_count;
    int          case_spacing;
    int          block_count;
    int          training_blocks;
    int          job_blocks;
    int          skipped_jobs;
    logic [31:0] case_ctrl;

    function automatic string case_file(input string file);
        return {"tests/cases/", case_name, "/", file};
    endfunction

    task automatic load_case(input string name);
        case_name = name;
        $readmemh(case_file("meta.hex"), meta);
        write_count     = meta[0];
        sample_count    = meta[1];
        symbol_count    = meta[2];
        reference_count = meta[3];
        case_spacing    = meta[4];
        if (write_count > MAX_WRITES) begin
            fail($sformatf("%s: %0d register writes, more than the bench takes", name, write_count));
            write_count = MAX_WRITES;
        end
        if (write_count > 0) begin
            $readmemh(case_file("regs.hex"), register_writes, 0, 2 * write_count - 1);
        end
        if (reference_count > 0) begin
            $readmemh(case_file("ref.hex"), reference, 0, BINS - 1);
        end

        // blocks end where their new samples add up to the input
        training_blocks = 0;
        job_blocks = 0;
        skipped_jobs = 0;
        $readmemh(case_file("blocks.hex"), block_words);
        begin
            int total;
            total = 0;
            block_count = 0;
            while (total < sample_count && block_count < MAX_BLOCKS) begin
                total += int'(block_words[block_count][9:0]);
                if (block_words[block_count][31]) begin
                    training_blocks++;
                end
                if (block_words[block_count][30]) begin
                    job_blocks++;
                end
                if (block_words[block_count][29]) begin
                    skipped_jobs++;
                end
                block_count++;
            end
            if (total != sample_count) begin
                fail($sformatf("%s: blocks end at %0d, the input holds %0d samples", name, total, sample_count));
            end
        end

        case_ctrl = 32'd0;
        for (int index = 0; index < write_count; index++) begin
            if (register_writes[2 * index][15:0] == ADDR_CTRL) begin
                case_ctrl = register_writes[2 * index + 1];
            end
        end

        u_source.load(case_file("input.hex"), sample_count);
        u_sink.load(case_file("output.hex"), symbol_count);
        $display("case %s: %0d blocks (%0d training), %0d samples, %0d symbols",
                 name, block_count, training_blocks, sample_count, symbol_count);
    endtask

    // REF keeps its contents over a clk_dsp reset, so a case reloads it only when it changes
    string loaded_reference = "";

    task automatic write_reference();
        logic aborted;
        if (reference_count == 0 || loaded_reference == case_name) begin
            return;
        end
        loaded_reference = case_name;
        u_ahb.clear();
        for (int bin = 0; bin < BINS; bin++) begin
            u_ahb.add_write(BASE_REF + 16'(4 * bin), reference[bin]);
        end
        u_ahb.run(aborted);
        check_queue("reference load", aborted);
    endtask

    task automatic write_case_registers();
        for (int index = 0; index < write_count; index++) begin
            write_register(register_writes[2 * index][15:0], register_writes[2 * index + 1]);
        end
    endtask

    task automatic check_queue(input string what, input logic aborted);
        if (aborted) begin
            fail($sformatf("%s: transfers aborted", what));
            return;
        end
        for (int index = 0; index < u_ahb.queued; index++) begin
            if (u_ahb.response_error[index]) begin
                fail($sformatf("%s: ERROR at 0x%04h", what, u_ahb.request_address[index]));
                return;
            end
        end
    endtask

    // Reads a window back in one queue and compares it with the first count words of
    // memory_expected, sign-extending the taps.
    task automatic check_window(input string what, input logic [15:0] base, input int count);
        logic aborted;
        logic [31:0] expected;
        int mismatches;
        mismatches = 0;
        u_ahb.clear();
        for (int index = 0; index < count; index++) begin
            u_ahb.add_read(base + 16'(4 * index));
        end
        u_ahb.run(aborted);
        check_queue(what, aborted);
        for (int index = 0; index < count && !aborted; index++) begin
            expected = memory_expected[index];
            if (u_ahb.response_rdata[index] !== expected) begin
                mismatches++;
                if (mismatches <= 4) begin
                    fail($sformatf("%s word %0d reads 0x%08h, expected 0x%08h", what, index,
                                   u_ahb.response_rdata[index], expected));
                end
            end
        end
        if (mismatches > 4) begin
            fail($sformatf("%s: %0d words differ", what, mismatches));
        end
    endtask

    task automatic check_case_memories();
        if (reference_count > 0) begin
            memory_expected = reference;
            check_window({case_name, " REF"}, BASE_REF, BINS);
        end
        $readmemh(case_file("emem0.hex"), memory_expected);
        check_window({case_name, " EMEM0"}, BASE_EMEM0, BINS);
        $readmemh(case_file("emem1.hex"), memory_expected);
        check_window({case_name, " EMEM1"}, BASE_EMEM1, BINS);
        $readmemh(case_file("wmem0.hex"), memory_expected);
        check_window({case_name, " WMEM0"}, BASE_WMEM0, BINS);
        $readmemh(case_file("wmem1.hex"), memory_expected);
        check_window({case_name, " WMEM1"}, BASE_WMEM1, BINS);
        $readmemh(case_file("taps.hex"), taps_expected);
        for (int index = 0; index < TAPS; index++) begin
            memory_expected[index] = {{16{taps_expected[index][15]}}, taps_expected[index]};
        end
        check_window({case_name, " TAPS"}, BASE_TAPS, TAPS);
    endtask

    task automatic stream_start(input ready_mode_t ready_mode, input int hundredths, input logic ready_must_hold);
        u_sink.start(ready_mode);
        u_source.start(hundredths, ready_must_hold);
    endtask

    task automatic stream_finish();
        logic timed_out;
        u_sink.wait_taken(SYMBOL_TIMEOUT, timed_out);
        u_source.stop();
        repeat (200) @(posedge clk_dsp);
        if (u_source.sent != sample_count) begin
            fail($sformatf("%s: %0d of %0d samples accepted", case_name, u_source.sent, sample_count));
        end
        if (u_sink.blocks != block_count) begin
            fail($sformatf("%s: %0d blocks ended with tlast, expected %0d", case_name, u_sink.blocks, block_count));
        end
        u_sink.comparing = 1'b0;
    endtask

    // block count and events of a case run from a clk_dsp reset
    task automatic check_case_status();
        logic [31:0] events;
        events = (32'd1 << IRQ_INIT_DONE) | (32'd1 << IRQ_BLOCK_DONE);
        if (job_blocks > 0) begin
            events |= 32'd1 << IRQ_TRAIN_DONE;
        end
        u_ahb.expect_read(ADDR_STATUS, 32'(block_count) << 16 | 32'(skipped_jobs) << 8, {case_name, " STATUS"});
        u_ahb.expect_read(ADDR_IRQ_STATUS, events, {case_name, " IRQ_STATUS"});
    endtask

    // A case from a clean clk_dsp reset: reference, registers, samples, symbols, memories.
    task automatic run_case(input string name, input ready_mode_t ready_mode);
        dsp_reset(0.0);
        load_case(name);
        write_reference();
        write_case_registers();
        stream_start(ready_mode, case_spacing, 1'b0);
        stream_finish();
        check_case_status();
        check_case_memories();
    endtask

    // workload, whose streaming part gives the activity for power
    realtime stream_from_ns = 0.0;
    realtime stream_to_ns = 0.0;

    task automatic test_workload();
        int worst;
        int end_sample;
        int cycles;
        load_case("workload");
        write_reference();
        write_case_registers();

        // one sample every 11.15 cycles, the symbol rate at 120 MHz
        stream_start(READY_THROTTLED, 1115, 1'b1);
        while (u_source.sent == 0) begin
            @(posedge clk_dsp);
        end
        stream_from_ns = $realtime;
        stream_finish();
        stream_to_ns = $realtime;
        check_case_status();

        worst = 0;
        end_sample = 0;
        for (int block = 0; block < block_count && block < u_sink.blocks; block++) begin
            end_sample += int'(block_words[block][9:0]);
            cycles = u_sink.last_taken_cycle[block] - u_source.accepted_cycle[end_sample - 1];
            $display("block %0d: %0d new samples, training %0d, %0d cycles to its last symbol, %0d from first offered",
                     block, block_words[block][9:0], block_words[block][31], cycles,
                     u_sink.last_taken_cycle[block] - u_sink.first_offered_cycle[block]);
            if (cycles > worst) begin
                worst = cycles;
            end
        end
        $display("FIGURE block_cycles %0d", worst);
        $display("FIGURE workload_from_ns %0d", int'(stream_from_ns));
        $display("FIGURE workload_to_ns %0d", int'(stream_to_ns));
        if (worst > 8560) begin
            fail($sformatf("worst block takes %0d cycles, more than 8560", worst));
        end
        check_case_memories();
    endtask

    // registers and windows
    task automatic test_register_map();
        logic [31:0] patterns [5];
        logic [15:0] address;
        logic [31:0] value;
        int lengths [8];

        // reset values, once the initialization pass has set INIT_DONE
        wait_init_done();
        for (int index = 0; index < REGISTER_COUNT; index++) begin
            address = register_address(index);
            value = reset_value(address);
            if (address == ADDR_IRQ_STATUS) begin
                value = 32'd1 << IRQ_INIT_DONE;
            end
            u_ahb.expect_read(address, value, "reset value");
        end
        if (irq !== 1'b0) begin
            fail("irq high with IRQ_ENABLE clear");
        end

        // read and write, with unlisted bits reading 0
        patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, 32'h1357_9BDF};
        foreach (patterns[pattern]) begin
            for (int index = 0; index < REGISTER_COUNT; index++) begin
                address = register_address(index);
                if (address != ADDR_IRQ_STATUS) begin
                    write_register(address, patterns[pattern] ^ 32'(index * 32'h0101_0101));
                end
            end
            check_registers("read back", 16'hFFFF, 32'd0);
            check_waits("register reads", 6, 9);
            u_ahb.expect_read(ADDR_STATUS, 32'd0, "STATUS when idle");
            check_irq();
        end

        // clamps
        lengths = '{0, 63, 64, 65, 577, 578, 579, 1023};
        foreach (lengths[index]) begin
            write_register(ADDR_TRAIN, 32'h0155_0000 | 32'(lengths[index]));
            u_ahb.expect_read(ADDR_TRAIN, shadow[ADDR_TRAIN[5:2]], "TRAIN.LEN clamp");
        end
        for (int shift = 0; shift < 16; shift++) begin
            write_register(ADDR_LEVEL, 32'h0000_3C00 | 32'(shift));
            u_ahb.expect_read(ADDR_LEVEL, shadow[ADDR_LEVEL[5:2]], "LEVEL.SHIFT clamp");
        end

        // write one to clear
        write_register(ADDR_IRQ_ENABLE, 32'd0);
        u_ahb.write(ADDR_IRQ_STATUS, 32'h0000_0000);
        u_ahb.expect_read(ADDR_IRQ_STATUS, 32'h0000_0004, "IRQ_STATUS after writing 0");
        u_ahb.write(ADDR_IRQ_STATUS, 32'hFFFF_FFFB);
        u_ahb.expect_read(ADDR_IRQ_STATUS, 32'h0000_0004, "IRQ_STATUS after clearing other bits");
        write_register(ADDR_IRQ_ENABLE, 32'h0000_0004);
        expect_irq(1'b1, "after IRQ_ENABLE was set");

        // hresetn holds irq low, and irq follows again after the release
        ahb_reset_begin();
        #1.0;
        if (irq !== 1'b0) begin
            fail("irq high as hresetn falls");
        end
        ahb_reset_end();
        expect_irq(1'b1, "after hresetn");

        // clearing the last enabled bit lowers irq by the end of the write
        u_ahb.write(ADDR_IRQ_STATUS, 32'h0000_0004);
        if (irq !== 1'b0) begin
            fail("irq still high at the end of the write that cleared IRQ_STATUS");
        end
        u_ahb.expect_read(ADDR_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after clearing INIT_DONE");
        check_irq();

        // read-only registers ignore writes
        u_ahb.write(ADDR_ID, 32'hFFFF_FFFF);
        u_ahb.write(ADDR_STATUS, 32'hFFFF_FFFF);
        u_ahb.expect_read(ADDR_ID, ID_VALUE, "ID after a write");
        u_ahb.expect_read(ADDR_STATUS, 32'd0, "STATUS after a write");
        check_registers("after writes to read-only registers", 16'hFFFF, 32'd0);
    endtask

    task automatic check_irq();
        logic [31:0] status;
        u_ahb.read(ADDR_IRQ_STATUS, status);
        if (irq !== |(status & shadow[ADDR_IRQ_ENABLE[5:2]])) begin
            fail($sformatf("irq is %b with IRQ_STATUS 0x%08h and IRQ_ENABLE 0x%08h", irq, status,
                           shadow[ADDR_IRQ_ENABLE[5:2]]));
        end
    endtask

    // irq follows the register file within three hclk cycles
    task automatic expect_irq(input logic value, input string what);
        repeat (3) @(posedge hclk);
        #1.0;
        if (irq !== value) begin
            fail($sformatf("irq is %b %s", irq, what));
        end
    endtask

    // wait states of the transfers in the queue, engine idle
    task automatic check_waits(input string what, input int low, input int high);
        int shortest;
        int longest;
        shortest = 1000000;
        longest = 0;
        for (int index = 0; index < u_ahb.queued; index++) begin
            if (u_ahb.response_done[index] && !u_ahb.response_error[index]) begin
                shortest = u_ahb.response_waits[index] < shortest ? u_ahb.response_waits[index] : shortest;
                longest = u_ahb.response_waits[index] > longest ? u_ahb.response_waits[index] : longest;
            end
        end
        if (shortest < low || longest > high) begin
            fail($sformatf("%s take %0d to %0d wait states, outside %0d to %0d", what, shortest, longest, low, high));
        end
    endtask

    function automatic logic [31:0] window_pattern(input int window, input int index);
        return {16'(index * 40503 + window * 7919), 16'(index * 13 + window * 4099 + 1)};
    endfunction

    task automatic test_windows();
        logic aborted;
        logic [15:0] bases [5];
        logic [15:0] unmapped [8];
        bases = '{BASE_REF, BASE_EMEM0, BASE_EMEM1, BASE_WMEM0, BASE_WMEM1};
        unmapped = '{16'h002C, 16'h0FFC, 16'h6100, 16'h6FFC, 16'h7000, 16'h8000, 16'hA004, 16'hFFFC};

        // every word of every window
        loaded_reference = "";
        foreach (bases[window]) begin
            u_ahb.clear();
            for (int index = 0; index < BINS; index++) begin
                u_ahb.add_write(bases[window] + 16'(4 * index), window_pattern(window, index));
            end
            u_ahb.run(aborted);
            check_queue("window write", aborted);
            check_waits("window writes", 8, 9);
        end
        u_ahb.clear();
        for (int index = 0; index < TAPS; index++) begin
            u_ahb.add_write(BASE_TAPS + 16'(4 * index), window_pattern(5, index));
        end
        u_ahb.run(aborted);
        check_queue("taps write", aborted);
        check_waits("TAPS writes", 8, 9);

        // other addresses read 0 and ignore writes
        u_ahb.clear();
        foreach (unmapped[index]) begin
            u_ahb.add_write(unmapped[index], 32'hFFFF_FFFF);
            u_ahb.add_read(unmapped[index]);
        end
        u_ahb.run(aborted);
        check_queue("unmapped addresses", aborted);
        check_waits("unmapped accesses", 6, 9);
        foreach (unmapped[index]) begin
            if (u_ahb.response_rdata[2 * index + 1] !== 32'd0) begin
                fail($sformatf("unmapped 0x%04h reads 0x%08h", unmapped[index], u_ahb.response_rdata[2 * index + 1]));
            end
        end

        foreach (bases[window]) begin
            for (int index = 0; index < BINS; index++) begin
                memory_expected[index] = window_pattern(window, index);
            end
            check_window($sformatf("window 0x%04h", bases[window]), bases[window], BINS);
            check_waits("window reads", 10, 11);
        end

        // again in the opposite order, so that a write reaching a second memory shows
        for (int window = 4; window >= 0; window--) begin
            u_ahb.clear();
            for (int index = 0; index < BINS; index += 17) begin
                u_ahb.add_write(bases[window] + 16'(4 * index), ~window_pattern(window, index));
            end
            u_ahb.run(aborted);
            check_queue("window write in reverse order", aborted);
        end
        foreach (bases[window]) begin
            for (int index = 0; index < BINS; index++) begin
                memory_expected[index] = (index % 17 == 0) ? ~window_pattern(window, index) : window_pattern(window, index);
            end
            check_window($sformatf("window 0x%04h after the second writes", bases[window]), bases[window], BINS);
        end
        for (int index = 0; index < TAPS; index++) begin
            memory_expected[index] = window_pattern(5, index);
            memory_expected[index][31:16] = {16{memory_expected[index][15]}};
        end
        check_window("TAPS", BASE_TAPS, TAPS);
        check_waits("TAPS reads", 8, 10);
        check_registers("after window writes", 16'hFFFF, 32'd0);
    endtask

    // wrong sizes, misalignment, IDLE, BUSY and transfers that are not taken
    task automatic test_transfer_kinds();
        logic aborted;
        int entries;
        write_register(ADDR_SIGMA2, 32'h0BAD_CAFE);
        write_register(ADDR_DELAY, 32'h0000_0011);
        u_ahb.clear();
        for (int size = 0; size < 8; size++) begin
            if (size != SIZE_WORD) begin
                u_ahb.add(1'b1, TRANS_NONSEQ, 1'b1, ADDR_SIGMA2, 3'(size), 32'h1111_0000 + 32'(size));
                u_ahb.add(1'b1, TRANS_NONSEQ, 1'b0, ADDR_SIGMA2, 3'(size), 32'd0);
            end
        end
        for (int offset = 1; offset < 4; offset++) begin
            u_ahb.add(1'b1, TRANS_NONSEQ, 1'b1, ADDR_SIGMA2 + 16'(offset), SIZE_WORD, 32'h2222_0000);
            u_ahb.add(1'b1, TRANS_NONSEQ, 1'b1, BASE_REF + 16'(offset), SIZE_WORD, 32'h2222_0000);
            u_ahb.add(1'b1, TRANS_NONSEQ, 1'b0, ADDR_SIGMA2 + 16'(offset), SIZE_WORD, 32'd0);
        end
        entries = u_ahb.queued;
        u_ahb.add(1'b1, TRANS_IDLE, 1'b1, ADDR_SIGMA2, SIZE_WORD, 32'h3333_0000);
        u_ahb.add(1'b1, TRANS_BUSY, 1'b1, ADDR_SIGMA2, SIZE_WORD, 32'h3333_0001);
        u_ahb.add(1'b0, TRANS_NONSEQ, 1'b1, ADDR_SIGMA2, SIZE_WORD, 32'h3333_0002);
        u_ahb.add(1'b1, TRANS_IDLE, 1'b0, ADDR_SIGMA2, SIZE_WORD, 32'd0);
        u_ahb.add(1'b1, TRANS_NONSEQ, 1'b0, ADDR_SIGMA2, SIZE_WORD, 32'd0);
        u_ahb.run(aborted);
        if (aborted) begin
            fail("transfer kinds aborted");
        end
        for (int index = 0; index < u_ahb.queued; index++) begin
            if (index < entries && !u_ahb.response_error[index]) begin
                fail($sformatf("transfer %0d (size %0d to 0x%04h) not answered with ERROR", index,
                               u_ahb.request_size[index], u_ahb.request_address[index]));
            end
            if (index >= entries && (u_ahb.response_error[index] || (index < u_ahb.queued - 1 && u_ahb.response_waits[index] != 0))) begin
                fail($sformatf("transfer %0d (htrans %0d, hsel %b) not a zero-wait OKAY", index,
                               u_ahb.request_trans[index], u_ahb.request_select[index]));
            end
        end
        if (u_ahb.response_rdata[u_ahb.queued - 1] !== 32'h0BAD_CAFE) begin
            fail("SIGMA2 changed by a transfer that must make no access");
        end
        memory_expected[0] = ~window_pattern(0, 0);
        check_window("REF after misaligned writes", BASE_REF, 1);

        // an address phase held by another subordinate's wait state is taken once hready rises
        u_ahb.clear();
        u_ahb.add_write(ADDR_DELAY, 32'h0000_0077);
        fork
            u_ahb.run(aborted);
            begin
                other_wait = 1'b1;
                repeat (4) begin
                    @(posedge hclk);
                    if (hreadyout !== 1'b1) begin
                        fail("transfer taken while hready was low");
                    end
                end
                #1.0;
                other_wait = 1'b0;
            end
        join
        shadow[ADDR_DELAY[5:2]] = stored_value(ADDR_DELAY, 32'h0000_0077, shadow[ADDR_TRAIN[5:2]], shadow[ADDR_DELAY[5:2]]);
        check_registers("after transfer kinds", 16'hFFFF, 32'd0);
    endtask

    // collisions of window accesses with the engine, during a case
    int collision_est = 0;
    int collision_bin = 0;
    int collision_dfe = 0;
    int est_passes = 0;

    // The access must see the memory as the pass left it, which the case file gives once
    // no estimator pass of the case is left.
    task automatic collide(input logic [15:0] address, input logic write, input int busy_bit, input string what,
                           input string expected_file);
        logic [31:0] rdata;
        logic [31:0] status;
        logic error;
        u_ahb.access(write, address, shadow[ADDR_CTRL[5:2]] & 32'h2, SIZE_WORD, rdata, error);
        u_ahb.read(ADDR_STATUS, status);
        if (error) begin
            fail($sformatf("%s ended with ERROR", what));
        end else if (status[busy_bit]) begin
            fail($sformatf("%s completed while the pass was running", what));
        end else begin
            $display("%s waited for the pass", what);
        end
        if (expected_file != "") begin
            $readmemh(case_file(expected_file), memory_expected);
            if (rdata !== memory_expected[address[11:2]]) begin
                fail($sformatf("%s returned 0x%08h, expected 0x%08h", what, rdata, memory_expected[address[11:2]]));
            end
        end
    endtask

    function automatic string if_final(input string file);
        string name;
        name = (est_passes == job_blocks) ? file : "";
        return name;
    endfunction

    // Register writes that keep EST_ENABLE complete while the estimator runs.
    task automatic prompt_writes();
        logic [31:0] status;
        write_register(ADDR_CTRL, shadow[ADDR_CTRL[5:2]]);
        write_register(ADDR_IRQ_ENABLE, shadow[ADDR_IRQ_ENABLE[5:2]]);
        u_ahb.read(ADDR_STATUS, status);
        if (!status[STATUS_EST_BUSY]) begin
            fail("register writes in an estimator pass waited for it");
        end
    endtask

    task automatic poll_collisions();
        logic [31:0] status;
        logic [31:0] previous;
        previous = 32'd0;
        while (u_sink.taken < symbol_count && u_sink.comparing) begin
            u_ahb.read(ADDR_STATUS, status);
            if (status[STATUS_EST_BUSY] && !previous[STATUS_EST_BUSY]) begin
                est_passes++;
                prompt_writes();
                // the estimator must not be switched off before the last training block of the case
                case (collision_est)
                    0: collide(BASE_REF + 16'h0010, 1'b0, STATUS_EST_BUSY, "REF read in an estimator pass", "ref.hex");
                    1: collide(BASE_EMEM0 + 16'h0024, 1'b0, STATUS_EST_BUSY, "EMEM0 read in an estimator pass",
                               if_final("emem0.hex"));
                    2: collide(BASE_WMEM1 + 16'h0408, 1'b0, STATUS_EST_BUSY, "WMEM1 read in an estimator pass",
                               if_final("wmem1.hex"));
                    3: begin
                        if (est_passes == job_blocks) begin
                            collide(ADDR_CTRL, 1'b1, STATUS_EST_BUSY, "CTRL write clearing EST_ENABLE", "");
                            shadow[ADDR_CTRL[5:2]] = shadow[ADDR_CTRL[5:2]] & 32'h2;
                        end
                    end
                    default: ;
                endcase
                if (collision_est < 3 || est_passes == job_blocks) begin
                    collision_est++;
                end
            end else if (status[STATUS_BIN_BUSY] && !previous[STATUS_BIN_BUSY] && collision_bin < 2) begin
                if (collision_bin == 0) begin
                    collide(BASE_WMEM0 + 16'h0F00, 1'b0, STATUS_BIN_BUSY, "WMEM0 read in a bin pass", if_final("wmem0.hex"));
                end else begin
                    collide(BASE_WMEM1 + 16'h0004, 1'b0, STATUS_BIN_BUSY, "WMEM1 read in a bin pass", if_final("wmem1.hex"));
                end
                collision_bin++;
            end else if (status[STATUS_DFE_BUSY] && !previous[STATUS_DFE_BUSY] && collision_dfe < 2) begin
                collide(BASE_TAPS + 16'h0004 * 16'(collision_dfe), 1'b0, STATUS_DFE_BUSY, "TAPS read in a canceller pass", "");
                collision_dfe++;
            end
            previous = status;
        end
    endtask

    // REF reads back to back through a whole case, so that accesses meet pass starts
    task automatic reference_traffic(input string name);
        logic aborted;
        dsp_reset(0.0);
        load_case(name);
        write_reference();
        write_case_registers();
        wait_init_done();
        stream_start(READY_ALWAYS, case_spacing, 1'b0);
        for (int bin = 0; u_sink.taken < symbol_count && u_sink.comparing; bin = (bin + 64) % BINS) begin
            u_ahb.clear();
            for (int index = 0; index < 64; index++) begin
                u_ahb.add_read(BASE_REF + 16'(4 * (bin + index)));
            end
            u_ahb.run(aborted);
            check_queue("REF reads in traffic", aborted);
            for (int index = 0; index < 64; index++) begin
                if (u_ahb.response_rdata[index] !== reference[bin + index]) begin
                    fail($sformatf("REF word %0d read in traffic is 0x%08h", bin + index, u_ahb.response_rdata[index]));
                end
            end
        end
        stream_finish();
    endtask

    task automatic test_collisions(input string name);
        logic [31:0] status;
        logic [31:0] rdata;
        logic error;
        logic aborted;

        // window accesses wait for the initialization pass and then complete
        dsp_reset(0.0);
        status = 32'd0;
        for (int poll = 0; poll < 20 && !status[STATUS_INIT_BUSY]; poll++) begin
            u_ahb.access(1'b0, ADDR_STATUS, 32'd0, SIZE_WORD, status, error);
            if (error) begin
                status = 32'd0;
            end
        end
        if (!status[STATUS_INIT_BUSY]) begin
            fail("INIT_BUSY never seen after reset");
        end
        u_ahb.clear();
        u_ahb.add_read(BASE_REF + 16'h0004);
        u_ahb.add_read(BASE_TAPS + 16'h0008);
        u_ahb.add_read(ADDR_STATUS);
        u_ahb.run(aborted);
        check_queue("REF and TAPS in the initialization pass", aborted);
        if (!u_ahb.response_rdata[2][STATUS_INIT_BUSY]) begin
            fail($sformatf("REF or TAPS read waited for the initialization pass (%0d and %0d wait states)",
                           u_ahb.response_waits[0], u_ahb.response_waits[1]));
        end
        u_ahb.clear();
        u_ahb.add_write(BASE_EMEM0 + 16'h0028, 32'h7654_3210);
        u_ahb.add_read(BASE_WMEM0 + 16'h000C);
        u_ahb.add_read(BASE_EMEM1 + 16'h000C);
        u_ahb.add_read(ADDR_STATUS);
        u_ahb.add_read(BASE_EMEM0 + 16'h0028);
        u_ahb.run(aborted);
        check_queue("window accesses in the initialization pass", aborted);
        if (u_ahb.response_rdata[1] !== 32'h0000_2000 || u_ahb.response_rdata[2] !== 32'd0) begin
            fail("window reads in the initialization pass do not see its values");
        end
        if (u_ahb.response_rdata[3][STATUS_INIT_BUSY]) begin
            fail("window access completed in the initialization pass");
        end
        if (u_ahb.response_rdata[4] !== 32'h7654_3210) begin
            fail("window write in the initialization pass lost");
        end

        // accesses in the passes of a case, repeated until each kind has met its pass
        for (int round = 0; round < 4 && (collision_est < 4 || collision_bin < 2 || collision_dfe < 2); round++) begin
            dsp_reset(0.0);
            load_case(name);
            write_reference();
            write_case_registers();
            wait_init_done();
            est_passes = 0;
            stream_start(READY_ALWAYS, case_spacing, 1'b0);
            poll_collisions();
            stream_finish();
        end
        if (collision_est < 4 || collision_bin < 2 || collision_dfe < 2) begin
            fail($sformatf("collisions not all reached: estimator %0d, bin %0d, canceller %0d",
                           collision_est, collision_bin, collision_dfe));
        end

        reference_traffic(name);
        u_ahb.read(ADDR_IRQ_STATUS, rdata);
        if (rdata[IRQ_BLOCK_DONE] !== 1'b1 || rdata[IRQ_TRAIN_DONE] !== (job_blocks > 0)) begin
            fail($sformatf("IRQ_STATUS 0x%08h after the case", rdata));
        end
        write_register(ADDR_IRQ_ENABLE, 32'h0000_0003);
        expect_irq(1'b1, "with BLOCK_DONE enabled");
        check_case_memories();

        // a clk_dsp reset clears IRQ_STATUS
        dsp_reset_begin();
        repeat (2) @(posedge clk_dsp);
        expect_irq(1'b0, "after the clk_dsp domain entered reset");
        dsp_reset_end(0.0, 4);
    endtask

    // resets
    task automatic first_access_after_ahb_reset();
        logic aborted;
        u_ahb.clear();
        u_ahb.add_read(ADDR_ID);
        u_ahb.add_write(ADDR_SIGMA2, 32'h0F0F_1234);
        u_ahb.add_read(ADDR_SIGMA2);
        for (int index = 0; index < REGISTER_COUNT; index++) begin
            u_ahb.add_read(register_address(index));
        end
        ahb_reset_then_run(aborted);
        check_queue("first access after hresetn", aborted);
        if (u_ahb.response_rdata[0] !== ID_VALUE || u_ahb.response_rdata[2] !== 32'h0F0F_1234) begin
            fail("first accesses after hresetn read wrong values");
        end
        shadow[ADDR_SIGMA2[5:2]] = 32'h0F0F_1234;
        check_registers("after hresetn", 16'hFFFF, 32'd0);
    endtask

    function automatic string response_name(input logic error);
        string name;
        name = error ? "ERROR" : "OKAY";
        return name;
    endfunction

    function automatic string side_name(input logic dsp_side);
        string name;
        name = dsp_side ? "clk_dsp" : "hclk";
        return name;
    endfunction

    function automatic string transfer_name(input logic write);
        string name;
        name = write ? "write" : "read";
        return name;
    endfunction

    // An access that meets the end of a clk_dsp reset ends OKAY with its effect, or with ERROR.
    task automatic first_access_after_dsp_reset(input int delay_cycles);
        logic [31:0] rdata;
        logic error;
        logic [31:0] value;
        value = 32'hA000_0000 + 32'(delay_cycles);
        dsp_reset_begin();
        dsp_reset_release(0.0);
        repeat (delay_cycles) @(posedge hclk);
        u_ahb.access(1'b1, ADDR_SIGMA2, value, SIZE_WORD, rdata, error);
        $display("write %0d hclk cycles after the clk_dsp reset: %s", delay_cycles, response_name(error));
        if (error && delay_cycles >= 4) begin
            fail($sformatf("write %0d hclk cycles after the clk_dsp reset not served", delay_cycles));
        end
        if (!error) begin
            shadow[ADDR_SIGMA2[5:2]] = value;
        end
        u_ahb.access(1'b0, ADDR_SIGMA2, 32'd0, SIZE_WORD, rdata, error);
        if (!error && rdata !== shadow[ADDR_SIGMA2[5:2]] && rdata !== value) begin
            fail($sformatf("read %0d hclk cycles after the clk_dsp reset gives 0x%08h", delay_cycles, rdata));
        end
        dsp_checks_on();
    endtask

    task automatic access_in_dsp_reset();
        logic aborted;
        dsp_reset_begin();
        repeat (8) @(posedge hclk);
        u_ahb.clear();
        u_ahb.add_read(ADDR_ID);
        u_ahb.add_write(ADDR_SIGMA2, 32'hDEAD_BEEF);
        u_ahb.add_read(BASE_EMEM0);
        u_ahb.add_write(BASE_WMEM1, 32'hDEAD_BEEF);
        u_ahb.add_read(ADDR_TRAIN);
        u_ahb.run(aborted);
        if (aborted) begin
            fail("access in clk_dsp reset aborted");
        end
        for (int index = 0; index < u_ahb.queued; index++) begin
            if (!u_ahb.response_error[index]) begin
                fail($sformatf("access to 0x%04h in clk_dsp reset not answered with ERROR", u_ahb.request_address[index]));
            end
        end
        dsp_reset_end(0.0, 4);
        wait_init_done();
        check_registers("after accesses in clk_dsp reset", 16'hFFFF, 32'd0);
        u_ahb.expect_read(BASE_WMEM1, 32'd0, "WMEM1 after a write in clk_dsp reset");
    endtask

    // Reset of one side while a case streams, with STATUS reads in flight. The clk_dsp
    // domain must enter reset two clock edges after the pin falls, and the hclk domain at once.
    task automatic reset_in_traffic(input logic dsp_side);
        logic aborted;
        logic ready_before;
        logic valid_before;

        // a clk_dsp reset comes after the first block has left, with its estimate stored
        while (u_source.sent < sample_count / 2 || (dsp_side && u_sink.taken == 0)) begin
            @(posedge clk_dsp);
        end
        fork
            begin
                u_ahb.clear();
                for (int index = 0; index < 12; index++) begin
                    u_ahb.add_read(ADDR_STATUS);
                end
                u_ahb.run(aborted);
            end
            begin
                repeat (5) @(posedge hclk);
                #7.3;
                if (dsp_side) begin
                    for (int cycle = 0; cycle < 2000 && !(m_axis_tvalid === 1'b1 && s_axis_tready === 1'b1); cycle++) begin
                        @(posedge clk_dsp);
                    end
                    #(dsp_period_ns / 2.0);
                    ready_before = s_axis_tready;
                    valid_before = m_axis_tvalid;
                    u_sink.comparing = 1'b0;
                    dsp_reset_begin();
                    #0.5;
                    if (s_axis_tready !== ready_before || m_axis_tvalid !== valid_before) begin
                        fail("stream outputs changed before clk_dsp took in the reset");
                    end
                    repeat (2) @(posedge clk_dsp);
                    #0.5;
                    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
                        fail("clk_dsp domain not in reset two edges after dsp_rst_n fell");
                    end
                    if (!ready_before || !valid_before) begin
                        $display("note: reset entry seen on %s only", ready_before ? "s_axis_tready" : "m_axis_tvalid");
                    end
                    u_source.stop();
                    dsp_reset_end(0.0, 4);
                end else begin
                    ahb_reset_begin();
                    #0.5;
                    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
                        fail("hreadyout or hresp not at reset values as hresetn falls");
                    end
                    ahb_reset_end();
                end
            end
        join
        if (dsp_side) begin
            repeat (4) @(posedge clk_dsp);
            if (m_axis_tvalid !== 1'b0) begin
                fail("m_axis_tvalid high after the clk_dsp reset");
            end
        end else if (!aborted) begin
            fail("hresetn did not catch the STATUS reads");
        end
    endtask

    // Sweeps a reset of one side over every cycle of a write or a read of a register.
    task automatic reset_sweep(input logic dsp_side, input logic write);
        logic aborted;
        realtime start;
        realtime length;
        logic [31:0] value;
        logic [31:0] held_value;
        int points;
        int performed;
        int answered_error;

        // a transfer undisturbed, to know its length
        start = $realtime;
        u_ahb.write(ADDR_TRAIN_PERIOD, 32'h0012_3456);
        length = $realtime - start;
        shadow[ADDR_TRAIN_PERIOD[5:2]] = 32'h0012_3456;
        points = int'((length + 60.0) / 4.0);
        performed = 0;
        answered_error = 0;

        for (int point = 0; point < points; point++) begin
            value = {8'h5A, 8'(point), 16'hC3A5} ^ (write ? 32'h0 : 32'hFFFF_FFFF);
            if (!write) begin
                write_register(ADDR_SIGMA2, value);
            end
            held_value = shadow[ADDR_SIGMA2[5:2]];
            @(posedge hclk);
            #1.0;
            fork
                begin
                    u_ahb.clear();
                    u_ahb.add(1'b1, TRANS_NONSEQ, write, ADDR_SIGMA2, SIZE_WORD, value);
                    u_ahb.start_now = 1'b1;
                    u_ahb.run(aborted);
                    u_ahb.start_now = 1'b0;
                end
                begin
                    #(4.0 * point + 0.5);
                    if (dsp_side) begin
                        dsp_reset(0.0);
                    end else begin
                        ahb_reset_begin();
                        ahb_reset_end();
                    end
                end
            join

            // a caught read is answered before the reset with the register, or else with ERROR
            if (!write && !aborted && u_ahb.response_done[0] && !u_ahb.response_error[0]
                && u_ahb.response_rdata[0] !== held_value) begin
                fail($sformatf("read caught by a reset %0.1f ns into it returns 0x%08h", 4.0 * point, u_ahb.response_rdata[0]));
            end
            if (u_ahb.response_done[0] && u_ahb.response_error[0]) begin
                answered_error++;
            end
            check_registers($sformatf("%s reset %0.1f ns into a %s", side_name(dsp_side), 4.0 * point,
                                      transfer_name(write)),
                            ADDR_SIGMA2, write ? value : held_value);
            if (write && shadow[ADDR_SIGMA2[5:2]] === value) begin
                performed++;
            end
        end
        $display("%s reset swept over a %s of %0.1f ns: %0d points, %0d answered ERROR, %0d writes took place",
                 side_name(dsp_side), transfer_name(write), length, points, answered_error, performed);
    endtask

    task automatic set_register_values();
        write_register(ADDR_CTRL, 32'h2);
        write_register(ADDR_TRAIN, 32'h0080_0123);
        write_register(ADDR_TRAIN_PERIOD, 32'h00AB_CDEF);
        write_register(ADDR_DELAY, 32'h5A);
        write_register(ADDR_EST, 32'h0A03);
        write_register(ADDR_LEVEL, 32'h1207);
        write_register(ADDR_IRQ_ENABLE, 32'h0);
    endtask

    task automatic test_resets();
        logic aborted;

        // both resets together from the start state, then each alone
        wait_init_done();
        check_registers("reset values", 16'hFFFF, 32'd0);
        first_access_after_ahb_reset();
        for (int delay = 0; delay < 8; delay++) begin
            first_access_after_dsp_reset(delay);
        end
        access_in_dsp_reset();

        // hresetn in mid-traffic leaves the stream and the registers alone
        dsp_reset(0.0);
        load_case("first_train");
        write_reference();
        write_case_registers();
        stream_start(READY_ALWAYS, case_spacing, 1'b0);
        reset_in_traffic(1'b0);
        check_registers("after hresetn in traffic", 16'hFFFF, 32'd0);
        stream_finish();
        check_case_status();
        check_case_memories();

        // clk_dsp reset in mid-traffic, then the case again with the reference kept
        dsp_reset(0.0);
        load_case("first_train");
        write_case_registers();
        stream_start(READY_ALWAYS, case_spacing, 1'b0);
        reset_in_traffic(1'b1);
        wait_init_done();
        check_registers("after clk_dsp reset in traffic", 16'hFFFF, 32'd0);
        load_case("first_train");
        write_case_registers();
        stream_start(READY_ALWAYS, case_spacing, 1'b0);
        stream_finish();
        check_case_status();
        check_case_memories();

        // each side in each cycle of a register transfer
        set_register_values();
        reset_sweep(1'b0, 1'b1);
        reset_sweep(1'b0, 1'b0);
        reset_sweep(1'b1, 1'b1);
        reset_sweep(1'b1, 1'b0);

        // both together once more, with a transfer in flight
        set_register_values();
        fork
            begin
                u_ahb.clear();
                u_ahb.add_write(ADDR_DELAY, 32'h33);
                u_ahb.run(aborted);
            end
            begin
                #13.0;
                both_resets();
            end
        join
        wait_init_done();
        check_registers("after both resets", ADDR_DELAY, 32'h33);
    endtask

    task automatic test_stalls();
        run_case("stall_data", READY_AFTER_VALID);
        run_case("stall_data", READY_SWEEP);
        run_case("stall_data", READY_RANDOM);
    endtask

    // run selection
    string test_name;
    string single_case;

    initial begin
        shadow_reset();
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end

        // both resets together from whatever state the simulator starts in
        both_resets();
        dsp_checks = 1'b1;
        ahb_reset_checks = 1'b1;

        case (test_name)
            "workload": begin
                test_workload();
            end
            "regs": begin
                test_register_map();
                test_windows();
                test_transfer_kinds();
                test_collisions("first_train");
                reference_traffic("workload");
                check_case_status();
                check_case_memories();
            end
            "resets": begin
                test_resets();
            end
            "stalls": begin
                test_stalls();
            end
            "training": begin
                run_case("straddle", READY_ALWAYS);
                run_case("two_marks", READY_ALWAYS);
                run_case("overlap", READY_ALWAYS);
                run_case("odd_start", READY_ALWAYS);
            end
            "bounds": begin
                run_case("sigma_floor", READY_ALWAYS);
                run_case("sigma_max", READY_ALWAYS);
                run_case("zero_input", READY_ALWAYS);
                run_case("single_bin", READY_ALWAYS);
                run_case("reciprocal", READY_ALWAYS);
            end
            "echoes": begin
                run_case("pre_echo", READY_ALWAYS);
                run_case("long_echo", READY_ALWAYS);
            end
            "case": begin
                if (!$value$plusargs("case=%s", single_case)) begin
                    single_case = "workload";
                end
                run_case(single_case, READY_ALWAYS);
            end
            default: begin
                fail({"unknown test ", test_name});
            end
        endcase
        finish_run();
    end

    // watchdog
    initial begin
        #30ms;
        fail("watchdog: run did not end");
        finish_run();
    end

endmodule
