# canberra_fec functional mode
# The wide-bank derivative's copy (specification, Wide-bank derivative)

set constraints_dir [file dirname [info script]]

# Core clock, at the speed grade's period
source [file join $constraints_dir grade.tcl]
create_clock -name core_clk -period $core_period [get_ports clk]

# APB clock, asynchronous to core_clk
create_clock -name apb_clk -period 10000 [get_ports pclk]

# Hold scan and test off
# Functional mode runs with scan_en and test_mode low: every scan flop takes
# its data input, and the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir long_life.tcl]
source [file join $constraints_dir canberra_fec-wide.ports.tcl]
