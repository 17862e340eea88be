// Sample input, ring writes and ring port arbitration
//
// Each accepted transfer is written to both rings, one 32-bit half of the word selected
// by the mask, in the next cycle if its position is below the accept limit that the
// sequencer keeps, and otherwise once it is. The fills read the rings in any cycle
// that has no sample write.
module fde_input (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [47:0] s_axis_tdata,
    input  logic        s_axis_tuser,

    input  logic        init_start,
    output logic        init_done,
    input  logic [23:0] accept_limit,
    output logic [23:0] sample_count,
    output logic        mark_valid,
    output logic [23:0] mark_pos,

    input  logic        fill0_req,
    input  logic [8:0]  fill0_addr,
    output logic        fill0_gnt,
    input  logic        fill1_req,
    input  logic [8:0]  fill1_addr,
    output logic        fill1_gnt,

    output logic        ring0_en,
    output logic        ring0_we,
    output logic [8:0]  ring0_addr,
    output logic [63:0] ring0_wdata,
    output logic [1:0]  ring0_wmask,
    output logic        ring1_en,
    output logic        ring1_we,
    output logic [8:0]  ring1_addr,
    output logic [63:0] ring1_wdata,
    output logic [1:0]  ring1_wmask
);

    logic        accept;
    logic [1:0]  held;
    logic [1:0]  remaining;
    logic        write_allowed;
    logic        sample_write;
    logic [47:0] head_data;
    logic        head_user;
    logic [47:0] tail_data;
    logic        tail_user;
    logic [23:0] room;
    logic        room_now;
    logic        room_after_write;
    logic        rings_ready;
    logic        opened;
    logic        clearing;
    logic [8:0]  clear_word;
    logic        port_free;
    logic [1:0]  sample_mask;
    logic [31:0] half0;
    logic [31:0] half1;

    assign accept = s_axis_tvalid & s_axis_tready;

    // sample buffer
    // Up to two accepted samples wait here until their positions fall below the accept
    // limit. The limit holds the first sample of a window back for a few cycles while
    // the fill starts, and the buffer keeps s_axis_tready high meanwhile.
    assign sample_write = (held != 2'd0) && write_allowed;
    assign remaining    = held - {1'b0, sample_write};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held          <= 2'd0;
            s_axis_tready <= 1'b0;
        end else begin
            held <= remaining + {1'b0, accept};
            if (!opened || init_start) begin
                s_axis_tready <= 1'b0;
            end else if (accept) begin
                s_axis_tready <= (remaining == 2'd0);
            end else begin
                s_axis_tready <= (remaining != 2'd2);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept && remaining == 2'd0) begin
            head_data <= s_axis_tdata;
            head_user <= s_axis_tuser;
        end else if (sample_write) begin
            head_data <= tail_data;
            head_user <= tail_user;
        end
        if (accept) begin
            tail_data <= s_axis_tdata;
            tail_user <= s_axis_tuser;
        end
    end

    // accept limit
    // sample_count is the position of the next sample to be written. Both outcomes of
    // this cycle's write are compared with the limit ahead, so the ring port sees only
    // registers.
    assign room             = accept_limit - sample_count;
    assign room_now         = !room[23] && (room != 24'd0);
    assign room_after_write = !room[23] && (room[23:1] != 23'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_allowed <= 1'b0;
            sample_count  <= 24'd0;
            mark_valid    <= 1'b0;
            mark_pos      <= 24'd0;
        end else begin
            write_allowed <= sample_write ? room_after_write : room_now;
            mark_valid    <= sample_write & head_user;
            if (sample_write) begin
                sample_count <= sample_count + 24'd1;
                mark_pos     <= sample_count;
            end
        end
    end

    // ring clearing after reset
    // The sequencer keeps the limit at zero until its whole initialization pass has
    // ended, so samples are taken only once the limit first opens after the clearing.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            opened      <= 1'b0;
            rings_ready <= 1'b0;
            clearing    <= 1'b0;
            clear_word  <= 9'd0;
            init_done   <= 1'b0;
        end else begin
            init_done <= 1'b0;
            opened    <= opened | (rings_ready & room_now);
            if (init_start) begin
                opened      <= 1'b0;
                rings_ready <= 1'b0;
                clearing    <= 1'b1;
                clear_word  <= 9'd0;
            end else if (clearing) begin
                clear_word <= clear_word + 9'd1;
                if (clear_word == 9'd511) begin
                    clearing    <= 1'b0;
                    rings_ready <= 1'b1;
                    init_done   <= 1'b1;
                end
            end
        end
    end

    // port arbitration
    assign port_free = !sample_write && !clearing;
    assign fill0_gnt = port_free;
    assign fill1_gnt = port_free;

    assign sample_mask = sample_count[0] ? 2'b10 : 2'b01;
    assign half0       = {8'd0, head_data[23:0]};
    assign half1       = {8'd0, head_data[47:24]};

    always_comb begin
        ring0_en    = 1'b0;
        ring0_we    = 1'b0;
        ring0_addr  = 9'd0;
        ring0_wdata = 64'd0;
        ring0_wmask = 2'b00;
        ring1_en    = 1'b0;
        ring1_we    = 1'b0;
        ring1_addr  = 9'd0;
        ring1_wdata = 64'd0;
        ring1_wmask = 2'b00;

        if (sample_write) begin
            ring0_en    = 1'b1;
            ring0_we    = 1'b1;
            ring0_addr  = sample_count[9:1];
            ring0_wdata = {half0, half0};
            ring0_wmask = sample_mask;
            ring1_en    = 1'b1;
            ring1_we    = 1'b1;
            ring1_addr  = sample_count[9:1];
            ring1_wdata = {half1, half1};
            ring1_wmask = sample_mask;
        end else if (clearing) begin
            ring0_en    = 1'b1;
            ring0_we    = 1'b1;
            ring0_addr  = clear_word;
            ring0_wmask = 2'b11;
            ring1_en    = 1'b1;
            ring1_we    = 1'b1;
            ring1_addr  = clear_word;
            ring1_wmask = 2'b11;
        end else begin
            ring0_en   = fill0_req;
            ring0_addr = fill0_req ? fill0_addr : 9'd0;
            ring1_en   = fill1_req;
            ring1_addr = fill1_req ? fill1_addr : 9'd0;
        end
    end

endmodule
