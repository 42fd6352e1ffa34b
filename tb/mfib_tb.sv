`timescale 1ns/1ps

// Top-level testbench of mfib
module mfib_tb;
  import mfib_model_pkg::*;

  localparam int LATENCY = 44;
  localparam int COUNT_DELAY = 8;
  localparam int COUNTER_LAG = 5;

  // Response status codes
  localparam bit [3:0] ST_OK = 0;
  localparam bit [3:0] ST_BUSY = 1;
  localparam bit [3:0] ST_RESET = 2;
  localparam bit [3:0] ST_BADADDR = 3;
  localparam bit [3:0] ST_BADOP = 4;

  // Register addresses
  localparam bit [15:0] A_ID = 16'h000;
  localparam bit [15:0] A_STATUS = 16'h001;
  localparam bit [15:0] A_WR_TARGET = 16'h002;
  localparam bit [15:0] A_WR_CMD = 16'h003;
  localparam bit [15:0] A_WR_DATA = 16'h004;
  localparam bit [15:0] A_CONTROL = 16'h100;
  localparam bit [15:0] A_PUNT_COUNT = 16'h101;
  localparam bit [15:0] A_PUNT_POP = 16'h102;
  localparam bit [15:0] A_PUNT_W = 16'h104;
  localparam bit [15:0] A_DROP = 16'h110;
  localparam bit [15:0] A_COUNTER = 16'h200;
  localparam bit [15:0] A_HIT = 16'h300;

  localparam bit [1:0] OP_WRITE = 1;
  localparam bit [1:0] OP_READ = 2;

  // Ports
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic [7:0] key_valid = 0;
  logic [95:0] key_data[8];
  wire [7:0] key_ready;
  wire [7:0] res_valid;
  wire [35:0] res_data[8];
  logic ring_in_valid = 0;
  logic [63:0] ring_in_data = 0;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  wire [35:0] scan_out;

  mfib dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .key0_valid    (key_valid[0]),
    .key0_ready    (key_ready[0]),
    .key0_data     (key_data[0]),
    .key1_valid    (key_valid[1]),
    .key1_ready    (key_ready[1]),
    .key1_data     (key_data[1]),
    .key2_valid    (key_valid[2]),
    .key2_ready    (key_ready[2]),
    .key2_data     (key_data[2]),
    .key3_valid    (key_valid[3]),
    .key3_ready    (key_ready[3]),
    .key3_data     (key_data[3]),
    .key4_valid    (key_valid[4]),
    .key4_ready    (key_ready[4]),
    .key4_data     (key_data[4]),
    .key5_valid    (key_valid[5]),
    .key5_ready    (key_ready[5]),
    .key5_data     (key_data[5]),
    .key6_valid    (key_valid[6]),
    .key6_ready    (key_ready[6]),
    .key6_data     (key_data[6]),
    .key7_valid    (key_valid[7]),
    .key7_ready    (key_ready[7]),
    .key7_data     (key_data[7]),
    .res0_valid    (res_valid[0]),
    .res0_data     (res_data[0]),
    .res1_valid    (res_valid[1]),
    .res1_data     (res_data[1]),
    .res2_valid    (res_valid[2]),
    .res2_data     (res_data[2]),
    .res3_valid    (res_valid[3]),
    .res3_data     (res_data[3]),
    .res4_valid    (res_valid[4]),
    .res4_data     (res_data[4]),
    .res5_valid    (res_valid[5]),
    .res5_data     (res_data[5]),
    .res6_valid    (res_valid[6]),
    .res6_data     (res_data[6]),
    .res7_valid    (res_valid[7]),
    .res7_data     (res_data[7]),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       (36'h0),
    .scan_out      (scan_out)
  );

  mfib_model model = new;

  // Run control
  string test_name = "routes";
  int seed = 1;
  bit full_sweep = 0;
  real period_ns = 0.7407;
  real watchdog_ns = 100000.0;
  int errors = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, msg);
  endfunction


  // Clocks
  // The core period comes from +period_ns. Its two phases are rounded to the picosecond separately so that the
  // period stays within a picosecond of the request.
  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) core_clk = 1;
      #(high) core_clk = 0;
    end
  end

  initial begin
    int phase_seed;
    real offset;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    offset = 0.1 + 0.613 * (phase_seed % 7);
    #(offset);
    forever begin
      #2.5 ring_clk = 1;
      #2.5 ring_clk = 0;
    end
  end

  int cyc = 0;
  int ring_cyc = 0;

  // Edge F samples core_rst_n low and edge R samples it high again, counted like cyc. The port is low from the
  // start, so the power-up reset has F at edge 1.
  int core_fall_cyc = 1;
  int core_rise_cyc = 1 << 30;
  logic core_rst_sampled = 1'b0;

  // time and period of the core edges, to tell the core cycle of a coming ring edge
  real edge_time = 0.0;
  real edge_period = 1.0;

  always @(posedge core_clk) begin
    cyc = cyc + 1;
    if (edge_time > 0.0)
      edge_period = $realtime - edge_time;
    edge_time = $realtime;
    if (core_rst_n !== core_rst_sampled) begin
      if (core_rst_n)
        core_rise_cyc = cyc;
      else begin
        core_fall_cyc = cyc;
        core_rise_cyc = 1 << 30;
      end
      core_rst_sampled = core_rst_n;
    end
  end

  always @(posedge ring_clk)
    ring_cyc = ring_cyc + 1;

  `include "mfib_tb_core.svh"
  `include "mfib_tb_ring.svh"

  // Software and tests run as methods, so that each task is compiled once
  class bench;
    `include "mfib_tb_software.svh"
    `include "mfib_tb_tests.svh"
  endclass

  bench software = new;

  task automatic finish_bench();
    int matched;
    int events;
    matched = 0;
    events = 0;
    for (int p = 0; p < 8; p++) begin
      if (match_count[p].size() > 0)
        matched += match_count[p][$];
      events += event_log[p].size();
    end
    if (results_total < 200 || responses < 100)
      fail($sformatf("too little was checked: %0d results and %0d ring responses", results_total, responses));
    $display("checked %0d results, %0d ring responses, %0d bubbles, %0d core and %0d ring resets; since the last core reset %0d matches and %0d punt events",
             results_total, responses, bubbles, core_resets, ring_resets, matched, events);
    if (errors == 0 && model.model_errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors, %0d model errors", errors, model.model_errors);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  endtask

  // the full sweeps of the regression run several times longer
  always @(negedge ring_clk)
    if ($realtime > (full_sweep ? 6.0 : 1.0) * watchdog_ns) begin
      fail($sformatf("watchdog: test %s still running", test_name));
      finish_bench();
    end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    full_sweep = $test$plusargs("full");
    model.model_init(seed);
    $display("test %s, seed %0d, core period %0.4f ns%s", test_name, seed, period_ns, full_sweep ? ", full sweeps" : "");
    software.run_test();
    finish_bench();
  end

endmodule
