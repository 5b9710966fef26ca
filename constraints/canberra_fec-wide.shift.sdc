# canberra_fec scan shift mode
# The wide-bank derivative's copy (specification, Wide-bank derivative)

set constraints_dir [file dirname [info script]]

# Core clock from the tester
create_clock -name core_clk -period 10000 [get_ports clk]

# APB clock from the tester
create_clock -name apb_clk -period 10000 [get_ports pclk]

# Hold scan and test on
# Shift mode runs with scan_en and test_mode high: every scan flop takes its
# scan input, and the tester drives the resets past the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir long_life.tcl]
source [file join $constraints_dir canberra_fec-wide.ports.tcl]
