# Scan swap: every functional flop becomes a mux-D scan flop

source [file dirname [info script]]/common.tcl
open_stage $results/floorplan/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# The scan flops have QN only, like the flops that synthesis maps to, so D, CLK and QN keep
# their nets and only SE and SI are new. Each flop is made anew under its own name, as the
# masters differ in their pins.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> kind flavour]} {
        continue
    }
    if {![dict exists $scan_flop_map $kind]} {
        error "flop [$inst getName] of $master has no scan replacement"
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$flavour]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# check that no plain flop is left
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        error "[$inst getName] of $master stays out of scan"
    }
    if {[string match SDF* $master]} {
        incr scan_flops
    }
}
puts "scan swap: $swapped flops swapped, $scan_flops scan flops, SE on scan_en"

write_stage $results/floorplan/2_scan
