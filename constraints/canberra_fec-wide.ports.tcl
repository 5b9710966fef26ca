# canberra_fec port budgets and crossings
# The wide-bank derivative's copy (specification, Wide-bank derivative)

set core_period [get_property [get_clocks core_clk] period]
set apb_period [get_property [get_clocks apb_clk] period]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
# The mean is taken as a number at the loaded corner and added to each budget, against the clock's
# ideal edge. Given as a reference pin at the register nearest the mean, the budgets counted from
# that register's late arrival in sign-off's timer and from its early one in the flow's, so output
# paths read 46 ps apart at SS, sign-off's side 46 ps more lenient than the budget. Before the
# clock tree is built the mean is 0.
source /opt/signoff/sdc.tcl
set mean_arrival(core_clk) [mean_clock_arrival core_clk]
set mean_arrival(apb_clk) [mean_clock_arrival apb_clk]
proc input_budget {clock side delay ports args} {
    set_input_delay -clock $clock $side [expr {$delay + $::mean_arrival($clock)}] {*}$args $ports
}
proc output_budget {clock side delay ports args} {
    set_output_delay -clock $clock $side [expr {$delay - $::mean_arrival($clock)}] {*}$args $ports
}

# LLR input
input_budget core_clk -max 400 [get_ports {llr_data llr_valid}]
input_budget core_clk -min 0 [get_ports {llr_data llr_valid}]
output_budget core_clk -max 450 [get_ports llr_ready]
output_budget core_clk -min 0 [get_ports llr_ready]

# Decoded output
input_budget core_clk -max 400 [get_ports dec_ready]
input_budget core_clk -min 0 [get_ports dec_ready]
output_budget core_clk -max 450 [get_ports {dec_data dec_valid}]
output_budget core_clk -min 0 [get_ports {dec_data dec_valid}]

# APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
input_budget apb_clk -max 5000 $apb_inputs
input_budget apb_clk -min 0 $apb_inputs
output_budget apb_clk -max 5000 $apb_outputs
output_budget apb_clk -min 0 $apb_outputs

# Scan chains
# The tester's budget is a fifth of the period, 2 ns in shift, and the
# functional mode keeps the same share.
set core_scan [expr {$core_period / 5.0}]
set apb_scan [expr {$apb_period / 5.0}]
# Chains 0 to 31 run through the engines and 32 to 34 through the top's core
# flops; chain 35 holds the APB flops.
set core_chains {}
set core_chain_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_chains [get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
input_budget core_clk -max $core_scan $core_chains
input_budget core_clk -min 0 $core_chains
output_budget core_clk -max $core_scan $core_chain_outputs
output_budget core_clk -min 0 $core_chain_outputs
input_budget apb_clk -max $apb_scan [get_ports {scan_in[35]}]
input_budget apb_clk -min 0 [get_ports {scan_in[35]}]
output_budget apb_clk -max $apb_scan [get_ports {scan_out[35]}]
output_budget apb_clk -min 0 [get_ports {scan_out[35]}]
input_budget core_clk -max $core_scan [get_ports scan_en]
input_budget core_clk -min 0 [get_ports scan_en]
input_budget apb_clk -max $apb_scan [get_ports scan_en] -add_delay
input_budget apb_clk -min 0 [get_ports scan_en] -add_delay

# Asynchronous resets
# rst_n and presetn each enter the two-flop synchronizer of their own domain,
# and in shift mode pass it through the test_mode bypass. Bound them to one
# core period, so that an edge reaches its flops within one cycle of the
# faster clock, and drop hold, which the synchronizers absorb.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB handshake crossing
# Requests and acknowledges cross through two-flop synchronizers, and the
# data they qualify is held until the far side has seen them. Bound both
# directions to one core period so that held data settles before its
# synchronized qualifier can be sampled, and drop hold, which the
# synchronizers absorb.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
