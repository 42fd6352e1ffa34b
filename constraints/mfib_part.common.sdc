# mfib_part constraints for both modes, in ps and fF; the mode's file sets core_period and its case analysis

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port delays count from the mean clock arrival at the partition's registers. The top keeps 330 ps
# outside its result pins. We give the top 60 ps more for its port buffer and the wire across its
# east column, so results leave 390 ps after the clock here. Events go to the counters and punt
# FIFOs in that east column and get the same 390 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Hold against the top's registers at FF. The top balances its registers to our mean insertion at
# SS. Our tree is built of cells and its mean insertion drops by 82.7 ps from SS to FF (262.8 to
# 180.1 ps on part-final-2, 252.7 to 170.0 ps on part-final-4), while the top's wire-heavy clock H
# keeps most of its delay, so at FF a top register launches up to that much before our mean
# arrival. Inputs launched by top registers get a -min of -85 ps for that spread.
set spread 85

# The top registers every key in its west column, a few um from our key pins. That register and its
# pin buffer are the trunk register's path to the write pins below (122.7 ps at SS, 128.8 ps with
# the 5% late derate), so keys get the same 130 ps and the same spread.
set_input_delay {*}$outside -max 130 [get_ports {lane*_key_*}]
set_input_delay {*}$outside -min -$spread [get_ports {lane*_key_*}]

# results and events
set_output_delay {*}$outside -max 390 [get_ports {lane*_res_* lane*_evt_*}]
set_output_delay {*}$outside -min 0 [get_ports {lane*_res_* lane*_evt_*}]

# The write trunk register stands in the pair channel a few um from our write pins. At SS its
# clock-to-output (SDFHx1, 74.5 ps) and its pin buffer (BUFx4 into 1.5 fF, 48.2 ps) take 122.7 ps,
# 128.8 ps with the 5% late derate, which we round to 130 ps.
set_input_delay {*}$outside -max 130 [get_ports wr_*]
set_input_delay {*}$outside -min -$spread [get_ports wr_*]

# The core reset comes from the top's reset pipeline. It gets 300 ps rather than half the cycle,
# because the hold buffers for the spread cost about 150 ps of setup at SS.
set_input_delay {*}$outside -max 300 [get_ports core_rst]
set_input_delay {*}$outside -min -$spread [get_ports core_rst]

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
