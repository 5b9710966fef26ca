# Extraction of a routed stage

# The router's own extraction read 5.8% more capacitance than sign-off's on the top of release
# 1.2 and set its worst input path 10.5 ps more optimistic, so the routed stages time on this
# extraction of their DEF instead (record Flow and sign-off correlation).
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cuts the platform's resistances
# The technology LEF has none, and the platform's set_layer_rc lines reach only estimates.
set tech [ord::get_db_tech]
set handle [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $handle] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
        [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        incr cuts
    }
}
close $handle
if {$cuts == 0} {
    error "no cut resistance found in $platform/setRC.tcl"
}
puts "cut resistances of $cuts layers from the platform"

# extract and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "wrote $::env(EXTRACT_SPEF)"
