// Punt queue. A punted result is registered beside its lane's event pins and waits in the lane's
// four-event FIFO, or is counted as dropped when that FIFO is full. The four lanes of each half
// (0 to 3 north, 4 to 7 south) take turns into a two-event FIFO at that end of the memory stack,
// and the two halves take turns into the 256-event queue in two 256x64 memories, a PUNT_POP going
// first. We let an event leave its lane only once it has a place in the queue, so a full queue
// leaves events waiting in the lane FIFOs alone.
module mfib_punt (
    input  wire         core_clk,
    input  wire         scan_en,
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
    localparam EVENT = 107;
    localparam STAGED = EVENT + 2;
    localparam GROUP = 16;
    localparam GROUPS = 7;

    reg reset_q;

    always @(posedge core_clk) begin
        reset_q <= unit_reset;
    end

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

    // between the levels
    wire [LANES-1:0]       ready;
    wire [LANES-1:0]       take;
    wire [LANES-1:0]       drop;
    wire [EVENT*LANES-1:0] head;
    wire [1:0]             place;
    wire [1:0]             granted;
    wire [1:0]             staged;
    wire [1:0]             drain;
    wire [2*STAGED-1:0]    staged_head;
    wire [32*LANES-1:0]    drop_all;

    // Lane event register and FIFO. A lane's grant is set a cycle ahead, so `ready` looks at the
    // next fill. For idle power, the event register and each FIFO slot are clocked through gates
    // of 16 bits each, which open only when that word loads: the event register with an event,
    // a slot when an event is appended to it or the head leaves. Each gate drives its registers
    // directly, as a leaf of the east column's clock tree.
    genvar lane;
    genvar position;
    genvar bits;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            reg               punt;
            wire [EVENT-1:0]  event_word;
            wire [4*EVENT-1:0] slots;
            reg [2:0]         fill;

            wire       full = fill[2];
            wire       push = punt & ~full;
            wire [2:0] fill_next = fill + {2'd0, push} - {2'd0, take[lane]};

            wire [EVENT-1:0] event_next = {event_entry[10 * lane +: 10] & {10{event_match[lane]}},
                                           event_match[lane], event_key[96 * lane +: 96]};

            always @(posedge core_clk) begin
                if (reset_q)
                    punt <= 1'b0;
                else
                    punt <= event_valid[lane] & (~event_match[lane] | event_rpf_fail[lane]);
            end

            for (bits = 0; bits < EVENT; bits = bits + GROUP) begin : g_event
                localparam WIDTH = (EVENT - bits < GROUP) ? EVENT - bits : GROUP;
                wire             clock;
                reg [WIDTH-1:0]  word;

                mfib_leaf_gate u_gate (
                    .clock       (core_clk),
                    .enable      (event_valid[lane]),
                    .test_enable (scan_en),
                    .gated_clock (clock)
                );

                always @(posedge clock) begin
                    word <= event_next[bits +: WIDTH];
                end

                assign event_word[bits +: WIDTH] = word;
            end

            always @(posedge core_clk) begin
                if (reset_q)
                    fill <= 3'd0;
                else
                    fill <= fill_next;
            end

            // Slot 0 is the head, so the wires to the half start at a register. The grant from
            // the half only chooses between two words made here, shifted down or not.
            wire [EVENT-1:0]   arrival = event_word;
            wire [4:0]         append = {4'd0, push} << fill;
            wire [5*EVENT-1:0] above = {slots[4*EVENT-1:3*EVENT], slots};

            for (position = 0; position < 4; position = position + 1) begin : g_slot
                wire load = take[lane] | append[position];

                for (bits = 0; bits < EVENT; bits = bits + GROUP) begin : g_word
                    localparam WIDTH = (EVENT - bits < GROUP) ? EVENT - bits : GROUP;
                    wire            clock;
                    reg [WIDTH-1:0] word;

                    mfib_leaf_gate u_gate (
                        .clock       (core_clk),
                        .enable      (load),
                        .test_enable (scan_en),
                        .gated_clock (clock)
                    );

                    always @(posedge clock) begin
                        if (take[lane] && !append[position + 1])
                            word <= above[EVENT * (position + 1) + bits +: WIDTH];
                        else
                            word <= arrival[bits +: WIDTH];
                    end

                    assign slots[EVENT * position + bits +: WIDTH] = word;
                end
            end

            assign ready[lane] = fill_next != 3'd0;
            assign drop[lane] = punt & full;
            assign head[EVENT * lane +: EVENT] = slots[EVENT-1:0];
        end
    endgenerate

    // First level, one for each end of the memory stack. The grant is registered with a copy for
    // every 16 bits of the incoming mux, and reserves the event's place in the queue.
    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            reg [3:0]          grant;
            reg [4*GROUPS-1:0] grant_copy;
            reg [3:0]          mask;
            reg [STAGED-1:0]   first;
            reg [STAGED-1:0]   second;
            reg [1:0]          fill;
            reg [127:0]        drop_count;
            reg [EVENT-1:0]    incoming;
            integer            source;
            integer            i;
            integer            counter;

            wire [3:0] lanes = ready[4 * half +: 4];
            wire       push = grant != 4'd0;
            wire [1:0] fill_next = fill + {1'b0, push} - {1'b0, drain[half]};
            wire [1:0] index = {grant[2] | grant[3], grant[1] | grant[3]};

            // round robin, starting above the lane served last
            wire [3:0] masked = lanes & mask;
            wire [3:0] candidates = (masked != 4'd0) ? masked : lanes;
            wire [3:0] lowest = candidates & (~candidates + 4'd1);
            wire [3:0] choice = lowest & {4{place[half] & (fill_next != 2'd2)}};

            always @(posedge core_clk) begin
                if (reset_q) begin
                    grant <= 4'd0;
                    grant_copy <= {(4*GROUPS){1'b0}};
                    mask <= 4'd0;
                    fill <= 2'd0;
                end else begin
                    grant <= choice;
                    grant_copy <= {GROUPS{choice}};
                    if (choice != 4'd0)
                        mask <= ~({choice[2:0], 1'b0} - 4'd1);
                    fill <= fill_next;
                end
            end

            always @* begin
                incoming = {EVENT{1'b0}};
                for (source = 0; source < 4; source = source + 1)
                    for (i = 0; i < EVENT; i = i + 1)
                        incoming[i] = incoming[i]
                                    | (head[EVENT * (4 * half + source) + i] & grant_copy[4 * (i / GROUP) + source]);
            end

            // Two-event FIFO. Its loads follow the fill and the drain, not the grant, and a slot
            // at or above the fill may take a word that is never read.
            always @(posedge core_clk) begin
                if (fill == 2'd0 || (fill == 2'd1 && drain[half]))
                    first <= {index, incoming};
                else if (drain[half])
                    first <= second;
                if (fill != 2'd2)
                    second <= {index, incoming};
            end

            // drop counters of the half's lanes
            always @(posedge core_clk) begin
                if (reset_q)
                    drop_count <= 128'd0;
                else
                    for (counter = 0; counter < 4; counter = counter + 1)
                        drop_count[32 * counter +: 32] <= drop_count[32 * counter +: 32]
                                                        + {31'd0, drop[4 * half + counter]};
            end

            assign take[4 * half +: 4] = grant;
            assign granted[half] = choice != 4'd0;
            assign staged[half] = fill_next != 2'd0;
            assign staged_head[STAGED * half +: STAGED] = first;
            assign drop_all[128 * half +: 128] = drop_count;
        end
    endgenerate

    // queue state
    reg [8:0] count;
    reg [7:0] queue_write;
    reg [7:0] queue_read;

    // second level
    reg [1:0]          offer;
    reg [2*GROUPS-1:0] offer_copy;
    reg                last_south;

    wire       pop_go = pop_request & (count != 9'd0);
    wire       push_go = (offer != 2'd0) & ~pop_request;
    wire       served_south = push_go ? offer[1] : last_south;
    wire [1:0] offer_next = (staged == 2'b11) ? (served_south ? 2'b01 : 2'b10) : staged;

    assign drain = offer & {2{~pop_request}};

    always @(posedge core_clk) begin
        if (reset_q) begin
            offer <= 2'b00;
            offer_copy <= {(2*GROUPS){1'b0}};
            last_south <= 1'b0;
        end else begin
            offer <= offer_next;
            offer_copy <= {GROUPS{offer_next}};
            last_south <= served_south;
        end
    end

    // Free places. `space` counts the places not used by the memories or the half FIFOs, and
    // `free` also leaves out the events being moved, so the grants hang on registers alone.
    reg [8:0] space;
    reg [1:0] moving;
    reg       favour_south;

    wire [8:0] free = space - {8'd0, moving[0]} - {8'd0, moving[1]};

    // With one place left, only the favoured half may take it, so that neither half's grant
    // waits on the other's. The favour turns every cycle until the place is taken.
    assign place = (free > 9'd1) ? 2'b11 : (free == 9'd1) ? (favour_south ? 2'b10 : 2'b01) : 2'b00;

    always @(posedge core_clk) begin
        if (reset_q) begin
            space <= 9'd256;
            moving <= 2'b00;
            favour_south <= 1'b0;
        end else begin
            space <= free + {8'd0, pop_go};
            moving <= granted;
            if (free == 9'd1)
                favour_south <= ~favour_south;
        end
    end

    always @(posedge core_clk) begin
        if (reset_q) begin
            count <= 9'd0;
            queue_write <= 8'd0;
            queue_read <= 8'd0;
        end else begin
            if (push_go) begin
                count <= count + 9'd1;
                queue_write <= queue_write + 8'd1;
            end else if (pop_go) begin
                count <= count - 9'd1;
                queue_read <= queue_read + 8'd1;
            end
        end
    end

    // memory command, one cycle ahead of the memories
    wire [STAGED-1:0] north = staged_head[STAGED-1:0];
    wire [STAGED-1:0] south = staged_head[2*STAGED-1:STAGED];
    wire [127:0]      north_word = {18'd0, north[106:96], 1'b0, north[108:107], north[95:0]};
    wire [127:0]      south_word = {18'd0, south[106:96], 1'b1, south[108:107], south[95:0]};

    reg         ram_enable;
    reg         ram_write;
    reg [7:0]   ram_address;
    reg [127:0] ram_data;
    integer     group;

    always @(posedge core_clk) begin
        if (reset_q) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
        end else begin
            ram_enable <= push_go | pop_go;
            ram_write <= push_go;
        end
        ram_address <= pop_go ? queue_read : queue_write;
    end

    // Each 16 data bits take their own copy of the offer, so that the memory's data registers see
    // one gate and no fan-out tree. The word is loaded whether or not it is written.
    always @(posedge core_clk) begin
        for (group = 0; group < GROUPS; group = group + 1)
            ram_data[GROUP * group +: GROUP] <= (north_word[GROUP * group +: GROUP] & {GROUP{offer_copy[2 * group]}})
                                              | (south_word[GROUP * group +: GROUP] & {GROUP{offer_copy[2 * group + 1]}});
        ram_data[127:112] <= 16'd0;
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
