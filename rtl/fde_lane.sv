// Radix-4 butterfly lane. On start it runs one forward or inverse transform in
// place on its bank group, issuing one butterfly a cycle and draining the pipeline
// between the five stages. Three complex multipliers serve both directions: they
// sit before the butterfly in the forward transform and after it in the inverse.
// A bank read reaches its write eight cycles later in the forward and nine in the
// inverse transform.
module fde_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         start,
    input  logic         inverse,
    output logic         done,
    output logic [3:0]   rd_en,
    output logic [31:0]  rd_addr,
    input  logic [127:0] rd_data,
    output logic [3:0]   wr_en,
    output logic [31:0]  wr_addr,
    output logic [127:0] wr_data
);

    localparam int READ_TO_OPERAND = 3;

    logic        busy;
    logic        direction;
    logic        reading;
    logic        issue;
    logic        read_valid;
    logic [8:1]  pipe_valid;
    logic        write_valid;
    logic        stage_end;
    logic        transform_end;
    logic        twiddle_step;
    logic        write_step;
    logic        read_stage_last;
    logic        write_stage_last;
    logic        write_transform_last;
    logic [1:0]  read_rotation_next;
    logic [1:0]  read_rotation [0:READ_TO_OPERAND];
    logic [1:0]  write_rotation;
    logic [31:0] read_word;
    logic [31:0] write_word;
    logic [31:0] read_address;
    logic [31:0] write_address;
    logic [7:0]  twiddle_base;

    // butterfly positions
    fde_lane_position u_read_position (
        .clk            (clk),
        .rst_n          (rst_n),
        .inverse        (inverse),
        .step           (issue),
        .stage_last     (read_stage_last),
        .transform_last (),
        .rotation       (read_rotation_next),
        .bank_word      (read_word),
        .twiddle_base   ()
    );

    // The twiddles are looked up two cycles before the multipliers take them,
    // which is cycle 4 after the read in the forward and cycle 6 in the inverse
    // transform.
    assign twiddle_step = direction ? pipe_valid[4] : pipe_valid[2];

    fde_lane_position u_twiddle_position (
        .clk            (clk),
        .rst_n          (rst_n),
        .inverse        (direction),
        .step           (twiddle_step),
        .stage_last     (),
        .transform_last (),
        .rotation       (),
        .bank_word      (),
        .twiddle_base   (twiddle_base)
    );

    // The forward result leaves the butterfly a cycle before the inverse result
    // leaves the multipliers.
    assign write_step = direction ? pipe_valid[8] : pipe_valid[7];

    fde_lane_position u_write_position (
        .clk            (clk),
        .rst_n          (rst_n),
        .inverse        (direction),
        .step           (write_step),
        .stage_last     (write_stage_last),
        .transform_last (write_transform_last),
        .rotation       (write_rotation),
        .bank_word      (write_word),
        .twiddle_base   ()
    );

    // issue control
    // The next stage's first read is issued while the last write of the stage is
    // presented, so that it reaches the bank one cycle after that write.
    assign issue = start || stage_end || reading;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            direction     <= 1'b0;
            reading       <= 1'b0;
            read_valid    <= 1'b0;
            pipe_valid    <= '0;
            write_valid   <= 1'b0;
            stage_end     <= 1'b0;
            transform_end <= 1'b0;
            done          <= 1'b0;
            read_address  <= '0;
            write_address <= '0;
            read_rotation <= '{default: 2'd0};
        end else begin
            if (start) begin
                busy      <= 1'b1;
                direction <= inverse;
            end else if (transform_end) begin
                busy <= 1'b0;
            end
            reading    <= issue && !read_stage_last;
            read_valid <= issue;
            pipe_valid <= {pipe_valid[7:1], read_valid};

            read_address     <= issue ? read_word : '0;
            read_rotation[0] <= read_rotation_next;
            for (int cycle = 1; cycle <= READ_TO_OPERAND; cycle++) begin
                read_rotation[cycle] <= read_rotation[cycle - 1];
            end

            write_valid   <= write_step;
            write_address <= write_step ? write_word : '0;
            stage_end     <= write_step && write_stage_last && !write_transform_last;
            transform_end <= write_step && write_transform_last;
            done          <= transform_end;
        end
    end

    assign rd_en   = {4{read_valid}};
    assign rd_addr = read_address;
    assign wr_en   = {4{write_valid}};
    assign wr_addr = write_address;

    // datapath clock
    logic datapath_clk;

    fde_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (test_enable),
        .gclk        (datapath_clk)
    );

    // operands from the banks
    logic signed [15:0] rotated_re [4];
    logic signed [15:0] rotated_im [4];
    logic signed [15:0] operand_re [4];
    logic signed [15:0] operand_im [4];

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            rotated_re[q] = rd_data[32 * 2'(read_rotation[READ_TO_OPERAND] + 2'(q)) +: 16];
            rotated_im[q] = rd_data[32 * 2'(read_rotation[READ_TO_OPERAND] + 2'(q)) + 16 +: 16];
        end
    end

    always_ff @(posedge datapath_clk) begin
        operand_re <= rotated_re;
        operand_im <= rotated_im;
    end

    // twiddles
    logic [9:0]         twiddle_index [1:3];
    logic signed [15:0] twiddle_re [1:3];
    logic signed [15:0] twiddle_im [1:3];

    always_ff @(posedge datapath_clk) begin
        twiddle_index[1] <= {2'd0, twiddle_base};
        twiddle_index[2] <= {1'b0, twiddle_base, 1'b0};
        twiddle_index[3] <= {2'd0, twiddle_base} + {1'b0, twiddle_base, 1'b0};
    end

    // multiplier inputs
    // The direction is selected before this register, so that the multipliers
    // start from a register with nothing in front of them.
    logic signed [15:0] butterfly_re [4];
    logic signed [15:0] butterfly_im [4];
    logic signed [15:0] multiplier_re [4];
    logic signed [15:0] multiplier_im [4];

    always_ff @(posedge datapath_clk) begin
        if (direction) begin
            multiplier_re <= butterfly_re;
            multiplier_im <= butterfly_im;
        end else begin
            multiplier_re <= rotated_re;
            multiplier_im <= rotated_im;
        end
    end

    // multipliers, and the delay of the untwiddled operand 0
    logic signed [15:0] direct_re [2];
    logic signed [15:0] direct_im [2];
    logic signed [16:0] twiddled_re [4];
    logic signed [16:0] twiddled_im [4];

    always_ff @(posedge datapath_clk) begin
        direct_re[0] <= multiplier_re[0];
        direct_im[0] <= multiplier_im[0];
        direct_re[1] <= direct_re[0];
        direct_im[1] <= direct_im[0];
    end

    assign twiddled_re[0] = 17'(direct_re[1]);
    assign twiddled_im[0] = 17'(direct_im[1]);

    for (genvar k = 1; k < 4; k++) begin : g_multiplier
        fde_twiddle_rom u_twiddle_rom (
            .clk   (datapath_clk),
            .index (twiddle_index[k]),
            .wr    (twiddle_re[k]),
            .wi    (twiddle_im[k])
        );

        fde_lane_multiplier u_multiplier (
            .clk        (datapath_clk),
            .conjugate  (direction),
            .data_re    (multiplier_re[k]),
            .data_im    (multiplier_im[k]),
            .twiddle_re (twiddle_re[k]),
            .twiddle_im (twiddle_im[k]),
            .product_re (twiddled_re[k]),
            .product_im (twiddled_im[k])
        );
    end

    // butterfly
    logic signed [16:0] butterfly_in_re [4];
    logic signed [16:0] butterfly_in_im [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            butterfly_in_re[k] = direction ? 17'(operand_re[k]) : twiddled_re[k];
            butterfly_in_im[k] = direction ? 17'(operand_im[k]) : twiddled_im[k];
        end
    end

    fde_lane_butterfly u_butterfly (
        .clk     (datapath_clk),
        .inverse (direction),
        .in_re   (butterfly_in_re),
        .in_im   (butterfly_in_im),
        .out_re  (butterfly_re),
        .out_im  (butterfly_im)
    );

    // results
    logic signed [15:0] clamped_re [4];
    logic signed [15:0] clamped_im [4];
    logic [31:0]        result [4];
    logic [31:0]        write_data [4];

    for (genvar k = 0; k < 4; k++) begin : g_result
        fde_lane_saturate u_saturate_re (
            .value  (twiddled_re[k]),
            .result (clamped_re[k])
        );

        fde_lane_saturate u_saturate_im (
            .value  (twiddled_im[k]),
            .result (clamped_im[k])
        );

        assign result[k] = direction ? {clamped_im[k], clamped_re[k]} : {butterfly_im[k], butterfly_re[k]};
    end

    // results to the banks
    always_ff @(posedge datapath_clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            write_data[bank] <= result[2'(2'(bank) - write_rotation)];
        end
    end

    // The data registers are not reset and stop with the datapath clock, so the
    // outputs are masked to keep them at zero outside the pass.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            wr_data[32 * bank +: 32] = write_valid ? write_data[bank] : 32'd0;
        end
    end

    start_while_busy : assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

endmodule
