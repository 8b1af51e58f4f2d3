proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Port declarations at the head of a written netlist, as {direction name msb lsb}; the list ends
# where the first wire is declared.
proc netlist_ports {path} {
    set ports {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(wire|endmodule)\b} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} {
            lappend ports [list $direction $name $msb $lsb]
        }
    }
    close $channel
    return $ports
}

proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port direction name msb lsb
        if {$msb eq ""} {
            lappend bits $name
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend bits "$name\[$bit\]"
            }
        }
    }
    return $bits
}
