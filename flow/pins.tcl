# Pin placement by side and order

set covered {}
foreach {side span patterns} $pin_sides {
    set length [expr {$side in {top bottom} ? $die_width : $die_height}]
    set begin [expr {[lindex $span 0] * $length}]
    set end [expr {[lindex $span 1] * $length}]
    set names {}
    foreach pattern $patterns {
        set ports [get_ports $pattern]
        if {[llength $ports] == 0} {
            error "pin group $pattern on $side matches no port"
        }
        lappend names {*}[lsort -dictionary [lmap port $ports {get_full_name $port}]]
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side $begin $end]
    set_io_pin_constraint -pin_names $names -group -order
    lappend covered {*}$names
    puts [format "pins %-40s %-6s %8.2f to %8.2f um, %d ports" $patterns $side $begin $end [llength $names]]
}

# every port needs a side
foreach port [get_ports *] {
    if {[get_full_name $port] ni $covered} {
        error "port [get_full_name $port] has no side"
    }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
