// Punt queue. A result with no match or a failed RPF check enters its lane's event
// FIFO (four deep), or is counted as dropped when that FIFO is full. A round-robin
// arbiter moves one event a cycle into the 256-event queue in two 256x64 memories. The
// memory command is registered a cycle ahead, and a PUNT_POP takes that cycle first. Register
// reads are registered on arrival and answered a cycle later.
module mfib_punt (
    input  wire         core_clk,
    input  wire         unit_reset,

    input  wire [7:0]   event_valid,
    input  wire [7:0]   event_match,
    input  wire [7:0]   event_rpf_fail,
    input  wire [79:0]  event_entry,
    input  wire [767:0] event_key,

    input  wire         request,
    input  wire [9:0]   address,
    output reg          done,
    output reg  [31:0]  rdata
);

    localparam LANES = 8;
    localparam WIDTH = 107;

    reg reset_q;

    always @(posedge core_clk) begin
        reset_q <= unit_reset;
    end

    // event register
    reg [7:0]   punt_q;
    reg [7:0]   reason_q;
    reg [79:0]  entry_q;
    reg [767:0] key_q;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_event
            always @(posedge core_clk) begin
                if (reset_q)
                    punt_q[lane] <= 1'b0;
                else
                    punt_q[lane] <= event_valid[lane] & (~event_match[lane] | event_rpf_fail[lane]);
                reason_q[lane] <= event_match[lane];
                entry_q[10 * lane +: 10] <= event_entry[10 * lane +: 10] & {10{event_match[lane]}};
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        key_q <= event_key;
    end

    // queue state
    reg [8:0] count;
    reg [7:0] queue_write;
    reg [7:0] queue_read;
    reg [7:0] mask;

    // read request register
    reg       request_q;
    reg       pop_request;
    reg       count_read;
    reg       word_read;
    reg [2:0] read_index;

    always @(posedge core_clk) begin
        if (reset_q) begin
            request_q <= 1'b0;
            pop_request <= 1'b0;
        end else begin
            request_q <= request & (address != 10'h102);
            pop_request <= request & (address == 10'h102);
        end
        if (request) begin
            count_read <= address == 10'h101;
            word_read <= address[9:2] == 8'h41;
            read_index <= address[2:0];
        end
    end

    wire [LANES-1:0]       nonempty;
    wire [WIDTH*LANES-1:0] head_all;
    wire [32*LANES-1:0]    drop_all;

    // round-robin arbiter, starting above the lane served last
    wire       pop_go = pop_request & (count != 9'd0);
    wire       push_allowed = ~pop_request & ~count[8];
    wire [7:0] masked = nonempty & mask;
    wire [7:0] candidates = (masked != 8'd0) ? masked : nonempty;
    wire [7:0] lowest = candidates & (~candidates + 8'd1);
    wire [7:0] grant = lowest & {8{push_allowed}};
    wire       push_go = grant != 8'd0;

    // lane event FIFOs
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_fifo
            reg [WIDTH-1:0] slot [0:3];
            reg [1:0]       write_pointer;
            reg [1:0]       read_pointer;
            reg [2:0]       fill;
            reg [31:0]      drop_count;

            wire full = fill[2];
            wire push = punt_q[lane] & ~full;
            wire drop = punt_q[lane] & full;
            wire pop = grant[lane];

            always @(posedge core_clk) begin
                if (reset_q) begin
                    write_pointer <= 2'd0;
                    read_pointer <= 2'd0;
                    fill <= 3'd0;
                    drop_count <= 32'd0;
                end else begin
                    if (push)
                        write_pointer <= write_pointer + 2'd1;
                    if (pop)
                        read_pointer <= read_pointer + 2'd1;
                    fill <= fill + {2'd0, push} - {2'd0, pop};
                    drop_count <= drop_count + {31'd0, drop};
                end
            end

            always @(posedge core_clk) begin
                if (push)
                    slot[write_pointer] <= {entry_q[10 * lane +: 10], reason_q[lane], key_q[96 * lane +: 96]};
            end

            assign nonempty[lane] = fill != 3'd0;
            assign head_all[WIDTH * lane +: WIDTH] = slot[read_pointer];
            assign drop_all[32 * lane +: 32] = drop_count;
        end
    endgenerate

    reg     [WIDTH-1:0] chosen;
    integer             source;

    always @* begin
        chosen = {WIDTH{1'b0}};
        for (source = 0; source < LANES; source = source + 1)
            chosen = chosen | (head_all[WIDTH * source +: WIDTH] & {WIDTH{grant[source]}});
    end

    wire [2:0] chosen_lane = {grant[4] | grant[5] | grant[6] | grant[7],
                              grant[2] | grant[3] | grant[6] | grant[7],
                              grant[1] | grant[3] | grant[5] | grant[7]};

    always @(posedge core_clk) begin
        if (reset_q) begin
            count <= 9'd0;
            queue_write <= 8'd0;
            queue_read <= 8'd0;
            mask <= 8'd0;
        end else begin
            if (push_go) begin
                count <= count + 9'd1;
                queue_write <= queue_write + 8'd1;
                mask <= ~({grant[6:0], 1'b0} - 8'd1);
            end else if (pop_go) begin
                count <= count - 9'd1;
                queue_read <= queue_read + 8'd1;
            end
        end
    end

    // memory command, one cycle ahead of the memories
    reg         ram_enable;
    reg         ram_write;
    reg [7:0]   ram_address;
    reg [127:0] ram_data;

    always @(posedge core_clk) begin
        if (reset_q) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
        end else begin
            ram_enable <= push_go | pop_go;
            ram_write <= push_go;
        end
        ram_address <= pop_go ? queue_read : queue_write;
        ram_data <= {18'd0, chosen[106:97], chosen[96], chosen_lane, chosen[95:0]};
    end

    wire [63:0] read_low;
    wire [63:0] read_high;

    mfib_punt_ram u_ram_low (
        .clk     (core_clk),
        .ce_in   (ram_enable),
        .we_in   (ram_write),
        .addr_in (ram_address),
        .wd_in   (ram_data[63:0]),
        .rd_out  (read_low)
    );

    mfib_punt_ram u_ram_high (
        .clk     (core_clk),
        .ce_in   (ram_enable),
        .we_in   (ram_write),
        .addr_in (ram_address),
        .wd_in   (ram_data[127:64]),
        .rd_out  (read_high)
    );

    // Read data is taken only in the cycle after a read, because the memories give
    // an unknown word after any cycle in which they were not enabled.
    reg         read_sent;
    reg         read_return;
    reg         pop_wait;
    reg         pop_finish;
    reg [127:0] words;

    always @(posedge core_clk) begin
        if (reset_q) begin
            read_sent <= 1'b0;
            read_return <= 1'b0;
            pop_wait <= 1'b0;
            pop_finish <= 1'b0;
            done <= 1'b0;
        end else begin
            read_sent <= pop_go;
            read_return <= read_sent;
            pop_wait <= pop_request;
            pop_finish <= pop_wait;
            done <= request_q | pop_finish;
        end
    end

    always @(posedge core_clk) begin
        if (reset_q)
            words <= 128'd0;
        else if (read_return)
            words <= {read_high, read_low};
    end

    // read data
    always @(posedge core_clk) begin
        if (pop_request)
            rdata <= {pop_go, 22'd0, count};
        else if (request_q) begin
            if (count_read)
                rdata <= {23'd0, count};
            else if (word_read)
                rdata <= words[32 * read_index[1:0] +: 32];
            else
                rdata <= drop_all[32 * read_index +: 32];
        end
    end

endmodule
