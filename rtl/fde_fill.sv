// Ring to bank group copy of one window
//
// The fill reads the window's ring words oldest first, whenever the input unit grants
// the ring port, and writes window points 2j and 2j+1 together to locations rev(2j)
// and rev(2j)+256, which lie in adjacent banks. A window that starts on an odd
// position takes 513 reads, and the upper half of each word waits in a register for
// the next pair. copied counts the window points whose ring words have been read and
// returns to zero once the fill is done.
module fde_fill (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic [9:0]   window_start,
    output logic         done,
    output logic [10:0]  copied,

    output logic         ring_req,
    output logic [8:0]   ring_addr,
    input  logic         ring_gnt,
    input  logic [63:0]  ring_rdata,

    output logic [3:0]   wr_en,
    output logic [31:0]  wr_addr,
    output logic [127:0] wr_data
);

    logic        odd_start;
    logic        granted;
    logic [9:0]  reads_left;
    logic        first_read;
    logic        last_read;
    logic [2:0]  returning;
    logic        first_return;
    logic        pair_ready;
    logic [8:0]  pair;
    logic [23:0] held_sample;
    logic [23:0] point_even;
    logic [23:0] point_odd;
    logic [1:0]  bank;
    logic        write_valid;
    logic [1:0]  write_bank;
    logic [7:0]  write_word;
    logic [31:0] write_even;
    logic [31:0] write_odd;
    logic [7:0]  word;
    logic [31:0] word_even;
    logic [31:0] word_odd;

    // ring reads
    assign granted    = ring_req & ring_gnt;
    assign first_read = (reads_left == (odd_start ? 10'd513 : 10'd512));
    assign last_read  = (reads_left == 10'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_start  <= 1'b0;
            ring_req   <= 1'b0;
            ring_addr  <= 9'd0;
            reads_left <= 10'd0;
            copied     <= 11'd0;
        end else if (start) begin
            odd_start  <= window_start[0];
            ring_req   <= 1'b1;
            ring_addr  <= window_start[9:1];
            reads_left <= window_start[0] ? 10'd513 : 10'd512;
            copied     <= 11'd0;
        end else begin
            if (granted) begin
                reads_left <= reads_left - 10'd1;
                ring_addr  <= last_read ? 9'd0 : ring_addr + 9'd1;
                if (last_read) begin
                    ring_req <= 1'b0;
                    copied   <= 11'd1024;
                end else if (first_read && odd_start) begin
                    copied <= 11'd1;
                end else begin
                    copied <= copied + 11'd2;
                end
            end
            if (done) begin
                copied <= 11'd0;
            end
        end
    end

    // read data tracking
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            returning    <= 3'd0;
            first_return <= 1'b0;
        end else begin
            returning <= {returning[1:0], granted};
            if (start) begin
                first_return <= 1'b1;
            end else if (returning[2]) begin
                first_return <= 1'b0;
            end
        end
    end

    // For an odd start the first word only brings point 0, in its upper half.
    assign pair_ready = returning[2] && !(odd_start && first_return);

    always_ff @(posedge clk) begin
        if (returning[2]) begin
            held_sample <= ring_rdata[55:32];
        end
    end

    assign point_even = odd_start ? held_sample : ring_rdata[23:0];
    assign point_odd  = odd_start ? ring_rdata[23:0] : ring_rdata[55:32];

    // location of the pair
    // rev(2j) has the digits {j[0], 0}, j[2:1], j[4:3], j[6:5], j[8:7], top first.
    assign bank      = {pair[0], 1'b0} + pair[2:1] + pair[4:3] + pair[6:5] + pair[8:7];
    assign word      = {pair[0], 1'b0, pair[2:1], pair[4:3], pair[6:5]};

    assign word_even = bank_word(point_even);
    assign word_odd  = bank_word(point_odd);

    function automatic logic [31:0] bank_word(input logic [23:0] sample);
        return {{2{sample[23]}}, sample[23:12], 2'b00, {2{sample[11]}}, sample[11:0], 2'b00};
    endfunction

    // bank writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair        <= 9'd0;
            write_valid <= 1'b0;
            write_bank  <= 2'd0;
            write_word  <= 8'd0;
            done        <= 1'b0;
        end else begin
            write_valid <= pair_ready;
            done        <= 1'b0;
            if (start) begin
                pair <= 9'd0;
            end else if (pair_ready) begin
                pair       <= pair + 9'd1;
                write_bank <= bank;
                write_word <= word;
            end
            // The pair counter has wrapped to zero once the last pair is presented.
            if (write_valid && pair == 9'd0) begin
                done <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pair_ready) begin
            write_even <= word_even;
            write_odd  <= word_odd;
        end
    end

    // bank ports
    always_comb begin
        wr_en   = 4'd0;
        wr_addr = 32'd0;
        wr_data = 128'd0;
        for (int slot = 0; slot < 4; slot++) begin
            if (write_valid && 2'(slot) == write_bank) begin
                wr_en[slot]              = 1'b1;
                wr_addr[slot * 8 +: 8]   = write_word;
                wr_data[slot * 32 +: 32] = write_even;
            end
            if (write_valid && 2'(slot) == write_bank + 2'd1) begin
                wr_en[slot]              = 1'b1;
                wr_addr[slot * 8 +: 8]   = write_word | 8'd64;
                wr_data[slot * 32 +: 32] = write_odd;
            end
        end
    end

endmodule
