// Registers and memory windows in the clk_dsp domain
//
// A register access is answered in the cycle after its request. A window access first
// raises mem_hold, so that the sequencer starts no further pass, lets two cycles pass for
// a pass that was starting to show its busy flag, then waits until no unit uses that
// memory and presents a one-cycle request. Bin k is half k[0] of word k >> 1, and the
// answer follows a write at once, a tap read one cycle and a memory read four cycles
// later. A write that clears CTRL.EST_ENABLE takes effect at once but is answered only
// when no estimator pass is running. TRAIN and DELAY are bounded against each other,
// each write against the other register as it stands.
module fde_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req,
    input  logic [15:0] addr,
    input  logic        write,
    input  logic [31:0] wdata,
    output logic        ack,
    output logic [31:0] rdata,
    output logic        irq,

    output logic        cfg_est_enable,
    output logic        cfg_dfe_adapt,
    output logic [9:0]  cfg_train_len,
    output logic [23:0] cfg_train_period,
    output logic [9:0]  cfg_train_offset,
    output logic [7:0]  cfg_delay,
    output logic [8:0]  cfg_guard,
    output logic [31:0] cfg_sigma2,
    output logic [2:0]  cfg_smooth_shift,
    output logic [3:0]  cfg_ref_shift,
    output logic [3:0]  cfg_level_shift,
    output logic [7:0]  cfg_step,

    input  logic        init_busy,
    input  logic        est_busy,
    input  logic        bin_busy,
    input  logic        dfe_busy,
    output logic        mem_hold,
    input  logic        event_block_done,
    input  logic        event_train_done,
    input  logic        event_init_done,
    input  logic [15:0] block_count,
    input  logic        job_busy,
    input  logic [7:0]  skip_count,

    output logic        ref_en,
    output logic        ref_we,
    output logic [8:0]  ref_addr,
    output logic [63:0] ref_wdata,
    output logic [1:0]  ref_wmask,
    input  logic [63:0] ref_rdata,
    output logic        ref_read_select,

    output logic        emem0_en,
    output logic        emem1_en,
    output logic        emem_we,
    output logic [8:0]  emem_addr,
    output logic [63:0] emem_wdata,
    output logic [1:0]  emem_wmask,
    input  logic [63:0] emem0_rdata,
    output logic        emem0_read_select,
    input  logic [63:0] emem1_rdata,
    output logic        emem1_read_select,

    output logic        wmem0_en,
    output logic        wmem1_en,
    output logic        wmem_we,
    output logic [8:0]  wmem_addr,
    output logic [63:0] wmem_wdata,
    output logic [1:0]  wmem_wmask,
    input  logic [63:0] wmem0_rdata,
    output logic        wmem0_read_select,
    input  logic [63:0] wmem1_rdata,
    output logic        wmem1_read_select,

    output logic        tap_en,
    output logic        tap_we,
    output logic [5:0]  tap_index,
    output logic [15:0] tap_wdata,
    input  logic [15:0] tap_rdata
);

    localparam logic [31:0] IDENTIFICATION = 32'h4644_4531;

    localparam logic [3:0] ID           = 4'd0;
    localparam logic [3:0] CTRL         = 4'd1;
    localparam logic [3:0] STATUS       = 4'd2;
    localparam logic [3:0] TRAIN        = 4'd3;
    localparam logic [3:0] TRAIN_PERIOD = 4'd4;
    localparam logic [3:0] DELAY        = 4'd5;
    localparam logic [3:0] SIGMA2       = 4'd6;
    localparam logic [3:0] EST          = 4'd7;
    localparam logic [3:0] LEVEL        = 4'd8;
    localparam logic [3:0] IRQ_STATUS   = 4'd9;
    localparam logic [3:0] IRQ_ENABLE   = 4'd10;

    // address decode
    logic       register_space;
    logic [3:0] register_index;
    logic [5:0] window;
    logic       window_access;
    logic       estimator_off;

    assign register_space = (addr[15:6] == 10'd0);
    assign register_index = addr[5:2];

    assign window[0] = (addr[15:12] == 4'h1);
    assign window[1] = (addr[15:12] == 4'h2);
    assign window[2] = (addr[15:12] == 4'h3);
    assign window[3] = (addr[15:12] == 4'h4);
    assign window[4] = (addr[15:12] == 4'h5);
    assign window[5] = (addr[15:8] == 8'h60);

    assign window_access = |window;
    assign estimator_off = register_space && (register_index == CTRL) && write && !wdata[0];

    // register writes
    logic        write_strobe;
    logic [9:0]  train_len_clamped;
    logic [9:0]  train_offset_clamped;
    logic [7:0]  delay_clamped;
    logic [8:0]  guard_clamped;
    logic [10:0] length_high;
    logic [10:0] offset_high;
    logic [10:0] guard_room;
    logic [8:0]  guard_high;
    logic [3:0]  level_shift_clamped;
    logic [2:0] irq_status;
    logic [2:0] irq_enable;
    logic [2:0] irq_clear;

    assign write_strobe = req && write && register_space;

    // training bounds
    // 64 <= LEN <= 578, D <= OFFSET, OFFSET + LEN + GUARD <= 748 and GUARD <= 256 - D.
    // The stored values meet them, so every range below is non-empty.
    assign length_high = 11'd748 - {3'd0, cfg_delay} - {2'd0, cfg_guard};

    always_comb begin
        train_len_clamped = wdata[9:0];
        if (wdata[9:0] < 10'd64) begin
            train_len_clamped = 10'd64;
        end else if (wdata[9:0] > 10'd578) begin
            train_len_clamped = 10'd578;
        end
        if ({1'b0, train_len_clamped} > length_high) begin
            train_len_clamped = length_high[9:0];
        end
    end

    assign offset_high = 11'd748 - {1'b0, train_len_clamped} - {2'd0, cfg_guard};

    always_comb begin
        train_offset_clamped = wdata[25:16];
        if (wdata[25:16] < {2'd0, cfg_delay}) begin
            train_offset_clamped = {2'd0, cfg_delay};
        end else if ({1'b0, wdata[25:16]} > offset_high) begin
            train_offset_clamped = offset_high[9:0];
        end
    end

    assign delay_clamped = ({2'd0, wdata[7:0]} > cfg_train_offset) ? cfg_train_offset[7:0] : wdata[7:0];
    assign guard_room    = 11'd748 - {1'b0, cfg_train_offset} - {1'b0, cfg_train_len};
    assign guard_high    = (guard_room < 11'd256 - {3'd0, delay_clamped}) ? guard_room[8:0]
                                                                          : 9'd256 - {1'b0, delay_clamped};
    assign guard_clamped = (wdata[24:16] > guard_high) ? guard_high : wdata[24:16];

    always_comb begin
        level_shift_clamped = wdata[3:0];
        if (wdata[3:0] < 4'd4) begin
            level_shift_clamped = 4'd4;
        end else if (wdata[3:0] > 4'd9) begin
            level_shift_clamped = 4'd9;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_est_enable   <= 1'b0;
            cfg_dfe_adapt    <= 1'b0;
            cfg_train_len    <= 10'd578;
            cfg_train_offset <= 10'd64;
            cfg_train_period <= 24'd0;
            cfg_delay        <= 8'd32;
            cfg_guard        <= 9'd64;
            cfg_sigma2       <= 32'h0010_0000;
            cfg_smooth_shift <= 3'd4;
            cfg_ref_shift    <= 4'd13;
            cfg_level_shift  <= 4'd6;
            cfg_step         <= 8'd4;
            irq_enable       <= 3'd0;
        end else if (write_strobe) begin
            case (register_index)
                CTRL: begin
                    cfg_est_enable <= wdata[0];
                    cfg_dfe_adapt  <= wdata[1];
                end
                TRAIN: begin
                    cfg_train_len    <= train_len_clamped;
                    cfg_train_offset <= train_offset_clamped;
                end
                TRAIN_PERIOD: begin
                    cfg_train_period <= wdata[23:0];
                end
                DELAY: begin
                    cfg_delay <= delay_clamped;
                    cfg_guard <= guard_clamped;
                end
                SIGMA2: begin
                    cfg_sigma2 <= wdata;
                end
                EST: begin
                    cfg_smooth_shift <= wdata[2:0];
                    cfg_ref_shift    <= wdata[11:8];
                end
                LEVEL: begin
                    cfg_level_shift <= level_shift_clamped;
                    cfg_step        <= wdata[15:8];
                end
                IRQ_ENABLE: begin
                    irq_enable <= wdata[2:0];
                end
                default: begin
                end
            endcase
        end
    end

    // interrupt, an event wins over a clear in the same cycle
    assign irq_clear = (write_strobe && (register_index == IRQ_STATUS)) ? wdata[2:0] : 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 3'd0;
            irq        <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | {event_init_done, event_train_done, event_block_done};
            irq        <= |(irq_status & irq_enable);
        end
    end

    // register read
    logic [31:0] register_value;

    always_comb begin
        register_value = 32'd0;
        if (register_space) begin
            case (register_index)
                ID:           register_value = IDENTIFICATION;
                CTRL:         register_value = {30'd0, cfg_dfe_adapt, cfg_est_enable};
                STATUS:       register_value = {block_count, skip_count, 3'd0, job_busy, dfe_busy, bin_busy, est_busy, init_busy};
                TRAIN:        register_value = {6'd0, cfg_train_offset, 6'd0, cfg_train_len};
                TRAIN_PERIOD: register_value = {8'd0, cfg_train_period};
                DELAY:        register_value = {7'd0, cfg_guard, 8'd0, cfg_delay};
                SIGMA2:       register_value = cfg_sigma2;
                EST:          register_value = {20'd0, cfg_ref_shift, 5'd0, cfg_smooth_shift};
                LEVEL:        register_value = {16'd0, cfg_step, 4'd0, cfg_level_shift};
                IRQ_STATUS:   register_value = {29'd0, irq_status};
                IRQ_ENABLE:   register_value = {29'd0, irq_enable};
                default:      register_value = 32'd0;
            endcase
        end
    end

    // access sequence
    typedef enum logic [1:0] {
        IDLE,
        SETTLE,
        ACCESS
    } state_t;

    state_t      state;
    logic [1:0]  settle;
    logic [5:0]  target;
    logic [3:0]  wait_for;
    logic        blocked;
    logic        window_start;
    logic        window_finish;
    logic [31:0] window_data;

    // The estimator is busy in the initialization pass too, which never reads REF, so
    // only its normal pass holds a REF access.
    assign blocked      = |(wait_for & {dfe_busy, bin_busy, init_busy, est_busy & ~init_busy});
    assign window_start = (state == SETTLE) && (settle == 2'd0) && !blocked && (target != 6'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= IDLE;
            settle   <= 2'd0;
            target   <= 6'd0;
            wait_for <= 4'd0;
            mem_hold <= 1'b0;
            ack      <= 1'b0;
        end else begin
            ack <= 1'b0;
            if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
            case (state)
                IDLE: begin
                    if (req && (window_access || estimator_off)) begin
                        state    <= SETTLE;
                        settle   <= 2'd2;
                        target   <= window;
                        mem_hold <= window_access;
                        wait_for[0] <= |window[4:0] || estimator_off;
                        wait_for[1] <= |window[4:1];
                        wait_for[2] <= |window[4:3];
                        wait_for[3] <= window[5];
                    end else if (req) begin
                        ack <= 1'b1;
                    end
                end
                SETTLE: begin
                    if (window_start) begin
                        state <= ACCESS;
                    end else if ((settle == 2'd0) && !blocked) begin
                        ack   <= 1'b1;
                        state <= IDLE;
                    end
                end
                default: begin
                    if (window_finish) begin
                        ack      <= 1'b1;
                        mem_hold <= 1'b0;
                        state    <= IDLE;
                    end
                end
            endcase
        end
    end

    // window request, one cycle from registers and zero otherwise, since the top merges by OR
    localparam int REF   = 0;
    localparam int EMEM0 = 1;
    localparam int EMEM1 = 2;
    localparam int WMEM0 = 3;
    localparam int WMEM1 = 4;
    localparam int TAPS  = 5;

    logic [5:0]  enable;
    logic        writing;
    logic        half;
    logic [8:0]  word;
    logic [31:0] data;
    logic [2:0]  countdown;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable    <= 6'd0;
            writing   <= 1'b0;
            countdown <= 3'd0;
        end else begin
            enable  <= window_start ? target : 6'd0;
            writing <= window_start & write;
            if (window_start) begin
                if (write) begin
                    countdown <= 3'd1;
                end else if (target[TAPS]) begin
                    countdown <= 3'd2;
                end else begin
                    countdown <= 3'd5;
                end
            end else if (countdown != 3'd0) begin
                countdown <= countdown - 3'd1;
            end
        end
    end

    assign window_finish = (countdown == 3'd1);

    // Loaded with the request, so that the busy flags only reach the enables.
    always_ff @(posedge clk) begin
        if (req && window_access) begin
            half <= addr[2];
            word <= addr[11:3];
            data <= wdata;
        end
    end

    logic        emem_access;
    logic        wmem_access;
    logic [63:0] both_halves;
    logic [1:0]  half_mask;

    assign emem_access = enable[EMEM0] | enable[EMEM1];
    assign wmem_access = enable[WMEM0] | enable[WMEM1];
    assign both_halves = {data, data};
    assign half_mask   = {half, !half};

    assign ref_en     = enable[REF];
    assign ref_we     = enable[REF] & writing;
    assign ref_addr   = enable[REF] ? word : 9'd0;
    assign ref_wdata  = ref_we ? both_halves : 64'd0;
    assign ref_wmask  = ref_we ? half_mask : 2'b00;

    assign emem0_en   = enable[EMEM0];
    assign emem1_en   = enable[EMEM1];
    assign emem_we    = emem_access & writing;
    assign emem_addr  = emem_access ? word : 9'd0;
    assign emem_wdata = emem_we ? both_halves : 64'd0;
    assign emem_wmask = emem_we ? half_mask : 2'b00;

    assign wmem0_en   = enable[WMEM0];
    assign wmem1_en   = enable[WMEM1];
    assign wmem_we    = wmem_access & writing;
    assign wmem_addr  = wmem_access ? word : 9'd0;
    assign wmem_wdata = wmem_we ? both_halves : 64'd0;
    assign wmem_wmask = wmem_we ? half_mask : 2'b00;

    assign tap_en    = enable[TAPS];
    assign tap_we    = enable[TAPS] & writing;
    assign tap_index = enable[TAPS] ? {word[4:0], half} : 6'd0;
    assign tap_wdata = tap_we ? data[15:0] : 16'd0;

    // window read data
    logic        memory_read;
    logic [63:0] memory_rdata;
    logic [31:0] read_data_held;

    // Each wrapper registers its select and gates its own read data, so the buses that
    // come in from three macro rows are zero but for the memory being read back.
    assign memory_read = (state == ACCESS) && !write;

    assign ref_read_select   = memory_read & target[REF];
    assign emem0_read_select = memory_read & target[EMEM0];
    assign emem1_read_select = memory_read & target[EMEM1];
    assign wmem0_read_select = memory_read & target[WMEM0];
    assign wmem1_read_select = memory_read & target[WMEM1];

    assign memory_rdata = ref_rdata | emem0_rdata | emem1_rdata | wmem0_rdata | wmem1_rdata;

    // The extra stage takes the long wires, which costs a memory read one cycle. It loads
    // in every cycle because an enable would sit on the same long path.
    always_ff @(posedge clk) begin
        read_data_held <= half ? memory_rdata[63:32] : memory_rdata[31:0];
    end

    assign window_data = target[TAPS] ? {{16{tap_rdata[15]}}, tap_rdata} : read_data_held;

    // read data, no reset as it is sampled only with ack
    always_ff @(posedge clk) begin
        if (req && !window_access) begin
            rdata <= register_value;
        end else if (window_finish) begin
            rdata <= window_data;
        end
    end

endmodule
