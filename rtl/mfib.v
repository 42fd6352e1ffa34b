// Tarporley-MFIB top level, with four partitions of two lanes each, the register ring, and the
// units that count, mark and queue the lanes' results. Each lane pair has its two write trunk
// stages and its counters in its pair channel. A pipe's key, qualified by the pipe's ready register
// in the trunk, is registered once in the west column and enters its lane one edge after the port
// took it. We place u_part1 and u_part3 mirrored, so their lanes take the pipes in swapped order.
module mfib (
    input  wire         core_clk,
    input  wire         ring_clk,
    input  wire         core_rst_n,
    input  wire         ring_rst_n,

    input  wire         key0_valid,
    output wire         key0_ready,
    input  wire [95:0]  key0_data,
    input  wire         key1_valid,
    output wire         key1_ready,
    input  wire [95:0]  key1_data,
    input  wire         key2_valid,
    output wire         key2_ready,
    input  wire [95:0]  key2_data,
    input  wire         key3_valid,
    output wire         key3_ready,
    input  wire [95:0]  key3_data,
    input  wire         key4_valid,
    output wire         key4_ready,
    input  wire [95:0]  key4_data,
    input  wire         key5_valid,
    output wire         key5_ready,
    input  wire [95:0]  key5_data,
    input  wire         key6_valid,
    output wire         key6_ready,
    input  wire [95:0]  key6_data,
    input  wire         key7_valid,
    output wire         key7_ready,
    input  wire [95:0]  key7_data,

    output wire         res0_valid,
    output wire [35:0]  res0_data,
    output wire         res1_valid,
    output wire [35:0]  res1_data,
    output wire         res2_valid,
    output wire [35:0]  res2_data,
    output wire         res3_valid,
    output wire [35:0]  res3_data,
    output wire         res4_valid,
    output wire [35:0]  res4_data,
    output wire         res5_valid,
    output wire [35:0]  res5_data,
    output wire         res6_valid,
    output wire [35:0]  res6_data,
    output wire         res7_valid,
    output wire [35:0]  res7_data,

    input  wire         ring_in_valid,
    input  wire [63:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [63:0]  ring_out_data,

    input  wire         scan_en,
    input  wire [35:0]  scan_in,
    output wire [35:0]  scan_out
);

    // pipes as vectors, index = pipe = lane number
    wire [7:0]   key_valid = {key7_valid, key6_valid, key5_valid, key4_valid,
                              key3_valid, key2_valid, key1_valid, key0_valid};
    wire [767:0] key_data = {key7_data, key6_data, key5_data, key4_data,
                             key3_data, key2_data, key1_data, key0_data};
    wire [7:0]   key_ready;
    wire [7:0]   key_accept = key_valid & key_ready;

    assign key0_ready = key_ready[0];
    assign key1_ready = key_ready[1];
    assign key2_ready = key_ready[2];
    assign key3_ready = key_ready[3];
    assign key4_ready = key_ready[4];
    assign key5_ready = key_ready[5];
    assign key6_ready = key_ready[6];
    assign key7_ready = key_ready[7];

    wire [7:0]   result_valid;
    wire [287:0] result_data;
    wire [7:0]   event_valid;
    wire [7:0]   event_match;
    wire [7:0]   event_rpf_fail;
    wire [79:0]  event_entry;
    wire [767:0] event_key;

    assign res0_valid = result_valid[0];
    assign res1_valid = result_valid[1];
    assign res2_valid = result_valid[2];
    assign res3_valid = result_valid[3];
    assign res4_valid = result_valid[4];
    assign res5_valid = result_valid[5];
    assign res6_valid = result_valid[6];
    assign res7_valid = result_valid[7];
    assign res0_data = result_data[35:0];
    assign res1_data = result_data[71:36];
    assign res2_data = result_data[107:72];
    assign res3_data = result_data[143:108];
    assign res4_data = result_data[179:144];
    assign res5_data = result_data[215:180];
    assign res6_data = result_data[251:216];
    assign res7_data = result_data[287:252];

    // Key stage in the west column, beside the partitions' key pins. It has no reset, because
    // ready is low after F+4 to R+5, so no key reaches a lane in reset.
    wire [7:0]   lane_key_valid;
    wire [767:0] lane_key_data;

    genvar pipe;
    generate
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin : g_key
            reg        key_valid_q;
            reg [95:0] key_data_q;

            always @(posedge core_clk) begin
                key_valid_q <= key_accept[pipe];
                key_data_q <= key_data[96*pipe +: 96];
            end

            assign lane_key_valid[pipe] = key_valid_q;
            assign lane_key_data[96*pipe +: 96] = key_data_q;
        end
    endgenerate

    // The top's own four chains are stitched after the floorplan.
    assign scan_out[35:32] = 4'd0;
    wire unused_scan_in = |scan_in[35:32];

    // resets
    wire       ring_reset;
    wire [3:0] part_reset;
    wire [1:0] channel_hop;
    wire       west_hop;
    wire       east_hop;
    wire       north_reset;
    wire       column_reset;
    wire       core_in_reset;

    mfib_reset u_reset (
        .core_clk    (core_clk),
        .ring_clk    (ring_clk),
        .core_rst_n  (core_rst_n),
        .ring_rst_n  (ring_rst_n),
        .ring_reset  (ring_reset),
        .part_reset  (part_reset),
        .channel_hop (channel_hop),
        .west_hop    (west_hop),
        .east_hop    (east_hop)
    );

    // West column reset, beside the middle gap, 106 um from each trunk stage. keys_hold is
    // high from two edges before the regions' own registers, so ready can fall a cycle ahead
    // of them.
    reg west_column_hop;
    reg west_column_pad;
    reg keys_hold;

    always @(posedge core_clk) begin
        west_column_hop <= west_hop;
        west_column_pad <= west_column_hop;
        keys_hold <= west_hop | west_column_hop;
    end

    // register ring
    wire         request_accept;
    wire         request_table;
    wire         request_write;
    wire [5:0]   request_seq;
    wire [9:0]   request_address;
    wire [31:0]  request_wdata;
    wire [4:0]   table_target;
    wire [7:0]   table_row;
    wire [127:0] table_data;
    wire         bridge_busy;
    wire         bridge_write_done;
    wire         bridge_write_aborted;
    wire         bridge_core_in_reset;
    wire         bridge_response_valid;
    wire [63:0]  bridge_response;
    wire         bridge_response_taken;

    mfib_ring_master u_ring_master (
        .ring_clk              (ring_clk),
        .ring_reset            (ring_reset),
        .ring_in_valid         (ring_in_valid),
        .ring_in_data          (ring_in_data),
        .ring_out_valid        (ring_out_valid),
        .ring_out_data         (ring_out_data),
        .request_accept        (request_accept),
        .request_table         (request_table),
        .request_write         (request_write),
        .request_seq           (request_seq),
        .request_address       (request_address),
        .request_wdata         (request_wdata),
        .table_target          (table_target),
        .table_row             (table_row),
        .table_data            (table_data),
        .bridge_busy           (bridge_busy),
        .bridge_write_done     (bridge_write_done),
        .bridge_write_aborted  (bridge_write_aborted),
        .bridge_core_in_reset  (bridge_core_in_reset),
        .bridge_response_valid (bridge_response_valid),
        .bridge_response       (bridge_response),
        .bridge_response_taken (bridge_response_taken)
    );

    // clock-domain bridge
    wire         command_valid;
    wire         command_table;
    wire         command_write;
    wire [9:0]   command_address;
    wire [4:0]   command_target;
    wire [7:0]   command_row;
    wire [127:0] command_data;
    wire         command_done;
    wire [31:0]  command_rdata;

    mfib_bridge u_bridge (
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .request_accept     (request_accept),
        .request_table      (request_table),
        .request_write      (request_write),
        .request_seq        (request_seq),
        .request_address    (request_address),
        .request_wdata      (request_wdata),
        .table_target       (table_target),
        .table_row          (table_row),
        .table_data         (table_data),
        .busy               (bridge_busy),
        .write_done         (bridge_write_done),
        .write_aborted      (bridge_write_aborted),
        .ring_core_in_reset (bridge_core_in_reset),
        .response_valid     (bridge_response_valid),
        .response           (bridge_response),
        .response_taken     (bridge_response_taken),
        .core_clk           (core_clk),
        .unit_reset         (north_reset),
        .core_in_reset      (core_in_reset),
        .command_valid      (command_valid),
        .command_table      (command_table),
        .command_write      (command_write),
        .command_address    (command_address),
        .command_target     (command_target),
        .command_row        (command_row),
        .command_data       (command_data),
        .command_done       (command_done),
        .command_rdata      (command_rdata)
    );

    // table writes and core-side registers
    wire        write_valid;
    wire        lookup_enable;
    wire        stats_request;
    wire        stats_done;
    wire [31:0] stats_rdata;
    wire        punt_request;
    wire        punt_done;
    wire [31:0] punt_rdata;

    mfib_write_sched u_write_sched (
        .core_clk              (core_clk),
        .reset_in              (channel_hop[0]),
        .north_reset           (north_reset),
        .core_in_reset         (core_in_reset),
        .command_valid         (command_valid),
        .command_table         (command_table),
        .command_write         (command_write),
        .command_address       (command_address),
        .command_lookup_enable (command_data[0]),
        .command_done          (command_done),
        .command_rdata         (command_rdata),
        .write_valid           (write_valid),
        .lookup_enable         (lookup_enable),
        .stats_request         (stats_request),
        .stats_done            (stats_done),
        .stats_rdata           (stats_rdata),
        .punt_request          (punt_request),
        .punt_done             (punt_done),
        .punt_rdata            (punt_rdata)
    );

    // write trunk, two stages for each lane pair
    wire         pair_write_valid [0:1];
    wire [4:0]   pair_write_target [0:1];
    wire [7:0]   pair_write_row [0:1];
    wire [80:0]  pair_write_data [0:1];
    wire         pair_lookup_enable [0:1];

    mfib_write_trunk u_trunk0 (
        .core_clk      (core_clk),
        .keys_hold     (keys_hold),
        .reset_in      (west_column_pad),
        .write_valid   (write_valid),
        .write_target  (command_target),
        .write_row     (command_row),
        .write_data    (command_data[80:0]),
        .lookup_enable (lookup_enable),
        .key_ready     (key_ready[3:0]),
        .wr_valid      (pair_write_valid[0]),
        .wr_target     (pair_write_target[0]),
        .wr_addr       (pair_write_row[0]),
        .wr_data       (pair_write_data[0]),
        .wr_lookup_en  (pair_lookup_enable[0])
    );

    mfib_write_trunk u_trunk1 (
        .core_clk      (core_clk),
        .keys_hold     (keys_hold),
        .reset_in      (west_column_pad),
        .write_valid   (write_valid),
        .write_target  (command_target),
        .write_row     (command_row),
        .write_data    (command_data[80:0]),
        .lookup_enable (lookup_enable),
        .key_ready     (key_ready[7:4]),
        .wr_valid      (pair_write_valid[1]),
        .wr_target     (pair_write_target[1]),
        .wr_addr       (pair_write_row[1]),
        .wr_data       (pair_write_data[1]),
        .wr_lookup_en  (pair_lookup_enable[1])
    );

    // Bits 127:81 of a node are reserved and never kept by the lanes, so the trunk carries
    // bits 80:0 and the partitions get zero above them.
    wire unused_command_data = |command_data[127:81];

    // statistics: hit bits and read sequence east, counters in the pair channels
    wire [1:0]  counter_read;
    wire [1:0]  counter_lane;
    wire [1:0]  counter_kind;
    wire [1:0]  counter_return_valid;
    wire [3:0]  counter_return_beat;
    wire [35:0] counter_return_data;

    mfib_stats u_stats (
        .core_clk       (core_clk),
        .reset_in       (east_hop),
        .column_reset   (column_reset),
        .event_valid    (event_valid),
        .event_match    (event_match),
        .event_entry    (event_entry),
        .request        (stats_request),
        .address        (command_address),
        .done           (stats_done),
        .rdata          (stats_rdata),
        .counter_read   (counter_read),
        .counter_lane   (counter_lane),
        .counter_kind   (counter_kind),
        .return_valid   (counter_return_valid),
        .return_beat    (counter_return_beat),
        .return_data    (counter_return_data)
    );

    mfib_counters u_counters0 (
        .core_clk       (core_clk),
        .reset_in       (channel_hop[0]),
        .event_valid    (event_valid[3:0]),
        .event_match    (event_match[3:0]),
        .event_rpf_fail (event_rpf_fail[3:0]),
        .read_request   (counter_read[0]),
        .read_lane      (counter_lane),
        .read_kind      (counter_kind),
        .return_valid   (counter_return_valid[0]),
        .return_beat    (counter_return_beat[1:0]),
        .return_data    (counter_return_data[17:0])
    );

    mfib_counters u_counters1 (
        .core_clk       (core_clk),
        .reset_in       (channel_hop[1]),
        .event_valid    (event_valid[7:4]),
        .event_match    (event_match[7:4]),
        .event_rpf_fail (event_rpf_fail[7:4]),
        .read_request   (counter_read[1]),
        .read_lane      (counter_lane),
        .read_kind      (counter_kind),
        .return_valid   (counter_return_valid[1]),
        .return_beat    (counter_return_beat[3:2]),
        .return_data    (counter_return_data[35:18])
    );

    mfib_punt u_punt (
        .core_clk       (core_clk),
        .scan_en        (scan_en),
        .unit_reset     (column_reset),
        .event_valid    (event_valid),
        .event_match    (event_match),
        .event_rpf_fail (event_rpf_fail),
        .event_entry    (event_entry),
        .event_key      (event_key),
        .request        (punt_request),
        .address        (command_address),
        .done           (punt_done),
        .rdata          (punt_rdata)
    );

    // partitions, north to south
    mfib_part u_part0 (
        .core_clk           (core_clk),
        .core_rst           (part_reset[0]),
        .lane0_key_valid    (lane_key_valid[0]),
        .lane0_key_data     (lane_key_data[95:0]),
        .lane0_res_valid    (result_valid[0]),
        .lane0_res_data     (result_data[35:0]),
        .lane0_evt_valid    (event_valid[0]),
        .lane0_evt_match    (event_match[0]),
        .lane0_evt_rpf_fail (event_rpf_fail[0]),
        .lane0_evt_entry    (event_entry[9:0]),
        .lane0_evt_key      (event_key[95:0]),
        .lane1_key_valid    (lane_key_valid[1]),
        .lane1_key_data     (lane_key_data[191:96]),
        .lane1_res_valid    (result_valid[1]),
        .lane1_res_data     (result_data[71:36]),
        .lane1_evt_valid    (event_valid[1]),
        .lane1_evt_match    (event_match[1]),
        .lane1_evt_rpf_fail (event_rpf_fail[1]),
        .lane1_evt_entry    (event_entry[19:10]),
        .lane1_evt_key      (event_key[191:96]),
        .wr_valid           (pair_write_valid[0]),
        .wr_target          (pair_write_target[0]),
        .wr_addr            (pair_write_row[0]),
        .wr_data            ({47'd0, pair_write_data[0]}),
        .wr_lookup_en       (pair_lookup_enable[0]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[7:0]),
        .scan_out           (scan_out[7:0])
    );

    mfib_part u_part1 (
        .core_clk           (core_clk),
        .core_rst           (part_reset[1]),
        .lane0_key_valid    (lane_key_valid[3]),
        .lane0_key_data     (lane_key_data[383:288]),
        .lane0_res_valid    (result_valid[3]),
        .lane0_res_data     (result_data[143:108]),
        .lane0_evt_valid    (event_valid[3]),
        .lane0_evt_match    (event_match[3]),
        .lane0_evt_rpf_fail (event_rpf_fail[3]),
        .lane0_evt_entry    (event_entry[39:30]),
        .lane0_evt_key      (event_key[383:288]),
        .lane1_key_valid    (lane_key_valid[2]),
        .lane1_key_data     (lane_key_data[287:192]),
        .lane1_res_valid    (result_valid[2]),
        .lane1_res_data     (result_data[107:72]),
        .lane1_evt_valid    (event_valid[2]),
        .lane1_evt_match    (event_match[2]),
        .lane1_evt_rpf_fail (event_rpf_fail[2]),
        .lane1_evt_entry    (event_entry[29:20]),
        .lane1_evt_key      (event_key[287:192]),
        .wr_valid           (pair_write_valid[0]),
        .wr_target          (pair_write_target[0]),
        .wr_addr            (pair_write_row[0]),
        .wr_data            ({47'd0, pair_write_data[0]}),
        .wr_lookup_en       (pair_lookup_enable[0]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[15:8]),
        .scan_out           (scan_out[15:8])
    );

    mfib_part u_part2 (
        .core_clk           (core_clk),
        .core_rst           (part_reset[2]),
        .lane0_key_valid    (lane_key_valid[4]),
        .lane0_key_data     (lane_key_data[479:384]),
        .lane0_res_valid    (result_valid[4]),
        .lane0_res_data     (result_data[179:144]),
        .lane0_evt_valid    (event_valid[4]),
        .lane0_evt_match    (event_match[4]),
        .lane0_evt_rpf_fail (event_rpf_fail[4]),
        .lane0_evt_entry    (event_entry[49:40]),
        .lane0_evt_key      (event_key[479:384]),
        .lane1_key_valid    (lane_key_valid[5]),
        .lane1_key_data     (lane_key_data[575:480]),
        .lane1_res_valid    (result_valid[5]),
        .lane1_res_data     (result_data[215:180]),
        .lane1_evt_valid    (event_valid[5]),
        .lane1_evt_match    (event_match[5]),
        .lane1_evt_rpf_fail (event_rpf_fail[5]),
        .lane1_evt_entry    (event_entry[59:50]),
        .lane1_evt_key      (event_key[575:480]),
        .wr_valid           (pair_write_valid[1]),
        .wr_target          (pair_write_target[1]),
        .wr_addr            (pair_write_row[1]),
        .wr_data            ({47'd0, pair_write_data[1]}),
        .wr_lookup_en       (pair_lookup_enable[1]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[23:16]),
        .scan_out           (scan_out[23:16])
    );

    mfib_part u_part3 (
        .core_clk           (core_clk),
        .core_rst           (part_reset[3]),
        .lane0_key_valid    (lane_key_valid[7]),
        .lane0_key_data     (lane_key_data[767:672]),
        .lane0_res_valid    (result_valid[7]),
        .lane0_res_data     (result_data[287:252]),
        .lane0_evt_valid    (event_valid[7]),
        .lane0_evt_match    (event_match[7]),
        .lane0_evt_rpf_fail (event_rpf_fail[7]),
        .lane0_evt_entry    (event_entry[79:70]),
        .lane0_evt_key      (event_key[767:672]),
        .lane1_key_valid    (lane_key_valid[6]),
        .lane1_key_data     (lane_key_data[671:576]),
        .lane1_res_valid    (result_valid[6]),
        .lane1_res_data     (result_data[251:216]),
        .lane1_evt_valid    (event_valid[6]),
        .lane1_evt_match    (event_match[6]),
        .lane1_evt_rpf_fail (event_rpf_fail[6]),
        .lane1_evt_entry    (event_entry[69:60]),
        .lane1_evt_key      (event_key[671:576]),
        .wr_valid           (pair_write_valid[1]),
        .wr_target          (pair_write_target[1]),
        .wr_addr            (pair_write_row[1]),
        .wr_data            ({47'd0, pair_write_data[1]}),
        .wr_lookup_en       (pair_lookup_enable[1]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[31:24]),
        .scan_out           (scan_out[31:24])
    );

endmodule
