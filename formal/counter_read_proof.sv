// Counter reads of one lane pair, from the statistics unit's request to its answer
module counter_read_proof #(
    parameter LANE = 0,
    parameter RESET_MIN = 8
) (
    input  wire        core_clk,
    input  wire        reset_in,
    input  wire        event_valid,
    input  wire        event_match,
    input  wire        event_rpf_fail,
    input  wire        request,
    input  wire [9:0]  address
);

    // edges after the read is registered
    localparam SNAPSHOT_AGE = 4;
    localparam LOW_DONE_AGE = 14;
    localparam HIT_DONE_AGE = 2;
    localparam OTHER_DONE_AGE = 1;

    // design under test
    wire        column_reset;
    wire [1:0]  counter_read;
    wire [1:0]  counter_lane;
    wire [1:0]  counter_kind;
    wire        return_valid;
    wire [1:0]  return_beat;
    wire [17:0] return_data;
    wire        done;
    wire [31:0] rdata;

    mfib_stats u_stats (
        .*,
        .event_valid  (8'd0),
        .event_match  (8'd0),
        .event_entry  (80'd0),
        .return_valid ({1'b0, return_valid}),
        .return_beat  ({2'd0, return_beat}),
        .return_data  ({18'd0, return_data})
    );

    // Only the lane under proof counts. The other lanes keep whatever count they start with.
    wire [3:0] lane_select = 4'd1 << LANE;

    mfib_counters u_counters (
        .*,
        .event_valid    (lane_select & {4{event_valid}}),
        .event_match    (lane_select & {4{event_match}}),
        .event_rpf_fail (lane_select & {4{event_rpf_fail}}),
        .read_request   (counter_read[0]),
        .read_lane      (counter_lane),
        .read_kind      (counter_kind)
    );

    // A counter is its bytes plus the carries still waiting to enter the next byte.
    function automatic [63:0] pending(input [6:0] carry);
        integer index;
        begin
            pending = 64'd0;
            for (index = 0; index < 7; index = index + 1)
                pending[8 * index + 8] = carry[index];
        end
    endfunction

    wire [63:0] count [0:3];
    wire [6:0]  carry [0:3];

    genvar kind;
    genvar segment;
    generate
        for (kind = 0; kind < 4; kind = kind + 1) begin : g_kind
            assign count[kind] = u_counters.g_segment[LANE].g_counter[kind].count;
            assign carry[kind] = u_counters.g_segment[LANE].g_counter[kind].carry;
        end
    endgenerate

    // request classes
    wire is_low = (address[9:7] == 3'b100) & ~address[0];
    wire is_high = (address[9:7] == 3'b100) & address[0];
    wire is_hit = address[9:8] == 2'b11;

    // environment state
    reg       first = 1'b1;
    reg [7:0] reset_length = 8'd0;
    reg       reset_before = 1'b0;

    always @(posedge core_clk) begin
        first <= 1'b0;
        if (!reset_in)
            reset_length <= 8'd0;
        else if (reset_length != 8'hff)
            reset_length <= reset_length + 8'd1;
        reset_before <= reset_in;
    end

    // read in flight
    reg        busy = 1'b0;
    reg [4:0]  age;
    reg [4:0]  done_age;
    reg        low;
    reg        high;
    reg [1:0]  kind_read;
    reg [63:0] snapshot_count;
    reg [6:0]  snapshot_carry;
    reg        high_known = 1'b0;
    reg [31:0] high_expected;

    wire finished = busy & (age == done_age);
    wire [63:0] expected = snapshot_count + pending(snapshot_carry);

    always @(posedge core_clk) begin
        if (column_reset) begin
            busy <= 1'b0;
        end else if (request) begin
            busy <= 1'b1;
            age <= 5'd0;
            done_age <= is_low ? LOW_DONE_AGE : is_hit ? HIT_DONE_AGE : OTHER_DONE_AGE;
            low <= is_low;
            high <= is_high;
            kind_read <= address[2:1];
        end else if (busy) begin
            age <= age + 5'd1;
            if (finished)
                busy <= 1'b0;
        end

        if (busy & low & (age == SNAPSHOT_AGE)) begin
            snapshot_count <= count[kind_read];
            snapshot_carry <= carry[kind_read];
        end

        if (column_reset) begin
            high_known <= 1'b1;
            high_expected <= 32'd0;
        end else if (finished & low) begin
            high_known <= 1'b1;
            high_expected <= expected[63:32];
        end
    end

    // Read path idle: nothing between the request register and the answer
    wire [3:0] segment_busy;

    generate
        for (segment = 0; segment < 4; segment = segment + 1) begin : g_idle
            assign segment_busy[segment] = u_counters.g_segment[segment].request_valid
                                           | u_counters.g_segment[segment].slot_valid;
        end
    endgenerate

    wire path_idle = (u_stats.counter_read == 2'd0) & ~u_stats.hit_read_q & ~u_stats.other_read_q
                     & ~u_stats.hit_pick & ~u_stats.done & ~u_counters.return_valid
                     & (u_counters.g_segment[0].g_pad.take_pad == 3'd0)
                     & (u_counters.g_segment[1].g_pad.take_pad == 2'd0)
                     & (u_counters.g_segment[2].g_pad.take_pad == 1'd0)
                     & ~u_counters.g_segment[3].g_west_end.burst_valid
                     & (segment_busy == 4'd0);

    wire [3:0] segment_reset;

    generate
        for (segment = 0; segment < 4; segment = segment + 1) begin : g_reset
            assign segment_reset[segment] = u_counters.g_segment[segment].reset_pad
                                            | u_counters.g_segment[segment].segment_reset;
        end
    endgenerate

    wire reset_clear = ~u_stats.reset_hop & ~u_stats.reset_pad & ~column_reset
                       & ~u_counters.g_segment[1].g_hop.reset_hop & ~u_counters.g_segment[2].g_hop.reset_hop
                       & ~u_counters.east_reset & (segment_reset == 4'd0);

    // We start from any state out of reset with the read path idle, with every count, carry,
    // snapshot and fold register free. The path is then checked to be idle again between reads
    // and after every reset, so one read from such a state stands for every read.
    always @(posedge core_clk) begin
        if (first)
            assume (path_idle & reset_clear);
        if (~busy & ~column_reset)
            assert (path_idle);
    end

    // environment
    always @(posedge core_clk) begin
        if (reset_before & ~reset_in)
            assume (reset_length >= RESET_MIN);
        if (request) begin
            assume (~busy);
            assume (address[9]);
            if (is_low)
                assume ((address[6:4] == LANE) & ~address[3]);
        end
    end

    // answers
    always @(posedge core_clk) begin
        if (done)
            assert (finished);
        if (finished) begin
            assert (done);
            if (low)
                assert (rdata == expected[31:0]);
            if (high & high_known)
                assert (rdata == high_expected);
        end
    end

    // sums up to each beat, whose top bits are the carries that cross it
    wire [63:0] snapshot_pending = pending(snapshot_carry);
    wire [16:0] sum_16 = {1'b0, snapshot_count[15:0]} + {1'b0, snapshot_pending[15:0]};
    wire [32:0] sum_32 = {1'b0, snapshot_count[31:0]} + {1'b0, snapshot_pending[31:0]};
    wire [48:0] sum_48 = {1'b0, snapshot_count[47:0]} + {1'b0, snapshot_pending[47:0]};
    wire [64:0] sum_64 = {1'b0, snapshot_count} + {1'b0, snapshot_pending};

    wire checked_low = finished & low;

    // the review's case, the carries across every beat and the 64-bit wrap
    always @(posedge core_clk) begin
        if (checked_low) begin
            cover (expected == 64'h0001_0000_0000_0003 && sum_48[48]);
            cover (sum_16[16]);
            cover (sum_32[32]);
            cover (sum_48[48]);
            cover (sum_64[64]);
        end
        if (finished & high)
            cover (high_known && high_expected == 32'h0001_0000);
    end

endmodule
