# Scan chain helpers

# Find the clock port that reaches a flop, through buffers, inverters and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "no clock port reaches [$inst getName]"
}

# Find the net of a port.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# Flops whose first synchronizer stage must not end a chain
proc first_stage {inst} {
    set name [$inst getName]
    if {![regexp {^(.*[./])stage1([$./].*)?$} $name -> prefix suffix]} {
        return 0
    }
    return [expr {[[ord::get_db_block] findInst ${prefix}stage2$suffix] ne "NULL"}]
}

# Spare cells, which the spare cell stage names with this prefix
proc is_spare {inst} {
    string match spare_g* [$inst getName]
}
