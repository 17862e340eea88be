// Decision feedback canceller with 64 sign-LMS taps in transposed form
//
// We read the block's output points from group 0 in time order, cancel the postcursor
// echoes and slice each symbol to the eight levels. While one symbol is decided, the
// next symbol's eight candidates are formed and sliced, one for each possible decision,
// so that the new decision only has to pick among them and the loop closes in one cycle.
// The whole pipeline, bank reads included, advances whenever the output register is
// empty or taken, and a skid buffer holds the reads that were already in flight.
module fde_canceller (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         start,
    input  logic [9:0]   count,
    input  logic         train,
    input  logic [3:0]   level_shift,
    input  logic [7:0]   step,
    input  logic         adapt,
    output logic         done,
    output logic         busy,

    output logic [3:0]   rd_en,
    output logic [31:0]  rd_addr,
    input  logic [127:0] rd_data,

    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic [15:0]  m_axis_tdata,
    output logic         m_axis_tlast,
    output logic         m_axis_tuser,

    input  logic         tap_en,
    input  logic         tap_we,
    input  logic [5:0]   tap_index,
    input  logic [15:0]  tap_wdata,
    output logic [15:0]  tap_rdata
);

    logic        advance;
    logic        decide;

    assign advance = ~m_axis_tvalid | m_axis_tready;

    // bank reads
    logic        reading;
    logic        first_pending;
    logic [9:0]  point;
    logic [7:0]  word;
    logic [1:0]  bank;
    logic        issue;
    logic        last_point;
    logic [2:0]  request_flags;

    assign issue      = advance & reading;
    assign last_point = (point == 10'd1023);
    assign word       = {point[1:0], point[3:2], point[5:4], point[7:6]};
    assign bank       = point[1:0] + point[3:2] + point[5:4] + point[7:6] + point[9:8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading       <= 1'b0;
            first_pending <= 1'b0;
            point         <= 10'd0;
        end else if (start) begin
            reading       <= 1'b1;
            first_pending <= 1'b1;
            point         <= 10'd0 - count;
        end else if (issue) begin
            reading       <= ~last_point;
            first_pending <= 1'b0;
            point         <= point + 10'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en         <= 4'd0;
            rd_addr       <= 32'd0;
            request_flags <= 3'd0;
            done          <= 1'b0;
        end else begin
            rd_en         <= issue ? (4'd1 << bank) : 4'd0;
            rd_addr       <= issue ? ({24'd0, word} << {bank, 3'd0}) : 32'd0;
            request_flags <= issue ? {train, last_point, first_pending} : 3'd0;
            done          <= issue & last_point;
        end
    end

    // reads in flight, three cycles to the bank read data
    logic [3:0]  flight_bank [3];
    logic [2:0]  flight_flags [3];
    logic        arrival_valid;
    logic [15:0] arrival_x;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                flight_bank[i]  <= 4'd0;
                flight_flags[i] <= 3'd0;
            end
        end else begin
            flight_bank[0]  <= rd_en;
            flight_flags[0] <= request_flags;
            for (int i = 1; i < 3; i++) begin
                flight_bank[i]  <= flight_bank[i-1];
                flight_flags[i] <= flight_flags[i-1];
            end
        end
    end

    assign arrival_valid = |flight_bank[2];

    always_comb begin
        arrival_x = 16'd0;
        for (int b = 0; b < 4; b++) begin
            arrival_x = arrival_x | (flight_bank[2][b] ? rd_data[32*b +: 16] : 16'd0);
        end
    end

    // skid buffer
    logic        input_valid;
    logic [18:0] input_data;
    logic [15:0] input_x;
    logic [2:0]  input_flags;
    logic        skid_empty;

    fde_canceller_skid u_skid (
        .clk           (clk),
        .rst_n         (rst_n),
        .arrival_valid (arrival_valid),
        .arrival_data  ({flight_flags[2], arrival_x}),
        .advance       (advance),
        .head_valid    (input_valid),
        .head_data     (input_data),
        .empty         (skid_empty)
    );

    assign input_x     = input_data[15:0];
    assign input_flags = input_data[18:16];

    // Settings are registered here to keep the wires from the register file off the
    // candidate paths. A change therefore takes effect one cycle later.
    logic [2:0] level;
    logic [7:0] step_size;
    logic       adapt_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level        <= 3'd0;
            step_size    <= 8'd0;
            adapt_enable <= 1'b0;
        end else begin
            step_size    <= step;
            adapt_enable <= adapt;
            if (level_shift < 4'd4) begin
                level <= 3'd0;
            end else if (level_shift > 4'd9) begin
                level <= 3'd5;
            end else begin
                level <= 3'(level_shift - 4'd4);
            end
        end
    end

    // partial sums, taps and decision history
    logic [24:0] sums [1:65];
    logic [15:0] taps [1:64];
    logic        history_valid [0:64];
    logic        history_positive [0:64];
    logic        sum_clk;
    logic        tap_clk;
    logic        tap_write;
    logic        update;

    // decision stage
    logic        decision_valid;
    logic [2:0]  decision_flags;
    logic [2:0]  candidate_decision [8];
    logic [11:0] candidate_soft_base [8];

    // The one-bit flags are packed vectors, so that bit j is candidate j in every reading
    // of the RTL. As unpacked arrays of single bits they were read as vectors numbered
    // from the other end, and the register comparison paired candidate j with 7 - j.
    logic [7:0]  candidate_error_positive;
    logic [7:0]  candidate_error_negative;
    logic [7:0]  candidate_soft_round;

    logic [2:0]  last_decision;
    logic [2:0]  selected_decision;
    logic        selected_error_positive;
    logic        selected_error_negative;
    logic [11:0] selected_soft;

    // candidate stage
    logic [26:0] scaled_x;
    logic [24:0] base;
    logic [24:0] feedback_tap;
    logic [24:0] tap_times [4];
    logic [26:0] window [8];
    logic [2:0]  slice_decision [8];
    logic        slice_error_positive [8];
    logic        slice_error_negative [8];
    logic [11:0] slice_soft_base [8];
    logic        slice_soft_round [8];

    // x * 2^(14-A) + 2^(13-A) - 1
    always_comb begin
        case (level)
            3'd0:    scaled_x = {{1{input_x[15]}}, input_x, 10'b0111111111};
            3'd1:    scaled_x = {{2{input_x[15]}}, input_x, 9'b011111111};
            3'd2:    scaled_x = {{3{input_x[15]}}, input_x, 8'b01111111};
            3'd3:    scaled_x = {{4{input_x[15]}}, input_x, 7'b0111111};
            3'd4:    scaled_x = {{5{input_x[15]}}, input_x, 6'b011111};
            default: scaled_x = {{6{input_x[15]}}, input_x, 5'b01111};
        endcase
    end

    // With a symbol being decided in this cycle, T_1 is not yet written, so the
    // candidates take T_2 + b_1 * s for each s. Otherwise T_1 is already final.
    assign base         = decision_valid ? sums[2] : sums[1];
    assign feedback_tap = decision_valid ? {{9{taps[1][15]}}, taps[1]} : 25'd0;

    assign tap_times[0] = feedback_tap;
    assign tap_times[1] = feedback_tap + (feedback_tap << 1);
    assign tap_times[2] = feedback_tap + (feedback_tap << 2);
    assign tap_times[3] = (feedback_tap << 3) - feedback_tap;

    // candidate j assumes the previous decision j, s = 2j - 7
    for (genvar j = 0; j < 8; j++) begin : g_candidate
        if (j < 4) begin : g_negative
            assign window[j] = scaled_x - {{2{base[24]}}, base} + {{2{tap_times[3-j][24]}}, tap_times[3-j]};
        end else begin : g_positive
            assign window[j] = scaled_x - {{2{base[24]}}, base} - {{2{tap_times[j-4][24]}}, tap_times[j-4]};
        end

        fde_canceller_slicer u_slicer (
            .window         (window[j]),
            .level          (level),
            .decision       (slice_decision[j]),
            .error_positive (slice_error_positive[j]),
            .error_negative (slice_error_negative[j]),
            .soft_base      (slice_soft_base[j]),
            .soft_round     (slice_soft_round[j])
        );
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
            decision_flags <= 3'd0;
            for (int j = 0; j < 8; j++) begin
                candidate_decision[j]       <= 3'd0;
                candidate_error_positive[j] <= 1'b0;
                candidate_error_negative[j] <= 1'b0;
                candidate_soft_base[j]      <= 12'd0;
                candidate_soft_round[j]     <= 1'b0;
            end
        end else if (advance) begin
            decision_valid <= input_valid;
            if (input_valid) begin
                decision_flags <= input_flags;
                for (int j = 0; j < 8; j++) begin
                    candidate_decision[j]       <= slice_decision[j];
                    candidate_error_positive[j] <= slice_error_positive[j];
                    candidate_error_negative[j] <= slice_error_negative[j];
                    candidate_soft_base[j]      <= slice_soft_base[j];
                    candidate_soft_round[j]     <= slice_soft_round[j];
                end
            end
        end
    end

    // the loop: select with the previous decision
    assign selected_decision       = candidate_decision[last_decision];
    assign selected_error_positive = candidate_error_positive[last_decision];
    assign selected_error_negative = candidate_error_negative[last_decision];
    assign selected_soft           = candidate_soft_base[last_decision] + {11'd0, candidate_soft_round[last_decision]};

    assign decide = advance & decision_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_decision <= 3'd0;
            m_axis_tvalid <= 1'b0;
            m_axis_tdata  <= 16'd0;
            m_axis_tlast  <= 1'b0;
            m_axis_tuser  <= 1'b0;
        end else if (advance) begin
            m_axis_tvalid <= decision_valid;
            if (decision_valid) begin
                last_decision <= selected_decision;
                m_axis_tdata  <= {decision_flags[2], selected_decision, selected_soft};
                m_axis_tlast  <= decision_flags[1];
                m_axis_tuser  <= decision_flags[0];
            end
        end
    end

    // clock gates for the state
    assign tap_write = tap_en & tap_we;
    assign update    = decide & adapt_enable;

    fde_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (decide),
        .test_enable (test_enable),
        .gclk        (sum_clk)
    );

    fde_clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (update | tap_write),
        .test_enable (test_enable),
        .gclk        (tap_clk)
    );

    // taps
    assign sums[65]            = 25'd0;
    assign history_valid[0]    = 1'b1;
    assign history_positive[0] = selected_decision[2];

    // T_1 is read only in a cycle without a decision, where the feedback term is zero.
    // The window then subtracts it from x * 2^(14-A) + 2^(13-A) - 1, whose low four bits
    // are ones at every level, so bit 0 of T_1 changes only bit 0 of the window, which no
    // slicer reads. We keep no register for it.
    assign sums[1][0] = 1'b0;

    for (genvar i = 1; i <= 64; i++) begin : g_tap
        localparam int LOWEST = (i == 1) ? 1 : 0;

        fde_canceller_tap #(
            .LOWEST_BIT (LOWEST)
        ) u_tap (
            .sum_clk             (sum_clk),
            .tap_clk             (tap_clk),
            .rst_n               (rst_n),
            .decision            (selected_decision),
            .sum_in              (sums[i+1]),
            .sum                 (sums[i][24:LOWEST]),
            .history_valid_in    (history_valid[i-1]),
            .history_positive_in (history_positive[i-1]),
            .history_valid       (history_valid[i]),
            .history_positive    (history_positive[i]),
            .update              (update),
            .error_positive      (selected_error_positive),
            .error_negative      (selected_error_negative),
            .step                (step_size),
            .write               (tap_write & (tap_index == 6'(i - 1))),
            .write_data          (tap_wdata),
            .tap                 (taps[i])
        );
    end

    // tap read port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_rdata <= 16'd0;
        end else if (tap_en & ~tap_we) begin
            tap_rdata <= taps[7'(tap_index) + 7'd1];
        end
    end

    // busy until the last symbol of the newest block is taken
    logic pipeline_holds_more;

    assign pipeline_holds_more = reading | (|rd_en) | (|flight_bank[0]) | (|flight_bank[1]) | (|flight_bank[2]) | ~skid_empty | decision_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (m_axis_tvalid & m_axis_tready & m_axis_tlast & ~pipeline_holds_more) begin
            busy <= 1'b0;
        end
    end

endmodule
