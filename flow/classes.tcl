# Setup path classes

# Name the class of a path by the units it leaves and enters
# A bank's own queue is fed by the crossbar, and the pool's by the banks, so the start decides those.
proc unit_of {pin} {
    if {[regexp {^gen_bank\[(\d+)\]\.u_mem_\w+\.u_macro/} $pin -> bank]} {
        return "bank$bank SRAM"
    }
    if {[regexp {^(u_pool_mem|u_free_mem|u_fifo_mem)\w*\.u_macro/} $pin -> unit]} {
        return "$unit SRAM"
    }
    if {[regexp {^gen_bank\[(\d+)\]\.} $pin -> bank]} {
        return bank$bank
    }
    if {[regexp {^(u_\w+?)\.} $pin -> unit]} {
        return $unit
    }
    return top
}

proc class_of {start end} {
    set from [unit_of $start]
    set to [unit_of $end]
    if {[string match *SRAM $from]} {
        return "SRAM read"
    }
    if {[string match */GATE $end]} {
        return "gate enable"
    }
    if {[string match bank* $to]} {
        if {$from eq "u_crossbar"} {
            return "crossbar to $to"
        }
        if {$from eq $to} {
            return "bank merge loop"
        }
        return "into $to from $from"
    }
    if {$to eq "u_pool"} {
        return [expr {[string match bank* $from] ? "bank to pool" : "pool queue"}]
    }
    if {$to eq "u_report_mux"} {
        return "report multiplexer"
    }
    if {[string match u_ingress* $to] || [string match u_ingress* $from]} {
        return "lane"
    }
    return "$from to $to"
}
