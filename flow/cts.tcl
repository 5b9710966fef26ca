# Clock tree and repair at the slow corner

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stages.tcl
source [file dirname [info script]]/scan_procs.tcl
open_stage $results/place/3_place.odb
read_mode_sdc func $::env(FLOW_SDC_FUNC)
set_dont_use [concat $dont_use $tree_dont_use]
run_hook repair
set block [ord::get_db_block]

# Put a buffer at each port that meets logic directly, and keep it through the repairs.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
        continue
    }
    if {[llength $cells] == 0} {
        continue
    }
    set stem [regsub -all {\W} [$bterm getName] _]_port
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name $stem -net_name $stem]
    set_dont_touch $buffer
    puts "port [$bterm getName]: buffer $stem beside [llength $cells] pins"
}

# Give each engine a clock buffer of its own, which also clocks the top flops that launch to the
# engine or capture from it, or the clock gates of those flops. The tree then balances their
# branch against the engine's internal tree below that shared buffer.
if {[info exists engine_clock_buffer] && !([info exists clock_distribution] && $clock_distribution eq "hub")} {
    set engine_flops {}
    foreach name $engine_names {
        set engine [$block findInst $name]
        set clock_iterm [$engine findITerm clk]
        set clock_net [$clock_iterm getNet]
        set inputs [lsearch -all -inline -not -glob [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] \
            {get_full_name $pin}] */clk]
        set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
        set near [concat [get_fanin -to [get_pins $inputs] -flat -startpoints_only] \
            [get_fanout -from $outputs -flat -endpoints_only]]
        lassign [$clock_iterm getAvgXY] found x y
        foreach pin $near {
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_property $pin instance]]
            set flop_clock [$inst findITerm CLK]
            if {$flop_clock eq "NULL" || [$flop_clock getNet] eq "NULL"} {
                continue
            }

            # a gated flop moves with its clock gate
            if {[$flop_clock getNet] ne $clock_net} {
                set gate NULL
                foreach iterm [[$flop_clock getNet] getITerms] {
                    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                        set gate [$iterm getInst]
                    }
                }
                if {$gate eq "NULL" || [[$gate findITerm CLK] getNet] ne $clock_net} {
                    continue
                }
                set inst $gate
            }
            lassign [$inst getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {![dict exists $engine_flops [$inst getName]] || $distance < [lindex [dict get $engine_flops [$inst getName]] 1]} {
                dict set engine_flops [$inst getName] [list $name $distance $inst]
            }
        }
    }
    foreach name $engine_names {
        set engine [$block findInst $name]
        set clock_iterm [$engine findITerm clk]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $engine_clock_buffer] ${name}_clock_buffer]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect $net
        [$buffer findITerm Y] connect $net
        set flops 0
        dict for {flop entry} $engine_flops {
            if {[lindex $entry 0] eq $name} {
                set flop_clock [[lindex $entry 2] findITerm CLK]
                $flop_clock disconnect
                $flop_clock connect $net
                incr flops
            }
        }
        lassign [$clock_iterm getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "$name: clock buffer [$buffer getName] also clocks $flops top flops and clock gates"
    }
    detailed_placement
}

# Size the clock gates up before the tree is built. The gates come from synthesis as ICGx1, whose
# slow edge into the long net behind it made the gated branches the latest of both levels.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    }
}
detailed_placement

# Lift the hold on the spare flops while the tree takes their clock pins onto its leaves, and
# set it again once the tree is built.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[is_spare $inst] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}

# Build the tree, with its trunk on the trunk layers. The wires are estimated from the extraction
# rules, since the layer values alone made long branches up to 35 ps slower than routed.
file mkdir $results/cts
if {[info exists clock_distribution] && $clock_distribution eq "hub"} {
    source [file dirname [info script]]/clock_distribution.tcl
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    run_hook clock_wires
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
    unset_dont_use $clock_buffers
    clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew \
        -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance
}
report_cts -out_file $results/cts/4_1_tree.cts.rpt
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}
puts "spare flops on the tree: [llength $spare_flops]"

# legalize the tree
set_dont_use [concat $dont_use $tree_dont_use]
global_connect
detailed_placement

# relink the scan chains along the leaves
source [file dirname [info script]]/scan_order.tcl

# Keep the trunk, the clock nets that drive buffers alone, on the trunk layers through routing.
set trunks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [[[$iterm getInst] getMaster] getName]
        }
    }
    if {[llength $loads] && [llength [lsearch -all -inline -not -regexp $loads {^(BUF|INV)}]] == 0} {
        lappend trunks [$net getName]
    }
}
run_hook trunk_layers

# Source the constraints again with the tree built, so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_mode_sdc func $::env(FLOW_SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
run_hook clock_wires
estimate_parasitics -placement
read_mode_sdc_on_wires func $::env(FLOW_SDC_FUNC)
report_clock_tree $results/cts/4_1_tree.clock.rpt
report_stage "clock tree, before repair" $results/cts/4_1_tree.before.rpt

# repair limits, setup and hold, then legalize
repair_limits
if {[info exists place_repair_moves]} {
    repair_timing -setup -setup_margin $setup_margin -sequence [join $place_repair_moves ,]
    repair_timing -setup -setup_margin $setup_margin -few_cells
} else {
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin [dict get $hold_margin $corner]
detailed_placement
global_connect

# report the tree and timing
estimate_parasitics -placement
report_clock_tree $results/cts/4_1_tree.clock.rpt
report_stage "clock tree, repaired at $corner" $results/cts/4_1_tree.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock > $results/cts/4_1_tree.paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock > $results/cts/4_1_tree.hold_paths.rpt
check_placement -verbose

write_stage $results/cts/4_1_tree
