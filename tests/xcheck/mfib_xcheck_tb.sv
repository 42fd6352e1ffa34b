// Four-state check: no control output of mfib is unknown once both resets have acted, and no
// result appears but for a key taken after the reset
`timescale 1ns/1ps
module mfib_xcheck_tb;

    // clocks at the mission periods
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    always #0.37035 core_clk = ~core_clk;
    always #2.5 ring_clk = ~ring_clk;

    logic core_rst_n;
    logic ring_rst_n;
    logic [7:0] key_valid;
    logic [95:0] key_data;
    wire [7:0] key_ready;
    wire [7:0] res_valid;
    wire [35:0] res_data [8];
    logic ring_in_valid;
    logic [63:0] ring_in_data;
    wire ring_out_valid;
    wire [63:0] ring_out_data;
    wire [35:0] scan_out;

    mfib dut (
        .core_clk (core_clk), .ring_clk (ring_clk), .core_rst_n (core_rst_n), .ring_rst_n (ring_rst_n),
        .key0_valid (key_valid[0]), .key0_ready (key_ready[0]), .key0_data (key_data), .res0_valid (res_valid[0]), .res0_data (res_data[0]),
        .key1_valid (key_valid[1]), .key1_ready (key_ready[1]), .key1_data (key_data), .res1_valid (res_valid[1]), .res1_data (res_data[1]),
        .key2_valid (key_valid[2]), .key2_ready (key_ready[2]), .key2_data (key_data), .res2_valid (res_valid[2]), .res2_data (res_data[2]),
        .key3_valid (key_valid[3]), .key3_ready (key_ready[3]), .key3_data (key_data), .res3_valid (res_valid[3]), .res3_data (res_data[3]),
        .key4_valid (key_valid[4]), .key4_ready (key_ready[4]), .key4_data (key_data), .res4_valid (res_valid[4]), .res4_data (res_data[4]),
        .key5_valid (key_valid[5]), .key5_ready (key_ready[5]), .key5_data (key_data), .res5_valid (res_valid[5]), .res5_data (res_data[5]),
        .key6_valid (key_valid[6]), .key6_ready (key_ready[6]), .key6_data (key_data), .res6_valid (res_valid[6]), .res6_data (res_data[6]),
        .key7_valid (key_valid[7]), .key7_ready (key_ready[7]), .key7_data (key_data), .res7_valid (res_valid[7]), .res7_data (res_data[7]),
        .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
        .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data),
        .scan_en (1'b0), .scan_in (36'd0), .scan_out (scan_out)
    );

    int unknown = 0;
    int stray = 0;
    int edge_count = 0;
    int taken_at = -1000;

    always @(posedge core_clk) begin
        edge_count <= edge_count + 1;
    end

    // Called after the falling edge, so edge_count names the last rising edge. The result of a key
    // taken at edge E is sampled at E+44, so res_valid is high after edge E+43 and only then.
    task automatic look(string when);
        if ($isunknown(key_ready) || $isunknown(res_valid) || $isunknown(ring_out_valid)) begin
            unknown++;
            if (unknown <= 5)
                $display("%t %s: key_ready %b res_valid %b ring_out_valid %b", $realtime, when, key_ready, res_valid, ring_out_valid);
        end else if (res_valid !== ((edge_count == taken_at + 43) ? 8'hff : 8'h00)) begin
            stray++;
            if (stray <= 5)
                $display("%t %s: res_valid %b, key taken at edge %0d, now %0d", $realtime, when, res_valid, taken_at, edge_count);
        end
    endtask

    initial begin
        // inputs known, key data unknown; +skip_resets shows the check failing
        core_rst_n = $test$plusargs("skip_resets") ? 1'b1 : 1'b0;
        ring_rst_n = $test$plusargs("skip_resets") ? 1'b1 : 1'b0;
        key_valid = 8'd0;
        key_data = 'x;
        ring_in_valid = 1'b0;
        ring_in_data = 'x;

        // both resets at their minimum lengths: 8 ring cycles, and 64 core cycles, which is longer
        repeat (8) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        while (edge_count < 64)
            @(posedge core_clk);
        #0.1 core_rst_n = 1'b1;

        // synchronizers and the reset pipeline settle within 8 cycles of each clock
        repeat (8) @(posedge ring_clk);
        repeat (400) begin
            @(negedge core_clk);
            look("idle");
        end

        // Every lane's gate has closed by now. One key on every pipe then needs the gate to open
        // for a lane whose reset stages all saw the release.
        key_valid = 8'hff;
        @(posedge core_clk);
        if (key_ready !== 8'hff) begin
            $display("XCHECK FAIL: key_ready %b after the reset", key_ready);
            $fatal(1);
        end
        taken_at = edge_count + 1;
        #0.1 key_valid = 8'd0;
        repeat (60) begin
            @(negedge core_clk);
            look("after one key a pipe");
        end

        // one ring read of ID
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {2'd2, 6'd1, 8'd0, 16'h0000, 32'd0};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 'x;
        repeat (40) begin
            @(negedge core_clk);
            look("after a ring read");
        end

        if (unknown == 0 && stray == 0) begin
            $display("XCHECK PASS: no control output unknown after reset, and results only for the keys sent");
        end else begin
            $display("XCHECK FAIL: %0d samples with an unknown control output, %0d with a wrong res_valid", unknown, stray);
            $fatal(1);
        end
        $finish;
    end

endmodule
