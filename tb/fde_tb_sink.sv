// Symbol sink on m_axis: ready patterns, stream rules and comparison with the case
module fde_tb_sink
    import fde_tb_pkg::*;
(
    input  logic        clk,
    input  logic        tvalid,
    output logic        tready,
    input  logic [15:0] tdata,
    input  logic        tlast,
    input  logic        tuser
);

    localparam int ERROR_PRINT_LIMIT = 10;

    logic [17:0] expected [MAX_SYMBOLS];
    logic [17:0] received [MAX_SYMBOLS];
    int          last_taken_cycle [MAX_BLOCKS];
    int          first_offered_cycle [MAX_BLOCKS];

    ready_mode_t mode = READY_ALWAYS;
    int   count = 0;
    int   taken = 0;
    int   blocks = 0;
    int   cycle = 0;
    int   mismatches = 0;
    logic checking = 1'b0;
    logic comparing = 1'b0;
    logic matching = 1'b1;

    // ready pattern state
    int          credit = 0;
    int          wait_left = 0;
    int          wait_next = 0;
    int          sweep_high = 1;
    int          sweep_low = 1;
    int          sweep_left = 1;
    logic        sweep_in_high = 1'b1;
    logic [15:0] lfsr = 16'hACE1;

    // previous cycle, for the stream rules
    logic        held = 1'b0;
    logic [17:0] held_word = 18'd0;
    logic        block_open = 1'b0;

    initial begin
        tready = 1'b1;
    end

    task automatic load(input string path, input int symbols);
        count = symbols;
        if (count > MAX_SYMBOLS) begin
            fde_tb_pkg::fail($sformatf("m_axis: %s holds %0d symbols, more than the bench takes", path, count));
            count = MAX_SYMBOLS;
        end
        if (count > 0) begin
            $readmemh(path, expected, 0, count - 1);
        end
    endtask

    task automatic start(input ready_mode_t ready_mode);
        mode       = ready_mode;
        taken      = 0;
        blocks     = 0;
        mismatches = 0;
        block_open = 1'b0;
        comparing  = 1'b1;
        matching   = 1'b1;
    endtask

    task automatic wait_taken(input int symbols, input int limit_cycles, output logic timed_out);
        int idle;
        int last;
        idle = 0;
        last = taken;
        timed_out = 1'b0;
        while (taken < symbols) begin
            @(posedge clk);
            if (taken != last) begin
                last = taken;
                idle = 0;
            end else begin
                idle++;
                if (idle == limit_cycles) begin
                    fde_tb_pkg::fail($sformatf("m_axis: no symbol for %0d cycles, %0d of %0d taken", limit_cycles, taken, symbols));
                    timed_out = 1'b1;
                    return;
                end
            end
        end
    endtask

    // ready in share cycles of every period
    function automatic logic credit_ready(input int share, input int period);
        credit = credit + share;
        if (credit >= period) begin
            credit = credit - period;
            return 1'b1;
        end
        return 1'b0;
    endfunction

    always @(posedge clk) begin
        logic [17:0] word;
        cycle <= cycle + 1;
        word = {tuser, tlast, tdata};

        // stream rules
        if (checking) begin
            if ($isunknown(tvalid)) begin
                fde_tb_pkg::fail("m_axis: tvalid unknown");
            end else if (tvalid && $isunknown(word)) begin
                fde_tb_pkg::fail("m_axis: symbol unknown while tvalid");
            end
            if (held && !(tvalid === 1'b1 && word === held_word)) begin
                fde_tb_pkg::fail("m_axis: symbol changed or withdrawn before it was taken");
            end
        end
        held      = checking && tvalid === 1'b1 && !tready;
        held_word = word;

        // comparison
        if (comparing && tvalid === 1'b1 && !block_open) begin
            block_open = 1'b1;
            if (blocks < MAX_BLOCKS) begin
                first_offered_cycle[blocks] = cycle;
            end
        end
        if (comparing && tvalid === 1'b1 && tready) begin
            if (taken < MAX_SYMBOLS) begin
                received[taken] = word;
            end
            if (taken >= count) begin
                fde_tb_pkg::fail($sformatf("m_axis: symbol 0x%05h beyond the %0d of the case", word, count));
            end else if (matching && word !== expected[taken]) begin
                mismatches++;
                if (mismatches <= ERROR_PRINT_LIMIT) begin
                    fde_tb_pkg::fail($sformatf("m_axis: symbol %0d is 0x%05h, expected 0x%05h (tuser, tlast, tdata)",
                                   taken, word, expected[taken]));
                end else begin
                    fde_tb_pkg::errors++;
                end
            end
            if (tlast) begin
                if (blocks < MAX_BLOCKS) begin
                    last_taken_cycle[blocks] = cycle;
                end
                blocks++;
                block_open = 1'b0;
            end
            taken++;
        end

        // ready for the next cycle
        case (mode)
            READY_ALWAYS: begin
                tready <= 1'b1;
            end
            // the slowest sink allowed, 768 symbols in 1,500 cycles
            READY_THROTTLED: begin
                tready <= credit_ready(64, 125);
            end
            // slower than allowed, a block in 2,304 cycles
            READY_SLOW: begin
                tready <= credit_ready(1, 3);
            end
            READY_AFTER_VALID: begin
                if (tready || tvalid !== 1'b1) begin
                    tready    <= 1'b0;
                    wait_left = wait_next;
                end else if (wait_left == 0) begin
                    tready    <= 1'b1;
                    wait_next = (wait_next + 1) % 5;
                end else begin
                    wait_left--;
                end
            end
            READY_SWEEP: begin
                sweep_left--;
                if (sweep_left == 0) begin
                    if (!sweep_in_high) begin
                        sweep_high++;
                        if (sweep_high > 8) begin
                            sweep_high = 1;
                            sweep_low  = (sweep_low % 6) + 1;
                        end
                    end
                    sweep_in_high = !sweep_in_high;
                    sweep_left    = sweep_in_high ? sweep_high : sweep_low;
                end
                tready <= sweep_in_high;
            end
            default: begin
                lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                tready <= lfsr[0];
            end
        endcase
    end

endmodule
