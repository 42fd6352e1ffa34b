// One lookup lane: the input stage, thirteen walk levels, the entry banks and the result.
// The input stage runs on the core clock and opens the lane's gate for the 43 edges
// that a key or a table write needs. Everything behind it runs on the gated clock. A
// write moves down the lane as a marker in the bubble that the scheduler left free,
// while its row and data are copied one level a cycle ahead of it. The partition's reset
// reaches each stretch of the lane through three registers on the core clock.
module mfib_lane (
    input  wire         core_clk,
    input  wire         lane_clock,
    input  wire         reset_in,
    output wire         clock_enable,

    input  wire         key_valid,
    input  wire [95:0]  key_data,
    input  wire         lookup_enable,

    input  wire         write_valid,
    input  wire [4:0]   write_target,
    input  wire [7:0]   write_row,
    input  wire [80:0]  write_data,

    output reg          result_valid,
    output wire [35:0]  result_data,
    output reg          event_rpf_fail,
    output reg  [9:0]   event_entry,
    output reg  [95:0]  event_key
);

    localparam LEVELS = 13;
    localparam GROUPS = 4;
    localparam [5:0] IDLE_EDGES = 6'd43;

    // Reset stages, all on the ungated clock so that an idle lane still sees the release.
    // reset_centre stands at the partition's reset pin, reset_west and reset_east about
    // 150 um either side of it, and each last stage with the registers that it resets.
    // reset_gate drives only the gate's enable.
    reg              reset_centre;
    reg              reset_west;
    reg              reset_east;
    reg              reset_gate_pad;
    reg              reset_input;
    reg [GROUPS-1:0] reset_group;
    reg              reset_result;
    reg              reset_gate;

    always @(posedge core_clk) begin
        reset_centre <= reset_in;
        reset_west <= reset_centre;
        reset_east <= reset_centre;
        reset_gate_pad <= reset_centre;
    end

    always @(posedge core_clk) begin
        reset_input <= reset_west;
        reset_group[0] <= reset_west;
        reset_group[1] <= reset_west;
        reset_group[2] <= reset_east;
        reset_group[3] <= reset_east;
        reset_result <= reset_east;
        reset_gate <= reset_gate_pad;
    end

    // input stage, on the ungated clock
    reg        accept;
    reg [5:0]  idle_count;
    reg        input_valid;
    reg        input_walk;
    reg        input_marker;
    reg [95:0] input_key;
    reg [4:0]  input_write_target;
    reg [7:0]  input_write_row;
    reg [80:0] input_write_data;

    always @(posedge core_clk) begin
        if (reset_input) begin
            accept <= 1'b0;
            idle_count <= 6'd0;
            input_valid <= 1'b0;
            input_walk <= 1'b0;
            input_marker <= 1'b0;
        end else begin
            accept <= key_valid | write_valid;
            input_valid <= key_valid;
            input_walk <= key_valid & lookup_enable;
            input_marker <= write_valid;
            if (key_valid | write_valid)
                idle_count <= IDLE_EDGES;
            else if (idle_count != 6'd0)
                idle_count <= idle_count - 6'd1;
        end
    end

    always @(posedge core_clk) begin
        if (key_valid)
            input_key <= key_data;
    end

    always @(posedge core_clk) begin
        if (write_valid) begin
            input_write_target <= write_target;
            input_write_row <= write_row;
            input_write_data <= write_data;
        end
    end

    // reset_gate is timed like reset_group and reset_result, so the gate passes exactly the
    // edges at which the gated registers take their reset.
    assign clock_enable = accept | (idle_count != 6'd0) | reset_gate;

    // level boundaries, each loaded at edge 3m
    wire [95:0] stage_key        [0:LEVELS];
    wire        stage_valid      [0:LEVELS];
    wire        stage_marker     [0:LEVELS];
    wire        stage_walk       [0:LEVELS];
    wire [7:0]  stage_address    [0:LEVELS];
    wire [9:0]  stage_best       [0:LEVELS];
    wire [4:0]  stage_offset     [0:LEVELS];
    wire        stage_best_valid [0:LEVELS];
    wire [4:0]  chain_target     [0:LEVELS];
    wire [7:0]  chain_row        [0:LEVELS];
    wire [80:0] chain_data       [0:LEVELS];

    assign stage_key[0] = input_key;
    assign stage_valid[0] = input_valid;
    assign stage_marker[0] = input_marker;
    assign stage_walk[0] = input_walk;
    assign stage_address[0] = input_key[95:88];
    assign stage_best[0] = 10'd0;
    assign stage_offset[0] = 5'd0;
    assign stage_best_valid[0] = 1'b0;
    assign chain_target[0] = input_write_target;
    assign chain_row[0] = input_write_row;
    assign chain_data[0] = input_write_data;

    // levels 0 to 3, 4 to 6, 7 to 9 and 10 to 12
    genvar level;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : walk
            localparam GROUP = GROUPS * level / LEVELS;

            mfib_level #(
                .LEVEL(level)
            ) u_level (
                .clock            (lane_clock),
                .reset            (reset_group[GROUP]),
                .key_in           (stage_key[level]),
                .valid_in         (stage_valid[level]),
                .marker_in        (stage_marker[level]),
                .walk_in          (stage_walk[level]),
                .address_in       (stage_address[level]),
                .best_in          (stage_best[level]),
                .best_offset_in   (stage_offset[level]),
                .best_valid_in    (stage_best_valid[level]),
                .write_target_in  (chain_target[level]),
                .write_row_in     (chain_row[level]),
                .write_data_in    (chain_data[level]),
                .key_out          (stage_key[level+1]),
                .valid_out        (stage_valid[level+1]),
                .marker_out       (stage_marker[level+1]),
                .walk_out         (stage_walk[level+1]),
                .address_out      (stage_address[level+1]),
                .best_out         (stage_best[level+1]),
                .best_offset_out  (stage_offset[level+1]),
                .best_valid_out   (stage_best_valid[level+1]),
                .write_target_out (chain_target[level+1]),
                .write_row_out    (chain_row[level+1]),
                .write_data_out   (chain_data[level+1])
            );
        end
    endgenerate

    // entry banks, addressed by the group match at edge 39
    wire [95:0] entry_key = stage_key[LEVELS];
    wire        entry_valid = stage_valid[LEVELS];
    wire        entry_marker = stage_marker[LEVELS];
    wire        entry_match = stage_walk[LEVELS];
    wire [9:0]  entry_index = stage_best[LEVELS];
    wire [4:0]  entry_write_target = chain_target[LEVELS];
    wire [7:0]  entry_write_row = chain_row[LEVELS];
    wire [31:0] entry_write_data = chain_data[LEVELS][31:0];

    // Bits 31:30 of an entry are zero.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] bank_word [0:3];
    /* verilator lint_on UNUSEDSIGNAL */

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : entry
            localparam [4:0] TARGET = 5'd16 + bank;
            localparam [1:0] BANK = bank;

            wire write_here = entry_marker & (entry_write_target == TARGET);
            wire read_here = entry_match & (entry_index[9:8] == BANK);

            mfib_entry_ram u_ram (
                .clk     (lane_clock),
                .ce_in   (read_here | write_here),
                .we_in   (write_here),
                .addr_in (write_here ? entry_write_row : entry_index[7:0]),
                .wd_in   (entry_write_data),
                .rd_out  (bank_word[bank])
            );
        end
    endgenerate

    // entry read, edge 40
    reg [95:0] bank_key;
    reg        bank_valid;
    reg        bank_match;
    reg [9:0]  bank_index;

    always @(posedge lane_clock) begin
        if (reset_result) begin
            bank_valid <= 1'b0;
            bank_match <= 1'b0;
        end else begin
            bank_valid <= entry_valid;
            bank_match <= entry_match;
        end
    end

    always @(posedge lane_clock) begin
        bank_key <= entry_key;
        bank_index <= entry_index;
    end

    // entry word register, edge 41
    wire [29:0] entry_word = bank_word[bank_index[9:8]][29:0];

    reg [95:0] word_key;
    reg        word_valid;
    reg        word_match;
    reg [9:0]  word_index;
    reg [11:0] word_iif;
    reg [17:0] word_oil;

    always @(posedge lane_clock) begin
        if (reset_result) begin
            word_valid <= 1'b0;
            word_match <= 1'b0;
        end else begin
            word_valid <= bank_valid;
            word_match <= bank_match;
        end
    end

    always @(posedge lane_clock) begin
        word_key <= bank_key;
        word_index <= bank_index;
    end

    always @(posedge lane_clock) begin
        if (bank_match) begin
            word_iif <= entry_word[11:0];
            word_oil <= entry_word[29:12];
        end
    end

    // result register, edge 42
    wire rpf_equal = word_iif == word_key[27:16];

    reg        result_match;
    reg        result_rpf_pass;
    reg [17:0] result_oil;

    always @(posedge lane_clock) begin
        if (reset_result) begin
            result_valid <= 1'b0;
            result_match <= 1'b0;
            result_rpf_pass <= 1'b0;
            event_rpf_fail <= 1'b0;
        end else begin
            result_valid <= word_valid;
            result_match <= word_match;
            result_rpf_pass <= word_match & rpf_equal;
            event_rpf_fail <= word_match & !rpf_equal;
        end
    end

    always @(posedge lane_clock) begin
        event_key <= word_key;
        result_oil <= word_match ? word_oil : 18'd0;
        event_entry <= word_match ? word_index : 10'd0;
    end

    assign result_data = {event_key[15:0], result_oil, result_rpf_pass, result_match};

endmodule
