# canberra_fec port budgets and crossings

set core_period [get_property [get_clocks core_clk] period]
set apb_period [get_property [get_clocks apb_clk] period]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# LLR input
set_input_delay {*}$core_outside -max 400 [get_ports {llr_data llr_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {llr_data llr_valid}]
set_output_delay {*}$core_outside -max 450 [get_ports llr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports llr_ready]

# Decoded output
set_input_delay {*}$core_outside -max 400 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {dec_data dec_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {dec_data dec_valid}]

# APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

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
set_input_delay {*}$core_outside -max $core_scan $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
set_output_delay {*}$core_outside -max $core_scan $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$apb_outside -max $apb_scan [get_ports {scan_in[35]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_outside -max $apb_scan [get_ports {scan_out[35]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[35]}]
set_input_delay {*}$core_outside -max $core_scan [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max $apb_scan -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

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
