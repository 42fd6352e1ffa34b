// Simulation model of the kit's clock gate ICGx4_ASAP7_75t_R, which has the function of
// ICGx1_ASAP7_75t_R with a stronger output
module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    ICGx1_ASAP7_75t_R u_gate (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule
