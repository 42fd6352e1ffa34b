// Write trunk stage of one lane pair, at the west end of its pair channel
module mfib_write_trunk (
    input  wire        core_clk,
    input  wire        keys_hold,
    input  wire        reset_in,

    input  wire        write_valid,
    input  wire [4:0]  write_target,
    input  wire [7:0]  write_row,
    input  wire [80:0] write_data,
    input  wire        lookup_enable,

    output reg  [3:0]  key_ready,
    output reg         wr_valid,
    output reg  [4:0]  wr_target,
    output reg  [7:0]  wr_addr,
    output reg  [80:0] wr_data,
    output reg         wr_lookup_en
);

    reg trunk_reset;

    always @(posedge core_clk) begin
        trunk_reset <= reset_in;
    end

    // The ready bits load from the same write register as wr_valid, so the bubble reaches the
    // pipes in the cycle that the write reaches the lanes. keys_hold drops ready a cycle before
    // the core enters reset and trunk_reset keeps it low until a cycle after the core has left.
    // The write registers need no reset, because the scheduler and every lane take the reset on
    // the same edges as trunk_reset.
    always @(posedge core_clk) begin
        key_ready <= {4{~(keys_hold | trunk_reset | write_valid)}};
        wr_valid <= write_valid;
        wr_lookup_en <= lookup_enable;
    end

    always @(posedge core_clk) begin
        if (write_valid) begin
            wr_target <= write_target;
            wr_addr <= write_row;
            wr_data <= write_data;
        end
    end

endmodule
