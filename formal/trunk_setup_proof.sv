// Table write path from the core side of the bridge to both write trunks
module trunk_setup_proof (
    input  wire         core_clk,
    input  wire         reset_in,
    input  wire         trunk_reset_in,
    input  wire         keys_hold,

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
    input  wire         response_taken,

    input  wire         stats_done,
    input  wire [31:0]  stats_rdata,
    input  wire         punt_done,
    input  wire [31:0]  punt_rdata
);

    // design under test
    wire         busy;
    wire         write_done;
    wire         write_aborted;
    wire         ring_core_in_reset;
    wire         response_valid;
    wire [63:0]  response;
    wire         north_reset;
    wire         core_in_reset;
    wire         command_valid;
    wire         command_table;
    wire         command_write;
    wire [9:0]   command_address;
    wire [4:0]   command_target;
    wire [7:0]   command_row;
    wire [127:0] command_data;
    wire         command_done;
    wire [31:0]  command_rdata;
    wire         write_valid;
    wire         lookup_enable;
    wire         stats_request;
    wire         punt_request;

    mfib_bridge u_bridge (
        .*,
        .unit_reset (north_reset)
    );

    mfib_write_sched u_write_sched (
        .*,
        .command_lookup_enable (command_data[0])
    );

    wire [3:0]  key_ready [0:1];
    wire        wr_valid [0:1];
    wire [4:0]  wr_target [0:1];
    wire [7:0]  wr_addr [0:1];
    wire [80:0] wr_data [0:1];
    wire        wr_lookup_en [0:1];

    mfib_write_trunk u_trunk0 (
        .*,
        .reset_in     (trunk_reset_in),
        .write_target (command_target),
        .write_row    (command_row),
        .write_data   (command_data[80:0]),
        .key_ready    (key_ready[0]),
        .wr_valid     (wr_valid[0]),
        .wr_target    (wr_target[0]),
        .wr_addr      (wr_addr[0]),
        .wr_data      (wr_data[0]),
        .wr_lookup_en (wr_lookup_en[0])
    );

    mfib_write_trunk u_trunk1 (
        .*,
        .reset_in     (trunk_reset_in),
        .write_target (command_target),
        .write_row    (command_row),
        .write_data   (command_data[80:0]),
        .key_ready    (key_ready[1]),
        .wr_valid     (wr_valid[1]),
        .wr_target    (wr_target[1]),
        .wr_addr      (wr_addr[1]),
        .wr_data      (wr_data[1]),
        .wr_lookup_en (wr_lookup_en[1])
    );

    // The proof starts with the core reset asserted from any state, and checks from the cycle
    // after the north strip's register has reset the bridge's core side and the scheduler.
    reg first = 1'b1;
    reg initialized = 1'b0;

    always @(posedge core_clk) begin
        first <= 1'b0;
        if (north_reset)
            initialized <= 1'b1;
        if (first)
            assume (reset_in);
    end

    // bridge registers as they stood before the last edge
    reg         valid_before;
    reg         table_before;
    reg [4:0]   target_before;
    reg [7:0]   row_before;
    reg [80:0]  data_before;

    always @(posedge core_clk) begin
        valid_before <= command_valid;
        table_before <= command_table;
        target_before <= command_target;
        row_before <= command_row;
        data_before <= command_data[80:0];
    end

    // A trunk's first stage loads at the edge after its write_valid, so what it loads must not have
    // changed at the edge before, and must come from a table write started one edge before that.
    always @(posedge core_clk) begin
        if (initialized && u_trunk0.write_valid) begin
            assert (valid_before && table_before);
            assert (u_trunk0.write_target == target_before);
            assert (u_trunk0.write_row == row_before);
            assert (u_trunk0.write_data == data_before);
        end
        if (initialized && u_trunk1.write_valid) begin
            assert (valid_before && table_before);
            assert (u_trunk1.write_target == target_before);
            assert (u_trunk1.write_row == row_before);
            assert (u_trunk1.write_data == data_before);
        end
    end

    // a table write started after the reset that reaches the write pins of both trunks
    reg [3:0] launched = 4'd0;

    always @(posedge core_clk) begin
        launched <= {launched[2:0], initialized & command_valid & command_table};
        cover (launched != 4'd0 && wr_valid[0] && wr_valid[1] && wr_data[0] != 81'd0);
    end

endmodule
