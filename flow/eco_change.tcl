# Metal-only change on the final top

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stages.tcl
set base $::env(FLOW_ECO_BASE)
open_stage $base
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Record every instance as the base has it.
proc instance_record {block} {
    set record {}
    foreach inst [$block getInsts] {
        lappend record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}
set base_record [instance_record $block]
puts "base $base: [llength $base_record] instances"

# Find an instance by its name in the netlist, whose brackets the database may hold escaped.
proc find_instance {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Find an instance and one of its pins, or stop.
proc find_pin {block inst_name pin_name line} {
    set inst [find_instance $block $inst_name]
    if {$inst eq "NULL"} {
        error "change line $line: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "change line $line: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    return $iterm
}

# Read the change list. Its lines are use SPARE, net NAME, cut INSTANCE PIN and join INSTANCE
# PIN NET, with # comments.
set change_file $::env(FLOW_ECO_CHANGES)
set handle [open $change_file]
set lines [split [read $handle] \n]
close $handle
set spare_pattern {^spare_}

# Clear dont_touch on what the change edits and give it back afterwards, since the base holds the
# spares and their tie nets dont_touch.
set held {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
global_route -start_incremental

# apply the changes
set used {}
set new_nets {}
set tie_nets {}
set touched_insts {}
set touched_nets {}
set number 0
foreach text $lines {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $text #] 0]]
    if {[llength $words] == 0} {
        continue
    }
    set action [lindex $words 0]
    set arguments [lrange $words 1 end]
    switch -- $action {
        use {
            if {[llength $arguments] != 1} {
                error "change line $number: use takes one spare: $text"
            }
            set name [lindex $arguments 0]
            if {![regexp $spare_pattern $name]} {
                error "change line $number: $name is no spare, so it cannot take a new function"
            }
            set inst [find_instance $block $name]
            if {$inst eq "NULL"} {
                error "change line $number: no spare $name in the base"
            }
            if {$name in $used} {
                error "change line $number: spare $name is used twice"
            }
            lappend used $name

            # Take the spare's inputs off their tie nets. Those that no join line names go back
            # to their tie net at the end.
            release $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL"} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                    release $net
                    $iterm disconnect
                    lappend touched_nets $net
                    dict set tie_nets $iterm $net
                }
            }
        }
        net {
            if {[llength $arguments] != 1} {
                error "change line $number: net takes one name: $text"
            }
            set name [lindex $arguments 0]
            if {[$block findNet $name] ne "NULL"} {
                error "change line $number: net $name is in the base already"
            }
            lappend touched_nets [odb::dbNet_create $block $name]
            lappend new_nets $name
        }
        cut - join {
            set count [expr {$action eq "cut" ? 2 : 3}]
            if {[llength $arguments] != $count} {
                error "change line $number: $action takes [expr {$count == 2 ? {an instance and a pin} : {an instance, a pin and a net}}]: $text"
            }
            lassign $arguments inst_name pin_name net_name
            if {[regexp $spare_pattern $inst_name] && $inst_name ni $used} {
                error "change line $number: spare $inst_name changes before a use line names it"
            }
            set iterm [find_pin $block $inst_name $pin_name $number]
            set inst [$iterm getInst]
            release $inst
            set net [$iterm getNet]
            if {$action eq "cut"} {
                if {$net eq "NULL"} {
                    error "change line $number: $inst_name/$pin_name is on no net"
                }
                release $net
                $iterm disconnect
                lappend touched_nets $net
            } else {
                if {$net ne "NULL"} {
                    error "change line $number: $inst_name/$pin_name is on [$net getName], cut it first"
                }
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    error "change line $number: no net $net_name"
                }
                release $net
                $iterm connect $net
                lappend touched_nets $net
            }
            lappend touched_insts $inst
        }
        default {
            error "change line $number: unknown action $action"
        }
    }
}
puts "read [llength $used] spares and [llength [lsort -unique $touched_nets]] nets from $change_file"

# Find the tie cells of the spare groups.
set tie_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $spare_pattern [$inst getName]] && [string match TIELO* $master]} {
        lappend tie_cells $inst
    }
}
if {[llength $tie_cells] == 0} {
    error "the base has no spare tie-low cell"
}

# Give the tie-low net of a spare's own group, or of the group nearest a base cell.
proc tie_low_net {inst} {
    set name [$inst getName]
    set chosen ""
    if {[regexp {^(spare_[^_]+)_} $name -> group]} {
        foreach tie $::tie_cells {
            if {[string match ${group}_* [$tie getName]]} {
                set chosen $tie
            }
        }
    }
    if {$chosen eq ""} {
        lassign [$inst getLocation] x y
        set best ""
        foreach tie $::tie_cells {
            lassign [$tie getLocation] tie_x tie_y
            set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set chosen $tie
            }
        }
    }
    foreach iterm [$chosen getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "tie cell [$chosen getName] drives no net"
            }
            return $net
        }
    }
    error "tie cell [$chosen getName] has no output"
}

# tie off inputs left open
foreach name $used {
    lappend touched_insts [find_instance $block $name]
}
set ties 0
foreach inst [lsort -unique $touched_insts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            if {[dict exists $tie_nets $iterm]} {
                set net [dict get $tie_nets $iterm]
            } else {
                set net [tie_low_net $inst]
            }
            release $net
            $iterm connect $net
            lappend touched_nets $net
            puts "tied [$inst getName]/[[$iterm getMTerm] getName] to [$net getName]"
            incr ties
        }
    }
}
puts "inputs tied off: $ties"

# Check that each changed net has one driver, and each new one a load.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        error "net [$net getName] has $drivers drivers after the change"
    }
    if {$loads == 0 && [$net getName] in $new_nets} {
        error "new net [$net getName] has no load"
    } elseif {$loads == 0} {
        puts "net [$net getName] is left without a load"
    }
}

# list the spares used
puts "spares used: [llength $used]"
foreach name $used {
    set inst [find_instance $block $name]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
        } elseif {[$iterm isOutputSignal]} {
            error "spare $name is used, but its output [[$iterm getMTerm] getName] drives nothing"
        }
    }
    puts [format "  %-28s %-22s at %.3f %.3f  %s" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $pins " "]]
}

# Route the changed nets again from nothing, so that no wire stays on a pin that left.
global_connect
global_route -end_incremental
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
file mkdir $results/eco
route_changes $results/eco/7_eco.drc.rpt
set handle [open $results/eco/7_eco.drc.rpt]
set markers [regexp -all -- {violation type:} [read $handle]]
close $handle
if {$markers > 0} {
    error "$markers routing markers left, see $results/eco/7_eco.drc.rpt"
}

# give back dont_touch
foreach object $held {
    $object setDoNotTouch 1
}

# Compare every instance with the base.
set eco_record [instance_record $block]
if {[llength $eco_record] != [llength $base_record]} {
    error "the change has [llength $eco_record] instances, the base [llength $base_record]"
}
foreach before $base_record after $eco_record {
    if {$before ne $after} {
        error "instance changed: base '$before', now '$after'"
    }
}
puts "instances as in the base: [llength $eco_record]"

write_stage $results/eco/7_eco
write_verilog $results/eco/7_eco.v
puts "wrote $results/eco/7_eco.v"
