// Request and acknowledge crossing between the AHB port and the register file
//
// The hclk side loads address, write flag and write data into holding registers and
// raises a level request, which the clk_dsp side turns into a one-cycle request to the
// register file. The answer loads a read data holding register and raises the level
// acknowledge. The request falls when the acknowledge is seen, and the acknowledge falls
// when the request is seen low. Only the levels, the state and the synchronizers are
// reset, so a reset of one side never changes a value that the other side is reading.
module fde_reg_bridge (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        h_req,
    input  logic [15:0] h_addr,
    input  logic        h_write,
    input  logic [31:0] h_wdata,
    output logic        h_ack,
    output logic        h_error,
    output logic [31:0] h_rdata,
    output logic        h_irq,
    input  logic        clk_dsp,
    input  logic        dsp_rst_n,
    output logic        d_req,
    output logic [15:0] d_addr,
    output logic        d_write,
    output logic [31:0] d_wdata,
    input  logic        d_ack,
    input  logic [31:0] d_rdata,
    input  logic        d_irq
);

    logic        request;
    logic        request_synced;
    logic [15:0] hold_addr;
    logic        hold_write;
    logic [31:0] hold_wdata;
    logic        acknowledge;
    logic        acknowledge_synced;
    logic        in_reset;
    logic        in_reset_synced;
    logic [31:0] hold_rdata;

    // hclk side
    typedef enum logic [1:0] {
        HOST_IDLE,
        HOST_WAIT,
        HOST_DONE
    } host_state_t;

    host_state_t host_state;
    logic [1:0]  since_release;
    logic        synced_valid;
    logic        host_start;
    logic        host_finish;

    // For two edges after hresetn rises the synchronizers into hclk show their reset
    // values, whatever the clk_dsp side's state. A transfer waits for real samples, to
    // avoid raising a request that a late in_reset would answer ERROR while the clk_dsp
    // side still makes it.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            since_release <= 2'b00;
        end else begin
            since_release <= {since_release[0], 1'b1};
        end
    end

    assign synced_valid = since_release[1];
    assign host_start   = (host_state == HOST_IDLE) && h_req && synced_valid && !in_reset_synced
                          && !acknowledge_synced;
    assign host_finish  = (host_state == HOST_WAIT) && acknowledge_synced;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            host_state <= HOST_IDLE;
            request    <= 1'b0;
            h_ack      <= 1'b0;
            h_error    <= 1'b0;
        end else begin
            h_ack   <= 1'b0;
            h_error <= 1'b0;
            case (host_state)
                HOST_IDLE: begin
                    if (h_req && synced_valid && in_reset_synced) begin
                        h_error    <= 1'b1;
                        host_state <= HOST_DONE;
                    end else if (host_start) begin
                        request    <= 1'b1;
                        host_state <= HOST_WAIT;
                    end
                end
                HOST_WAIT: begin
                    if (acknowledge_synced) begin
                        request    <= 1'b0;
                        h_ack      <= 1'b1;
                        host_state <= HOST_DONE;
                    end else if (in_reset_synced) begin
                        request    <= 1'b0;
                        h_error    <= 1'b1;
                        host_state <= HOST_DONE;
                    end
                end
                default: begin
                    if (!h_req) begin
                        host_state <= HOST_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge hclk) begin
        if (host_start) begin
            hold_addr  <= h_addr;
            hold_write <= h_write;
            hold_wdata <= h_wdata;
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            h_rdata <= 32'd0;
        end else if (host_finish) begin
            h_rdata <= hold_rdata;
        end
    end

    // into clk_dsp
    fde_sync u_request_sync (
        .clk   (clk_dsp),
        .rst_n (dsp_rst_n),
        .d     (request),
        .q     (request_synced)
    );

    // clk_dsp side
    typedef enum logic [1:0] {
        ENGINE_IDLE,
        ENGINE_BUSY,
        ENGINE_ANSWER
    } engine_state_t;

    engine_state_t engine_state;
    logic          abandoned;
    logic          engine_start;
    logic          engine_answer;

    // A request that falls before its answer (a reset of the hclk side) is abandoned,
    // so that its late answer can never be taken for the next request.
    assign engine_start  = (engine_state == ENGINE_IDLE) && request_synced;
    assign engine_answer = (engine_state == ENGINE_BUSY) && d_ack && request_synced && !abandoned;

    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
        if (!dsp_rst_n) begin
            in_reset <= 1'b1;
        end else begin
            in_reset <= 1'b0;
        end
    end

    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
        if (!dsp_rst_n) begin
            engine_state <= ENGINE_IDLE;
            acknowledge  <= 1'b0;
            abandoned    <= 1'b0;
            d_req        <= 1'b0;
        end else begin
            d_req <= engine_start;
            case (engine_state)
                ENGINE_IDLE: begin
                    if (engine_start) begin
                        abandoned    <= 1'b0;
                        engine_state <= ENGINE_BUSY;
                    end
                end
                ENGINE_BUSY: begin
                    if (!request_synced) begin
                        abandoned <= 1'b1;
                    end
                    if (engine_answer) begin
                        acknowledge  <= 1'b1;
                        engine_state <= ENGINE_ANSWER;
                    end else if (d_ack) begin
                        engine_state <= ENGINE_IDLE;
                    end
                end
                default: begin
                    if (!request_synced) begin
                        acknowledge  <= 1'b0;
                        engine_state <= ENGINE_IDLE;
                    end
                end
            endcase
        end
    end

    // The copies keep the register file's request steady while the hclk side loads the next one.
    always_ff @(posedge clk_dsp) begin
        if (engine_start) begin
            d_addr  <= hold_addr;
            d_write <= hold_write;
            d_wdata <= hold_wdata;
        end
    end

    always_ff @(posedge clk_dsp) begin
        if (engine_answer) begin
            hold_rdata <= d_rdata;
        end
    end

    // into hclk
    fde_sync u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    fde_sync u_in_reset_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (in_reset),
        .q     (in_reset_synced)
    );

    fde_sync u_irq_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (d_irq),
        .q     (h_irq)
    );

endmodule
