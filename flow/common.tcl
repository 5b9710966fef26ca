# Layout set-up shared by the stages

set stage_start [clock milliseconds]
set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)
source [file dirname [info script]]/$level.tcl
# A design variant's settings follow the level's and replace those that it changes.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source [file dirname [info script]]/$level-$::env(FLOW_VARIANT).tcl
}

# read technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach lef $block_lefs {
    read_lef $lef
}

# read the timing views of one corner
if {![info exists corner]} {
    set corner SS
}
set cell_libraries {
    AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
    SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
}
foreach vt {LVT RVT SLVT} {
    foreach name $cell_libraries {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $name]
    }
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
foreach block $block_libs {
    read_liberty [string map [list %CORNER% $corner] $block]
}

# Open the database of an earlier stage.
proc open_stage {database} {
    if {![file exists $database]} {
        error "missing input $database"
    }
    read_db $database
}

# Run the router's own settings for a step, where the make include names a file of them.
proc run_hook {step} {
    if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
        return
    }
    source $::env(FLOW_HOOKS)
    if {[info procs hook_$step] ne ""} {
        hook_$step
    }
}

# Read the SDC of a mode at the loaded corner, with the variables that sign-off sets, and set
# the wire RC.
proc read_mode_sdc {mode sdc} {
    set roles {SS slow FF fast TT typical}
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $::corner
    set ::env(SIGNOFF_ROLE) [dict get $roles $::corner]
    if {![file exists $sdc]} {
        error "missing constraints $sdc"
    }

    # Make a search that matches nothing an error while the SDC is read, unless it says -quiet.
    set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach finder $finders {
        rename ::$finder ::plain_$finder
        proc ::$finder {args} [string map [list FINDER $finder] {
            set found [plain_FINDER {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "FINDER $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach finder $finders {
        rename ::$finder {}
        rename ::plain_$finder ::$finder
    }
    if {$failed} {
        error "constraints $sdc: $message"
    }
    source $::platform/setRC.tcl
}

# Read the mode's SDC again once the wires are estimated. Its port budgets count from the
# registers' mean clock arrival, which it takes as a number when it is read, and the platform's RC
# that it sources replaces the clock wires' layer.
proc read_mode_sdc_on_wires {mode sdc} {
    read_mode_sdc $mode $sdc
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
    run_hook clock_wires
}

# Write a stage's database and DEF.
proc write_stage {stem} {
    file mkdir [file dirname $stem]
    write_db $stem.odb
    write_def $stem.def
    puts [format "wrote %s.odb and .def after %.1f s with %d threads" $stem \
        [expr {([clock milliseconds] - $::stage_start) / 1000.0}] $::env(FLOW_THREADS)]
}
