# fec_engine port budgets

set period [get_property [get_clocks core_clk] period]

# Port drive and load
# Timing views are written with FEC_SDC_VIEW set, because a driving cell
# would be counted into every arc of the view.
if {![info exists ::env(FEC_SDC_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Hold budget of every port
# The engine's clock has 260 ps of insertion at SS, late derated, which is
# 260 / 1.1235 = 231 ps without derate. The top's flops are clocked from the
# hub that drives the engines' clk pins, balanced to the same 231 ps, and share
# nothing below the hub with the engine's branch. Hold launches on the early
# branch (0.95) and captures on the late one (1.1235), which opens
# 231 x (1.1235 - 0.95) = 40 ps in either direction. At FF the spread is
# 1.05 - 0.95 on a shorter tree, so SS sets it. A minimum delay of -40 ps
# leaves those 40 ps to the engine's own paths.
set hold_spread 40
set setup_share [expr {$period / 2.0}]

# Hold budget of the functional inputs
# The top's input bus, loop and reset reach every engine pin at least 83 ps
# (FF) and 121 ps (SS) after the mean clock arrival at the engine's
# registers, as the top's timing of release 1.1 gives with its own extracted
# wires (the earliest rst_n at FF, in_data 99 ps). A minimum delay of 0 ps
# keeps all of that for a rebuilt top, whose paths flat timing checks. The
# scan inputs keep the spread, since the top's scan ports reach the engines
# 27 ps (FF) and 59 ps (SS) before that arrival.
set input_hold 0

# Input bus from the stager
set_input_delay {*}$outside -max $setup_share [get_ports {in_data in_valid}]
set_input_delay {*}$outside -min $input_hold [get_ports {in_data in_valid}]
set_output_delay {*}$outside -max $setup_share [get_ports in_ready]
set_output_delay {*}$outside -min -$hold_spread [get_ports in_ready]

# Decision bus to the reorder
set_input_delay {*}$outside -max $setup_share [get_ports out_ready]
set_input_delay {*}$outside -min $input_hold [get_ports out_ready]
set_output_delay {*}$outside -max $setup_share [get_ports {out_data out_valid}]
set_output_delay {*}$outside -min -$hold_spread [get_ports {out_data out_valid}]

# Monitor loop
set loop_inputs [get_ports {norm_offset norm_scale norm_valid cfg_start cfg_restart}]
set loop_outputs [get_ports {mon_unsat mon_corrected mon_valid mon_ready}]
set_input_delay {*}$outside -max $setup_share $loop_inputs
set_input_delay {*}$outside -min $input_hold $loop_inputs
set_output_delay {*}$outside -max $setup_share $loop_outputs
set_output_delay {*}$outside -min -$hold_spread $loop_outputs

# Synchronized reset from the top
set_input_delay {*}$outside -max $setup_share [get_ports rst_n]
set_input_delay {*}$outside -min $input_hold [get_ports rst_n]

# Scan chain
set_input_delay {*}$outside -max $setup_share [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min -$hold_spread [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $setup_share [get_ports scan_out]
set_output_delay {*}$outside -min -$hold_spread [get_ports scan_out]
