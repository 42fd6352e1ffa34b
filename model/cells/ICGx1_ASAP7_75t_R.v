// Simulation model of the kit's clock gate ICGx1_ASAP7_75t_R
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable_latch;

    // The latch is the cell's function, not an accident of the model.
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
