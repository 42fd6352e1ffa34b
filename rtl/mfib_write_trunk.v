// Write trunk of one lane pair, two stages at the west end of its pair channel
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

    reg        trunk_reset;
    reg        wr_valid_first;
    reg [4:0]  wr_target_first;
    reg [7:0]  wr_addr_first;
    reg [80:0] wr_data_first;
    reg        wr_lookup_en_first;

    always @(posedge core_clk) begin
        trunk_reset <= reset_in;
    end

    // Ready loads with the first stage, one edge ahead of wr_valid, because the key stage delays
    // every key by that edge too. keys_hold drops ready a cycle before the core enters reset and
    // trunk_reset keeps it low until a cycle after the core has left. The write registers need no
    // reset, because the scheduler and every lane take the reset on the same edges as trunk_reset.
    always @(posedge core_clk) begin
        key_ready <= {4{~(keys_hold | trunk_reset | write_valid)}};
        wr_valid_first <= write_valid;
        wr_lookup_en_first <= lookup_enable;
    end

    // first stage
    always @(posedge core_clk) begin
        if (write_valid) begin
            wr_target_first <= write_target;
            wr_addr_first <= write_row;
            wr_data_first <= write_data;
        end
    end

    // second stage, beside the write pins
    always @(posedge core_clk) begin
        wr_valid <= wr_valid_first;
        wr_lookup_en <= wr_lookup_en_first;
        wr_target <= wr_target_first;
        wr_addr <= wr_addr_first;
        wr_data <= wr_data_first;
    end

endmodule
