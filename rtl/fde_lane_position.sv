// Butterfly counter of one pipeline point, with the bank words, rotation and twiddle step
module fde_lane_position (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        inverse,
    input  logic        step,
    output logic        stage_last,
    output logic        transform_last,
    output logic [1:0]  rotation,
    output logic [31:0] bank_word,
    output logic [7:0]  twiddle_base
);

    logic [2:0] stage;
    logic [7:0] index;
    logic [2:0] digit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 3'd0;
            index <= 8'd0;
        end else if (step) begin
            index <= index + 8'd1;
            if (transform_last) begin
                stage <= 3'd0;
            end else if (stage_last) begin
                stage <= stage + 3'd1;
            end
        end
    end

    assign stage_last     = index == 8'd255;
    assign transform_last = stage_last && stage == 3'd4;

    // The operand number q is the base-4 digit at position digit of the location,
    // and the other four digits are those of index.
    assign digit    = inverse ? 3'd4 - stage : stage;
    assign rotation = index[1:0] + index[3:2] + index[5:4] + index[7:6];

    // word of each bank
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            logic [1:0] q;

            q = 2'(bank) - rotation;
            case (digit)
                3'd0: bank_word[8 * bank +: 8] = index;
                3'd1: bank_word[8 * bank +: 8] = {index[7:2], q};
                3'd2: bank_word[8 * bank +: 8] = {index[7:4], q, index[3:2]};
                3'd3: bank_word[8 * bank +: 8] = {index[7:6], q, index[5:2]};
                default: bank_word[8 * bank +: 8] = {q, index[7:2]};
            endcase
        end
    end

    // twiddle exponent of operand 1
    always_comb begin
        case (digit)
            3'd0: twiddle_base = 8'd0;
            3'd1: twiddle_base = {index[1:0], 6'd0};
            3'd2: twiddle_base = {index[3:0], 4'd0};
            3'd3: twiddle_base = {index[5:0], 2'd0};
            default: twiddle_base = index;
        endcase
    end

endmodule
