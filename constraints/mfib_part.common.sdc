# mfib_part constraints for both modes, in ps and fF; the mode's file sets core_period and its case analysis

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port delays count from the mean clock arrival at the partition's registers. The top keeps 300 ps
# outside its key pins and 330 ps outside its result pins. We give the top 60 ps more on each side
# for its port buffer, the valid-and-ready gate and the wire across its west or east column, so keys
# arrive 360 ps and results leave 390 ps after the clock here. Events go to the counters and punt
# FIFOs in that east column and get the same 390 ps. Writes, the lookup enable and the core reset
# come from registers in the top's west column, which we give half the cycle (370 ps).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# keys
set_input_delay {*}$outside -max 360 [get_ports {lane*_key_*}]
set_input_delay {*}$outside -min 0 [get_ports {lane*_key_*}]

# results and events
set_output_delay {*}$outside -max 390 [get_ports {lane*_res_* lane*_evt_*}]
set_output_delay {*}$outside -min 0 [get_ports {lane*_res_* lane*_evt_*}]

# table writes and core reset
set_input_delay {*}$outside -max 370 [get_ports {wr_* core_rst}]
set_input_delay {*}$outside -min 0 [get_ports {wr_* core_rst}]

# scan
set_input_delay {*}$outside -max 370 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 370 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
