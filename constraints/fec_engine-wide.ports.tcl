# fec_engine port budgets
# The wide-bank derivative's copy (specification, Wide-bank derivative)

set period [get_property [get_clocks core_clk] period]

# Port drive and load
# Timing views are written with FEC_SDC_VIEW set, because a driving cell
# would be counted into every arc of the view.
if {![info exists ::env(FEC_SDC_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
# The mean is taken as a number at the loaded corner and added to each budget, against the clock's
# ideal edge, as at the top: a reference pin at the register nearest the mean was timed from its
# late arrival in sign-off and from its early one in the flow. Before the clock tree is built the
# mean is 0.
source /opt/signoff/sdc.tcl
set mean_arrival [mean_clock_arrival core_clk]
proc input_budget {side delay ports} {
    set_input_delay -clock core_clk $side [expr {$delay + $::mean_arrival}] $ports
}
proc output_budget {side delay ports} {
    set_output_delay -clock core_clk $side [expr {$delay - $::mean_arrival}] $ports
}

# Hold budget of the scan inputs and outputs
# Flat timing of release 1.2 puts the earliest scan_in 10.1 ps (SS) and
# 3.4 ps (FF) before the engines' mean clock arrival, and needs out_data held
# 31.8 ps (SS) and 12.1 ps (FF) after it, mon_* 15.9 ps and less, with the
# clock path that the engine and the top share credited. A minimum delay of
# -40 ps covers each of these by at least 8 ps. Budgets cut closer moved the
# engine's clock tree and cost more cells than they saved (record Engine port
# hold budgets for release 1.2.1).
set boundary_hold 40

# Hold budget of the monitor loop
# Release 1.4's flat timing needs mon_* held 36.5 ps (SS) and 14.1 ps (FF) after the engines'
# mean clock arrival, with the shared clock path credited, which 40 ps covered by only 3.5 ps
# at SS. They are held 45 ps. The decision bus needs 28.8 ps and 14.1 ps, and keeps 40 ps.
set monitor_hold 45
set setup_share [expr {$period / 2.0}]

# Setup budget of the stager bus, the decision bus and the scan ports
# At 909 ps the top's own paths to these pins, across the die from the west band, the
# bottom edge and to the reorder's capture gates, missed by up to 7.5 ps on half a period,
# where the engine's own paths kept 55 to 108 ps. A share of 0.53 of the period moves
# 27 ps from the engine to the top on each. The scan inputs of the north engines lie
# 190 um from their bottom-edge pins and still kept only 2.8 ps at the top, so they take
# 0.56.
set wide_share [expr {$period * 0.53}]
set scan_share [expr {$period * 0.56}]

# Hold budget of the functional inputs
# The top's input bus, loop and reset reach every engine pin at least 83 ps
# (FF) and 121 ps (SS) after the mean clock arrival at the engine's
# registers, as the top's timing of release 1.1 gives with its own extracted
# wires (the earliest rst_n at FF, in_data 99 ps). A minimum delay of 0 ps
# keeps all of that for a rebuilt top, whose paths flat timing checks.
set input_hold 0

# Input bus from the stager
input_budget -max $wide_share [get_ports {in_data in_valid}]
input_budget -min $input_hold [get_ports {in_data in_valid}]
output_budget -max $setup_share [get_ports in_ready]
output_budget -min -$boundary_hold [get_ports in_ready]

# Decision bus to the reorder
input_budget -max $setup_share [get_ports out_ready]
input_budget -min $input_hold [get_ports out_ready]
output_budget -max $wide_share [get_ports {out_data out_valid}]
output_budget -min -$boundary_hold [get_ports {out_data out_valid}]

# Monitor loop
set loop_inputs [get_ports {norm_offset norm_scale norm_valid cfg_start cfg_restart}]
set loop_outputs [get_ports {mon_unsat mon_corrected mon_valid mon_ready}]
input_budget -max $setup_share $loop_inputs
input_budget -min $input_hold $loop_inputs
output_budget -max $setup_share $loop_outputs
output_budget -min -$monitor_hold $loop_outputs

# Synchronized reset from the top
input_budget -max $setup_share [get_ports rst_n]
input_budget -min $input_hold [get_ports rst_n]

# Scan chain
input_budget -max $scan_share [get_ports {scan_en scan_in}]
input_budget -min -$boundary_hold [get_ports {scan_en scan_in}]
output_budget -max $setup_share [get_ports scan_out]
output_budget -min -$boundary_hold [get_ports scan_out]
