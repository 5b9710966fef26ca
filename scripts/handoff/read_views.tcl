# Read-back of a level's abstract and timing view, placed as a macro in a wrapper

set top $::env(READ_TOP)
set corner $::env(READ_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

proc say {text} {
    puts "check: $text"
    flush stdout
}

# Stop with the exit code of a read-back that could not run.
proc cannot_run {text} {
    say "CANNOT RUN: $text"
    exit 2
}

# read the technology, the wrapper's flops and the block's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(READ_LEF)
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $::env(READ_LIB)
read_verilog $::env(READ_WRAPPER)
link_design ${top}_wrapper

# compare the abstract with the timing view
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    cannot_run "the LEF has no master $top"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lef_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$term getName]
    }
}
set lib_pins {}
foreach pin [get_lib_pins -quiet */$top/*] {
    set name [get_name $pin]
    if {$name ni {VDD VSS} && ![llength [get_lib_pins -quiet */$top/$name\[*\]]]} {
        lappend lib_pins $name
    }
}
set only_lef [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
set only_lib [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
say [format "%s at %s: LEF master %.3f x %.3f um, class %s, %d signal pins; Liberty cell %d pins" $top $corner \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [$master getType] \
    [llength $lef_pins] [llength $lib_pins]]
set faults 0
if {[llength $only_lef] || [llength $only_lib]} {
    say "FAULT pins only in the LEF: [lrange $only_lef 0 9]; only in the Liberty: [lrange $only_lib 0 9]"
    incr faults
}

# time the wrapper against the view's arcs
# at the speed grade's period (constraints/grade.tcl; run from the project's root)
source constraints/grade.tcl
create_clock -name core_clk -period $core_period [get_ports clk]
if {[llength [get_ports -quiet pclk]]} {
    create_clock -name apb_clk -period 10000 [get_ports pclk]
    set_clock_groups -asynchronous -group core_clk -group apb_clk
}
set block [get_cells u_block]
say "instance u_block of [get_property $block ref_name], [llength [get_pins -of_objects $block]] pins linked"
foreach {kind limit} {max setup min hold} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1000 -endpoint_path_count 1]
    set to_block 0
    set from_block 0
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        if {[string match u_block/* $end]} {
            incr to_block
        }
        if {[string match u_block/* $start]} {
            incr from_block
        }
    }
    if {!$to_block || !$from_block} {
        say "FAULT $limit: $to_block paths end at the block and $from_block start there"
        incr faults
    }
    say [format "%s: worst slack %.1f ps, %d paths end at the block's pins, %d start at them" $limit \
        [worst_slack -$kind] $to_block $from_block]
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# list the pins that no timed path reaches
set untimed {}
foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] ne "SIGNAL" || $name in {clk pclk}} {
        continue
    }
    set pin [get_pins u_block/$name]
    if {[$term getIoType] eq "INPUT"} {
        set found [find_timing_paths -path_delay max -to $pin]
    } else {
        set found [find_timing_paths -path_delay max -from $pin]
    }
    if {![llength $found]} {
        lappend untimed $name
    }
}
say "[llength $untimed] pins with no timed path: [join $untimed { }]"

# show one input path in full
set sample {}
foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT" && [$term getName] ni {clk pclk}} {
        set sample [get_pins u_block/[$term getName]]
        break
    }
}
if {![llength $sample]} {
    cannot_run "$top has no data input"
}
report_checks -path_delay max -to $sample -format full
report_checks -path_delay min -to $sample -format full

if {$faults} {
    say "FAIL read-back of $top at $corner: $faults faults"
    exit 1
}
say "PASS read-back of $top at $corner"
exit 0
