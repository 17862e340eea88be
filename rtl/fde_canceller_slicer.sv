// Slicer of one candidate, working on y scaled up by 2^(14-A)
//
// The window is x * 2^(14-A) + 2^(13-A) - 1 - T, so that y = window >> (14-A) and the
// decision boundaries at multiples of 2^(A+1) all fall on bit 15 whatever A is.
module fde_canceller_slicer (
    input  logic [26:0] window,
    input  logic [2:0]  level,
    output logic [2:0]  decision,
    output logic        error_positive,
    output logic        error_negative,
    output logic [11:0] soft_base,
    output logic        soft_round
);

    logic signed [11:0] quotient;
    logic               above;
    logic               below;
    logic               remainder_nonzero;
    logic signed [19:0] quarter;
    logic               round_bit;

    // decision
    assign quotient = window[26:15];
    assign above    = (quotient > 12'sd3);
    assign below    = (quotient < -12'sd4);

    always_comb begin
        if (above) begin
            decision = 3'd7;
        end else if (below) begin
            decision = 3'd0;
        end else begin
            decision = {~quotient[2], quotient[1:0]};
        end
    end

    // sign of y - s * 2^A
    assign remainder_nonzero = |(window[13:0] >> (4'd10 - {1'b0, level}));
    assign error_positive    = above | (~below & window[14] & remainder_nonzero);
    assign error_negative    = below | (~above & ~window[14]);

    // soft symbol, (y + 2) >> 2 is y >> 2 plus bit 1 of y
    assign quarter   = 20'($signed(window) >>> (4'd12 - {1'b0, level}));
    assign round_bit = window[5'd11 - {2'b0, level}];

    // The increment is left to the decision stage, after the selection, because it
    // would otherwise sit behind the bank read data on the longest path.
    always_comb begin
        if (quarter > 20'sd2046) begin
            soft_base  = 12'h7ff;
            soft_round = 1'b0;
        end else if (quarter < -20'sd2048) begin
            soft_base  = 12'h800;
            soft_round = 1'b0;
        end else begin
            soft_base  = quarter[11:0];
            soft_round = round_bit;
        end
    end

endmodule
