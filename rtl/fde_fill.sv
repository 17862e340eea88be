// Ring to bank group copy of one window or of a job's guarded span
//
// Window points span_first to span_last are copied to their own locations and every
// other point is written as zero, a block fill being the span 0 to 1023. Quads of
// points with no span point go first, four zeros a cycle into the four banks, and the
// span's quads are then read from the ring whenever the input unit grants the port and
// written as pairs 2j and 2j+1 to rev(2j) and rev(2j)+256 in adjacent banks. A window
// that starts on an odd position takes one read more, with the upper half of each word
// held for the next pair, and copied counts the points read for the accept limit.
module fde_fill (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic [9:0]   window_start,
    input  logic [9:0]   span_first,
    input  logic [9:0]   span_last,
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

    logic [7:0]  quad_low;
    logic [8:0]  quad_high;
    logic [8:0]  span_quads;
    logic [9:0]  copy_start;
    logic [9:0]  first_point;
    logic [9:0]  last_point;
    logic        odd_start;
    logic        granted;
    logic [9:0]  reads_left;
    logic        first_read;
    logic        last_read;
    logic [2:0]  returning;
    logic        first_return;
    logic        pair_ready;
    logic [9:0]  pair;
    logic [9:0]  pair_end;
    logic [23:0] held_sample;
    logic [23:0] point_even;
    logic [23:0] point_odd;
    logic        keep_even;
    logic        keep_odd;
    logic [1:0]  bank;
    logic        write_valid;
    logic [1:0]  write_bank;
    logic [7:0]  write_word;
    logic [31:0] write_even;
    logic [31:0] write_odd;
    logic [7:0]  word;
    logic [31:0] word_even;
    logic [31:0] word_odd;
    logic        zeroing;
    logic [8:0]  zeros_left;
    logic [7:0]  zero_quad;
    logic        zero_valid;
    logic [7:0]  zero_written;
    logic [1:0]  zero_bank;

    // span in quads
    assign quad_low   = span_first[9:2];
    assign quad_high  = {1'b0, span_last[9:2]} + 9'd1;
    assign span_quads = quad_high - {1'b0, quad_low};
    assign copy_start = window_start + {quad_low, 2'b00};

    // zero quads, from the quad after the span round to the one before it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zeroing    <= 1'b0;
            zeros_left <= 9'd0;
            zero_quad  <= 8'd0;
        end else if (start) begin
            zeroing    <= (span_quads != 9'd256);
            zeros_left <= 9'd256 - span_quads;
            zero_quad  <= quad_high[7:0];
        end else if (zeroing) begin
            zeros_left <= zeros_left - 9'd1;
            zero_quad  <= zero_quad + 8'd1;
            zeroing    <= (zeros_left != 9'd1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_valid   <= 1'b0;
            zero_written <= 8'd0;
        end else begin
            zero_valid <= zeroing;
            if (zeroing) begin
                zero_written <= zero_quad;
            end
        end
    end

    // ring reads
    assign granted    = ring_req & ring_gnt;
    assign last_read  = (reads_left == 10'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_start   <= 1'b0;
            first_point <= 10'd0;
            last_point  <= 10'd0;
            pair_end    <= 10'd0;
            ring_req    <= 1'b0;
            ring_addr   <= 9'd0;
            reads_left  <= 10'd0;
            first_read  <= 1'b0;
            copied      <= 11'd0;
        end else if (start) begin
            odd_start   <= window_start[0];
            first_point <= span_first;
            last_point  <= span_last;
            pair_end    <= {quad_high, 1'b0};
            ring_req    <= (span_quads == 9'd256);
            ring_addr   <= copy_start[9:1];
            reads_left  <= {span_quads, window_start[0]};
            first_read  <= 1'b1;
            copied      <= 11'd0;
        end else begin
            // reads start once the last zero quad is presented
            if (zeroing && zeros_left == 9'd1) begin
                ring_req <= 1'b1;
            end
            if (granted) begin
                reads_left <= reads_left - 10'd1;
                first_read <= 1'b0;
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

    // For an odd start the first word only brings the first point, in its upper half.
    assign pair_ready = returning[2] && !(odd_start && first_return);

    always_ff @(posedge clk) begin
        if (returning[2]) begin
            held_sample <= ring_rdata[55:32];
        end
    end

    assign point_even = odd_start ? held_sample : ring_rdata[23:0];
    assign point_odd  = odd_start ? ring_rdata[23:0] : ring_rdata[55:32];

    // points outside the span are written as zero
    assign keep_even = ({pair[8:0], 1'b0} >= first_point) && ({pair[8:0], 1'b0} <= last_point);
    assign keep_odd  = ({pair[8:0], 1'b1} >= first_point) && ({pair[8:0], 1'b1} <= last_point);

    // location of the pair
    // rev(2j) has the digits {j[0], 0}, j[2:1], j[4:3], j[6:5], j[8:7], top first.
    assign bank      = {pair[0], 1'b0} + pair[2:1] + pair[4:3] + pair[6:5] + pair[8:7];
    assign word      = {pair[0], 1'b0, pair[2:1], pair[4:3], pair[6:5]};

    assign word_even = keep_even ? bank_word(point_even) : 32'd0;
    assign word_odd  = keep_odd ? bank_word(point_odd) : 32'd0;

    function automatic logic [31:0] bank_word(input logic [23:0] sample);
        return {{2{sample[23]}}, sample[23:12], 2'b00, {2{sample[11]}}, sample[11:0], 2'b00};
    endfunction

    // bank writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair        <= 10'd0;
            write_valid <= 1'b0;
            write_bank  <= 2'd0;
            write_word  <= 8'd0;
            done        <= 1'b0;
        end else begin
            write_valid <= pair_ready;
            done        <= 1'b0;
            if (start) begin
                pair <= {1'b0, span_first[9:2], 1'b0};
            end else if (pair_ready) begin
                pair       <= pair + 10'd1;
                write_bank <= bank;
                write_word <= word;
            end
            if (write_valid && pair == pair_end) begin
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
    // Quad q lies at rev(4q) + 256 r, in bank (digit sum of q) + r at word {r, q[1:0], q[3:2], q[5:4]}.
    assign zero_bank = zero_written[1:0] + zero_written[3:2] + zero_written[5:4] + zero_written[7:6];

    always_comb begin
        wr_en   = 4'd0;
        wr_addr = 32'd0;
        wr_data = 128'd0;
        for (int slot = 0; slot < 4; slot++) begin
            if (zero_valid) begin
                wr_en[slot]            = 1'b1;
                wr_addr[slot * 8 +: 8] = {2'(slot) - zero_bank, zero_written[1:0], zero_written[3:2], zero_written[5:4]};
            end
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
