// AHB-Lite manager of the testbench, with a queue of pipelined transfers
module fde_tb_ahb_master
    import fde_tb_pkg::*;
(
    input  logic        hclk,
    input  logic        hresetn,
    output logic        hsel,
    output logic [15:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic        hready,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata
);

    localparam int QUEUE_DEPTH = 1100;
    localparam int WAIT_LIMIT = 5000;

    // queued requests and their outcomes
    logic        request_select [QUEUE_DEPTH];
    logic [1:0]  request_trans [QUEUE_DEPTH];
    logic        request_write [QUEUE_DEPTH];
    logic [15:0] request_address [QUEUE_DEPTH];
    logic [2:0]  request_size [QUEUE_DEPTH];
    logic [31:0] request_wdata [QUEUE_DEPTH];
    logic [31:0] response_rdata [QUEUE_DEPTH];
    logic        response_error [QUEUE_DEPTH];
    logic        response_done [QUEUE_DEPTH];
    int          response_waits [QUEUE_DEPTH];
    int          queued = 0;

    int   errors = 0;
    int   transfers = 0;
    logic start_now = 1'b0;
    logic error_first_seen = 1'b0;
    logic checking = 1'b0;

    initial begin
        hsel   = 1'b0;
        haddr  = 16'd0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hsize  = SIZE_WORD;
        hwdata = 32'd0;
    end

    // counted here as well for benches that watch only this manager
    function automatic void fail(input string text);
        errors++;
        fde_tb_pkg::fail({"ahb: ", text});
    endfunction

    // two-cycle ERROR response and known outputs
    always @(posedge hclk) begin
        if (checking && hresetn) begin
            if ($isunknown({hreadyout, hresp})) begin
                fail("hreadyout or hresp unknown");
            end else if (hresp && hreadyout && !error_first_seen) begin
                fail("ERROR response without its first cycle");
            end else if (error_first_seen && !(hresp && hreadyout)) begin
                fail("ERROR response not completed in its second cycle");
            end
            error_first_seen <= hresp && !hreadyout;
        end else begin
            error_first_seen <= 1'b0;
        end
    end

    task automatic clear();
        queued = 0;
    endtask

    task automatic add(input logic select, input logic [1:0] trans, input logic write,
                       input logic [15:0] address, input logic [2:0] size, input logic [31:0] wdata);
        if (queued == QUEUE_DEPTH) begin
            fail("queue full");
            return;
        end
        request_select[queued]  = select;
        request_trans[queued]   = trans;
        request_write[queued]   = write;
        request_address[queued] = address;
        request_size[queued]    = size;
        request_wdata[queued]   = wdata;
        response_done[queued]   = 1'b0;
        response_error[queued]  = 1'b0;
        response_rdata[queued]  = 32'd0;
        response_waits[queued]  = 0;
        queued++;
    endtask

    task automatic add_write(input logic [15:0] address, input logic [31:0] wdata);
        add(1'b1, TRANS_NONSEQ, 1'b1, address, SIZE_WORD, wdata);
    endtask

    task automatic add_read(input logic [15:0] address);
        add(1'b1, TRANS_NONSEQ, 1'b0, address, SIZE_WORD, 32'd0);
    endtask

    // Inputs change one nanosecond after the rising edge, so no flop samples them in a race.
    task automatic drive_address(input int index);
        if (index < queued) begin
            hsel   = request_select[index];
            htrans = request_trans[index];
            hwrite = request_write[index];
            haddr  = request_address[index];
            hsize  = request_size[index];
        end else begin
            hsel   = 1'b0;
            htrans = TRANS_IDLE;
            hwrite = 1'b0;
            haddr  = 16'd0;
            hsize  = SIZE_WORD;
        end
    endtask

    task automatic drive_idle();
        drive_address(queued);
        hwdata = 32'd0;
    endtask

    // The queue is driven by one process, so that the tasks which start it stay small
    // where they are inlined.
    logic run_requested = 1'b0;
    logic run_aborted = 1'b0;

    task automatic run(output logic aborted);
        run_requested = 1'b1;
        wait (!run_requested);
        aborted = run_aborted;
    endtask

    initial begin
        forever begin
            wait (run_requested);
            drive_queue(run_aborted);
            run_requested = 1'b0;
        end
    end

    // Runs the queue with the address phase of each transfer in the data phase of the one
    // before. A transfer caught by hresetn is left not done, as a manager in reset would.
    task automatic drive_queue(output logic aborted);
        int issued;
        int in_data;
        int completed;
        int waits;
        aborted   = 1'b0;
        issued    = 0;
        in_data   = -1;
        completed = 0;
        waits     = 0;

        if (!start_now) begin
            @(posedge hclk);
            #1.0;
        end
        drive_address(issued);
        issued++;

        while (completed < queued) begin
            @(posedge hclk);
            if (!hresetn) begin
                #1.0;
                drive_idle();
                aborted = 1'b1;
                return;
            end
            if (hready) begin
                if (in_data >= 0) begin
                    response_rdata[in_data] = hrdata;
                    response_error[in_data] = hresp;
                    response_done[in_data]  = 1'b1;
                    response_waits[in_data] = waits;
                    completed++;
                    transfers++;
                    if (!response_error[in_data] && !request_write[in_data] && $isunknown(hrdata)) begin
                        fail($sformatf("read of 0x%04h returned unknown data", request_address[in_data]));
                    end
                end
                in_data = issued - 1;
                waits   = 0;
                #1.0;
                if (in_data < queued) begin
                    hwdata = request_write[in_data] ? request_wdata[in_data] : 32'h0bad_f00d;
                end else begin
                    in_data = -1;
                end
                drive_address(issued);
                issued++;
            end else begin
                waits++;
                if (waits == WAIT_LIMIT) begin
                    fail($sformatf("transfer %0d of the queue hangs", in_data));
                    #1.0;
                    drive_idle();
                    aborted = 1'b1;
                    return;
                end
            end
        end
        #1.0;
        drive_idle();
    endtask

    // single transfers
    task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output logic error);
        logic aborted;
        clear();
        add(1'b1, TRANS_NONSEQ, write, address, size, wdata);
        run(aborted);
        rdata = response_rdata[0];
        error = response_error[0] | aborted;
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic error;
        access(1'b1, address, wdata, SIZE_WORD, rdata, error);
        if (error) begin
            fail($sformatf("write of 0x%04h ended with ERROR", address));
        end
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] rdata);
        logic error;
        access(1'b0, address, 32'd0, SIZE_WORD, rdata, error);
        if (error) begin
            fail($sformatf("read of 0x%04h ended with ERROR", address));
        end
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] rdata;
        read(address, rdata);
        if (rdata !== expected) begin
            fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, rdata, expected));
        end
    endtask

endmodule
