// A partition of LANES lookup lanes (1 or 2), each behind its own root clock gate.
// Each lane takes the core reset through three registers of its own, the first beside
// the gates, so every register of both lanes takes it on the same edges. Lane 1's
// outputs are tied low when LANES is 1. The scan chains are stitched after the
// floorplan, so scan_out is low in the RTL.
module mfib_part #(
    parameter LANES = 2
) (
    input  wire         core_clk,
    input  wire         core_rst,

    input  wire         lane0_key_valid,
    input  wire [95:0]  lane0_key_data,
    output wire         lane0_res_valid,
    output wire [35:0]  lane0_res_data,
    output wire         lane0_evt_valid,
    output wire         lane0_evt_match,
    output wire         lane0_evt_rpf_fail,
    output wire [9:0]   lane0_evt_entry,
    output wire [95:0]  lane0_evt_key,

    input  wire         lane1_key_valid,
    input  wire [95:0]  lane1_key_data,
    output wire         lane1_res_valid,
    output wire [35:0]  lane1_res_data,
    output wire         lane1_evt_valid,
    output wire         lane1_evt_match,
    output wire         lane1_evt_rpf_fail,
    output wire [9:0]   lane1_evt_entry,
    output wire [95:0]  lane1_evt_key,

    input  wire         wr_valid,
    input  wire [4:0]   wr_target,
    input  wire [7:0]   wr_addr,
    // Bits 127:81 of a node are reserved and written as zero, so they are not kept.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] wr_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         wr_lookup_en,

    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    assign scan_out = 8'd0;

    // lane ports as arrays
    wire        key_valid      [0:1];
    wire [95:0] key_data       [0:1];
    wire        result_valid   [0:1];
    wire [35:0] result_data    [0:1];
    wire        event_rpf_fail [0:1];
    wire [9:0]  event_entry    [0:1];
    wire [95:0] event_key      [0:1];

    assign key_valid[0] = lane0_key_valid;
    assign key_valid[1] = lane1_key_valid;
    assign key_data[0] = lane0_key_data;
    assign key_data[1] = lane1_key_data;

    assign lane0_res_valid = result_valid[0];
    assign lane0_res_data = result_data[0];
    assign lane0_evt_valid = result_valid[0];
    assign lane0_evt_match = result_data[0][0];
    assign lane0_evt_rpf_fail = event_rpf_fail[0];
    assign lane0_evt_entry = event_entry[0];
    assign lane0_evt_key = event_key[0];

    assign lane1_res_valid = result_valid[1];
    assign lane1_res_data = result_data[1];
    assign lane1_evt_valid = result_valid[1];
    assign lane1_evt_match = result_data[1][0];
    assign lane1_evt_rpf_fail = event_rpf_fail[1];
    assign lane1_evt_entry = event_entry[1];
    assign lane1_evt_key = event_key[1];

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire clock_enable;
            wire lane_clock;

            mfib_clock_gate u_gate (
                .clock       (core_clk),
                .enable      (clock_enable),
                .test_enable (scan_en),
                .gated_clock (lane_clock)
            );

            mfib_lane u_lane (
                .core_clk       (core_clk),
                .lane_clock     (lane_clock),
                .reset_in       (core_rst),
                .clock_enable   (clock_enable),
                .key_valid      (key_valid[lane]),
                .key_data       (key_data[lane]),
                .lookup_enable  (wr_lookup_en),
                .write_valid    (wr_valid),
                .write_target   (wr_target),
                .write_row      (wr_addr),
                .write_data     (wr_data[80:0]),
                .result_valid   (result_valid[lane]),
                .result_data    (result_data[lane]),
                .event_rpf_fail (event_rpf_fail[lane]),
                .event_entry    (event_entry[lane]),
                .event_key      (event_key[lane])
            );
        end

        if (LANES < 2) begin : single_lane
            assign result_valid[1] = 1'b0;
            assign result_data[1] = 36'd0;
            assign event_rpf_fail[1] = 1'b0;
            assign event_entry[1] = 10'd0;
            assign event_key[1] = 96'd0;
        end
    endgenerate

endmodule
