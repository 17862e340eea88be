// Reset synchronizer with both edges taken on the clock
//
// Assertion is synchronized as well as release, so that the registers that drive
// the SRAM pins clear on a timed edge and never inside the macros' setup and hold
// window. The clock must run while the reset is asserted. In test mode the pin
// drives the reset directly.
module fde_reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic test_mode,
    output logic rst_n
);

    logic meta;
    logic sync;

    always_ff @(posedge clk) begin
        meta <= rst_n_pin;
        sync <= meta;
    end

    assign rst_n = test_mode ? rst_n_pin : sync;

endmodule
