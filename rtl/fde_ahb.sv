// AHB-Lite subordinate in the hclk domain
//
// An aligned word transfer is held in wait states while the bridge carries it to the
// clk_dsp domain. It ends OKAY when the bridge acknowledges it, or with the two-cycle
// ERROR response when the bridge reports that domain in reset. Any other size or
// alignment gets the ERROR response at once and makes no access.
module fde_ahb (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        req,
    output logic [15:0] addr,
    output logic        write,
    output logic [31:0] wdata,
    input  logic        ack,
    input  logic        error,
    input  logic [31:0] rdata
);

    logic taken;
    logic legal;

    assign taken = hsel & htrans[1] & hready;
    assign legal = (hsize == 3'd2) && (haddr[1:0] == 2'b00);

    // The master holds hwdata through the wait states, so the bridge takes it straight from the port.
    assign wdata  = hwdata;
    assign hrdata = rdata;

    // response
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            req       <= 1'b0;
        end else if (req) begin
            if (ack) begin
                req       <= 1'b0;
                hreadyout <= 1'b1;
            end else if (error) begin
                req   <= 1'b0;
                hresp <= 1'b1;
            end
        end else if (!hreadyout) begin
            // second ERROR cycle
            hreadyout <= 1'b1;
        end else begin
            hresp <= 1'b0;
            if (taken) begin
                hreadyout <= 1'b0;
                req       <= legal;
                hresp     <= !legal;
            end
        end
    end

    // address phase
    always_ff @(posedge hclk) begin
        if (!req && hreadyout && taken) begin
            addr  <= haddr;
            write <= hwrite;
        end
    end

endmodule
