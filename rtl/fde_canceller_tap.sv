// One canceller tap with its partial sum and the decision sign at its delay
module fde_canceller_tap #(
    parameter int LOWEST_BIT = 0
) (
    input  logic        sum_clk,
    input  logic        tap_clk,
    input  logic        rst_n,

    input  logic [2:0]  decision,
    input  logic [24:0] sum_in,
    output logic [24:LOWEST_BIT] sum,

    input  logic        history_valid_in,
    input  logic        history_positive_in,
    output logic        history_valid,
    output logic        history_positive,

    input  logic        update,
    input  logic        error_positive,
    input  logic        error_negative,
    input  logic [7:0]  step,
    input  logic        write,
    input  logic [15:0] write_data,
    output logic [15:0] tap
);

    logic [24:0] tap_wide;
    logic [24:0] large_magnitude;
    logic        large_negative;
    logic        small_negative;
    logic [24:0] large_term;
    logic [24:0] small_term;
    logic [24:0] sum_next;

    logic        step_up;
    logic        step_down;
    logic [16:0] step_wide;
    logic [16:0] stepped;
    logic [15:0] stepped_saturated;

    // b * s as the shifted tap plus or minus the tap, each term with its own sign
    assign tap_wide = {{9{tap[15]}}, tap};

    always_comb begin
        case (decision)
            3'd0, 3'd7: large_magnitude = tap_wide << 3;
            3'd1, 3'd6: large_magnitude = tap_wide << 2;
            3'd2, 3'd5: large_magnitude = tap_wide << 1;
            default:    large_magnitude = 25'd0;
        endcase
    end

    assign large_negative = (decision <= 3'd2);
    assign small_negative = (decision == 3'd1) | (decision == 3'd2) | (decision == 3'd3) | (decision == 3'd7);

    // negation by inversion, with the ones added as carries
    assign large_term = large_negative ? ~large_magnitude : large_magnitude;
    assign small_term = small_negative ? ~tap_wide : tap_wide;
    assign sum_next   = sum_in + large_term + small_term + {24'd0, large_negative} + {24'd0, small_negative};

    // sign-LMS step
    assign step_up   = history_valid & ((error_positive & history_positive) | (error_negative & ~history_positive));
    assign step_down = history_valid & ((error_positive & ~history_positive) | (error_negative & history_positive));
    assign step_wide = {9'd0, step};
    assign stepped   = {tap[15], tap} + (step_down ? ~step_wide : step_wide) + {16'd0, step_down};

    always_comb begin
        if (stepped[16] == stepped[15]) begin
            stepped_saturated = stepped[15:0];
        end else if (stepped[16]) begin
            stepped_saturated = 16'h8000;
        end else begin
            stepped_saturated = 16'h7fff;
        end
    end

    // state on the gated clocks
    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum              <= '0;
            history_valid    <= 1'b0;
            history_positive <= 1'b0;
        end else begin
            sum              <= sum_next[24:LOWEST_BIT];
            history_valid    <= history_valid_in;
            history_positive <= history_positive_in;
        end
    end

    always_ff @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap <= 16'd0;
        end else if (write) begin
            tap <= write_data;
        end else if (update & (step_up | step_down)) begin
            tap <= stepped_saturated;
        end
    end

endmodule
