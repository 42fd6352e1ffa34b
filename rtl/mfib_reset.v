// Reset synchronizers of both domains and the first stage of the core reset tree
module mfib_reset (
    input  wire       core_clk,
    input  wire       ring_clk,
    input  wire       core_rst_n,
    input  wire       ring_rst_n,

    output wire       ring_reset,
    output reg  [3:0] part_reset,
    output reg  [1:0] channel_hop,
    output reg        west_hop,
    output reg        east_hop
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

    mfib_sync u_core_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_rst_n_sync)
    );

    assign core_reset = ~core_rst_n_sync;

    // First stage, 100 to 150 um out: part_reset and channel_hop in the pair channels at the
    // clock x, west_hop and east_hop in the middle gap's stops either side of the centre.
    // Every region then takes three more registers, so all of the core sees the same edges.
    always @(posedge core_clk) begin
        part_reset <= {4{core_reset}};
        channel_hop <= {2{core_reset}};
        west_hop <= core_reset;
        east_hop <= core_reset;
    end

endmodule
