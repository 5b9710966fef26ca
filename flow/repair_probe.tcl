# Repair probe: a spare group moved, and clock power

set corner TT
source [file dirname [info script]]/common.tcl
set step $::env(FLOW_PROBE_STEP)

# Move every cell of one spare group by whole sites along its rows, and fail if the group then
# leaves its rows or meets a macro's halo, a tap, a hard blockage or another group.
if {$step eq "move"} {
    open_stage $results/floorplan/2_spares.odb
    set block [ord::get_db_block]
    set group $::env(FLOW_PROBE_GROUP)
    set sites $::env(FLOW_PROBE_SITES)
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set shift [expr {$sites * $site_width}]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($edge_halo * $dbu)}]

    set members {}
    foreach inst [$block getInsts] {
        if {[string match ${group}_* [$inst getName]]} {
            lappend members $inst
        }
    }
    if {[llength $members] == 0} {
        error "no cell of spare group $group"
    }
    foreach inst $members {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            error "spare [$inst getName] is [$inst getPlacementStatus], not FIRM"
        }
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y
        $inst setPlacementStatus FIRM
    }

    # check the new places
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [lsearch -exact $members $inst] >= 0} {
            continue
        }
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend obstacles [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend obstacles [list "a placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst $members {
        set box [$inst getBBox]
        set on_row 0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            lassign [$row getOrigin] row_x row_y
            if {[$box yMin] == $row_y && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]
                && ([$box xMin] - $row_x) % $site_width == 0 && [$inst getOrient] eq [$row getOrient]} {
                set on_row 1
                break
            }
        }
        if {!$on_row} {
            error "moved spare [$inst getName] is off its row or site grid"
        }
        foreach obstacle $obstacles {
            lassign $obstacle name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "moved spare [$inst getName] overlaps $name"
            }
        }
    }
    puts [format "moved %d cells of %s by %d sites (%.3f um), all on their rows and clear" \
        [llength $members] $group $sites [expr {double($shift) / $dbu}]]
    write_stage $::env(FLOW_PROBE_RESULTS)/floorplan/2_spares
    exit
}

# Report the power of a post-tree database at the typical corner, with propagated clocks, the
# clocks toggling at their own rate and every other input at one edge in ten cycles.
if {$step eq "power"} {
    open_stage $::env(FLOW_PROBE_DATABASE)
    read_mode_sdc func $::env(FLOW_SDC_FUNC)
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $clock_wire_layer
    run_hook clock_wires
    estimate_parasitics -placement
    set_power_activity -input -activity 0.1
    set report $::env(FLOW_PROBE_REPORT)
    file mkdir [file dirname $report]
    sta::redirect_file_begin $report
    puts "power of $::env(FLOW_PROBE_DATABASE) at corner $corner, input activity 0.1"
    report_power -digits 5
    sta::redirect_file_end
    puts "wrote $report"
    exit
}
error "unknown probe step $step"
