// Ring master. We decode each request flit in the cycle after it is sampled and answer
// ring-side registers and refusals at once, while core-side requests and accepted
// WR_CMD writes go to the bridge. A core-side completion can arrive at the same edge as
// an answer from the decode stage, so one register behind the output holds the second.
module mfib_ring_master (
    input  wire         ring_clk,
    input  wire         ring_reset,

    input  wire         ring_in_valid,
    input  wire [63:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [63:0]  ring_out_data,

    output wire         request_accept,
    output wire         request_table,
    output wire         request_write,
    output wire [5:0]   request_seq,
    output wire [9:0]   request_address,
    output wire [31:0]  request_wdata,
    output wire [4:0]   table_target,
    output wire [7:0]   table_row,
    output wire [127:0] table_data,

    input  wire         bridge_busy,
    input  wire         bridge_write_done,
    input  wire         bridge_write_aborted,
    input  wire         bridge_core_in_reset,
    input  wire         bridge_response_valid,
    input  wire [63:0]  bridge_response,
    output wire         bridge_response_taken
);

    localparam [31:0] ID_VALUE = 32'h4D464942;

    localparam [3:0] STATUS_OK = 4'd0;
    localparam [3:0] STATUS_BUSY = 4'd1;
    localparam [3:0] STATUS_RESET = 4'd2;
    localparam [3:0] STATUS_BADADDR = 4'd3;
    localparam [3:0] STATUS_BADOP = 4'd4;

    // input register
    reg        in_valid;
    reg [63:0] in_data;

    always @(posedge ring_clk) begin
        in_valid <= ring_in_valid;
        in_data <= ring_in_data;
    end

    wire [1:0]  op = in_data[63:62];
    wire [5:0]  seq = in_data[61:56];
    wire [15:0] address = in_data[47:32];
    wire [31:0] wdata = in_data[31:0];
    wire        unused_reserved = |in_data[55:48];

    wire is_write = op == 2'd1;
    wire is_read = op == 2'd2;

    // address map
    wire at_id = address == 16'h0000;
    wire at_status = address == 16'h0001;
    wire at_target = address == 16'h0002;
    wire at_command = address == 16'h0003;
    wire at_data = address[15:2] == 14'h0001;
    wire at_control = address == 16'h0100;
    wire at_punt_count = address == 16'h0101;
    wire at_punt_pop = address == 16'h0102;
    wire at_punt_word = address[15:2] == 14'h0041;
    wire at_drop = address[15:3] == 13'h0022;
    wire at_counter = (address[15:7] == 9'h004) & ~address[3];
    wire at_hit = address[15:5] == 11'h018;

    wire at_core = at_control | at_punt_count | at_punt_pop | at_punt_word | at_drop | at_counter | at_hit;
    wire readable = at_id | at_status | at_target | at_data | at_core;
    wire writable = at_target | at_command | at_data | at_control;

    // We decode flits during a ring reset too, and a decoded write wins over the reset
    // for one edge. The flit of the first cycle after ring_rst_n rises is decoded while
    // the synchronizer still shows the reset, and this lets it be served. So that flits
    // from inside the reset leave no trace, the state below reads as its reset value
    // while ring_reset is high, and the next edge of the reset clears what they wrote.
    reg [4:0]   target;
    reg [7:0]   row;
    reg [127:0] staging;

    wire [4:0]   target_view = target & {5{~ring_reset}};
    wire [7:0]   row_view = row & {8{~ring_reset}};
    wire [127:0] staging_view = staging & {128{~ring_reset}};
    wire         busy_view = bridge_busy & ~ring_reset;
    wire         done_view = bridge_write_done & ~ring_reset;
    wire         aborted_view = bridge_write_aborted & ~ring_reset;

    wire target_valid = (target_view <= 5'd12) | (target_view[4:2] == 3'b100);

    // outcome
    wire to_core = at_core | at_command;
    wire refuse_op = ~is_write & ~is_read;
    wire refuse_address = is_read ? ~readable : (~writable | (at_command & ~target_valid));
    wire refuse_reset = to_core & bridge_core_in_reset;
    wire refuse_busy = to_core & busy_view;

    reg [3:0] status;

    always @* begin
        if (refuse_op)
            status = STATUS_BADOP;
        else if (refuse_address)
            status = STATUS_BADADDR;
        else if (refuse_reset)
            status = STATUS_RESET;
        else if (refuse_busy)
            status = STATUS_BUSY;
        else
            status = STATUS_OK;
    end

    wire served = in_valid & (status == STATUS_OK);
    wire accept = served & to_core;
    wire local_write = served & is_write & ~to_core;
    wire local_read = served & is_read & ~to_core;
    wire answer_now = in_valid & ~(accept & at_core);

    // ring-side read data
    wire [31:0] status_word = {28'd0, bridge_core_in_reset, aborted_view, done_view, busy_view};
    wire [31:0] target_word = {16'd0, row_view, 3'd0, target_view};
    wire [31:0] data_word = staging_view[32 * address[1:0] +: 32];

    reg [31:0] read_data;

    always @* begin
        if (at_id)
            read_data = ID_VALUE;
        else if (at_status)
            read_data = status_word;
        else if (at_target)
            read_data = target_word;
        else
            read_data = data_word;
    end

    wire [31:0] answer_rdata = local_read ? read_data : 32'd0;
    wire [63:0] answer = {op, seq, status, 4'd0, address, answer_rdata};

    // staging registers
    always @(posedge ring_clk) begin
        if (local_write & at_target) begin
            target <= wdata[4:0];
            row <= wdata[15:8];
        end else if (ring_reset) begin
            target <= 5'd0;
            row <= 8'd0;
        end
    end

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : g_staging
            always @(posedge ring_clk) begin
                if (local_write & at_data & (address[1:0] == word))
                    staging[32 * word +: 32] <= wdata;
                else if (ring_reset)
                    staging[32 * word +: 32] <= 32'd0;
            end
        end
    endgenerate

    // to the bridge
    assign request_accept = accept;
    assign request_table = at_command;
    assign request_write = is_write;
    assign request_seq = seq;
    assign request_address = address[9:0];
    assign request_wdata = wdata;
    assign table_target = target_view;
    assign table_row = row_view;
    assign table_data = staging_view;

    // response queue
    reg        out_valid;
    reg [63:0] out_data;
    reg        held_valid;
    reg [63:0] held_data;

    wire held_view = held_valid & ~ring_reset;
    wire completion = bridge_response_valid & ~ring_reset & ~held_view;

    always @(posedge ring_clk) begin
        if (held_view) begin
            out_valid <= 1'b1;
            out_data <= held_data;
            held_valid <= answer_now;
            held_data <= answer;
        end else if (completion) begin
            out_valid <= 1'b1;
            out_data <= bridge_response;
            held_valid <= answer_now;
            held_data <= answer;
        end else begin
            out_valid <= answer_now;
            out_data <= answer;
            held_valid <= 1'b0;
        end
    end

    assign bridge_response_taken = completion;

    // ring_reset here shows the reset as it was when the answered flit was sampled,
    // so flits that arrived during a ring reset get no response.
    assign ring_out_valid = out_valid & ~ring_reset;
    assign ring_out_data = out_data;

endmodule
