# Estimated parasitics of a placed level

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}

# read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach lef $::env(CHECK_BLOCK_LEFS) {
    read_lef $lef
}
foreach vt {LVT RVT SLVT} {
    foreach name {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                  SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_SS] $name]
    }
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
foreach lib $::env(CHECK_BLOCK_LIBS) {
    read_liberty $lib
}

# read the layout and its clocks
read_def $::env(CHECK_DEF)
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHECK_SDC)

# Take the wire RC of the kit's correlation, which set_wire_rc -clock applies to the clock nets.
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
puts "wrote $::env(CHECK_SPEF) from $::env(CHECK_DEF), placement estimates"
