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

    function automatic void shadow_write(input logic [15:0] address, input logic [31:0] value);
        if (is_writable(address)) begin
            shadow[address[5:2]] = stored_value(address, value, shadow[ADDR_TRAIN[5:2]], shadow[ADDR_DELAY[5:2]]);
        end
    endfunction

    task automatic write_register(input logic [15:0] address, input logic [31:0] value);
        u_ahb.write(address, value);
        shadow_write(address, value);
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
    int          jobs_run;
    int          jobs_skipped;
    logic [31:0] case_ctrl;
    logic [31:0] software_blocks [MAX_BLOCKS];
    int          software_count;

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
        jobs_run = 0;
        jobs_skipped = 0;
        $readmemh(case_file("blocks.hex"), block_words);
        begin
            int total;
            total = 0;
            block_count = 0;
            while (total < sample_count && block_count < MAX_BLOCKS) begin
                total += int'(block_words[block_count][9:0]);
                training_blocks += int'(block_words[block_count][31]);
                jobs_run += int'(block_words[block_count][30]);
                jobs_skipped += int'(block_words[block_count][29]);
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

        // Blocks after which software windows the estimates. Most cases have no software.hex,
        // and $readmemh would warn for each of them.
        software_count = 0;
        begin
            int file;
            file = $fopen(case_file("software.hex"), "r");
            if (file != 0) begin
                $fclose(file);
                software_blocks = '{default: 32'hFFFF_FFFF};
                $readmemh(case_file("software.hex"), software_blocks);
                while (software_count < MAX_BLOCKS && software_blocks[software_count] != 32'hFFFF_FFFF) begin
                    software_count++;
                end
            end
        end

        u_source.load(case_file("input.hex"), sample_count);
        u_sink.load(case_file("output.hex"), symbol_count);
        $display("case %s: %0d blocks (%0d training, %0d jobs, %0d skipped), %0d samples, %0d symbols",
                 name, block_count, training_blocks, jobs_run, jobs_skipped, sample_count, symbol_count);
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

    // Each call of a task is inlined by Verilator, and the whole bench becomes one function,
    // so the heaviest tasks run in a process of their own and their callers only wait.
    logic memories_requested = 1'b0;
    logic case_requested = 1'b0;
    string       requested_case;
    ready_mode_t requested_mode;

    task automatic check_case_memories();
        memories_requested = 1'b1;
        wait (!memories_requested);
    endtask

    task automatic run_case(input string name, input ready_mode_t ready_mode);
        requested_case = name;
        requested_mode = ready_mode;
        case_requested = 1'b1;
        wait (!case_requested);
    endtask

    initial begin
        forever begin
            wait (memories_requested);
            compare_case_memories();
            memories_requested = 1'b0;
        end
    end

    initial begin
        forever begin
            wait (case_requested);
            run_whole_case(requested_case, requested_mode);
            case_requested = 1'b0;
        end
    end

    task automatic compare_case_memories();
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
        u_sink.wait_taken(u_sink.count, SYMBOL_TIMEOUT, timed_out);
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

    // samples up to the end of a block's window, and symbols up to its tlast
    function automatic int block_end(input int block);
        int samples;
        samples = 0;
        for (int index = 0; index <= block; index++) begin
            samples += int'(block_words[index][9:0]);
        end
        return samples;
    endfunction

    task automatic write_case_window(input string file, input logic [15:0] base);
        logic aborted;
        $readmemh(case_file(file), memory_expected);
        u_ahb.clear();
        for (int bin = 0; bin < BINS; bin++) begin
            u_ahb.add_write(base + 16'(4 * bin), memory_expected[bin]);
        end
        u_ahb.run(aborted);
        check_queue({case_name, " ", file}, aborted);
    endtask

    // The model windows the estimates after a block's last symbol and before the next
    // block's bin pass. The source is held at the end of the block's window, so the next
    // window cannot complete until software is done, and then continues at its spacing.
    // This task is called directly and not from a process of its own, because each flag
    // that a process waits on adds a trigger that slows every run by a few percent.
    task automatic software_steps();
        string what;
        logic timed_out;
        logic [31:0] status;
        int block;
        for (int step = 0; step < software_count; step++) begin
            block = int'(software_blocks[step]);
            what = $sformatf("%s software step %0d", case_name, step);
            u_source.hold(block_end(block));
            u_sink.wait_taken(block_end(block), SYMBOL_TIMEOUT, timed_out);
            if (timed_out) begin
                u_source.resume();
                return;
            end
            $display("%s after block %0d", what, block);

            u_ahb.read(ADDR_STATUS, status);
            if (status[STATUS_JOB_BUSY]) begin
                fail($sformatf("%s: STATUS 0x%08h with JOB_BUSY set once block %0d has left", what, status, block));
            end
            write_register(ADDR_CTRL, case_ctrl & ~32'h1);

            // estimates as the model leaves them
            for (int branch = 0; branch < 2; branch++) begin
                $readmemh(case_file($sformatf("software%0d_read%0d.hex", step, branch)), memory_expected);
                check_window($sformatf("%s, EMEM%0d", what, branch), branch == 0 ? BASE_EMEM0 : BASE_EMEM1, BINS);
            end

            // windowed estimates and their weights
            for (int branch = 0; branch < 2; branch++) begin
                write_case_window($sformatf("software%0d_emem%0d.hex", step, branch), branch == 0 ? BASE_EMEM0 : BASE_EMEM1);
                write_case_window($sformatf("software%0d_wmem%0d.hex", step, branch), branch == 0 ? BASE_WMEM0 : BASE_WMEM1);
            end
            write_register(ADDR_CTRL, case_ctrl);
            u_source.resume();
        end
    endtask

    function automatic logic [31:0] case_status();
        return (32'(block_count) << 16) | (32'(jobs_skipped) << 8);
    endfunction

    // block and skip counts and events of a case run from a clk_dsp reset
    task automatic check_case_status(input logic train_done_kept = 1'b1);
        logic [31:0] events;
        events = (32'd1 << IRQ_INIT_DONE) | (32'd1 << IRQ_BLOCK_DONE);
        if (jobs_run > 0 && train_done_kept) begin
            events |= 32'd1 << IRQ_TRAIN_DONE;
        end
        u_ahb.expect_read(ADDR_STATUS, case_status(), {case_name, " STATUS"});
        u_ahb.expect_read(ADDR_IRQ_STATUS, events, {case_name, " IRQ_STATUS"});
    endtask

    // A case from a clean clk_dsp reset: reference, registers, samples, symbols, memories.
    task automatic run_whole_case(input string name, input ready_mode_t ready_mode);
        dsp_reset(0.0);
        load_case(name);
        write_reference();
        write_case_registers();
        stream_start(ready_mode, case_spacing, 1'b0);
        software_steps();
        stream_finish();
        check_case_status();
        check_case_memories();
    endtask

    // workload, whose streaming part gives the activity for power
    realtime stream_from_ns = 0.0;
    realtime stream_to_ns = 0.0;

    // job ends, seen as TRAIN_DONE on irq and counted in clk_dsp cycles
    int   job_end_cycle [MAX_BLOCKS];
    int   job_ends = 0;
    logic watching_jobs = 1'b0;

    // irq passes a synchronizer of up to three hclk cycles, so a job end is seen up to
    // eight clk_dsp cycles late and the engine-free figure errs on the long side.
    task automatic watch_job_ends();
        while (watching_jobs) begin
            @(posedge clk_dsp);
            if (irq === 1'b1) begin
                if (job_ends < MAX_BLOCKS) begin
                    job_end_cycle[job_ends] = u_sink.cycle;
                end
                job_ends++;
                u_ahb.write(ADDR_IRQ_STATUS, 32'd1 << IRQ_TRAIN_DONE);
            end
        end
    endtask

    function automatic int window_end_cycle(input int block);
        return u_source.accepted_cycle[block_end(block) - 1];
    endfunction

    // Streams the loaded case at its spacing with s_axis_tready held and the job ends watched.
    task automatic stream_watching_jobs(input ready_mode_t ready_mode);
        write_register(ADDR_IRQ_ENABLE, 32'd1 << IRQ_TRAIN_DONE);
        job_ends = 0;
        stream_start(ready_mode, case_spacing, 1'b1);
        while (u_source.sent == 0) begin
            @(posedge clk_dsp);
        end
        stream_from_ns = $realtime;
        watching_jobs = 1'b1;
        fork
            watch_job_ends();
            begin
                stream_finish();
                watching_jobs = 1'b0;
            end
        join
        stream_to_ns = $realtime;
        check_case_status(1'b0);
        if (job_ends != jobs_run) begin
            fail($sformatf("%s: %0d jobs ended, the case runs %0d", case_name, job_ends, jobs_run));
        end
    endtask

    // Every job must end inside its own training window. A job that ends between two
    // window ends was started behind the first block, so the engine is free for the next
    // window only when both are done. Returns the worst time to that point.
    task automatic check_job_ends(output int worst);
        int window_end;
        int next_end;
        int free;
        int jobs_in_window;
        worst = 0;
        for (int block = 0; block < block_count && block < u_sink.blocks; block++) begin
            window_end = window_end_cycle(block);
            next_end = block + 1 < block_count ? window_end_cycle(block + 1) : u_sink.cycle;
            free = u_sink.last_taken_cycle[block];
            jobs_in_window = 0;
            for (int job = 0; job < job_ends && job < MAX_BLOCKS; job++) begin
                if (job_end_cycle[job] > window_end && job_end_cycle[job] < next_end) begin
                    free = job_end_cycle[job] > free ? job_end_cycle[job] : free;
                end
                if (job_end_cycle[job] < window_end && (block == 0 || job_end_cycle[job] > window_end_cycle(block - 1))) begin
                    jobs_in_window++;
                end
            end
            if (jobs_in_window != int'(block_words[block][30])) begin
                fail($sformatf("%s block %0d: %0d jobs ended inside its window, the case runs %0d", case_name, block,
                               jobs_in_window, block_words[block][30]));
            end
            $display("block %0d: %0d new samples, training %0d, job %0d, %0d cycles to its last symbol, %0d from first offered, engine free after %0d",
                     block, block_words[block][9:0], block_words[block][31], block_words[block][30],
                     u_sink.last_taken_cycle[block] - window_end,
                     u_sink.last_taken_cycle[block] - u_sink.first_offered_cycle[block], free - window_end);
            worst = free - window_end > worst ? free - window_end : worst;
        end
    endtask

    task automatic test_workload();
        int worst;
        load_case("workload");
        write_reference();
        write_case_registers();
        if (case_spacing != 1115) begin
            fail("the workload case does not stream at the symbol rate");
        end
        stream_watching_jobs(READY_THROTTLED);
        check_job_ends(worst);
        $display("FIGURE block_cycles %0d", worst);
        $display("FIGURE workload_from_ns %0d", int'(stream_from_ns));
        $display("FIGURE workload_to_ns %0d", int'(stream_to_ns));
        if (worst > 8560) begin
            fail($sformatf("the engine is free for the next window %0d cycles after a window completes, more than 8560", worst));
        end
        check_case_memories();
    endtask

    // The largest offset, whose jobs start at window point 748, with the sink at its
    // slowest allowed rate. Each job must still end inside its window.
    task automatic test_largest_offset();
        int worst;
        dsp_reset(0.0);
        load_case("largest_offset");
        write_reference();
        write_case_registers();
        stream_watching_jobs(READY_THROTTLED);
        check_job_ends(worst);
        $display("largest_offset: the engine is free for the next window within %0d cycles", worst);
        if (worst > 8560) begin
            fail($sformatf("largest_offset: the engine is free for the next window %0d cycles after a window completes",
                           worst));
        end
        check_case_memories();
    endtask

    // TRAIN and DELAY back to their reset values, DELAY first as 0
    task automatic restore_training_registers();
        write_register(ADDR_DELAY, 32'd0);
        write_register(ADDR_TRAIN, reset_value(ADDR_TRAIN));
        write_register(ADDR_DELAY, reset_value(ADDR_DELAY));
        u_ahb.expect_read(ADDR_TRAIN, reset_value(ADDR_TRAIN), "TRAIN restored");
        u_ahb.expect_read(ADDR_DELAY, reset_value(ADDR_DELAY), "DELAY restored");
    endtask

    task automatic bound_example(input logic [15:0] address, input logic [31:0] value, input logic [31:0] stored);
        write_register(address, value);
        u_ahb.expect_read(address, stored, $sformatf("write of 0x%08h from the reset values", value));
        restore_training_registers();
    endtask

    function automatic logic within_training_bounds(input logic [31:0] train, input logic [31:0] delay);
        int length;
        int offset;
        int guard;
        length = int'(train[9:0]);
        offset = int'(train[25:16]);
        guard = int'(delay[24:16]);
        return length >= 64 && length <= 578 && int'(delay[7:0]) <= offset && offset + length + guard <= 748
               && guard <= 256 - int'(delay[7:0]) && train[31:26] == 0 && train[15:10] == 0
               && delay[31:25] == 0 && delay[15:8] == 0;
    endfunction

    // The bound examples of the interface specification, then random writes of both
    // registers, each read back as the bounds give it and always inside them.
    task automatic test_training_bounds();
        logic [15:0] address;
        logic [31:0] value;
        logic [31:0] train;
        logic [31:0] delay;
        bound_example(ADDR_TRAIN, 32'h0100_0242, 32'h006A_0242);
        bound_example(ADDR_TRAIN, 32'h0000_000A, 32'h0020_0040);
        bound_example(ADDR_DELAY, 32'h0040_0050, 32'h0040_0040);
        bound_example(ADDR_DELAY, 32'h012C_0020, 32'h006A_0020);
        for (int trial = 0; trial < 120; trial++) begin
            address = trial % 3 == 0 ? ADDR_DELAY : ADDR_TRAIN;
            value = $urandom();
            // every other write stays near the bounds, where most settings lie
            if (trial % 2 == 0) begin
                value = address == ADDR_DELAY ? {7'd0, 9'($urandom_range(0, 300)), 8'd0, 8'($urandom_range(0, 120))}
                                              : {6'd0, 10'($urandom_range(0, 500)), 6'd0, 10'($urandom_range(40, 620))};
            end
            write_register(address, value);
            u_ahb.read(ADDR_TRAIN, train);
            u_ahb.read(ADDR_DELAY, delay);
            if (train !== shadow[ADDR_TRAIN[5:2]] || delay !== shadow[ADDR_DELAY[5:2]]) begin
                fail($sformatf("TRAIN 0x%08h and DELAY 0x%08h, expected 0x%08h and 0x%08h", train, delay,
                               shadow[ADDR_TRAIN[5:2]], shadow[ADDR_DELAY[5:2]]));
            end
            if (!within_training_bounds(train, delay)) begin
                fail($sformatf("TRAIN 0x%08h and DELAY 0x%08h lie outside the training bounds", train, delay));
            end
        end
        restore_training_registers();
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
        test_training_bounds();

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
        shadow_write(ADDR_DELAY, 32'h0000_0077);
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
        name = (est_passes == jobs_run) ? file : "";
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
                        if (est_passes == jobs_run) begin
                            collide(ADDR_CTRL, 1'b1, STATUS_EST_BUSY, "CTRL write clearing EST_ENABLE", "");
                            shadow[ADDR_CTRL[5:2]] = shadow[ADDR_CTRL[5:2]] & 32'h2;
                        end
                    end
                    default: ;
                endcase
                if (collision_est < 3 || est_passes == jobs_run) begin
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
        if (rdata[IRQ_BLOCK_DONE] !== 1'b1 || rdata[IRQ_TRAIN_DONE] !== (jobs_run > 0)) begin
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

    // estimation jobs
    typedef enum int {
        PHASE_FILL,
        PHASE_FORWARD,
        PHASE_ESTIMATOR
    } job_phase_t;

    // A job's fill takes about 270 to 500 cycles, by its span, and its forward transforms
    // 1,322 more, so this many cycles after JOB_BUSY is seen always lie in the transforms.
    localparam int FORWARD_PHASE_CYCLES = 900;
    localparam int JOB_WAIT_CYCLES = 100000;

    function automatic string phase_name(input job_phase_t phase);
        string name;
        case (phase)
            PHASE_FILL:    name = "fill";
            PHASE_FORWARD: name = "forward transforms";
            default:       name = "estimator pass";
        endcase
        return name;
    endfunction

    function automatic int skip_count(input logic [31:0] status);
        return int'(status[15:8]);
    endfunction

    task automatic read_skip_count(output int count);
        logic [31:0] status;
        u_ahb.read(ADDR_STATUS, status);
        count = skip_count(status);
    endtask

    task automatic wait_status_high(input int bit_index, input int limit_cycles, output logic seen);
        logic [31:0] status;
        int start;
        start = u_sink.cycle;
        seen = 1'b0;
        while (!seen && u_sink.cycle - start < limit_cycles) begin
            u_ahb.read(ADDR_STATUS, status);
            seen = status[bit_index];
        end
    endtask

    task automatic wait_job_phase(input job_phase_t phase, output logic reached);
        wait_status_high(STATUS_JOB_BUSY, JOB_WAIT_CYCLES, reached);
        if (!reached) begin
            fail({case_name, ": no estimation job started"});
            return;
        end
        if (phase == PHASE_FORWARD) begin
            repeat (FORWARD_PHASE_CYCLES) @(posedge clk_dsp);
        end else if (phase == PHASE_ESTIMATOR) begin
            wait_status_high(STATUS_EST_BUSY, 3000, reached);
            if (!reached) begin
                fail({case_name, ": the job reached no estimator pass"});
            end
        end
    endtask

    // The write is answered at once in a job's fill or forward transforms, with the job
    // still running, and only after the pass in its estimator pass.
    task automatic clear_enable_in(input job_phase_t phase);
        logic reached;
        logic error;
        logic [31:0] rdata;
        logic [31:0] status;
        int waits;
        wait_job_phase(phase, reached);
        u_ahb.access(1'b1, ADDR_CTRL, shadow[ADDR_CTRL[5:2]] & ~32'h1, SIZE_WORD, rdata, error);
        waits = u_ahb.response_waits[0];
        shadow_write(ADDR_CTRL, shadow[ADDR_CTRL[5:2]] & ~32'h1);
        u_ahb.read(ADDR_STATUS, status);
        if (error) begin
            fail($sformatf("CTRL write in the job's %s ended with ERROR", phase_name(phase)));
        end else if (phase != PHASE_ESTIMATOR && (waits > 9 || !status[STATUS_JOB_BUSY] || status[STATUS_EST_BUSY])) begin
            fail($sformatf("CTRL write in the job's %s took %0d wait states, STATUS then 0x%08h", phase_name(phase),
                           waits, status));
        end else if (phase == PHASE_ESTIMATOR && (waits < 100 || status[STATUS_EST_BUSY])) begin
            fail($sformatf("CTRL write in the estimator pass answered after %0d wait states, STATUS then 0x%08h",
                           waits, status));
        end
        $display("EST_ENABLE cleared in the job's %s, %0d wait states", phase_name(phase), waits);
    endtask

    task automatic start_case(input string name, input ready_mode_t ready_mode);
        dsp_reset(0.0);
        load_case(name);
        write_reference();
        write_case_registers();
        wait_init_done();
        stream_start(ready_mode, case_spacing, 1'b0);
    endtask

    task automatic write_window(input logic [15:0] base, input int pattern);
        logic aborted;
        u_ahb.clear();
        for (int index = 0; index < BINS; index++) begin
            u_ahb.add_write(base + 16'(4 * index), window_pattern(pattern, index));
        end
        u_ahb.run(aborted);
        check_queue("window write", aborted);
    endtask

    task automatic read_window(input logic [15:0] base, output logic [31:0] words [BINS]);
        logic aborted;
        u_ahb.clear();
        for (int index = 0; index < BINS; index++) begin
            u_ahb.add_read(base + 16'(4 * index));
        end
        u_ahb.run(aborted);
        check_queue("window read", aborted);
        for (int index = 0; index < BINS; index++) begin
            words[index] = u_ahb.response_rdata[index];
        end
    endtask

    task automatic check_pattern(input string what, input logic [15:0] base, input int pattern);
        for (int index = 0; index < BINS; index++) begin
            memory_expected[index] = window_pattern(pattern, index);
        end
        check_window(what, base, BINS);
    endtask

    task automatic check_filled(input string what, input logic [15:0] base, input logic [31:0] word);
        memory_expected = '{default: word};
        check_window(what, base, BINS);
    endtask

    // memories as the initialization pass leaves them, W0 = 1 and the rest zero
    task automatic check_initial_memories(input string what);
        check_filled({what, " WMEM0"}, BASE_WMEM0, 32'h0000_2000);
        check_filled({what, " WMEM1"}, BASE_WMEM1, 32'd0);
        check_filled({what, " EMEM0"}, BASE_EMEM0, 32'd0);
        check_filled({what, " EMEM1"}, BASE_EMEM1, 32'd0);
    endtask

    // Clears EST_ENABLE in a phase of the case's first job, then loads another reference and
    // writes weights of our own. No job may change EMEM or WMEM after the write's OKAY, and
    // a job cleared before its estimator pass is counted as skipped.
    logic [31:0] emem0_kept [BINS];
    logic [31:0] emem1_kept [BINS];

    task automatic enable_cleared_in_job(input string name, input job_phase_t phase);
        string what;
        logic [31:0] status;
        logic [31:0] events;
        logic dropped;
        what = $sformatf("%s, EST_ENABLE cleared in the %s", name, phase_name(phase));
        dropped = phase != PHASE_ESTIMATOR;
        start_case(name, READY_ALWAYS);
        clear_enable_in(phase);

        // the case's symbols stand only up to the job
        u_sink.matching = 1'b0;
        read_window(BASE_EMEM0, emem0_kept);
        read_window(BASE_EMEM1, emem1_kept);
        write_window(BASE_REF, 7);
        loaded_reference = "";
        write_window(BASE_WMEM0, 8);
        write_window(BASE_WMEM1, 9);
        stream_finish();

        u_ahb.read(ADDR_STATUS, status);
        if (skip_count(status) != jobs_skipped + int'(dropped) || status[31:16] != 16'(block_count)) begin
            fail($sformatf("%s: STATUS 0x%08h, expected %0d skipped jobs", what, status, jobs_skipped + int'(dropped)));
        end
        u_ahb.read(ADDR_IRQ_STATUS, events);
        if (events[IRQ_TRAIN_DONE] !== !dropped) begin
            fail($sformatf("%s: IRQ_STATUS 0x%08h", what, events));
        end
        check_pattern({what, ", REF"}, BASE_REF, 7);
        check_pattern({what, ", WMEM0"}, BASE_WMEM0, 8);
        check_pattern({what, ", WMEM1"}, BASE_WMEM1, 9);
        memory_expected = emem0_kept;
        check_window({what, ", EMEM0"}, BASE_EMEM0, BINS);
        memory_expected = emem1_kept;
        check_window({what, ", EMEM1"}, BASE_EMEM1, BINS);
        if (dropped) begin
            check_filled({what, ", EMEM0"}, BASE_EMEM0, 32'd0);
            check_filled({what, ", EMEM1"}, BASE_EMEM1, 32'd0);
        end
    endtask

    // A clk_dsp reset stops the job and leaves nothing that is used afterwards, and the
    // case then runs again from that reset with the reference kept. An hresetn alone
    // leaves the job running.
    task automatic reset_in_job(input string name, input logic dsp_side, input job_phase_t phase);
        string what;
        logic reached;
        what = $sformatf("%s reset in the %s of a job", side_name(dsp_side), phase_name(phase));
        start_case(name, READY_ALWAYS);
        wait_job_phase(phase, reached);
        if (dsp_side) begin
            u_sink.comparing = 1'b0;
            dsp_reset_begin();
            u_source.stop();
            dsp_reset_end(0.0, 4);
            wait_init_done();
            u_ahb.expect_read(ADDR_STATUS, 32'd0, {what, ", STATUS"});
            check_registers(what, 16'hFFFF, 32'd0);
            check_initial_memories(what);
            memory_expected = reference;
            check_window({what, ", REF"}, BASE_REF, BINS);
            write_case_registers();
            stream_start(READY_ALWAYS, case_spacing, 1'b0);
        end else begin
            ahb_reset_begin();
            ahb_reset_end();
            check_registers(what, 16'hFFFF, 32'd0);
        end
        stream_finish();
        check_case_status();
        check_case_memories();
        $display("%s: the case passed", what);
    endtask

    // An hresetn that catches a CTRL write clearing EST_ENABLE in a job's fill. The write may
    // or may not take place, and the job then follows what CTRL holds.
    task automatic ahb_reset_catches_clear(input string name, input int reset_cycles);
        logic aborted;
        logic reached;
        logic [31:0] ctrl;
        logic [31:0] status;
        start_case(name, READY_ALWAYS);
        wait_job_phase(PHASE_FILL, reached);
        fork
            begin
                u_ahb.clear();
                u_ahb.add_write(ADDR_CTRL, shadow[ADDR_CTRL[5:2]] & ~32'h1);
                u_ahb.run(aborted);
            end
            begin
                repeat (reset_cycles) @(posedge hclk);
                #3.0;
                ahb_reset_begin();
                ahb_reset_end();
            end
        join
        u_ahb.read(ADDR_CTRL, ctrl);
        $display("hresetn %0d hclk cycles into a CTRL write in a job's fill: EST_ENABLE %0s", reset_cycles,
                 ctrl[0] ? "kept" : "cleared");
        if (ctrl[0]) begin
            stream_finish();
            check_case_status();
            check_case_memories();
            return;
        end
        shadow_write(ADDR_CTRL, ctrl);
        u_sink.matching = 1'b0;
        stream_finish();
        u_ahb.read(ADDR_STATUS, status);
        if (skip_count(status) != jobs_skipped + 1) begin
            fail($sformatf("a job whose enable an hresetn-caught write cleared: STATUS 0x%08h", status));
        end
        check_initial_memories("after a job dropped by a write that hresetn caught");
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

    function automatic logic [31:0] initial_word(input logic [15:0] address);
        return address[15:12] == BASE_WMEM0[15:12] ? 32'h0000_2000 : 32'd0;
    endfunction

    // Both resets at their minimum lengths, with dsp_rst_n released lead_ns before the hclk
    // edge that releases hresetn (after it for a negative lead). A window write is taken
    // in the first cycle after hresetn, with a SIGMA2 read right behind it. Each hclk cycle
    // of phase moves that edge by 3.3 ns against clk_dsp.
    task automatic window_write_at_release(input real lead_ns, input int phase, input logic [15:0] address,
                                           input logic [31:0] value, output logic made, output logic answered_error);
        string what;
        string side;
        logic aborted;
        logic [31:0] word;
        logic [31:0] expected;
        logic [31:0] read_data;
        logic read_error;
        int write_waits;
        int read_waits;
        int edges;
        real dsp_length_ns;
        realtime edge_ns;
        realtime release_ns;
        realtime dsp_edge_ns;
        realtime read_after_ns;

        dsp_length_ns = 16.0 * dsp_period_ns + 1.0;
        edges = 8 + phase;
        u_ahb.clear();
        u_ahb.add_write(address, value);
        u_ahb.add_read(ADDR_SIGMA2);
        @(posedge hclk);
        fork
            begin
                #(edges * hclk_period_ns - lead_ns - dsp_length_ns);
                dsp_reset_begin();
                #(dsp_length_ns);
                dsp_rst_n = 1'b1;
                release_ns = $realtime;
                shadow_reset();
                @(posedge clk_dsp);
                dsp_edge_ns = $realtime;
                repeat (2) @(posedge clk_dsp);
                dsp_checks_on();
            end
            begin
                repeat (edges - 4) @(posedge hclk);
                #1.0;
                ahb_reset_begin();
                repeat (4) @(posedge hclk);
                edge_ns = $realtime;
                #1.0;
                hresetn = 1'b1;
                ahb_checks = 1'b1;
                u_ahb.checking = 1'b1;
                u_ahb.start_now = 1'b1;
                u_ahb.run(aborted);
                u_ahb.start_now = 1'b0;
            end
        join
        answered_error = u_ahb.response_error[0];
        write_waits = u_ahb.response_waits[0];
        read_error = u_ahb.response_error[1];
        read_waits = u_ahb.response_waits[1];
        read_data = u_ahb.response_rdata[1];

        // the read's address phase is taken at the edge that ends the write
        read_after_ns = edge_ns + (2 + write_waits) * hclk_period_ns - release_ns;

        // word after the initialization pass
        repeat (4) @(posedge hclk);
        wait_init_done();
        u_ahb.read(address, word);

        side = lead_ns < 0.0 ? "after" : "before";
        what = $sformatf("dsp_rst_n %0.2f ns %s the hclk edge of hresetn and %0.2f ns before a clk_dsp edge",
                         lead_ns < 0.0 ? -lead_ns : lead_ns, side, dsp_edge_ns - release_ns);
        $display("%s: write of 0x%04h %s after %0d wait states, reads 0x%08h, SIGMA2 read %s after %0d", what,
                 address, response_name(answered_error), write_waits, word, response_name(read_error), read_waits);
        made = word === value;
        if (aborted) begin
            fail({what, ": transfers aborted"});
            return;
        end
        expected = answered_error ? initial_word(address) : value;
        if (word !== expected) begin
            fail($sformatf("%s: write of 0x%04h answered %s, yet the word reads 0x%08h, expected 0x%08h", what,
                           address, response_name(answered_error), word, expected));
        end
        if (read_error && read_after_ns >= 4.0 * hclk_period_ns) begin
            fail($sformatf("%s: SIGMA2 read %0.1f ns after dsp_rst_n rose answered ERROR", what, read_after_ns));
        end
        if (!read_error && (read_waits < 6 || read_waits > 9)) begin
            fail($sformatf("%s: SIGMA2 read behind the write took %0d wait states, outside 6 to 9", what, read_waits));
        end
        if (!read_error && read_data !== shadow[ADDR_SIGMA2[5:2]]) begin
            fail($sformatf("%s: SIGMA2 reads 0x%08h after the resets", what, read_data));
        end
    endtask

    // The lead steps by 0.5 ns from 4.25 ns before edge 0 to two hclk cycles after it, each
    // at three phases of clk_dsp, and the word moves through EMEM0, EMEM1, WMEM0 and WMEM1.
    task automatic release_sweep();
        logic [15:0] windows [4];
        logic [15:0] address;
        logic [31:0] value;
        logic made;
        logic answered_error;
        real lead_ns;
        int points;
        int errors_answered;
        int writes_made;
        windows = '{BASE_EMEM0, BASE_EMEM1, BASE_WMEM0, BASE_WMEM1};
        points = 0;
        errors_answered = 0;
        writes_made = 0;
        for (int step = 0; step < 88; step++) begin
            lead_ns = 4.25 - 0.5 * step;
            for (int phase = 0; phase < 3; phase++) begin
                address = windows[points % 4] + 16'h047C;
                value = {8'hC5, 8'(points), 16'h3A5C};
                window_write_at_release(lead_ns, phase, address, value, made, answered_error);
                points++;
                errors_answered += int'(answered_error);
                writes_made += int'(made);
            end
        end
        $display("both resets released around a window write: %0d points, %0d writes answered ERROR, %0d made",
                 points, errors_answered, writes_made);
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

        // both released in either order, a window write at once
        release_sweep();
        check_registers("after the release sweep", 16'hFFFF, 32'd0);

        // each reset in each phase of an estimation job, on the short case whose only job
        // serves block 0
        for (int phase = PHASE_FILL; phase <= PHASE_ESTIMATOR; phase++) begin
            reset_in_job("first_train", 1'b1, job_phase_t'(phase));
            reset_in_job("first_train", 1'b0, job_phase_t'(phase));
        end
        ahb_reset_catches_clear("first_train", 1);
        ahb_reset_catches_clear("first_train", 8);
    endtask

    task automatic test_jobs();
        int skips;

        // every register at its reset value but CTRL
        dsp_reset(0.0);
        wait_init_done();
        check_registers("reset values", 16'hFFFF, 32'd0);
        run_case("reset_values", READY_ALWAYS);
        if (jobs_run == 0) begin
            fail("case reset_values runs no job");
        end

        // an unexpected segment too late in its window
        run_case("unexpected_skip", READY_ALWAYS);
        read_skip_count(skips);
        $display("unexpected_skip: SKIP_COUNT %0d", skips);

        // A sink slower than allowed frees the groups too late in each training window, so
        // both jobs are skipped and counted, and no symbol is lost.
        start_case("reset_values", READY_SLOW);
        u_sink.matching = 1'b0;
        stream_finish();
        jobs_skipped = jobs_run;
        jobs_run = 0;
        check_case_status();
        check_initial_memories("reset_values with a slow sink");

        // A segment that its period places at OFFSET is an expected one, whose job must run.
        // The first of the case is unexpected and may be skipped.
        run_case("short_segment", READY_ALWAYS);
        read_skip_count(skips);
        expect_or_listed("short-segment-jobs", skips <= 1,
                         $sformatf("short_segment: %0d of 2 jobs skipped, the expected segment's among them", skips));

        enable_cleared_in_job("reset_values", PHASE_FILL);
        enable_cleared_in_job("reset_values", PHASE_FORWARD);
        enable_cleared_in_job("reset_values", PHASE_ESTIMATOR);
    endtask

    // Error of the estimate in EMEM0 against 8192 (1 + 0.5 z^-echo) advanced by D, in dB
    // of the exact estimate's power, as the specification's table of estimate errors gives it
    logic [31:0] estimate_words [BINS];

    task automatic estimate_error(input int echo, output real error_db);
        real pi;
        real error;
        real power;
        real echo_angle;
        real rotation;
        real exact_real;
        real exact_imag;
        real part_real;
        real part_imag;
        int delay;
        pi = 3.14159265358979;
        delay = int'(shadow[ADDR_DELAY[5:2]][7:0]);
        read_window(BASE_EMEM0, estimate_words);
        error = 0.0;
        power = 0.0;
        for (int bin = 0; bin < BINS; bin++) begin
            echo_angle = -2.0 * pi * bin * echo / BINS;
            rotation = 2.0 * pi * bin * delay / BINS;
            part_real = 1.0 + 0.5 * $cos(echo_angle);
            part_imag = 0.5 * $sin(echo_angle);
            exact_real = 8192.0 * (part_real * $cos(rotation) - part_imag * $sin(rotation));
            exact_imag = 8192.0 * (part_real * $sin(rotation) + part_imag * $cos(rotation));
            error += (real'($signed(estimate_words[bin][15:0])) - exact_real) ** 2
                     + (real'($signed(estimate_words[bin][31:16])) - exact_imag) ** 2;
            power += exact_real ** 2 + exact_imag ** 2;
        end
        error_db = 10.0 * $log10(error / power);
    endtask

    // The loss of a guarded estimate, whose case has no data beside the segments, against
    // the specification's figure for LEN 578, GUARD 138 and an echo at 100 symbols.
    localparam real SPECIFIED_LOSS_DB = -29.9;

    task automatic test_guarded_estimates();
        real error_db;
        run_case("guard_echo", READY_ALWAYS);
        estimate_error(150, error_db);
        $display("FIGURE estimate_error_db_guard_echo %0.1f", error_db);

        run_case("guard_loss", READY_ALWAYS);
        estimate_error(100, error_db);
        $display("FIGURE estimate_error_db_guard_loss %0.1f", error_db);
        if (error_db > SPECIFIED_LOSS_DB + 0.15 || error_db < SPECIFIED_LOSS_DB - 0.15) begin
            fail($sformatf("guard_loss: the estimate is %0.2f dB off the channel, the specification gives %0.1f dB",
                           error_db, SPECIFIED_LOSS_DB));
        end
    endtask

    // decision miss rates, with the estimator enabled and disabled
    logic [3:0]  sent [MAX_SAMPLES + 256];
    logic [31:0] miss_figures [4];

    function automatic logic listed_in_pending(input string key);
        int file;
        string line;
        string first;
        logic listed;
        listed = 1'b0;
        file = $fopen("signoff/pending", "r");
        if (file == 0) begin
            return 1'b0;
        end
        while (!listed && $fgets(line, file) > 0) begin
            listed = $sscanf(line, "%s", first) == 1 && first == key;
        end
        $fclose(file);
        return listed;
    endfunction

    // A check whose miss signoff/pending lists under key is printed as a note. Once it is
    // met, its row must go, as for the rows that sign-off reads.
    task automatic expect_or_listed(input string key, input logic met, input string text);
        logic listed;
        listed = listed_in_pending(key);
        if (met && listed) begin
            fail($sformatf("%s is met, so its row must leave signoff/pending", key));
        end else if (!met && listed) begin
            $display("note: listed miss %s: %s", key, text);
        end else if (!met) begin
            fail(text);
        end
    endtask

    // Counts the decisions that miss the sent symbol from the block after the second
    // training block, or after the only one. From the block whose job ran first, the
    // output is delayed by D.
    task automatic count_misses(input logic estimated, output int misses, output int counted);
        int first;
        int seen;
        int position;
        int delay;
        int length;
        first = block_count;
        seen = 0;
        for (int block = 0; block + 1 < block_count; block++) begin
            if (block_words[block][31] && seen < 2) begin
                first = block + 1;
                seen++;
            end
        end
        misses = 0;
        counted = 0;
        position = 0;
        delay = 0;
        for (int block = 0; block < block_count; block++) begin
            length = int'(block_words[block][9:0]);
            if (estimated && block_words[block][30]) begin
                delay = int'(shadow[ADDR_DELAY[5:2]][7:0]);
            end
            for (int n = position; n < position + length && block >= first && n < MAX_SYMBOLS; n++) begin
                misses += int'(u_sink.received[n][14:12] != 3'(sent[n - delay + 256]));
                counted++;
            end
            position += length;
        end
    endtask

    // The case as written, then again with EST_ENABLE clear, each against the model's
    // symbols and its count of missed decisions. Enabled must miss less on a multipath
    // channel, unless the case is a listed miss.
    task automatic miss_rates(input string name);
        int misses [2];
        int counted [2];
        real rate [2];
        run_case_stream(name, 1'b1);
        $readmemh({"tests/cases/misses/", name, "/sent.hex"}, sent, 0, sample_count + 255);
        $readmemh({"tests/cases/misses/", name, "/figures.hex"}, miss_figures);
        count_misses(1'b1, misses[0], counted[0]);
        run_case_stream(name, 1'b0);
        count_misses(1'b0, misses[1], counted[1]);
        for (int variant = 0; variant < 2; variant++) begin
            rate[variant] = counted[variant] == 0 ? 0.0 : 100.0 * misses[variant] / counted[variant];
            if (misses[variant] != int'(miss_figures[variant]) || counted[variant] != int'(miss_figures[2])) begin
                fail($sformatf("%s: %0d of %0d decisions missed with the estimator %s, the model misses %0d of %0d",
                               name, misses[variant], counted[variant], variant == 0 ? "enabled" : "disabled",
                               miss_figures[variant], miss_figures[2]));
            end
        end
        $display("FIGURE miss_rate_enabled_%0s %0.1f", name, rate[0]);
        $display("FIGURE miss_rate_disabled_%0s %0.1f", name, rate[1]);
        if (miss_figures[3][0]) begin
            expect_or_listed({"miss-rate-", name}, misses[0] < misses[1],
                             $sformatf("%s: %0.1f%% of decisions missed with the estimator enabled, %0.1f%% disabled",
                                       name, rate[0], rate[1]));
        end
    endtask

    // One case from a clean reset, with its status but without its memories. Disabled,
    // the model's symbols are those of the case with EST_ENABLE clear, and no job starts
    // or counts.
    task automatic run_case_stream(input string name, input logic enabled);
        dsp_reset(0.0);
        load_case(name);
        write_case_registers();
        if (enabled) begin
            write_reference();
        end else begin
            u_sink.load({"tests/cases/misses/", name, "/disabled.hex"}, symbol_count);
            write_register(ADDR_CTRL, case_ctrl & ~32'h1);
            jobs_run = 0;
            jobs_skipped = 0;
        end
        stream_start(READY_ALWAYS, enabled ? case_spacing : 0, 1'b0);
        if (enabled) begin
            software_steps();
        end
        stream_finish();
        check_case_status();
    endtask

    task automatic test_misses();
        string names [17];
        names = '{"workload", "first_train", "straddle", "two_marks", "overlap", "odd_start", "sigma_floor",
                  "sigma_max", "single_bin", "pre_echo", "long_echo", "guard_echo", "largest_offset",
                  "unexpected_skip", "odd_offset", "reset_values", "software_window"};
        foreach (names[index]) begin
            miss_rates(names[index]);
        end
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
                run_case("odd_offset", READY_ALWAYS);
                test_largest_offset();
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
                test_guarded_estimates();
            end
            "jobs": begin
                test_jobs();
            end
            "misses": begin
                test_misses();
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
