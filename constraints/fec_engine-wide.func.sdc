# fec_engine functional mode
# The wide-bank derivative's copy (specification, Wide-bank derivative)

set constraints_dir [file dirname [info script]]

# Core clock, at the speed grade's period
source [file join $constraints_dir grade.tcl]
create_clock -name core_clk -period $core_period [get_ports clk]

# Hold scan off
# Functional mode runs with scan_en low, which selects the data input of
# every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir long_life.tcl]
source [file join $constraints_dir fec_engine-wide.ports.tcl]
