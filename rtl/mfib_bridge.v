// Bridge between the ring and the core, one request at a time. The ring side copies an
// accepted request into its holding register and raises req, and the core side copies
// it into its own registers when it sees req through its synchronizer. The core raises
// ack when it is done and keeps its read data until req falls, so neither side changes
// what the other is sampling. A core reset ends the request in flight with RESET.
module mfib_bridge (
    input  wire         ring_clk,
    input  wire         ring_reset,
    input  wire         request_accept,
    input  wire         request_table,
    input  wire         request_write,
    input  wire [5:0]   request_seq,
    input  wire [9:0]   request_address,
    input  wire [31:0]  request_wdata,
    input  wire [4:0]   table_target,
    input  wire [7:0]   table_row,
    input  wire [127:0] table_data,
    output wire         busy,
    output reg          write_done,
    output reg          write_aborted,
    output wire         ring_core_in_reset,
    output wire         response_valid,
    output wire [63:0]  response,
    input  wire         response_taken,

    input  wire         core_clk,
    input  wire         unit_reset,
    input  wire         core_in_reset,
    output reg          command_valid,
    output reg          command_table,
    output reg          command_write,
    output reg  [9:0]   command_address,
    output reg  [4:0]   command_target,
    output reg  [7:0]   command_row,
    output reg  [127:0] command_data,
    input  wire         command_done,
    input  wire [31:0]  command_rdata
);

    // crossings
    reg  req;
    reg  ack;
    reg  [31:0] ack_data;
    wire req_sync;
    wire ack_sync;
    wire reset_sync;

    mfib_sync u_req_sync (
        .clk (core_clk),
        .d   (req),
        .q   (req_sync)
    );

    mfib_sync u_ack_sync (
        .clk (ring_clk),
        .d   (ack),
        .q   (ack_sync)
    );

    mfib_sync u_reset_sync (
        .clk (ring_clk),
        .d   (core_in_reset),
        .q   (reset_sync)
    );

    assign ring_core_in_reset = reset_sync;

    // ring side
    reg         hold_valid;
    reg         hold_table;
    reg         hold_write;
    reg  [5:0]  hold_seq;
    reg  [9:0]  hold_address;
    reg  [4:0]  hold_target;
    reg  [7:0]  hold_row;
    reg  [127:0] hold_data;
    reg         answer_valid;
    reg         answer_reset;
    reg  [31:0] answer_rdata;

    // A completion seen together with the core reset flag is still a completion,
    // because ack is only raised by a core that has finished the request.
    wire finish = hold_valid & req & ack_sync & ~ring_reset;
    wire abort = hold_valid & ~answer_valid & ~finish & reset_sync & ~ring_reset;
    wire raise = hold_valid & ~req & ~answer_valid & ~ack_sync & ~reset_sync & ~ring_reset;

    always @(posedge ring_clk) begin
        if (request_accept)
            hold_valid <= 1'b1;
        else if (ring_reset)
            hold_valid <= 1'b0;
        else if (hold_table & (finish | abort))
            hold_valid <= 1'b0;
        else if (answer_valid & response_taken)
            hold_valid <= 1'b0;
    end

    always @(posedge ring_clk) begin
        if (request_accept) begin
            hold_table <= request_table;
            hold_write <= request_write;
            hold_seq <= request_seq;
            hold_address <= request_address;
            hold_target <= table_target;
            hold_row <= table_row;
            hold_data <= request_table ? table_data : {96'd0, request_wdata};
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset)
            req <= 1'b0;
        else if (raise)
            req <= 1'b1;
        else if (finish | abort)
            req <= 1'b0;
    end

    always @(posedge ring_clk) begin
        if (request_accept | ring_reset)
            answer_valid <= 1'b0;
        else if (~hold_table & (finish | abort))
            answer_valid <= 1'b1;
        else if (response_taken)
            answer_valid <= 1'b0;
    end

    always @(posedge ring_clk) begin
        if (finish | abort) begin
            answer_reset <= abort;
            answer_rdata <= (finish & ~hold_write) ? ack_data : 32'd0;
        end
    end

    always @(posedge ring_clk) begin
        if (request_accept & request_table) begin
            write_done <= 1'b0;
            write_aborted <= 1'b0;
        end else if (ring_reset) begin
            write_done <= 1'b0;
            write_aborted <= 1'b0;
        end else begin
            if (hold_table & finish)
                write_done <= 1'b1;
            if (hold_table & abort)
                write_aborted <= 1'b1;
        end
    end

    assign busy = hold_valid;
    assign response_valid = answer_valid;
    assign response = {hold_write ? 2'd1 : 2'd2, hold_seq, answer_reset ? 4'd2 : 4'd0, 4'd0, 6'd0, hold_address, answer_rdata};

    // core side, reset by the north strip's register
    reg armed;
    reg active;

    // A request is started only after req has been seen low since the last start,
    // so a req left high across a core reset, or dropped and raised again by a ring
    // reset while the core was busy, never starts or answers the wrong request.
    wire start = req_sync & armed & ~active & ~ack;

    always @(posedge core_clk) begin
        if (unit_reset) begin
            command_valid <= 1'b0;
            active <= 1'b0;
            armed <= 1'b0;
            ack <= 1'b0;
        end else begin
            command_valid <= start;
            if (start)
                active <= 1'b1;
            else if (command_done)
                active <= 1'b0;
            if (start)
                armed <= 1'b0;
            else if (~req_sync)
                armed <= 1'b1;
            if (active & command_done & ~armed & req_sync)
                ack <= 1'b1;
            else if (~req_sync)
                ack <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (start) begin
            command_table <= hold_table;
            command_write <= hold_write;
            command_address <= hold_address;
            command_target <= hold_target;
            command_row <= hold_row;
            command_data <= hold_data;
        end
    end

    always @(posedge core_clk) begin
        if (active & command_done)
            ack_data <= command_rdata;
    end

endmodule
