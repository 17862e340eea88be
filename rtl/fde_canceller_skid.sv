// Four-entry skid buffer for bank read data, with a bypass when it is empty
module fde_canceller_skid (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        arrival_valid,
    input  logic [18:0] arrival_data,
    input  logic        advance,
    output logic        head_valid,
    output logic [18:0] head_data,
    output logic        empty
);

    logic [18:0] entries [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic        push;
    logic        pop;

    assign empty      = (count == 3'd0);
    assign head_valid = ~empty | arrival_valid;
    assign head_data  = empty ? arrival_data : entries[read_pointer];

    assign pop  = advance & ~empty;
    assign push = arrival_valid & ~(advance & empty);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (push & ~pop) begin
                count <= count + 3'd1;
            end else if (pop & ~push) begin
                count <= count - 3'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                entries[i] <= 19'd0;
            end
        end else if (push) begin
            entries[write_pointer] <= arrival_data;
        end
    end

    // at most four reads are outstanding, one per advance that found no data
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push & ~pop & (count == 3'd4)));

endmodule
