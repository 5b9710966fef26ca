# Timing set-up of the sign-off scripts

set check_start [clock milliseconds]
set corner $::env(SIGNOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
set results $::env(CHECK_OUT)
file mkdir $results

# Print a line of the check's own output, tagged with the parasitics once they are read.
set parasitics_tag ""
proc say {text} {
    if {$::parasitics_tag ne ""} {
        append text "  \[$::parasitics_tag\]"
    }
    puts "check: $text"
    flush stdout
}

# Stop the session with the exit code of a check that could not run.
proc cannot_run {text} {
    puts "check: CANNOT RUN: $text"
    flush stdout
    exit 2
}

# Read the clock insertion split, a limit and two shares in ps, from the committed file or
# from INSERTION_SPLIT.
set split_file [file normalize [file join [file dirname [info script]] .. .. constraints insertion_split.txt]]
proc insertion_split {} {
    set path $::split_file
    if {[info exists ::env(INSERTION_SPLIT)] && $::env(INSERTION_SPLIT) ne ""} {
        set path $::env(INSERTION_SPLIT)
    }
    if {[catch {open $path} handle]} {
        cannot_run "no insertion split: $handle"
    }
    set lines [split [read $handle] \n]
    close $handle
    set shares {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(insertion_limit|top_share|engine_share)\s+(\S+)$} $line -> key value]
                || ![string is double -strict $value] || $value <= 0 || [dict exists $shares $key]} {
            cannot_run "insertion split $path line $number: unparsed line '$line'"
        }
        dict set shares $key $value
    }
    foreach key {insertion_limit top_share engine_share} {
        if {![dict exists $shares $key]} {
            cannot_run "insertion split $path: no $key"
        }
    }
    if {[dict get $shares top_share] + [dict get $shares engine_share] > [dict get $shares insertion_limit]} {
        cannot_run "insertion split $path: the shares exceed the limit"
    }
    return $shares
}

proc seconds_since_start {} {
    format %.1f [expr {([clock milliseconds] - $::check_start) / 1000.0}]
}

# read the cells of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libraries {
    AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
    SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
}
foreach vt {LVT RVT SLVT} {
    foreach name $cell_libraries {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $name]
    }
}

# The memories have a typical view only, which serves every corner.
foreach master {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$master.lib
}

# read and link the netlists
foreach netlist $::env(CHECK_NETLISTS) {
    if {![file exists $netlist]} {
        cannot_run "missing netlist $netlist"
    }
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)
foreach engine $::env(CHECK_ENGINES) {
    set instance [get_cells -quiet $engine]
    if {[llength $instance] != 1 || ![get_property $instance is_hierarchical] || ![llength [get_cells -quiet $engine/*]]} {
        cannot_run "$engine is no instance with a netlist of its own"
    }
}

# Give the design that a SPEF file names in its header.
proc spef_design {spef} {
    set handle [open $spef]
    set design ""
    for {set line 0} {$line < 40 && [gets $handle text] >= 0} {incr line} {
        if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} {
            break
        }
    }
    close $handle
    return $design
}

# Read the parasitics. Each entry is an instance path and a file, "." for the top, and each
# file must name the module that it annotates.
set sources {}
foreach {path spef} $::env(CHECK_PARASITICS) {
    if {![file exists $spef]} {
        cannot_run "missing parasitics $spef"
    }
    set module $::env(CHECK_TOP)
    if {$path ne "."} {
        set instance [get_cells -quiet $path]
        if {[llength $instance] != 1} {
            cannot_run "no instance $path for the parasitics $spef"
        }
        set module [get_property $instance ref_name]
    }
    set design [spef_design $spef]
    if {$design ne $module} {
        cannot_run "parasitics $spef name design '$design', but $path is $module"
    }
    if {$path eq "."} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
    say "read $::env(CHECK_PARASITIC_KIND) parasitics of $module at $path from [file normalize $spef]"
    set source [file tail [file dirname [file dirname $spef]]]/[file tail $spef]
    if {$source ni $sources} {
        lappend sources $source
    }
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    cannot_run "no parasitic annotation summary"
}
set parasitics_tag "$::env(CHECK_PARASITIC_KIND) parasitics [join $sources { }]"

# read the constraints of the mode with the clocks propagated
if {![file exists $::env(CHECK_SDC)]} {
    cannot_run "missing constraints $::env(CHECK_SDC)"
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
say "$::env(CHECK_TOP) mode $mode corner $corner, $::env(CHECK_PARASITIC_KIND) parasitics, $unannotated drivers unannotated, loaded in [seconds_since_start] s"

# Walk the clock network of a port from net to net.
# Returns a dict with the sinks (register and macro clock pins), the tree pins (inputs and
# outputs of the cells that pass the clock on), and for every pin the driver pin of its net.
proc clock_tree {port} {
    set root [get_nets -quiet $port]
    if {[llength $root] != 1} {
        cannot_run "no net named after clock port $port"
    }
    set sinks {}
    set tree {}
    set driver {}
    set frontier [list $port $root]
    while {[llength $frontier]} {
        set frontier [lassign $frontier source net]
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            set name [get_full_name $load]
            if {[dict exists $driver $name]} {
                continue
            }
            dict set driver $name $source

            # Cross into a hierarchical instance by the net inside it, which has the pin's name.
            if {[get_property $load is_hierarchical]} {
                set inner [get_nets -quiet $name]
                if {[llength $inner] != 1} {
                    cannot_run "no net inside hierarchical pin $name"
                }
                lappend frontier $source $inner
                continue
            }
            if {[get_property $load is_register_clock]} {
                lappend sinks $load
                continue
            }
            set onward {}
            foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
                if {[llength [get_property $output clocks]]} {
                    lappend onward $output
                }
            }
            if {![llength $onward]} {
                lappend sinks $load
                continue
            }
            lappend tree $load
            foreach output $onward {
                set output_name [get_full_name $output]
                if {[dict exists $driver $output_name]} {
                    continue
                }
                dict set driver $output_name $name
                lappend tree $output
                lappend frontier $output_name [get_nets -of_objects $output]
            }
        }
    }
    dict create sinks $sinks tree $tree driver $driver
}

# List the clock source ports of the mode.
proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            if {$name ni $ports} {
                lappend ports $name
            }
        }
    }
    if {![llength $ports]} {
        cannot_run "the constraints define no clock on a port"
    }
    return $ports
}

# Give the master of a pin's instance.
proc master_of {pin} {
    get_property [get_cells -of_objects $pin] ref_name
}
