// Route hit bits and the read side of the lane counters. Reads are registered on arrival. A
// low-half counter read is sent to the counters of its lane pair, which return the counter and
// its pending carries as four beats, and we add the carries in as the beats arrive, so the
// snapshot is a consistent value. A HIT read returns the word captured at the group edge and
// clears it at that edge, a set winning. The east column's reset stages stand here, and the
// column's register also resets the punt queue.
module mfib_stats (
    input  wire        core_clk,
    input  wire        reset_in,
    output reg         column_reset,

    input  wire [7:0]  event_valid,
    input  wire [7:0]  event_match,
    input  wire [79:0] event_entry,

    input  wire        request,
    input  wire [9:0]  address,
    output reg         done,
    output reg  [31:0] rdata,

    output reg  [1:0]  counter_read,
    output wire [1:0]  counter_lane,
    output wire [1:0]  counter_kind,
    input  wire [1:0]  return_valid,
    input  wire [3:0]  return_beat,
    input  wire [35:0] return_data
);

    localparam LANES = 8;
    localparam WORDS = 32;
    localparam GROUPS = 4;

    // reset_hop where the middle gap meets the column, 150 um from the stage before, then a pad
    reg reset_hop;
    reg reset_pad;

    always @(posedge core_clk) begin
        reset_hop <= reset_in;
        reset_pad <= reset_hop;
        column_reset <= reset_pad;
    end

    // event register
    reg [7:0]  valid_q;
    reg [7:0]  match_q;
    reg [79:0] entry_q;

    always @(posedge core_clk) begin
        if (column_reset)
            valid_q <= 8'd0;
        else
            valid_q <= event_valid;
        match_q <= event_match;
        entry_q <= event_entry;
    end

    // read request register
    wire counter_low = (address[9:7] == 3'b100) & ~address[0];
    wire hit_read = address[9:8] == 2'b11;

    reg       hit_read_q;
    reg       other_read_q;
    reg [5:0] address_q;

    always @(posedge core_clk) begin
        if (column_reset) begin
            counter_read <= 2'd0;
            hit_read_q <= 1'b0;
            other_read_q <= 1'b0;
        end else begin
            counter_read[0] <= request & counter_low & ~address[6];
            counter_read[1] <= request & counter_low & address[6];
            hit_read_q <= request & hit_read;
            other_read_q <= request & ~hit_read & ~counter_low;
        end
        if (request)
            address_q <= address[5:0];
    end

    assign counter_lane = address_q[5:4];
    assign counter_kind = address_q[2:1];

    wire [4:0] hit_index = address_q[4:0];

    // hit bit decode, a word select and a bit select for each lane
    reg [WORDS*LANES-1:0] word_select;
    reg [32*LANES-1:0]    bit_select;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_decode
            wire       hit_event = valid_q[lane] & match_q[lane];
            wire [4:0] word_index = entry_q[10 * lane + 5 +: 5];
            wire [4:0] bit_index = entry_q[10 * lane +: 5];

            always @(posedge core_clk) begin
                if (column_reset)
                    word_select[WORDS * lane +: WORDS] <= {WORDS{1'b0}};
                else
                    word_select[WORDS * lane +: WORDS] <= {{(WORDS-1){1'b0}}, hit_event} << word_index;
                bit_select[32 * lane +: 32] <= 32'd1 << bit_index;
            end
        end
    endgenerate

    // hit bits, cleared at the group edge of a HIT read
    wire [WORDS*32-1:0] hit_all;

    genvar word;
    generate
        for (word = 0; word < WORDS; word = word + 1) begin : g_hit
            reg [31:0] bits;
            reg [31:0] set_mask;
            integer    source;

            always @* begin
                set_mask = 32'd0;
                for (source = 0; source < LANES; source = source + 1)
                    set_mask = set_mask | (bit_select[32 * source +: 32] & {32{word_select[WORDS * source + word]}});
            end

            wire clear = hit_read_q & (hit_index == word);

            always @(posedge core_clk) begin
                if (column_reset)
                    bits <= 32'd0;
                else
                    bits <= (bits & {32{~clear}}) | set_mask;
            end

            assign hit_all[32 * word +: 32] = bits;
        end
    endgenerate

    // group stage, eight hit words each
    reg [32*GROUPS-1:0] group_hit;
    reg                 hit_pick;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            localparam [1:0] MEMBER_GROUP = group;
            wire [4:0] hit_member = {MEMBER_GROUP, hit_index[2:0]};

            always @(posedge core_clk) begin
                if (hit_read_q)
                    group_hit[32 * group +: 32] <= hit_all[32 * hit_member +: 32];
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        if (column_reset)
            hit_pick <= 1'b0;
        else
            hit_pick <= hit_read_q;
    end

    // counter beats from either pair, one read at a time
    wire        beat_valid = |return_valid;
    wire [1:0]  beat_index = return_valid[1] ? return_beat[3:2] : return_beat[1:0];
    wire [17:0] beat = return_valid[1] ? return_data[35:18] : return_data[17:0];
    wire        beat_last = beat_valid & (beat_index == 2'd3);

    // carry fold: 16 count bits, the carry into the low byte (bit 16) and into the high byte
    // (bit 17), and the ripple out of the beat before
    reg [47:0] fold_word;
    reg        fold_ripple;
    reg [31:0] snapshot_high;

    wire        ripple_in = fold_ripple & (beat_index != 2'd0);
    wire [16:0] beat_sum = {1'b0, beat[15:0]} + {8'd0, beat[17], 8'd0} + {16'd0, beat[16]} + {16'd0, ripple_in};

    always @(posedge core_clk) begin
        if (beat_valid) begin
            fold_word <= {beat_sum[15:0], fold_word[47:16]};
            fold_ripple <= beat_sum[16];
        end
    end

    always @(posedge core_clk) begin
        if (column_reset)
            snapshot_high <= 32'd0;
        else if (beat_last)
            snapshot_high <= {beat_sum[15:0], fold_word[47:32]};
    end

    // read data
    always @(posedge core_clk) begin
        if (column_reset)
            done <= 1'b0;
        else
            done <= beat_last | hit_pick | other_read_q;
    end

    always @(posedge core_clk) begin
        if (beat_last)
            rdata <= fold_word[31:0];
        else if (hit_pick)
            rdata <= group_hit[32 * hit_index[4:3] +: 32];
        else if (other_read_q)
            rdata <= snapshot_high;
    end

endmodule
