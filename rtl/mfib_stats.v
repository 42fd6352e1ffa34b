// Per-lane counters and route hit bits. Each 64-bit counter is kept as eight 8-bit segments
// whose carries are added one edge later. A read is registered on arrival and then served by
// a stage of four group registers beside the counters and a stage across them. A low-half
// read captures one counter with its pending carries at the group edge and folds the
// carries in one segment a cycle, so the snapshot is a consistent value. A HIT read returns
// the word captured at the group edge and clears it at that edge, a set winning.
module mfib_stats (
    input  wire        core_clk,
    input  wire        unit_reset,

    input  wire [7:0]  event_valid,
    input  wire [7:0]  event_match,
    input  wire [7:0]  event_rpf_fail,
    input  wire [79:0] event_entry,

    input  wire        request,
    input  wire [9:0]  address,
    output reg         done,
    output reg  [31:0] rdata
);

    localparam LANES = 8;
    localparam COUNTERS = 4 * LANES;
    localparam WORDS = 32;
    localparam SEGMENTS = 8;
    localparam GROUPS = 4;

    reg reset_q;

    always @(posedge core_clk) begin
        reset_q <= unit_reset;
    end

    // event register
    reg [7:0]  valid_q;
    reg [7:0]  match_q;
    reg [7:0]  rpf_fail_q;
    reg [79:0] entry_q;

    always @(posedge core_clk) begin
        if (reset_q)
            valid_q <= 8'd0;
        else
            valid_q <= event_valid;
        match_q <= event_match;
        rpf_fail_q <= event_rpf_fail;
        entry_q <= event_entry;
    end

    // read request register
    reg       counter_low_q;
    reg       hit_read_q;
    reg       other_read_q;
    reg [6:0] address_q;

    always @(posedge core_clk) begin
        if (reset_q) begin
            counter_low_q <= 1'b0;
            hit_read_q <= 1'b0;
            other_read_q <= 1'b0;
        end else begin
            counter_low_q <= request & (address[9:7] == 3'b100) & ~address[0];
            hit_read_q <= request & (address[9:8] == 2'b11);
            other_read_q <= request & ~(address[9:8] == 2'b11) & ~((address[9:7] == 3'b100) & ~address[0]);
        end
        if (request)
            address_q <= address[6:0];
    end

    wire [4:0] counter_index = {address_q[6:4], address_q[2:1]};
    wire [4:0] hit_index = address_q[4:0];

    // counters, index 4 lane + kind
    wire [COUNTERS-1:0]              step;
    wire [64*COUNTERS-1:0]           count_all;
    wire [(SEGMENTS-1)*COUNTERS-1:0] carry_all;

    genvar lane;
    genvar counter;
    genvar segment;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_step
            assign step[4 * lane + 0] = valid_q[lane];
            assign step[4 * lane + 1] = valid_q[lane] & match_q[lane];
            assign step[4 * lane + 2] = valid_q[lane] & match_q[lane] & rpf_fail_q[lane];
            assign step[4 * lane + 3] = valid_q[lane] & ~match_q[lane];
        end

        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : g_counter
            reg  [63:0]         count;
            reg  [SEGMENTS-2:0] carry;
            wire [SEGMENTS-1:0] carry_in = {carry, step[counter]};

            for (segment = 0; segment < SEGMENTS; segment = segment + 1) begin : g_segment
                always @(posedge core_clk) begin
                    if (reset_q)
                        count[8 * segment +: 8] <= 8'd0;
                    else
                        count[8 * segment +: 8] <= count[8 * segment +: 8] + {7'd0, carry_in[segment]};
                end
            end

            for (segment = 0; segment < SEGMENTS - 1; segment = segment + 1) begin : g_carry
                always @(posedge core_clk) begin
                    if (reset_q)
                        carry[segment] <= 1'b0;
                    else
                        carry[segment] <= carry_in[segment] & (&count[8 * segment +: 8]);
                end
            end

            assign count_all[64 * counter +: 64] = count;
            assign carry_all[(SEGMENTS-1) * counter +: SEGMENTS-1] = carry;
        end
    endgenerate

    // hit bit decode, a word select and a bit select for each lane
    reg [WORDS*LANES-1:0] word_select;
    reg [32*LANES-1:0]    bit_select;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_decode
            wire       hit_event = valid_q[lane] & match_q[lane];
            wire [4:0] word_index = entry_q[10 * lane + 5 +: 5];
            wire [4:0] bit_index = entry_q[10 * lane +: 5];

            always @(posedge core_clk) begin
                if (reset_q)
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
                if (reset_q)
                    bits <= 32'd0;
                else
                    bits <= (bits & {32{~clear}}) | set_mask;
            end

            assign hit_all[32 * word +: 32] = bits;
        end
    endgenerate

    // group stage, eight counters or eight hit words each
    reg [64*GROUPS-1:0]           group_count;
    reg [(SEGMENTS-1)*GROUPS-1:0] group_carry;
    reg [32*GROUPS-1:0]           group_hit;
    reg                           counter_pick;
    reg                           hit_pick;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            localparam [1:0] MEMBER_GROUP = group;
            wire [4:0] counter_member = {MEMBER_GROUP, counter_index[2:0]};
            wire [4:0] hit_member = {MEMBER_GROUP, hit_index[2:0]};

            always @(posedge core_clk) begin
                if (counter_low_q) begin
                    group_count[64 * group +: 64] <= count_all[64 * counter_member +: 64];
                    group_carry[(SEGMENTS-1) * group +: SEGMENTS-1] <= carry_all[(SEGMENTS-1) * counter_member +: SEGMENTS-1];
                end
                if (hit_read_q)
                    group_hit[32 * group +: 32] <= hit_all[32 * hit_member +: 32];
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        if (reset_q) begin
            counter_pick <= 1'b0;
            hit_pick <= 1'b0;
        end else begin
            counter_pick <= counter_low_q;
            hit_pick <= hit_read_q;
        end
    end

    // pending carries, one segment a cycle
    reg [63:0]         fold_word;
    reg [SEGMENTS-1:0] fold_carry;
    reg                fold_ripple;
    reg [3:0]          fold_left;
    reg                fold_finish;
    reg [31:0]         snapshot_high;

    wire [1:0] counter_group = counter_index[4:3];
    wire [8:0] fold_sum = {1'b0, fold_word[7:0]} + {8'd0, fold_carry[0]} + {8'd0, fold_ripple};

    always @(posedge core_clk) begin
        if (counter_pick) begin
            fold_word <= group_count[64 * counter_group +: 64];
            fold_carry <= {group_carry[(SEGMENTS-1) * counter_group +: SEGMENTS-1], 1'b0};
            fold_ripple <= 1'b0;
        end else if (fold_left != 4'd0) begin
            fold_word <= {fold_sum[7:0], fold_word[63:8]};
            fold_carry <= {1'b0, fold_carry[SEGMENTS-1:1]};
            fold_ripple <= fold_sum[8];
        end
    end

    always @(posedge core_clk) begin
        if (reset_q) begin
            fold_left <= 4'd0;
            fold_finish <= 1'b0;
        end else begin
            if (counter_pick)
                fold_left <= SEGMENTS;
            else if (fold_left != 4'd0)
                fold_left <= fold_left - 4'd1;
            fold_finish <= fold_left == 4'd1;
        end
    end

    always @(posedge core_clk) begin
        if (reset_q)
            snapshot_high <= 32'd0;
        else if (fold_finish)
            snapshot_high <= fold_word[63:32];
    end

    // read data
    always @(posedge core_clk) begin
        if (reset_q)
            done <= 1'b0;
        else
            done <= fold_finish | hit_pick | other_read_q;
    end

    always @(posedge core_clk) begin
        if (fold_finish)
            rdata <= fold_word[31:0];
        else if (hit_pick)
            rdata <= group_hit[32 * hit_index[4:3] +: 32];
        else if (other_read_q)
            rdata <= snapshot_high;
    end

endmodule
