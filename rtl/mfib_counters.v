// Counters of the four pipes of one lane pair, spread along its pair channel in four segments,
// segment 0 at the east end. Each lane's step bits are registered at the east end and move west
// one segment a cycle, and pads in the lane's own segment give every lane the same five stages.
// A low-half read moves west the same way and is padded so that every segment snapshots at one
// edge. Four beat slots then start at the west end and pass every segment eastwards, and the
// addressed segment fills them with its snapshot, 16 count bits and two pending carries a beat.
// The reset arrives at the clock x, between segments 2 and 1, and reaches every segment and the
// east end through three more registers.
module mfib_counters (
    input  wire        core_clk,
    input  wire        reset_in,

    input  wire [3:0]  event_valid,
    input  wire [3:0]  event_match,
    input  wire [3:0]  event_rpf_fail,

    input  wire        read_request,
    input  wire [1:0]  read_lane,
    input  wire [1:0]  read_kind,

    output reg         return_valid,
    output reg  [1:0]  return_beat,
    output reg  [17:0] return_data
);

    localparam SEGMENTS = 4;
    localparam BYTES = 8;

    // reset stages: a hop in segment 1 (index 0) and in segment 2 (index 1), then a pad in
    // every segment, and segment 0's pad also feeds the east end
    wire [1:0] hop_reset;
    wire       east_pad;
    reg        east_reset;

    always @(posedge core_clk) begin
        east_reset <= east_pad;
    end

    // east end
    wire [15:0] step;
    reg  [15:0] step_east;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_step
            assign step[4 * lane + 0] = event_valid[lane];
            assign step[4 * lane + 1] = event_valid[lane] & event_match[lane];
            assign step[4 * lane + 2] = event_valid[lane] & event_match[lane] & event_rpf_fail[lane];
            assign step[4 * lane + 3] = event_valid[lane] & ~event_match[lane];
        end
    endgenerate

    always @(posedge core_clk) begin
        if (east_reset)
            step_east <= 16'd0;
        else
            step_east <= step;
    end

    // Links between neighbouring segments. Segment s takes index s of the westward chains and
    // drives index s+1, and takes index s+1 of the beat slots and drives index s. The step chain
    // into segment s holds lanes s to 3 only, at offset 16s - 2s(s-1).
    wire [39:0]           step_chain;
    wire [SEGMENTS-1:0]   request_chain_valid;
    wire [2*SEGMENTS-1:0] request_chain_lane;
    wire [2*SEGMENTS-1:0] request_chain_kind;
    wire [SEGMENTS:0]     slot_chain_valid;
    wire [2*SEGMENTS+1:2] slot_chain_lane;
    wire [2*SEGMENTS+1:0] slot_chain_beat;
    wire [18*SEGMENTS+17:0] slot_chain_data;

    assign step_chain[15:0] = step_east;
    assign request_chain_valid[0] = read_request;
    assign request_chain_lane[1:0] = read_lane;
    assign request_chain_kind[1:0] = read_kind;

    genvar segment;
    genvar kind;
    genvar byte_index;
    generate
        for (segment = 0; segment < SEGMENTS; segment = segment + 1) begin : g_segment
            localparam [1:0] LANE = segment;
            localparam PADS = SEGMENTS - 1 - segment;
            localparam PASS = 4 * (SEGMENTS - segment);
            localparam STEP_IN = 16 * segment - 2 * segment * (segment - 1);
            localparam STEP_OUT = 16 * (segment + 1) - 2 * (segment + 1) * segment;

            // reset
            if (segment == 1 || segment == 2) begin : g_hop
                reg reset_hop;

                always @(posedge core_clk) begin
                    reset_hop <= reset_in;
                end

                assign hop_reset[segment - 1] = reset_hop;
            end

            reg reset_pad;
            reg segment_reset;

            always @(posedge core_clk) begin
                reset_pad <= hop_reset[segment / 2];
                segment_reset <= reset_pad;
            end

            if (segment == 0) begin : g_east_pad
                assign east_pad = reset_pad;
            end

            // step hop, this lane and the lanes west of it
            reg [PASS-1:0] step_pass;

            always @(posedge core_clk) begin
                step_pass <= step_chain[STEP_IN +: PASS];
            end

            // request hop
            reg       request_valid;
            reg [1:0] request_lane;
            reg [1:0] request_kind;

            always @(posedge core_clk) begin
                request_valid <= request_chain_valid[segment];
                request_lane <= request_chain_lane[2 * segment +: 2];
                request_kind <= request_chain_kind[2 * segment +: 2];
            end

            // onwards to the next segment west
            if (PADS > 0) begin : g_west
                assign step_chain[STEP_OUT +: PASS - 4] = step_pass[PASS-1:4];
                assign request_chain_valid[segment + 1] = request_valid;
                assign request_chain_lane[2 * segment + 2 +: 2] = request_lane;
                assign request_chain_kind[2 * segment + 2 +: 2] = request_kind;
            end

            // pads, so that every lane steps and every segment snapshots at the same edge
            wire [3:0] lane_step;
            wire       take;
            wire [1:0] take_kind;
            wire       addressed = request_valid & (request_lane == LANE);

            if (PADS > 0) begin : g_pad
                reg [4*PADS-1:0] step_pad;
                reg [PADS-1:0]   take_pad;
                reg [2*PADS-1:0] kind_pad;
                integer          stage;

                always @(posedge core_clk) begin
                    step_pad[3:0] <= step_pass[3:0];
                    take_pad[0] <= addressed;
                    kind_pad[1:0] <= request_kind;
                    for (stage = 1; stage < PADS; stage = stage + 1) begin
                        step_pad[4 * stage +: 4] <= step_pad[4 * (stage - 1) +: 4];
                        take_pad[stage] <= take_pad[stage - 1];
                        kind_pad[2 * stage +: 2] <= kind_pad[2 * (stage - 1) +: 2];
                    end
                end

                assign lane_step = step_pad[4 * (PADS - 1) +: 4];
                assign take = take_pad[PADS - 1];
                assign take_kind = kind_pad[2 * (PADS - 1) +: 2];
            end else begin : g_no_pad
                assign lane_step = step_pass[3:0];
                assign take = addressed;
                assign take_kind = request_kind;
            end

            // counters, kind 0 lookups, 1 matches, 2 RPF failures, 3 no matches
            wire [255:0] count_all;
            wire [27:0]  carry_all;

            for (kind = 0; kind < 4; kind = kind + 1) begin : g_counter
                reg  [63:0]      count;
                reg  [BYTES-2:0] carry;
                wire [BYTES-1:0] carry_in = {carry, lane_step[kind]};

                for (byte_index = 0; byte_index < BYTES; byte_index = byte_index + 1) begin : g_byte
                    always @(posedge core_clk) begin
                        if (segment_reset)
                            count[8 * byte_index +: 8] <= 8'd0;
                        else
                            count[8 * byte_index +: 8] <= count[8 * byte_index +: 8] + {7'd0, carry_in[byte_index]};
                    end
                end

                for (byte_index = 0; byte_index < BYTES - 1; byte_index = byte_index + 1) begin : g_carry
                    always @(posedge core_clk) begin
                        if (segment_reset)
                            carry[byte_index] <= 1'b0;
                        else
                            carry[byte_index] <= carry_in[byte_index] & (&count[8 * byte_index +: 8]);
                    end
                end

                assign count_all[64 * kind +: 64] = count;
                assign carry_all[(BYTES-1) * kind +: BYTES-1] = carry;
            end

            // snapshot, with the pending carries
            reg [63:0]      snapshot_count;
            reg [BYTES-2:0] snapshot_carry;

            always @(posedge core_clk) begin
                if (take) begin
                    snapshot_count <= count_all[64 * take_kind +: 64];
                    snapshot_carry <= carry_all[(BYTES-1) * take_kind +: BYTES-1];
                end
            end

            // beat b: carry into byte 2b+1, carry into byte 2b, count bits 16b+15:16b
            wire [71:0] beats = {snapshot_carry[6:5], snapshot_count[63:48],
                                 snapshot_carry[4:3], snapshot_count[47:32],
                                 snapshot_carry[2:1], snapshot_count[31:16],
                                 snapshot_carry[0], 1'b0, snapshot_count[15:0]};

            // beat slots, filled here for this segment's lane
            wire        west_valid = slot_chain_valid[segment + 1];
            wire [1:0]  west_lane = slot_chain_lane[2 * segment + 2 +: 2];
            wire [1:0]  west_beat = slot_chain_beat[2 * segment + 2 +: 2];
            wire [17:0] west_data = slot_chain_data[18 * segment + 18 +: 18];

            reg        slot_valid;
            reg [1:0]  slot_beat;
            reg [17:0] slot_data;

            always @(posedge core_clk) begin
                slot_valid <= west_valid;
                slot_beat <= west_beat;
                slot_data <= (west_lane == LANE) ? beats[18 * west_beat +: 18] : west_data;
            end

            assign slot_chain_valid[segment] = slot_valid;
            assign slot_chain_beat[2 * segment +: 2] = slot_beat;
            assign slot_chain_data[18 * segment +: 18] = slot_data;

            if (segment > 0) begin : g_slot_lane
                reg [1:0] slot_lane;

                always @(posedge core_clk) begin
                    slot_lane <= west_lane;
                end

                assign slot_chain_lane[2 * segment +: 2] = slot_lane;
            end

            // The slots are made here at the west end from the snapshot edge on, whichever segment
            // is addressed, so every counter comes back with the same latency.
            if (PADS == 0) begin : g_west_end
                reg       burst_valid;
                reg [1:0] burst_lane;
                reg [1:0] burst_beat;

                always @(posedge core_clk) begin
                    if (segment_reset) begin
                        burst_valid <= 1'b0;
                    end else if (request_valid) begin
                        burst_valid <= 1'b1;
                    end else if (burst_beat == 2'd3) begin
                        burst_valid <= 1'b0;
                    end
                end

                always @(posedge core_clk) begin
                    if (request_valid) begin
                        burst_lane <= request_lane;
                        burst_beat <= 2'd0;
                    end else if (burst_valid) begin
                        burst_beat <= burst_beat + 2'd1;
                    end
                end

                assign slot_chain_valid[SEGMENTS] = burst_valid;
                assign slot_chain_lane[2 * SEGMENTS +: 2] = burst_lane;
                assign slot_chain_beat[2 * SEGMENTS +: 2] = burst_beat;
                assign slot_chain_data[18 * SEGMENTS +: 18] = 18'd0;
            end
        end
    endgenerate

    // east end of the read path
    always @(posedge core_clk) begin
        if (east_reset)
            return_valid <= 1'b0;
        else
            return_valid <= slot_chain_valid[0];
    end

    always @(posedge core_clk) begin
        return_beat <= slot_chain_beat[1:0];
        return_data <= slot_chain_data[0 +: 18];
    end

endmodule
