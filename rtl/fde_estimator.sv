// Channel estimate, smoothing and MMSE weights
//
// The normal pass takes one bin a cycle: it reads Y of both branches from the groups and R
// from the reference, forms the raw estimate H, smooths it into E and divides to get the
// weights W. The estimate memories are read and written in alternate cycles, one word of
// two bins each time, so they keep up with one bin a cycle. With init set, the pass only
// fills the weight and estimate memories with their reset values.
module fde_estimator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         start,
    input  logic         init,
    input  logic         first,
    input  logic [9:0]   offset,
    input  logic [7:0]   delay,
    input  logic [31:0]  sigma2,
    input  logic [2:0]   smooth_shift,
    input  logic [3:0]   ref_shift,
    output logic         done,
    output logic         init_done,
    output logic         busy,
    output logic [3:0]   g0_rd_en,
    output logic [31:0]  g0_rd_addr,
    input  logic [127:0] g0_rd_data,
    output logic [3:0]   g1_rd_en,
    output logic [31:0]  g1_rd_addr,
    input  logic [127:0] g1_rd_data,
    output logic         ref_en,
    output logic [8:0]   ref_addr,
    input  logic [63:0]  ref_rdata,
    output logic         emem0_en,
    output logic         emem0_we,
    output logic [8:0]   emem0_addr,
    output logic [63:0]  emem0_wdata,
    input  logic [63:0]  emem0_rdata,
    output logic         emem1_en,
    output logic         emem1_we,
    output logic [8:0]   emem1_addr,
    output logic [63:0]  emem1_wdata,
    input  logic [63:0]  emem1_rdata,
    output logic         wmem0_en,
    output logic         wmem1_en,
    output logic [8:0]   wmem_addr,
    output logic [63:0]  wmem0_wdata,
    output logic [63:0]  wmem1_wdata
);

    // stage offsets from the read of each bin
    localparam int BINS = 1024;
    localparam int CAPTURE_DELAY = 3;
    localparam int TWIDDLE_DELAY = 5;
    localparam int EMEM_READ_DELAY = 4;
    localparam int ESTIMATE_DELAY = 9;
    localparam int EMEM_WRITE_DELAY = 11;
    localparam int DIVIDER_DELAY = 24;
    localparam int WMEM_WRITE_DELAY = 27;
    localparam int LAST_WRITE = WMEM_WRITE_DELAY + BINS - 2;
    localparam int INIT_WORDS = 512;

    // W0 = 8192 + 0j in both halves
    localparam logic [63:0] UNIT_WEIGHTS = 64'h0000_2000_0000_2000;

    localparam logic [31:0] SIGMA2_FLOOR = 32'd1 << 20;

    function automatic logic [1:0] bank_of(input logic [9:0] location);
        bank_of = location[1:0] + location[3:2] + location[5:4] + location[7:6] + location[9:8];
    endfunction

    function automatic logic [15:0] saturate(input logic signed [33:0] value);
        if (value > 34'sd32767) begin
            saturate = 16'h7fff;
        end else if (value < -34'sd32768) begin
            saturate = 16'h8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

    // The bias (1 << shift) >> 1 is zero for a shift of 0, which leaves the value unrounded.
    function automatic logic [15:0] round_reference(input logic signed [32:0] value, input logic [3:0] shift);
        logic signed [33:0] bias;
        logic signed [33:0] sum;
        bias = (34'sd1 <<< shift) >>> 1;
        sum = value + bias;
        round_reference = saturate(sum >>> shift);
    endfunction

    function automatic logic [15:0] smooth(input logic [15:0] raw, input logic [15:0] old, input logic [2:0] shift);
        logic signed [17:0] difference;
        logic signed [17:0] bias;
        logic signed [17:0] step;
        logic signed [18:0] sum;
        difference = $signed(raw) - $signed(old);
        bias = (18'sd1 <<< shift) >>> 1;
        step = (difference + bias) >>> shift;
        sum = $signed(old) + step;
        smooth = saturate(sum);
    endfunction

    function automatic logic [31:0] power(input logic [31:0] value);
        logic signed [32:0] sum;
        sum = $signed(value[15:0]) * $signed(value[15:0]) + $signed(value[31:16]) * $signed(value[31:16]);
        power = sum[31:0];
    endfunction

    // pass control
    logic        initializing;
    logic        first_q;
    logic [9:0]  phase_step;
    logic [3:0]  ref_shift_q;
    logic [2:0]  smooth_shift_q;
    logic [31:0] noise_floor;
    logic [10:0] cycle;
    logic [9:0]  phase;
    logic        idle_start;

    assign idle_start = start && !busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy           <= 1'b0;
            done           <= 1'b0;
            init_done      <= 1'b0;
            cycle          <= '0;
            initializing   <= 1'b0;
            first_q        <= 1'b0;
            phase_step     <= '0;
            ref_shift_q    <= '0;
            smooth_shift_q <= '0;
            noise_floor    <= '0;
            phase          <= '0;
        end else begin
            busy      <= idle_start || (busy && !done && !init_done);
            done      <= busy && !initializing && cycle == LAST_WRITE;
            init_done <= busy && initializing && cycle == INIT_WORDS - 1;
            // Settings are sampled at start, so a register write during a pass takes effect in the next one.
            if (idle_start) begin
                cycle          <= '0;
                initializing   <= init;
                first_q        <= first;
                phase_step     <= offset + {2'b00, delay};
                ref_shift_q    <= ref_shift;
                smooth_shift_q <= smooth_shift;
                noise_floor    <= sigma2 < SIGMA2_FLOOR ? SIGMA2_FLOOR : sigma2;
                phase          <= '0;
            end else if (busy) begin
                cycle <= cycle + 11'd1;
                if (cycle >= TWIDDLE_DELAY) begin
                    phase <= phase + phase_step;
                end
            end
        end
    end

    // requests of the normal pass
    logic       pass_active;
    logic       group_read;
    logic [3:0] group_enables;
    logic       ref_read;
    logic       emem_read;
    logic       emem_write;
    logic       wmem_write;
    logic       init_write;
    logic [8:0] emem_read_addr;
    logic [8:0] emem_write_addr;
    logic [8:0] wmem_write_addr;

    // Reads of the estimate memories fall in even cycles and writes in odd ones, so their single
    // port is never asked for both. The word counts wrap at 512, which keeps them right past cycle 1023.
    assign pass_active = busy && !initializing;
    assign group_read = pass_active && cycle < BINS;
    assign group_enables = group_read ? 4'b0001 << bank_of(cycle[9:0]) : 4'd0;
    assign ref_read = group_read && !cycle[0];
    assign emem_read = pass_active && !cycle[0] && cycle >= EMEM_READ_DELAY && cycle <= EMEM_READ_DELAY + BINS - 2;
    assign emem_write = pass_active && cycle[0] && cycle >= EMEM_WRITE_DELAY && cycle <= EMEM_WRITE_DELAY + BINS - 2;
    assign wmem_write = pass_active && cycle[0] && cycle >= WMEM_WRITE_DELAY && cycle <= LAST_WRITE;
    assign init_write = busy && initializing && cycle < INIT_WORDS;
    assign emem_read_addr = cycle[9:1] - EMEM_READ_DELAY / 2;
    assign emem_write_addr = cycle[9:1] - EMEM_WRITE_DELAY / 2;
    assign wmem_write_addr = cycle[9:1] - WMEM_WRITE_DELAY / 2;

    assign g0_rd_en = group_enables;
    assign g1_rd_en = group_enables;
    assign g0_rd_addr = group_read ? {4{cycle[9:2]}} : 32'd0;
    assign g1_rd_addr = group_read ? {4{cycle[9:2]}} : 32'd0;

    assign ref_en = ref_read;
    assign ref_addr = ref_read ? cycle[9:1] : 9'd0;

    // shared memory controls
    logic       emem_en;
    logic       emem_we;
    logic [8:0] emem_addr;
    logic       wmem_en;

    assign emem_en = emem_read || emem_write || init_write;
    assign emem_we = emem_write || init_write;
    assign wmem_en = wmem_write || init_write;

    always_comb begin
        if (init_write) begin
            emem_addr = cycle[8:0];
            wmem_addr = cycle[8:0];
        end else begin
            emem_addr = (emem_read ? emem_read_addr : 9'd0) | (emem_write ? emem_write_addr : 9'd0);
            wmem_addr = wmem_write ? wmem_write_addr : 9'd0;
        end
    end

    assign emem0_en = emem_en;
    assign emem1_en = emem_en;
    assign emem0_we = emem_we;
    assign emem1_we = emem_we;
    assign emem0_addr = emem_addr;
    assign emem1_addr = emem_addr;
    assign wmem0_en = wmem_en;
    assign wmem1_en = wmem_en;

    // datapath clock
    logic datapath_clk;

    fde_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (test_enable),
        .gclk        (datapath_clk)
    );

    // capture of Y, R and old E
    // The reference and old estimate words hold two bins and arrive in odd cycles. Their upper
    // halves wait one cycle for the odd bin.
    logic [9:0]  capture_cycle;
    logic [1:0]  capture_bank;
    logic [31:0] y_q [2];
    logic [31:0] reference_q;
    logic [31:0] reference_odd;
    logic [31:0] old_q [2];
    logic [31:0] old_odd [2];

    assign capture_cycle = cycle[9:0] - CAPTURE_DELAY;
    assign capture_bank = bank_of(capture_cycle);

    always_ff @(posedge datapath_clk) begin
        y_q[0] <= g0_rd_data[32 * capture_bank +: 32];
        y_q[1] <= g1_rd_data[32 * capture_bank +: 32];
        if (cycle[0]) begin
            reference_q   <= ref_rdata[31:0];
            reference_odd <= ref_rdata[63:32];
            old_q[0]      <= emem0_rdata[31:0];
            old_odd[0]    <= emem0_rdata[63:32];
            old_q[1]      <= emem1_rdata[31:0];
            old_odd[1]    <= emem1_rdata[63:32];
        end else begin
            reference_q <= reference_odd;
            old_q       <= old_odd;
        end
    end

    // Y * R
    logic signed [32:0] yr_re [2];
    logic signed [32:0] yr_im [2];

    always_ff @(posedge datapath_clk) begin
        for (int b = 0; b < 2; b++) begin
            yr_re[b] <= $signed(y_q[b][15:0]) * $signed(reference_q[15:0]) - $signed(y_q[b][31:16]) * $signed(reference_q[31:16]);
            yr_im[b] <= $signed(y_q[b][15:0]) * $signed(reference_q[31:16]) + $signed(y_q[b][31:16]) * $signed(reference_q[15:0]);
        end
    end

    // P = sat16(rnd(Y * R, RS))
    logic [31:0] p_q [2];

    always_ff @(posedge datapath_clk) begin
        for (int b = 0; b < 2; b++) begin
            p_q[b] <= {round_reference(yr_im[b], ref_shift_q), round_reference(yr_re[b], ref_shift_q)};
        end
    end

    // P * conj(tw(phi))
    logic signed [15:0] tw_re;
    logic signed [15:0] tw_im;
    logic signed [31:0] rotated_re [2];
    logic signed [31:0] rotated_im [2];

    fde_twiddle_rom u_twiddle (
        .clk   (datapath_clk),
        .index (phase),
        .wr    (tw_re),
        .wi    (tw_im)
    );

    always_ff @(posedge datapath_clk) begin
        for (int b = 0; b < 2; b++) begin
            rotated_re[b] <= $signed(p_q[b][15:0]) * tw_re + $signed(p_q[b][31:16]) * tw_im;
            rotated_im[b] <= $signed(p_q[b][31:16]) * tw_re - $signed(p_q[b][15:0]) * tw_im;
        end
    end

    // H = sat16(rnd(P * conj(tw), 14))
    logic [31:0] h_q [2];

    always_ff @(posedge datapath_clk) begin
        for (int b = 0; b < 2; b++) begin
            h_q[b][15:0] <= saturate((rotated_re[b] + 32'sd8192) >>> 14);
            h_q[b][31:16] <= saturate((rotated_im[b] + 32'sd8192) >>> 14);
        end
    end

    // smoothed estimate E
    logic [31:0] e_q [2];

    always_ff @(posedge datapath_clk) begin
        for (int b = 0; b < 2; b++) begin
            if (first_q) begin
                e_q[b] <= h_q[b];
            end else begin
                e_q[b][15:0] <= smooth(h_q[b][15:0], old_q[b][15:0], smooth_shift_q);
                e_q[b][31:16] <= smooth(h_q[b][31:16], old_q[b][31:16], smooth_shift_q);
            end
        end
    end

    // den = |E0|^2 + |E1|^2 + max(sigma2, 2^20)
    logic [31:0] power_q [2];
    logic [32:0] denominator_q;

    always_ff @(posedge datapath_clk) begin
        for (int b = 0; b < 2; b++) begin
            power_q[b] <= power(e_q[b]);
        end
        denominator_q <= power_q[0] + power_q[1] + noise_floor;
    end

    // r = floor(2^46 / den)
    logic [26:0] reciprocal;

    fde_estimator_divider u_divider (
        .clk         (datapath_clk),
        .denominator (denominator_q),
        .quotient    (reciprocal)
    );

    // E waits for its reciprocal
    localparam int CARRY_STAGES = DIVIDER_DELAY - ESTIMATE_DELAY;

    logic [31:0] e_carry [CARRY_STAGES][2];

    always_ff @(posedge datapath_clk) begin
        e_carry[0] <= e_q;
        for (int i = 1; i < CARRY_STAGES; i++) begin
            e_carry[i] <= e_carry[i - 1];
        end
    end

    // conj(E) * r
    logic signed [42:0] er_re [2];
    logic signed [42:0] er_im [2];

    always_ff @(posedge datapath_clk) begin
        for (int b = 0; b < 2; b++) begin
            er_re[b] <= $signed(e_carry[CARRY_STAGES - 1][b][15:0]) * $signed({1'b0, reciprocal});
            er_im[b] <= $signed(e_carry[CARRY_STAGES - 1][b][31:16]) * $signed({1'b0, reciprocal});
        end
    end

    // W = sat16(rnd(conj(E) * r, 20))
    logic [31:0] w_q [2];
    logic [31:0] w_previous [2];

    always_ff @(posedge datapath_clk) begin
        for (int b = 0; b < 2; b++) begin
            w_q[b][15:0] <= saturate((er_re[b] + 43'sd524288) >>> 20);
            w_q[b][31:16] <= saturate((43'sd524288 - er_im[b]) >>> 20);
        end
        w_previous <= w_q;
    end

    // word writes, even bin in the lower half
    always_comb begin
        if (emem_write) begin
            emem0_wdata = {e_carry[0][0], e_carry[1][0]};
            emem1_wdata = {e_carry[0][1], e_carry[1][1]};
        end else begin
            emem0_wdata = 64'd0;
            emem1_wdata = 64'd0;
        end
        if (wmem_write) begin
            wmem0_wdata = {w_q[0], w_previous[0]};
            wmem1_wdata = {w_q[1], w_previous[1]};
        end else if (init_write) begin
            wmem0_wdata = UNIT_WEIGHTS;
            wmem1_wdata = 64'd0;
        end else begin
            wmem0_wdata = 64'd0;
            wmem1_wdata = 64'd0;
        end
    end

endmodule
