# A chain starts on the net behind scan_in's port buffer and ends on the chain input of the AND
# gate ahead of scan_out's port buffer, on the buffer's input before the gate is in, or on the
# port itself where the flow put no buffer.
proc chain_start {block port} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

proc chain_end {block port} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer_input [[$iterm getInst] findITerm A]
            foreach driver [[$buffer_input getNet] getITerms] {
                if {[$driver isOutputSignal] && [string match scan_out_gate_* [[$driver getInst] getName]]} {
                    return [[$driver getInst] findITerm A]
                }
            }
            return $buffer_input
        }
    }
    return [$block findBTerm $port]
}
