// Sample source on s_axis, paced or as fast as the equalizer accepts
module fde_tb_source
    import fde_tb_pkg::*;
(
    input  logic        clk,
    output logic        tvalid,
    input  logic        tready,
    output logic [47:0] tdata,
    output logic        tuser
);

    logic [48:0] samples [MAX_SAMPLES];
    int          accepted_cycle [MAX_SAMPLES];

    int   count = 0;
    int   sent = 0;
    int   limit = 0;
    int   cycle = 0;
    int   start_cycle = 0;
    int   spacing = 0;
    logic running = 1'b0;
    logic check_ready = 1'b0;
    logic ready_seen = 1'b0;

    initial begin
        tvalid = 1'b0;
        tdata  = 48'd0;
        tuser  = 1'b0;
    end

    task automatic load(input string path, input int samples_in_case);
        count = samples_in_case;
        if (count > MAX_SAMPLES) begin
            fail($sformatf("%s holds %0d samples, more than the bench takes", path, count));
            count = MAX_SAMPLES;
        end
        if (count > 0) begin
            $readmemh(path, samples, 0, count - 1);
        end
    endtask

    // spacing is in hundredths of a cycle, 0 for back to back
    task automatic start(input int hundredths, input logic ready_must_hold);
        spacing     = hundredths;
        check_ready = ready_must_hold;
        sent        = 0;
        limit       = count;
        ready_seen  = 1'b0;
        running     = 1'b1;
    endtask

    // nothing from sample index samples on until resume
    task automatic hold(input int samples);
        limit = samples;
    endtask

    // The pacing restarts from the held sample. Otherwise the samples after a hold would
    // catch up back to back.
    task automatic resume();
        start_cycle = cycle - int'((longint'(sent) * spacing) / 100);
        limit = count;
    endtask

    // tvalid falls at the next edge
    task automatic stop();
        running = 1'b0;
    endtask

    task automatic wait_sent();
        while (running && sent < count) begin
            @(posedge clk);
        end
    endtask

    function automatic logic offer_due(input int index);
        if (spacing == 0) begin
            return 1'b1;
        end
        return cycle - start_cycle >= int'((longint'(index) * spacing) / 100);
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (running) begin
            if (tvalid && tready) begin
                accepted_cycle[sent] = cycle;
                sent = sent + 1;
            end
            if (!ready_seen && tready === 1'b1) begin
                ready_seen = 1'b1;
                start_cycle = cycle;
            end
            if (ready_seen && check_ready && sent < count && tready !== 1'b1) begin
                fail($sformatf("s_axis_tready fell at sample %0d", sent));
            end
            if (sent < limit && ready_seen && (offer_due(sent) || (tvalid && !tready))) begin
                tvalid <= 1'b1;
                tdata  <= samples[sent][47:0];
                tuser  <= samples[sent][48];
            end else begin
                tvalid <= 1'b0;
            end
        end else begin
            tvalid <= 1'b0;
        end
    end

endmodule
