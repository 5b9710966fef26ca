# Power grid

source [file dirname [info script]]/common.tcl
open_stage $results/floorplan/1_floorplan.odb

# build the grid
source [file dirname [info script]]/$level.pdn.tcl
pdngen

# check each supply
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
    puts "power grid $net connected"
}

write_stage $results/floorplan/2_pdn
