// Simulation model of the kit macro fakeram_256x128, with random power-up contents
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    reg [127:0] mem [0:255];

    integer row;

    initial begin
        for (row = 0; row < 256; row = row + 1)
            mem[row] = {$urandom, $urandom, $urandom, $urandom};
    end

    // A cycle without ce_in leaves the read data unknown, as the macro does.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
