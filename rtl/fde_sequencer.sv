// Block windows, pass order, training detection, estimation jobs and the accept limit
//
// After the initialization pass we wait for each window to complete, start both fills
// and meanwhile decide in a short pipeline whether the block is a training block and
// how many new samples the next block takes, and the passes then run one after another
// on start and done pulses. While the next window fills and the groups are free, a mark
// that this window will hold whole starts an estimation job (guarded fill, forward
// transforms, estimator) once its span is in the rings and enough of the window is
// still to come, and otherwise counts as skipped. The accept limit follows the oldest
// sample that a window still needs.
module fde_sequencer #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        est_enable,
    input  logic [9:0]  train_len,
    input  logic [23:0] train_period,
    input  logic [9:0]  train_offset,
    input  logic [7:0]  delay,
    input  logic [8:0]  guard,

    output logic        init_start,
    input  logic        ring_init_done,
    input  logic        est_init_done,
    output logic        init_busy,

    input  logic [23:0] sample_count,
    output logic [23:0] accept_limit,
    input  logic        mark_valid,
    input  logic [23:0] mark_pos,

    output logic        fill_start,
    output logic [9:0]  fill_window_start,
    output logic [9:0]  fill_span_first,
    output logic [9:0]  fill_span_last,
    input  logic        fill0_done,
    input  logic        fill1_done,
    input  logic [10:0] fill0_copied,
    input  logic [10:0] fill1_copied,

    output logic        lane0_start,
    output logic        lane0_inverse,
    input  logic        lane0_done,
    output logic        lane1_start,
    input  logic        lane1_done,

    output logic        est_start,
    output logic        est_init,
    output logic        est_first,
    output logic [9:0]  est_offset,
    input  logic        est_done,

    output logic        bin_start,
    input  logic        bin_done,

    output logic        dfe_start,
    output logic [9:0]  dfe_count,
    output logic        dfe_train,
    input  logic        dfe_done,

    input  logic        regs_mem_hold,

    output logic        event_block_done,
    output logic        event_train_done,
    output logic        event_init_done,
    output logic [15:0] block_count,
    output logic        job_busy,
    output logic [7:0]  skip_count
);

    localparam logic [9:0]  FULL_LENGTH  = 10'd768;
    localparam logic [9:0]  LEAST_LENGTH = 10'd736;

    // A job started with the next sample at window point 748 or lower ends before its
    // window completes at the symbol rate.
    localparam logic [10:0] JOB_LAST_START = 11'd748;

    // One lane cannot serve the estimation job within the block period.
    if (LANES != 2) begin : g_lanes_check
        $fatal(1, "fde_sequencer: LANES must be 2, got %0d", LANES);
    end

    typedef enum logic [3:0] {
        STATE_INIT_WAIT,
        STATE_INIT,
        STATE_WINDOW,
        STATE_FILL,
        STATE_FORWARD,
        STATE_JOB_FILL,
        STATE_JOB_FORWARD,
        STATE_JOB_EST_WAIT,
        STATE_JOB_EST,
        STATE_BIN_WAIT,
        STATE_BIN,
        STATE_INVERSE,
        STATE_DFE_WAIT,
        STATE_DFE
    } state_t;

    state_t      state;

    logic [23:0] pending_end;
    logic [9:0]  pending_length;
    logic [23:0] block_end;
    logic [9:0]  block_length;
    logic        block_train;
    logic        estimated;

    logic [23:0] window_progress;
    logic        window_complete;
    logic        filling;
    logic [10:0] copied_least;
    logic [10:0] span;

    logic        mark_pending;
    logic [23:0] mark_position;
    logic [23:0] mark_age;
    logic        mark_stale;
    logic        mark_clear;
    logic        mark_take;
    logic        expect_valid;
    logic [23:0] expect_position;

    logic [4:0]  decide;
    logic [23:0] mark_offset;
    logic        snapshot_pending;
    logic [9:0]  offset_low;
    logic        offset_negative;
    logic        offset_beyond;
    logic [10:0] room;
    logic [23:0] expect_candidate;
    logic        period_zero;
    logic [23:0] target_bias;
    logic        use_mark;
    logic        drop_mark;
    logic [23:0] distance;
    logic        distance_valid;
    logic        distance_positive;
    logic        ahead;
    logic [1:0]  distance_residue;
    logic [7:0]  distance_low;
    logic [9:0]  remainder;
    logic [9:0]  gap;
    logic [9:0]  shortening;

    logic        done_a;
    logic        done_b;
    logic        seen_a;
    logic        seen_b;
    logic        both_done;

    logic        job_due;
    logic [9:0]  job_offset;
    logic [10:0] job_progress;
    logic [10:0] job_span_last;
    logic [9:0]  job_span_first;
    logic        job_written;
    logic        job_room;
    logic        job_ready;
    logic        job_handled;
    logic [9:0]  job_first;
    logic [9:0]  job_last;
    logic [9:0]  job_est_offset;

    // window completion
    assign window_progress = sample_count - pending_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_complete <= 1'b0;
        end else begin
            window_complete <= !window_progress[23];
        end
    end

    // accept limit
    // The limit stays at zero until the initialization pass has ended, and it never
    // passes the next window's end, because the first points of the next window are
    // already copied at that time but still needed for that window.
    assign span = (copied_least < {1'b0, pending_length}) ? copied_least : {1'b0, pending_length};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copied_least <= 11'd0;
            accept_limit <= 24'd0;
        end else begin
            copied_least <= (fill0_copied < fill1_copied) ? fill0_copied : fill1_copied;
            if (state == STATE_INIT_WAIT || state == STATE_INIT) begin
                accept_limit <= 24'd0;
            end else if (filling) begin
                accept_limit <= block_end + {13'd0, span};
            end else begin
                accept_limit <= pending_end;
            end
        end
    end

    // pending mark
    assign mark_age   = mark_position - pending_end + 24'd1024;
    assign mark_stale = mark_age[23];
    assign mark_clear = decide[1] & (use_mark | drop_mark);
    assign mark_take  = mark_valid & (!mark_pending | mark_stale | mark_clear);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_pending  <= 1'b0;
            mark_position <= 24'd0;
        end else if (mark_take) begin
            mark_pending  <= 1'b1;
            mark_position <= mark_pos;
        end else if (mark_clear) begin
            mark_pending <= 1'b0;
        end
    end

    // estimation job of the window now filling
    // The mark is due when this window will hold it whole, and p = job_progress is the
    // window point of the next sample. Both are registered, so they are one cycle old
    // together.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_due      <= 1'b0;
            job_offset   <= 10'd0;
            job_progress <= 11'd0;
        end else begin
            job_due      <= mark_pending && !mark_age[23] && (mark_age[22:10] == 13'd0)
                            && ({1'b0, mark_age[9:0]} <= 11'd1024 - {1'b0, train_len});
            job_offset   <= mark_age[9:0];
            job_progress <= window_progress[10:0] + 11'd1024;
        end
    end

    assign job_span_last  = {1'b0, job_offset} + {1'b0, train_len} + {2'b00, guard} - 11'd1;
    assign job_span_first = (job_offset >= {2'b00, delay}) ? job_offset - {2'b00, delay} : 10'd0;
    assign job_written    = job_progress > job_span_last;
    assign job_room       = job_progress <= JOB_LAST_START;
    assign job_ready      = job_due && !job_handled && est_enable && job_written;

    // window end decision, stage 1
    // The five stages end before the accept limit can pass the window end, so no
    // sample at or past it, and no mark of one, arrives while they run.
    assign mark_offset = mark_position - block_end + 24'd1024;

    always_ff @(posedge clk) begin
        if (decide[0]) begin
            snapshot_pending <= mark_pending;
            offset_low       <= mark_offset[9:0];
            offset_negative  <= mark_offset[23];
            offset_beyond    <= (mark_offset[22:10] != 13'd0);
            room             <= 11'd1024 - {1'b0, train_len};
            expect_candidate <= mark_position + train_period;
            period_zero      <= (train_period == 24'd0);
            target_bias      <= 24'd1024 - {14'd0, train_offset} - block_end;
        end
    end

    // stage 2: training block and expectation
    assign use_mark  = snapshot_pending && !offset_negative && !offset_beyond && ({1'b0, offset_low} <= room);
    assign drop_mark = snapshot_pending && offset_negative;

    always_ff @(posedge clk) begin
        if (decide[1]) begin
            distance       <= (use_mark ? expect_candidate : expect_position) + target_bias;
            distance_valid <= use_mark ? !period_zero : expect_valid;
        end
    end

    // stage 3: distance to the target end modulo 768
    assign distance_positive = !distance[23] && (distance[22:0] != 23'd0);

    function automatic logic [1:0] residue_of_three(input logic [14:0] value);
        logic [15:0] digits;
        logic [4:0]  digit_sum;
        digits    = {1'b0, value};
        digit_sum = 5'd0;
        for (int digit = 0; digit < 8; digit++) begin
            digit_sum = digit_sum + {3'd0, digits[2 * digit +: 2]};
        end
        return 2'(digit_sum % 5'd3);
    endfunction

    always_ff @(posedge clk) begin
        if (decide[2]) begin
            ahead            <= distance_valid && distance_positive;
            distance_residue <= residue_of_three(distance[22:8]);
            distance_low     <= distance[7:0];
        end
    end

    // stage 4: next block length
    assign remainder  = {distance_residue, distance_low};
    assign gap        = (remainder == 10'd0) ? 10'd0 : FULL_LENGTH - remainder;
    assign shortening = !ahead ? 10'd0 : (gap < 10'd32) ? gap : 10'd32;

    // decision state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_train     <= 1'b0;
            expect_valid    <= 1'b0;
            expect_position <= 24'd0;
        end else begin
            if (decide[1]) begin
                block_train  <= use_mark;
                if (use_mark) begin
                    expect_valid    <= !period_zero;
                    expect_position <= expect_candidate;
                end
            end
            if (decide[2] && distance_valid && !distance_positive) begin
                expect_valid <= 1'b0;
            end
        end
    end

    // pass completion
    always_comb begin
        done_a = 1'b0;
        done_b = 1'b0;
        case (state)
            STATE_INIT: begin
                done_a = ring_init_done;
                done_b = est_init_done;
            end
            STATE_FILL: begin
                done_a = fill0_done;
                done_b = fill1_done;
            end
            STATE_JOB_FILL: begin
                done_a = fill0_done;
                done_b = fill1_done;
            end
            STATE_FORWARD, STATE_JOB_FORWARD: begin
                done_a = lane0_done;
                done_b = lane1_done;
            end
            default: begin
                done_a = 1'b0;
                done_b = 1'b0;
            end
        endcase
    end

    assign both_done = (seen_a | done_a) & (seen_b | done_b);

    // pass order
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= STATE_INIT_WAIT;
            seen_a           <= 1'b0;
            seen_b           <= 1'b0;
            decide           <= 5'd0;
            pending_end      <= 24'd768;
            pending_length   <= FULL_LENGTH;
            block_end        <= 24'd768;
            block_length     <= FULL_LENGTH;
            filling          <= 1'b0;
            estimated        <= 1'b0;
            job_handled      <= 1'b0;
            job_busy         <= 1'b0;
            job_first        <= 10'd0;
            job_last         <= 10'd0;
            job_est_offset   <= 10'd0;
            skip_count       <= 8'd0;
            init_start       <= 1'b0;
            init_busy        <= 1'b0;
            est_start        <= 1'b0;
            est_init         <= 1'b0;
            fill_start       <= 1'b0;
            lane0_start      <= 1'b0;
            lane0_inverse    <= 1'b0;
            lane1_start      <= 1'b0;
            bin_start        <= 1'b0;
            dfe_start        <= 1'b0;
            event_block_done <= 1'b0;
            event_train_done <= 1'b0;
            event_init_done  <= 1'b0;
            block_count      <= 16'd0;
        end else begin
            init_start       <= 1'b0;
            est_start        <= 1'b0;
            fill_start       <= 1'b0;
            lane0_start      <= 1'b0;
            lane1_start      <= 1'b0;
            bin_start        <= 1'b0;
            dfe_start        <= 1'b0;
            event_block_done <= 1'b0;
            event_train_done <= 1'b0;
            event_init_done  <= 1'b0;
            seen_a           <= seen_a | done_a;
            seen_b           <= seen_b | done_b;
            decide           <= {decide[3:0], 1'b0};

            // next window end from the decision
            if (decide[3]) begin
                pending_length <= FULL_LENGTH - shortening;
            end
            if (decide[4]) begin
                pending_end <= block_end + {14'd0, pending_length};
            end

            case (state)
                STATE_INIT_WAIT: begin
                    if (!regs_mem_hold) begin
                        init_start <= 1'b1;
                        est_start  <= 1'b1;
                        est_init   <= 1'b1;
                        init_busy  <= 1'b1;
                        state      <= STATE_INIT;
                    end
                end

                STATE_INIT: begin
                    if (both_done) begin
                        seen_a          <= 1'b0;
                        seen_b          <= 1'b0;
                        est_init        <= 1'b0;
                        init_busy       <= 1'b0;
                        event_init_done <= 1'b1;
                        state           <= STATE_WINDOW;
                    end
                end

                // The length of the next block is not known for a few cycles, so the
                // limit is held at the shortest block until then.
                // A due job still waiting when its window completes is skipped.
                STATE_WINDOW: begin
                    if (window_complete) begin
                        if (job_due && !job_handled && est_enable) begin
                            skip_count <= skip_count + 8'd1;
                        end
                        job_handled    <= 1'b0;
                        block_end      <= pending_end;
                        block_length   <= pending_length;
                        pending_length <= LEAST_LENGTH;
                        filling        <= 1'b1;
                        fill_start     <= 1'b1;
                        decide         <= 5'd1;
                        state          <= STATE_FILL;
                    end else if (job_ready) begin
                        job_handled <= 1'b1;
                        if (job_room) begin
                            job_busy       <= 1'b1;
                            job_first      <= job_span_first;
                            job_last       <= job_span_last[9:0];
                            job_est_offset <= job_offset;
                            fill_start     <= 1'b1;
                            state          <= STATE_JOB_FILL;
                        end else begin
                            skip_count <= skip_count + 8'd1;
                        end
                    end
                end

                STATE_FILL: begin
                    if (both_done && decide == 5'd0) begin
                        seen_a      <= 1'b0;
                        seen_b      <= 1'b0;
                        filling     <= 1'b0;
                        lane0_start <= 1'b1;
                        lane1_start <= 1'b1;
                        state       <= STATE_FORWARD;
                    end
                end

                STATE_FORWARD: begin
                    if (both_done) begin
                        seen_a <= 1'b0;
                        seen_b <= 1'b0;
                        state  <= STATE_BIN_WAIT;
                    end
                end

                // estimation job
                STATE_JOB_FILL: begin
                    if (both_done) begin
                        seen_a      <= 1'b0;
                        seen_b      <= 1'b0;
                        lane0_start <= 1'b1;
                        lane1_start <= 1'b1;
                        state       <= STATE_JOB_FORWARD;
                    end
                end

                STATE_JOB_FORWARD: begin
                    if (both_done) begin
                        seen_a <= 1'b0;
                        seen_b <= 1'b0;
                        state  <= STATE_JOB_EST_WAIT;
                    end
                end

                // The enable is sampled again here, so that software which cleared it
                // during the fill or the transforms is not overtaken by the estimator.
                STATE_JOB_EST_WAIT: begin
                    if (!regs_mem_hold) begin
                        if (est_enable) begin
                            est_start <= 1'b1;
                            state     <= STATE_JOB_EST;
                        end else begin
                            skip_count <= skip_count + 8'd1;
                            job_busy   <= 1'b0;
                            state      <= STATE_WINDOW;
                        end
                    end
                end

                STATE_JOB_EST: begin
                    if (est_done) begin
                        estimated        <= 1'b1;
                        event_train_done <= 1'b1;
                        job_busy         <= 1'b0;
                        state            <= STATE_WINDOW;
                    end
                end

                STATE_BIN_WAIT: begin
                    if (!regs_mem_hold) begin
                        bin_start <= 1'b1;
                        state     <= STATE_BIN;
                    end
                end

                STATE_BIN: begin
                    if (bin_done) begin
                        lane0_start   <= 1'b1;
                        lane0_inverse <= 1'b1;
                        state         <= STATE_INVERSE;
                    end
                end

                STATE_INVERSE: begin
                    if (lane0_done) begin
                        lane0_inverse <= 1'b0;
                        state         <= STATE_DFE_WAIT;
                    end
                end

                STATE_DFE_WAIT: begin
                    if (!regs_mem_hold) begin
                        dfe_start <= 1'b1;
                        state     <= STATE_DFE;
                    end
                end

                STATE_DFE: begin
                    if (dfe_done) begin
                        event_block_done <= 1'b1;
                        block_count      <= block_count + 16'd1;
                        state            <= STATE_WINDOW;
                    end
                end

                default: begin
                    state <= STATE_INIT_WAIT;
                end
            endcase
        end
    end

    // pass parameters, which the fills take with their start
    assign fill_window_start = (state == STATE_JOB_FILL) ? pending_end[9:0] : block_end[9:0];
    assign fill_span_first   = (state == STATE_JOB_FILL) ? job_first : 10'd0;
    assign fill_span_last    = (state == STATE_JOB_FILL) ? job_last : 10'd1023;
    assign est_first         = !estimated;
    assign est_offset        = job_est_offset;
    assign dfe_count         = block_length;
    assign dfe_train         = block_train;

endmodule
