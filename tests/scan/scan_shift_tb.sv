// Scan shift through every chain of a placed netlist
`timescale 1ns/10ps

module scan_shift_tb;

    // chain table and design instance, written from the netlist
    `include "chains.svh"

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic scan_en = 1'b1;
    logic [35:0] scan_in = '0;
    wire [35:0] scan_out;

    always #5 core_clk = ~core_clk;
    always #5 ring_clk = ~ring_clk;

    `SCAN_DESIGN

    bit shifted [CHAINS][$];
    int errors [CHAINS];
    int checked [CHAINS];
    int longest;
    int cycles;
    int seed;

    initial begin
        longest = 0;
        foreach (LENGTH[chain]) longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
        cycles = 2 * longest + 16;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        $display("scan_shift: %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, cycles);

        // Outputs are sampled and inputs driven at the falling edge, so the sample at falling
        // edge n holds the bit driven n - LENGTH falling edges before.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain]) begin
                    logic expected;
                    logic actual;
                    expected = shifted[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
                    actual = scan_out[PORT[chain]];
                    checked[chain]++;
                    if (actual !== expected) begin
                        if (errors[chain] < 4)
                            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", PORT[chain], cycle, actual, expected);
                        errors[chain]++;
                    end
                end
                shifted[chain].push_back($urandom % 2);
                scan_in[PORT[chain]] = shifted[chain][cycle];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] != 0 || checked[chain] == 0)
                $display("FAIL scan_shift chain %0d: %0d flops, %0d of %0d bits wrong", PORT[chain], LENGTH[chain], errors[chain], checked[chain]);
            else
                $display("PASS scan_shift chain %0d: %0d flops, %0d bits", PORT[chain], LENGTH[chain], checked[chain]);
        end
        if (errors.sum() != 0)
            $fatal(1, "FAIL scan_shift: %0d bits wrong", errors.sum());
        $display("SCAN PASS");
        $finish;
    end

    initial begin
        #1;
        #(10ns * (cycles + 64));
        $fatal(1, "FAIL scan_shift: time-out");
    end

endmodule
