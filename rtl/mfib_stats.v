// Per-lane counters and route hit bits. Each 64-bit counter is kept as four 16-bit
// segments whose carries are added one edge later, and a low-half read copies one
// counter with its pending carries and folds them in over three cycles, so the snapshot
// is a consistent value. Hit bits are set through a two-stage decode of each lane's
// entry index, and a HIT read returns a word and clears it at the same edge, a set winning.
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

    // counters, index 4 lane + kind
    wire [COUNTERS-1:0]    step;
    wire [64*COUNTERS-1:0] count_all;
    wire [3*COUNTERS-1:0]  carry_all;

    genvar lane;
    genvar counter;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_step
            assign step[4 * lane + 0] = valid_q[lane];
            assign step[4 * lane + 1] = valid_q[lane] & match_q[lane];
            assign step[4 * lane + 2] = valid_q[lane] & match_q[lane] & rpf_fail_q[lane];
            assign step[4 * lane + 3] = valid_q[lane] & ~match_q[lane];
        end

        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : g_counter
            reg  [63:0] count;
            reg  [2:0]  carry;
            wire [3:0]  carry_in = {carry, step[counter]};

            always @(posedge core_clk) begin
                if (reset_q) begin
                    count <= 64'd0;
                    carry <= 3'd0;
                end else begin
                    count[15:0] <= count[15:0] + {15'd0, carry_in[0]};
                    count[31:16] <= count[31:16] + {15'd0, carry_in[1]};
                    count[47:32] <= count[47:32] + {15'd0, carry_in[2]};
                    count[63:48] <= count[63:48] + {15'd0, carry_in[3]};
                    carry[0] <= carry_in[0] & (&count[15:0]);
                    carry[1] <= carry_in[1] & (&count[31:16]);
                    carry[2] <= carry_in[2] & (&count[47:32]);
                end
            end

            assign count_all[64 * counter +: 64] = count;
            assign carry_all[3 * counter +: 3] = carry;
        end
    endgenerate

    // counter reads
    wire at_counter = address[9:7] == 3'b100;
    wire at_hit = address[9:8] == 2'b11;
    wire [4:0] counter_index = {address[6:4], address[2:1]};
    wire take_snapshot = request & at_counter & ~address[0];

    reg [63:0] pick;
    reg [2:0]  pick_carry;
    reg [2:0]  fold_stage;
    reg [16:0] fold_low;
    reg [16:0] fold_middle;
    reg [31:0] snapshot_high;

    always @(posedge core_clk) begin
        if (take_snapshot) begin
            pick <= count_all[64 * counter_index +: 64];
            pick_carry <= carry_all[3 * counter_index +: 3];
        end
    end

    // pending carries, one segment a cycle
    always @(posedge core_clk) begin
        if (fold_stage[0])
            fold_low <= {1'b0, pick[31:16]} + {16'd0, pick_carry[0]};
        if (fold_stage[1])
            fold_middle <= {1'b0, pick[47:32]} + {16'd0, pick_carry[1]} + {16'd0, fold_low[16]};
    end

    always @(posedge core_clk) begin
        if (reset_q)
            snapshot_high <= 32'd0;
        else if (fold_stage[2])
            snapshot_high <= {pick[63:48] + {15'd0, pick_carry[2]} + {15'd0, fold_middle[16]}, fold_middle[15:0]};
    end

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

    // hit bits
    wire [4:0]  hit_index = address[4:0];
    wire        clear_word = request & at_hit;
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

            wire clear = clear_word & (hit_index == word);

            always @(posedge core_clk) begin
                if (reset_q)
                    bits <= 32'd0;
                else
                    bits <= (bits & {32{~clear}}) | set_mask;
            end

            assign hit_all[32 * word +: 32] = bits;
        end
    endgenerate

    // read data
    always @(posedge core_clk) begin
        if (reset_q) begin
            fold_stage <= 3'd0;
            done <= 1'b0;
        end else begin
            fold_stage <= {fold_stage[1:0], take_snapshot};
            done <= fold_stage[2] | (request & (at_hit | address[0]));
        end
    end

    always @(posedge core_clk) begin
        if (fold_stage[1])
            rdata <= {fold_low[15:0], pick[15:0]};
        else if (request & at_hit)
            rdata <= hit_all[32 * hit_index +: 32];
        else if (request)
            rdata <= snapshot_high;
    end

endmodule
