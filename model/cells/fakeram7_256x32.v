// Simulation model of the kit macro fakeram7_256x32, with random power-up contents
module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg [31:0]  rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [31:0]  wd_in;
    input              clk;
    input              ce_in;

    reg [31:0] mem [0:255];

    integer row;

    initial begin
        for (row = 0; row < 256; row = row + 1)
            mem[row] = {$urandom};
    end

    // A cycle without ce_in leaves the read data unknown, as the macro does.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {32{1'bx}};
        end
    end

endmodule
