# fec_engine scan shift mode
# The wide-bank derivative's copy (specification, Wide-bank derivative)

set constraints_dir [file dirname [info script]]

# Core clock from the tester
create_clock -name core_clk -period 10000 [get_ports clk]

# Hold scan on
# Shift mode runs with scan_en high, which selects the scan input of every
# scan flop and holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir long_life.tcl]
source [file join $constraints_dir fec_engine-wide.ports.tcl]
