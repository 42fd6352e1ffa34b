# mfib constraints for both modes, in ps and fF; the mode's file sets core_period, ring_period and its case analysis

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set ring_side [at_mean_arrival ring_clk]

# keys from the parser
set_input_delay {*}$core_side -max 300 [get_ports {key*_valid key*_data*}]
set_input_delay {*}$core_side -min 0 [get_ports {key*_valid key*_data*}]
set_output_delay {*}$core_side -max 330 [get_ports key*_ready]
set_output_delay {*}$core_side -min 0 [get_ports key*_ready]

# results to the replication block
set_output_delay {*}$core_side -max 330 [get_ports res*]
set_output_delay {*}$core_side -min 0 [get_ports res*]

# register ring
set_input_delay {*}$ring_side -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_side -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_side -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out_*]

# scan chains on the core clock, all but chain 32
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 32} continue
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max 370 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_side -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_side -max 370 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]

# Chain 32 holds the ring clock's registers, so its ports are timed on the ring clock.
set_input_delay {*}$ring_side -max 370 [get_ports {scan_in[32]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$ring_side -max 370 [get_ports {scan_out[32]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[32]}]

# Both reset ports are asynchronous and enter a two-flop synchronizer in their own domain. We bound
# each one to a core cycle from the pin so that the first stage sees its edge within the cycle.
set crossing_bound 740.7

# core reset into its synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports core_rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports core_rst_n]

# ring reset into its synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports ring_rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports ring_rst_n]

# The two clocks meet only in the bridge, through two-flop synchronizers and data held until the
# other side has seen the flag. Each direction is bounded to a core cycle, which keeps the held data
# settled before the synchronized flag can arrive, and has no hold relation.

# ring side into the core side of the bridge
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core side into the ring side of the bridge
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# table writes, bridge to the trunks' first stage
set write_command [get_cells {u_bridge.command_target* u_bridge.command_row* u_bridge.command_data*}]
set write_first [get_cells {u_trunk*.wr_target_first* u_trunk*.wr_addr_first* u_trunk*.wr_data_first*}]
set write_stage [get_pins -of_objects $write_first -filter "lib_pin_name == D"]

# The bridge loads target, row and data only at the edge that starts a request (B), and each trunk's
# first stage loads them at B+2, so these paths get two cycles. Proved by target formal-trunk-prove
# (formal/trunk.sby). The write valid, lookup_en and keys_hold keep one cycle.
set_multicycle_path -setup 2 -from $write_command -to $write_stage
# hold stays at the launch edge
set_multicycle_path -hold 1 -from $write_command -to $write_stage

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
