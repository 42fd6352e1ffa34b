// Counting in the four counters of one lane, from the event ports
module counter_step_proof #(
    parameter LANE = 0,
    parameter LAG = 5,
    parameter RESET_REACH = 9
) (
    input  wire        core_clk,
    input  wire        reset_in,
    input  wire        event_valid,
    input  wire        event_match,
    input  wire        event_rpf_fail,
    input  wire        read_request,
    input  wire [1:0]  read_lane,
    input  wire [1:0]  read_kind
);

    // design under test
    wire        return_valid;
    wire [1:0]  return_beat;
    wire [17:0] return_data;

    // Only the lane under proof counts. The other lanes keep whatever count they start with.
    wire [3:0] lane_select = 4'd1 << LANE;

    mfib_counters u_counters (
        .*,
        .event_valid    (lane_select & {4{event_valid}}),
        .event_match    (lane_select & {4{event_match}}),
        .event_rpf_fail (lane_select & {4{event_rpf_fail}})
    );

    function automatic [63:0] pending(input [6:0] carry);
        integer bit_index;
        begin
            pending = 64'd0;
            for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1)
                pending[8 * bit_index + 8] = carry[bit_index];
        end
    endfunction

    // kind 0 lookups, 1 matches, 2 RPF failures, 3 no matches
    wire [3:0] step = {event_valid & ~event_match, event_valid & event_match & event_rpf_fail,
                       event_valid & event_match, event_valid};

    // steps and resets as sampled at the ports, newest first
    reg [3:0]             step_history [0:LAG];
    reg [RESET_REACH-1:0] reset_history;
    integer               index;

    always @(posedge core_clk) begin
        step_history[0] <= step;
        for (index = 1; index <= LAG; index = index + 1)
            step_history[index] <= step_history[index - 1];
        reset_history <= {reset_history[RESET_REACH-2:0], reset_in};
    end

    // checks start once the histories are full
    reg [4:0] filled = 5'd0;

    always @(posedge core_clk) begin
        if (filled <= RESET_REACH)
            filled <= filled + 5'd1;
    end

    wire ready = filled > RESET_REACH;
    wire quiet = ready && reset_history == {RESET_REACH{1'b0}};
    wire held = ready && reset_history == {RESET_REACH{1'b1}};

    // A step sampled at edge k enters its counter at edge k+LAG. A reset clears the counters and
    // may drop the steps around it, and nothing else.
    genvar kind;
    generate
        for (kind = 0; kind < 4; kind = kind + 1) begin : g_kind
            wire [63:0] count = u_counters.g_segment[LANE].g_counter[kind].count;
            wire [6:0]  carry = u_counters.g_segment[LANE].g_counter[kind].carry;
            wire [63:0] value = count + pending(carry);

            reg  [63:0] value_before;
            wire [63:0] stepped = value_before + {63'd0, step_history[LAG][kind]};

            always @(posedge core_clk) begin
                value_before <= value;
            end

            always @(posedge core_clk) begin
                if (quiet)
                    assert (value == stepped);
                else if (ready)
                    assert (value == stepped || value == value_before || value == 64'd0);
                if (held)
                    assert (value == 64'd0);
            end

            // wraps at 16, 32 and 64 bits with the carries still pending
            always @(posedge core_clk) begin
                if (quiet && kind == 1) begin
                    cover (value_before[15:0] == 16'hffff && value[15:0] == 16'h0000 && carry != 7'd0);
                    cover (value_before[31:0] == 32'hffff_ffff && value[31:0] == 32'h0000_0000 && carry != 7'd0);
                    cover (value_before == 64'hffff_ffff_ffff_ffff && value == 64'd0);
                end
            end
        end
    endgenerate

endmodule
