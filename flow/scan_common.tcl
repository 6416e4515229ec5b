# ------------------------------------------------------------------
# scan_common.tcl    Scan flops, their clock domains and dead cones
# ------------------------------------------------------------------

# Shared by the stitch after global placement and the order along the
# built clock tree.

# ------------------------------------------------------------------
# Clock domain of every register
# ------------------------------------------------------------------

proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# The clock port of every flop, and the scan flops of each clock, are kept
# in the globals domain and scan_flops.
proc find_scan_domains {} {
    global block domain scan_flops
    set domain {}
    set scan_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF|SDF)} $master]} {
            continue
        }
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        dict set domain $inst $clock
        if {[string match SDF* $master]} {
            dict lappend scan_flops $clock $inst
        }
    }
    foreach clock [dict keys $scan_flops] {
        if {$clock ni {clk apb_pclk}} {
            error "[llength [dict get $scan_flops $clock]] scan flops are clocked from '$clock'"
        }
    }
}

# ------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------

# A register whose data comes from the other clock domain within a few
# gates is the first stage of a synchronizer or a crossing capture, and
# must not end a chain.
proc captures_crossing {inst} {
    global domain
    set own [dict get $domain $inst]
    set frontier [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[dict exists $domain $source]} {
                if {[dict get $domain $source] ne $own} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return 0
}

# ------------------------------------------------------------------
# Dead cones
# ------------------------------------------------------------------

# The RTL ties each scan output low through a buffer. Once the port moves
# to its chain, that buffer and a tie cell left without loads are removed,
# or the written netlist drives the port twice. Where only buffers may lie
# in the cone, a pattern of their masters is given, and any other driver
# stops the flow.
proc remove_dead_cone {net {masters ""}} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        set input "NULL"
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {$masters ne "" && ![regexp $masters [[$inst getMaster] getName]]} {
                error "dead net [$net getName] is driven by [$inst getName], not a buffer"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $input
    }
}

# ------------------------------------------------------------------
# Hops within one clock leaf
# ------------------------------------------------------------------

# The scan flops whose SI is reached, through buffers and delay cells
# alone, from the QN of a flop on the same clock net.
proc one_leaf_hop_flops {} {
    global block
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm SI] getNet]
        while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[string match SDF* $master]} {
                if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
                    lappend flops [$inst getName]
                }
                break
            }
            if {![regexp {^(BUF|HB)} $master]} {
                break
            }
            set net [[$source findITerm A] getNet]
        }
    }
    return $flops
}
