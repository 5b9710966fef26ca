# Synthesis of one level

# Read the words of the call
lassign $argv level out_dir threads rtl_files engine_lib
set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set constraints_dir [file join [file dirname [info script]] .. constraints]
# A design variant names its own constraints, by a suffix, and its further macros.
set sdc_suffix ""
if {[info exists ::env(SYNTH_SDC_SUFFIX)]} {
    set sdc_suffix $::env(SYNTH_SDC_SUFFIX)
}
set start_ms [clock milliseconds]
file mkdir $out_dir

# Choose the settings of the level
# The top takes each engine as a macro: by its timing view once the layout
# has written one, else as a black box without arcs.
switch -- $level {
    fec_engine {
        set resets {rst_n}
        set macro_names {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
        set black_boxes {}
    }
    canberra_fec {
        set resets {rst_n presetn}
        set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
        set black_boxes {fec_engine}
    }
    default {
        error "synth.tcl: unknown level $level"
    }
}
if {[info exists ::env(SYNTH_EXTRA_MACROS)]} {
    lappend macro_names {*}$::env(SYNTH_EXTRA_MACROS)
}
set macro_libs {}
foreach name $macro_names {
    lappend macro_libs $platform_lib/$name.lib
}
if {$engine_lib ne ""} {
    lappend macro_libs $engine_lib
}

set_thread_count $threads

# Read the slow-corner cells in all three flavours
# The first library sets the time unit, so the cells come before the macros,
# whose Liberty is in ns.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    lappend cell_libs \
        $platform_lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform_lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform_lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform_lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
puts "synth.tcl: reading the libraries of $level"
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# List the libraries for the equivalence check
# The engine's view stays off the list, since the check takes engines as
# black boxes.
set library_list [open $out_dir/libraries.txt w]
foreach library [concat $cell_libs $macro_libs] {
    if {$library ne $engine_lib} {
        puts $library_list $library
    }
}
close $library_list

# Bar cells the flow cannot use
# Every flop must have a scan twin for the swap to SDFHx1 after the
# floorplan, so DFFHQNx1 is the only flop left. Scan flops, latches and clock
# gates come only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* ICG* DHL* DLL* DFFL* DFFASR* DFFHQx4* DFFHQNx2* DFFHQNx3*}

# Keep registers as written
# signoff's rtl check pairs registers by name, so none may be merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set_reset_inputs $resets
set read_words [list -top $level]
foreach box $black_boxes {
    lappend read_words -blackbox $box
}
read_rtl {*}$read_words {*}$rtl_files
read_sdc -read_dir /opt/signoff [file join $constraints_dir $level$sdc_suffix.func.sdc]

# Keep the instantiated clock gates
# An enable that synthesis proves constant would otherwise lose its gate.
set clock_gates [get_cells -hierarchical *.u_icg]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# Build the netlist
puts "synth.tcl: synthesizing $level"
synthesize -effort high -stages $out_dir/stages

# Write the reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.txt
write_register_record $out_dir/registers.tsv

# Count cells by kind and flavour
set cells 0
set flops 0
set slvt 0
set lvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    } elseif {[string match *_ASAP7_75t_L $master]} {
        incr lvt
    }
}
if {$cells == 0} {
    error "synth.tcl: the netlist of $level has no standard cells"
}
set slvt_share [expr {100.0 * $slvt / $cells}]
set worst [worst_slack -max]
set seconds [expr {([clock milliseconds] - $start_ms) / 1000.0}]

# Write the summary
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-24s %s" level $level]
puts $summary [format "%-24s %d" standard_cells $cells]
puts $summary [format "%-24s %d" flops $flops]
puts $summary [format "%-24s %.1f" standard_cell_area_um2 $cell_area]
puts $summary [format "%-24s %d" macros $macros]
puts $summary [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-24s %d" lvt_cells $lvt]
puts $summary [format "%-24s %d" slvt_cells $slvt]
puts $summary [format "%-24s %.1f" slvt_share_pct $slvt_share]
puts $summary [format "%-24s %.1f" worst_setup_slack_ps $worst]
puts $summary [format "%-24s %.0f" run_seconds $seconds]
puts $summary [format "%-24s %s" threads $threads]
close $summary

# Hold SLVT to the specification's share
# The netlist is written only after this check, so that make does not take a
# failed run for a result.
set slvt_limit 25.0
if {$slvt_share > $slvt_limit} {
    error "synth.tcl: $level has [format %.1f $slvt_share]% SLVT cells, above $slvt_limit%"
}

# Write the netlist
write_netlist $out_dir/synth.v
puts "synth.tcl: $level has $cells cells, $flops flops, [format %.1f $slvt_share]% SLVT, worst slack [format %.1f $worst] ps"
