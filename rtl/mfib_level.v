// One level of the trie walk: its node memory, a read stage and a count stage.
// While the memory reads, we register the chunk's prefix positions and child mask, so
// the read stage only masks the node word. It keeps the internal bits below the longest
// matching prefix and counts the child bits below the chunk in groups of four, and the
// count stage finishes both counts. A branch level passes its best match on as a base
// and an offset, which the next level adds in its address stage.
module mfib_level #(
    parameter LEVEL = 0
) (
    input  wire         clock,
    input  wire         reset,

    input  wire [95:0]  key_in,
    input  wire         valid_in,
    input  wire         marker_in,
    input  wire         walk_in,
    input  wire [7:0]   address_in,
    input  wire [9:0]   best_in,
    input  wire [4:0]   best_offset_in,
    input  wire         best_valid_in,

    input  wire [4:0]   write_target_in,
    input  wire [7:0]   write_row_in,
    input  wire [80:0]  write_data_in,

    output reg  [95:0]  key_out,
    output reg          valid_out,
    output reg          marker_out,
    output reg          walk_out,
    output reg  [7:0]   address_out,
    output reg  [9:0]   best_out,
    output wire [4:0]   best_offset_out,
    output wire         best_valid_out,

    output reg  [4:0]   write_target_out,
    output reg  [7:0]   write_row_out,
    output reg  [80:0]  write_data_out
);

    localparam LEAF = LEVEL == 6 || LEVEL == 12;
    localparam SOURCE_LEAF = LEVEL == 6;
    localparam STRIDE = LEVEL == 6 ? 2 : LEVEL == 12 ? 3 : 5;
    localparam CHUNK_TOP = LEVEL <= 6 ? 87 - 5 * LEVEL : 90 - 5 * LEVEL;
    localparam LENGTHS = LEAF ? STRIDE + 1 : STRIDE;
    localparam PREFIXES = (1 << LENGTHS) - 1;
    localparam BELOW = PREFIXES - 1;
    localparam CHUNKS = 1 << STRIDE;
    localparam [4:0] TARGET = LEVEL;

    function [4:0] ones;
        input [30:0] bits;
        integer index;
        begin
            ones = 5'd0;
            for (index = 0; index < 31; index = index + 1)
                ones = ones + {4'd0, bits[index]};
        end
    endfunction

    // address stage
    wire write_here = marker_in & (write_target_in == TARGET);
    wire memory_enable = walk_in | write_here;
    wire [7:0] memory_address = write_here ? write_row_in : address_in;
    wire [9:0] best_sum = best_in + {5'd0, best_offset_in};

    // Bits 127:81 are reserved and written as zero. A leaf also ignores its external
    // bitmap and child base, so parts of the read word are never used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] node_word;
    /* verilator lint_on UNUSEDSIGNAL */

    mfib_node_ram u_ram (
        .clk     (clock),
        .ce_in   (memory_enable),
        .we_in   (write_here),
        .addr_in (memory_address),
        .wd_in   ({47'd0, write_data_in}),
        .rd_out  (node_word)
    );

    // write copied one level a cycle
    always @(posedge clock) begin
        write_target_out <= write_target_in;
        write_row_out <= write_row_in;
        write_data_out <= write_data_in;
    end

    // The chunk is decoded here, from the address-stage key, so that the read stage
    // only masks the node word. The path holds one internal bit for each prefix length
    // of the chunk, and bit x of greater is set where the chunk is above x.
    wire [STRIDE-1:0]   address_chunk = key_in[CHUNK_TOP -: STRIDE];
    wire [PREFIXES-1:1] path_next;
    wire [CHUNKS-2:0]   greater_next = ~({(CHUNKS - 1){1'b1}} << address_chunk);

    genvar length;
    genvar value;
    generate
        for (length = 1; length < LENGTHS; length = length + 1) begin : prefix_length
            for (value = 0; value < (1 << length); value = value + 1) begin : prefix_value
                localparam [length-1:0] CHUNK_VALUE = value;
                assign path_next[(1 << length) - 1 + value] = address_chunk[STRIDE-1 -: length] == CHUNK_VALUE;
            end
        end
    endgenerate

    // read stage registers
    reg [95:0]         read_key;
    reg                read_valid;
    reg                read_marker;
    reg                read_walk;
    reg [9:0]          read_best;
    reg                read_best_valid;
    reg [PREFIXES-1:1] read_path;
    reg [CHUNKS-2:0]   read_greater;

    always @(posedge clock) begin
        if (reset) begin
            read_valid <= 1'b0;
            read_marker <= 1'b0;
            read_walk <= 1'b0;
            read_best_valid <= 1'b0;
        end else begin
            read_valid <= valid_in;
            read_marker <= marker_in;
            read_walk <= walk_in;
            read_best_valid <= best_valid_in;
        end
    end

    always @(posedge clock) begin
        read_key <= key_in;
        read_best <= best_sum;
        read_path <= path_next;
        read_greater <= greater_next;
    end

    // Longest match. A prefix of length l is on the path at one bit of its group, so
    // the bits below the longest hit are every group of a longer hit and, in the group
    // of the longest hit itself, the bits under the chunk's position.
    wire [PREFIXES-1:0] internal = node_word[PREFIXES-1:0];
    wire [PREFIXES-1:0] on_path = {read_path, 1'b1};
    wire [LENGTHS-1:0]  hit;
    wire [LENGTHS-1:0]  longer_hit;
    wire [BELOW-1:0]    below_match;
    wire                found = |hit;

    genvar offset;
    generate
        for (length = 0; length < LENGTHS; length = length + 1) begin : prefix_group
            localparam BASE = (1 << length) - 1;
            localparam SIZE = 1 << length;

            assign hit[length] = |(internal[BASE +: SIZE] & on_path[BASE +: SIZE]);

            if (length == LENGTHS - 1) begin : longest
                assign longer_hit[length] = 1'b0;
            end else begin : shorter
                assign longer_hit[length] = |hit[LENGTHS-1:length+1];
            end

            for (offset = 0; offset < SIZE; offset = offset + 1) begin : position
                if (offset < SIZE - 1) begin : under_chunk
                    assign below_match[BASE + offset] = longer_hit[length] | (hit[length] & read_greater[((offset + 1) << (STRIDE - length)) - 1]);
                end else if (length < LENGTHS - 1) begin : group_end
                    assign below_match[BASE + offset] = longer_hit[length];
                end
            end
        end
    endgenerate

    // node register
    reg [BELOW-1:0] node_below;
    reg             node_found;
    reg [9:0]       node_result_base;

    always @(posedge clock) begin
        if (read_walk) begin
            node_below <= internal[BELOW-1:0] & below_match;
            node_found <= found;
            node_result_base <= node_word[80:71];
        end
    end

    // count stage registers
    reg [95:0] count_key;
    reg        count_valid;
    reg        count_marker;
    reg        count_walk;
    reg [9:0]  count_best;
    reg        count_best_valid;

    always @(posedge clock) begin
        if (reset) begin
            count_valid <= 1'b0;
            count_marker <= 1'b0;
            count_walk <= 1'b0;
            count_best_valid <= 1'b0;
        end else begin
            count_valid <= read_valid;
            count_marker <= read_marker;
            count_walk <= read_walk;
            count_best_valid <= read_best_valid;
        end
    end

    always @(posedge clock) begin
        count_key <= read_key;
        count_best <= read_best;
    end

    // best match so far
    wire [4:0] match_offset = ones({{(31 - BELOW){1'b0}}, node_below});
    wire       match = count_walk & node_found;
    wire       best_valid_next = count_best_valid | match;

    wire       walk_next;
    wire [7:0] address_next;
    wire [9:0] best_next;

    generate
        if (LEAF) begin : leaf
            // The walk has no child here. The best match addresses the group trie
            // root after the source leaf, and the entry banks after the group leaf.
            wire [9:0] best = match ? node_result_base + {5'd0, match_offset} : count_best;

            assign walk_next = best_valid_next;
            assign address_next = best[7:0];
            assign best_next = best;
            assign best_offset_out = 5'd0;
        end else begin : branch
            wire [31:0] external = node_word[62:31];
            wire [4:0]  chunk = read_key[CHUNK_TOP -: 5];
            wire        child = external[chunk];
            wire [30:0] external_below = external[30:0] & read_greater;
            wire [22:0] child_count;

            genvar group;
            for (group = 0; group < 7; group = group + 1) begin : quad
                assign child_count[3*group +: 3] = {2'd0, external_below[4*group]}
                                                 + {2'd0, external_below[4*group+1]}
                                                 + {2'd0, external_below[4*group+2]}
                                                 + {2'd0, external_below[4*group+3]};
            end

            // Bit 31 is never below the chunk, so the last group has three bits.
            assign child_count[22:21] = {1'b0, external_below[28]}
                                      + {1'b0, external_below[29]}
                                      + {1'b0, external_below[30]};

            reg        node_child;
            reg [22:0] node_child_count;
            reg [7:0]  node_child_base;

            always @(posedge clock) begin
                if (read_walk) begin
                    node_child <= child;
                    node_child_count <= child_count;
                    node_child_base <= node_word[70:63];
                end
            end

            assign walk_next = count_walk & node_child;
            assign address_next = node_child_base
                                + {5'd0, node_child_count[2:0]}
                                + {5'd0, node_child_count[5:3]}
                                + {5'd0, node_child_count[8:6]}
                                + {5'd0, node_child_count[11:9]}
                                + {5'd0, node_child_count[14:12]}
                                + {5'd0, node_child_count[17:15]}
                                + {5'd0, node_child_count[20:18]}
                                + {6'd0, node_child_count[22:21]};
            assign best_next = match ? node_result_base : count_best;

            // next level adds the offset
            reg [4:0] best_offset;

            always @(posedge clock) begin
                best_offset <= match ? match_offset : 5'd0;
            end

            assign best_offset_out = best_offset;
        end
    endgenerate

    // next level's address register
    always @(posedge clock) begin
        if (reset) begin
            valid_out <= 1'b0;
            marker_out <= 1'b0;
            walk_out <= 1'b0;
        end else begin
            valid_out <= count_valid;
            marker_out <= count_marker;
            walk_out <= walk_next;
        end
    end

    always @(posedge clock) begin
        key_out <= count_key;
        address_out <= address_next;
        best_out <= best_next;
    end

    // The group walk starts without a best match.
    generate
        if (SOURCE_LEAF) begin : source_end
            assign best_valid_out = 1'b0;
        end else begin : best_flag
            reg best_valid;

            always @(posedge clock) begin
                if (reset)
                    best_valid <= 1'b0;
                else
                    best_valid <= best_valid_next;
            end

            assign best_valid_out = best_valid;
        end
    endgenerate

endmodule
