// Integrated clock gate, latch-based, that drives a group of up to 16 registers directly, as a
// leaf of the region's clock tree
module mfib_leaf_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    ICGx4_ASAP7_75t_R u_cell (
        .CLK  (clock),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clock)
    );

endmodule
