# Long-life timing set-up

# Find the corner
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set corner_role [string tolower $::env(SIGNOFF_ROLE)]
} elseif {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne ""} {
    switch -glob -- [string toupper $::env(SIGNOFF_CORNER)] {
        FF* - BC* { set corner_role fast }
        TT* - TC* { set corner_role typical }
        default   { set corner_role slow }
    }
}
if {$corner_role ni {slow fast typical}} {
    error "long_life.tcl: unknown corner role $corner_role"
}

# Choose the derates
# Aging adds 7% to the late derate at the slow corner only. The SRAMs have a
# typical view alone, so they carry 10% instead of 5% on top of it.
set aging 1.0
if {$corner_role eq "slow"} {
    set aging 1.07
}
set cell_early 0.95
set cell_late  [expr {1.05 * $aging}]
set sram_early 0.90
set sram_late  [expr {1.10 * $aging}]

# Derate cells and nets
set_timing_derate -early $cell_early
set_timing_derate -late $cell_late

# Derate the typical-only macros
foreach pattern {*/fakeram* */fakeregfile*} {
    set typical_only [get_lib_cells -quiet $pattern]
    if {[llength $typical_only] > 0} {
        set_timing_derate -cell_delay -early $sram_early $typical_only
        set_timing_derate -cell_delay -late $sram_late $typical_only
    }
}

# Add clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Limit transitions
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]
