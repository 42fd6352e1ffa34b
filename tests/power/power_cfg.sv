// The workload testbench with layout netlists in place of RTL. Library part holds the partition's
// netlist, top the block's own, cells the kit's cell models, and work everything else. The bench
// configurations give the FIGURE lines, and the dump configurations add power_dump.

config part_bench_cfg;
  design work.mfib_tb;
  default liblist work cells;
  instance mfib_tb.dut.u_part0 liblist part cells work;
endconfig

config part_dump_cfg;
  design work.mfib_tb work.power_dump;
  default liblist work cells;
  instance mfib_tb.dut.u_part0 liblist part cells work;
endconfig

config block_bench_cfg;
  design work.mfib_tb;
  default liblist work cells;
  instance mfib_tb.dut liblist top cells work;
  instance mfib_tb.dut.u_part0 liblist part cells work;
endconfig

config block_dump_cfg;
  design work.mfib_tb work.power_dump;
  default liblist work cells;
  instance mfib_tb.dut liblist top cells work;
  instance mfib_tb.dut.u_part0 liblist part cells work;
endconfig
