// Pipelined reciprocal r = floor(2^46 / den) for the weight update
//
// This is a restoring division of 2^46 with two quotient bits per stage, so it takes a new
// denominator every cycle and returns its quotient 13 cycles later. The remainder never
// reaches the denominator, which is below 2^33, so every step is one 34-bit subtract and a
// select. The denominator is at least 2^20, so quotient bits above 26 are zero.
module fde_estimator_divider (
    input  logic        clk,
    input  logic [32:0] denominator,
    output logic [26:0] quotient
);

    localparam int STAGES = 13;
    localparam logic [32:0] FLOOR = 33'd1 << 20;

    // {quotient bit, remainder} of one restoring step
    function automatic logic [33:0] divide_step(input logic [32:0] remainder, input logic [32:0] divisor);
        logic [34:0] difference;
        difference = {1'b0, remainder, 1'b0} - {2'b00, divisor};
        if (difference[34]) begin
            divide_step = {1'b0, remainder[31:0], 1'b0};
        end else begin
            divide_step = {1'b1, difference[32:0]};
        end
    endfunction

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        localparam int LOW = 24 - 2 * s;

        logic [32:0]      remainder_in;
        logic [32:0]      divisor_in;
        logic [LOW+1:LOW] bits;
        logic [32:0]      remainder_out;
        logic [26:LOW]    quotient_q;

        always_comb begin
            logic [33:0] step;
            remainder_out = remainder_in;
            for (int t = LOW + 1; t >= LOW; t--) begin
                step = divide_step(remainder_out, divisor_in);
                bits[t] = step[33];
                remainder_out = step[32:0];
            end
        end

        if (s == 0) begin : g_first
            logic top_bit;

            // Bit 26 is set only for a denominator of exactly 2^20, because the floor keeps it
            // from going lower. An equality test replaces the first subtract to save its delay.
            assign top_bit = denominator == FLOOR;
            assign remainder_in = top_bit ? 33'd0 : FLOOR;
            assign divisor_in = denominator;

            always_ff @(posedge clk) begin
                quotient_q <= {top_bit, bits};
            end
        end else begin : g_next
            assign remainder_in = g_stage[s - 1].g_carry.remainder_q;
            assign divisor_in = g_stage[s - 1].g_carry.divisor_q;

            always_ff @(posedge clk) begin
                quotient_q <= {g_stage[s - 1].quotient_q, bits};
            end
        end

        if (s < STAGES - 1) begin : g_carry
            logic [32:0] remainder_q;
            logic [32:0] divisor_q;

            always_ff @(posedge clk) begin
                remainder_q <= remainder_out;
                divisor_q <= divisor_in;
            end
        end
    end

    assign quotient = g_stage[STAGES - 1].quotient_q;

endmodule
