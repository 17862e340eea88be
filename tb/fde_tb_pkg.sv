// Register map and limits shared by the testbench modules
package fde_tb_pkg;

    // registers
    localparam logic [15:0] ADDR_ID           = 16'h0000;
    localparam logic [15:0] ADDR_CTRL         = 16'h0004;
    localparam logic [15:0] ADDR_STATUS       = 16'h0008;
    localparam logic [15:0] ADDR_TRAIN        = 16'h000C;
    localparam logic [15:0] ADDR_TRAIN_PERIOD = 16'h0010;
    localparam logic [15:0] ADDR_DELAY        = 16'h0014;
    localparam logic [15:0] ADDR_SIGMA2       = 16'h0018;
    localparam logic [15:0] ADDR_EST          = 16'h001C;
    localparam logic [15:0] ADDR_LEVEL        = 16'h0020;
    localparam logic [15:0] ADDR_IRQ_STATUS   = 16'h0024;
    localparam logic [15:0] ADDR_IRQ_ENABLE   = 16'h0028;

    localparam int REGISTER_COUNT = 11;

    // memory windows
    localparam logic [15:0] BASE_REF   = 16'h1000;
    localparam logic [15:0] BASE_EMEM0 = 16'h2000;
    localparam logic [15:0] BASE_EMEM1 = 16'h3000;
    localparam logic [15:0] BASE_WMEM0 = 16'h4000;
    localparam logic [15:0] BASE_WMEM1 = 16'h5000;
    localparam logic [15:0] BASE_TAPS  = 16'h6000;

    localparam int BINS = 1024;
    localparam int TAPS = 64;

    localparam logic [31:0] ID_VALUE = 32'h4644_4531;

    // STATUS and IRQ bits
    localparam int STATUS_INIT_BUSY = 0;
    localparam int STATUS_EST_BUSY  = 1;
    localparam int STATUS_BIN_BUSY  = 2;
    localparam int STATUS_DFE_BUSY  = 3;
    localparam int STATUS_JOB_BUSY  = 4;

    localparam int IRQ_BLOCK_DONE = 0;
    localparam int IRQ_TRAIN_DONE = 1;
    localparam int IRQ_INIT_DONE  = 2;

    // case files
    localparam int MAX_SAMPLES = 8192;
    localparam int MAX_SYMBOLS = 8192;
    localparam int MAX_BLOCKS  = 16;
    localparam int MAX_WRITES  = 64;

    // sink ready patterns
    typedef enum int {
        READY_ALWAYS,
        READY_THROTTLED,
        READY_SLOW,
        READY_AFTER_VALID,
        READY_SWEEP,
        READY_RANDOM
    } ready_mode_t;

    // AHB-Lite encodings
    localparam logic [1:0] TRANS_IDLE   = 2'd0;
    localparam logic [1:0] TRANS_BUSY   = 2'd1;
    localparam logic [1:0] TRANS_NONSEQ = 2'd2;
    localparam logic [2:0] SIZE_WORD    = 3'd2;

    // errors of the whole bench
    int errors = 0;

    function automatic void fail(input string text);
        errors++;
        $display("ERROR: %t %s", $realtime, text);
    endfunction

    function automatic logic [15:0] register_address(input int index);
        return 16'(4 * index);
    endfunction

    function automatic logic [31:0] reset_value(input logic [15:0] address);
        case (address)
            ADDR_ID:     return ID_VALUE;
            ADDR_TRAIN:  return 32'h0040_0242;
            ADDR_DELAY:  return 32'h0040_0020;
            ADDR_SIGMA2: return 32'h0010_0000;
            ADDR_EST:    return 32'h0000_0D04;
            ADDR_LEVEL:  return 32'h0000_0406;
            default:     return 32'd0;
        endcase
    endfunction

    function automatic bit is_writable(input logic [15:0] address);
        return address != ADDR_ID && address != ADDR_STATUS && address != ADDR_IRQ_STATUS;
    endfunction

    function automatic logic [31:0] clamp_field(input logic [31:0] value, input int low, input int high);
        if (value < 32'(low)) begin
            return 32'(low);
        end
        if (value > 32'(high)) begin
            return 32'(high);
        end
        return value;
    endfunction

    function automatic int minimum(input int a, input int b);
        return a < b ? a : b;
    endfunction

    // TRAIN and DELAY are bounded together, each write by the other register as stored
    function automatic logic [31:0] bounded_train(input logic [31:0] value, input logic [31:0] delay);
        int length;
        int offset;
        length = int'(clamp_field(32'(value[9:0]), 64, minimum(578, 748 - int'(delay[7:0]) - int'(delay[24:16]))));
        offset = int'(clamp_field(32'(value[25:16]), int'(delay[7:0]), 748 - length - int'(delay[24:16])));
        return (32'(offset) << 16) | 32'(length);
    endfunction

    function automatic logic [31:0] bounded_delay(input logic [31:0] value, input logic [31:0] train);
        int delay;
        int guard;
        delay = int'(clamp_field(32'(value[7:0]), 0, int'(train[25:16])));
        guard = int'(clamp_field(32'(value[24:16]), 0, minimum(256 - delay, 748 - int'(train[25:16]) - int'(train[9:0]))));
        return (32'(guard) << 16) | 32'(delay);
    endfunction

    // what a read returns after a write of value to a read/write register
    function automatic logic [31:0] stored_value(input logic [15:0] address, input logic [31:0] value,
                                                 input logic [31:0] train, input logic [31:0] delay);
        case (address)
            ADDR_CTRL:         return value & 32'h0000_0003;
            ADDR_TRAIN:        return bounded_train(value, delay);
            ADDR_TRAIN_PERIOD: return value & 32'h00FF_FFFF;
            ADDR_DELAY:        return bounded_delay(value, train);
            ADDR_SIGMA2:       return value;
            ADDR_EST:          return value & 32'h0000_0F07;
            ADDR_LEVEL:        return (value & 32'h0000_FF00) | clamp_field(32'(value[3:0]), 4, 9);
            ADDR_IRQ_ENABLE:   return value & 32'h0000_0007;
            default:           return 32'd0;
        endcase
    endfunction

endpackage
