// Core side of the register ring. A table write sets write_valid for one cycle at edge T-2. The
// write trunk turns it into the bubble on all eight pipes at edge T-1 and carries the write through
// its second stage at edge T, so the lanes take it at edge T+1 in the slot that no key uses. We
// report it done at edge T+42, after the entry banks have taken it at edge T+41. CONTROL is served
// here and the other registers by the statistics and punt units. The north strip's reset stages
// stand here as well and also reset the core side of the bridge.
module mfib_write_sched (
    input  wire        core_clk,
    input  wire        reset_in,
    output reg         north_reset,
    output reg         core_in_reset,

    input  wire        command_valid,
    input  wire        command_table,
    input  wire        command_write,
    input  wire [9:0]  command_address,
    input  wire        command_lookup_enable,
    output reg         command_done,
    output reg  [31:0] command_rdata,

    output reg         write_valid,
    output reg         lookup_enable,

    output reg         stats_request,
    input  wire        stats_done,
    input  wire [31:0] stats_rdata,
    output reg         punt_request,
    input  wire        punt_done,
    input  wire [31:0] punt_rdata
);

    // edges from the write register until the write has reached every entry bank, through both
    // trunk stages
    localparam [5:0] SETTLE_EDGES = 6'd44;

    reg       reset_hop;
    reg       reset_pad;
    reg [5:0] settle;

    wire write_start = command_valid & command_table;
    wire access = command_valid & ~command_table;
    wire at_control = command_address == 10'h100;
    wire at_stats = command_address[9];
    wire at_punt = ~command_address[9] & ~at_control;
    wire settled = settle == 6'd1;

    // North strip reset: reset_hop above the clock x, 100 um from the channel below, then a
    // pad and the strip's own register beside the scheduler and the bridge.
    always @(posedge core_clk) begin
        reset_hop <= reset_in;
        reset_pad <= reset_hop;
        north_reset <= reset_pad;
    end

    // The flag covers north_reset and one edge more, so the ring side sees the core leave
    // reset only after the bridge's core side has.
    always @(posedge core_clk) begin
        core_in_reset <= reset_pad | north_reset;
    end

    // write and settle count
    always @(posedge core_clk) begin
        if (north_reset) begin
            write_valid <= 1'b0;
            settle <= 6'd0;
        end else begin
            write_valid <= write_start;
            if (write_start)
                settle <= SETTLE_EDGES;
            else if (settle != 6'd0)
                settle <= settle - 6'd1;
        end
    end

    // register accesses
    always @(posedge core_clk) begin
        if (north_reset) begin
            lookup_enable <= 1'b0;
            command_done <= 1'b0;
            stats_request <= 1'b0;
            punt_request <= 1'b0;
        end else begin
            if (access & at_control & command_write)
                lookup_enable <= command_lookup_enable;
            command_done <= settled | (access & at_control) | stats_done | punt_done;
            stats_request <= access & at_stats;
            punt_request <= access & at_punt;
        end
    end

    always @(posedge core_clk) begin
        if (access & at_control)
            command_rdata <= {31'd0, lookup_enable};
        else if (stats_done)
            command_rdata <= stats_rdata;
        else if (punt_done)
            command_rdata <= punt_rdata;
    end

endmodule
