// Reset synchronizers of both domains and the core reset pipeline
module mfib_reset (
    input  wire       core_clk,
    input  wire       ring_clk,
    input  wire       core_rst_n,
    input  wire       ring_rst_n,

    output wire       ring_reset,
    output reg  [3:0] part_reset,
    output wire       unit_reset,
    output wire       keys_hold,
    output reg        core_in_reset
);

    // ring domain
    wire ring_rst_n_sync;

    mfib_sync u_ring_sync (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_rst_n_sync)
    );

    assign ring_reset = ~ring_rst_n_sync;

    // core domain
    wire core_rst_n_sync;
    wire core_reset;
    reg  stage_reset;
    reg  lane_reset_copy;

    mfib_sync u_core_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_rst_n_sync)
    );

    assign core_reset = ~core_rst_n_sync;

    // The partitions add one register, so a lane is in reset two cycles after
    // core_reset. lane_reset_copy follows the lanes' own reset register, and
    // keys_hold covers the cycle before, the cycles of and the cycle after it.
    always @(posedge core_clk) begin
        part_reset <= {4{core_reset}};
        stage_reset <= core_reset;
        lane_reset_copy <= stage_reset;
        core_in_reset <= keys_hold;
    end

    assign keys_hold = core_reset | stage_reset | lane_reset_copy;
    assign unit_reset = stage_reset;

endmodule
