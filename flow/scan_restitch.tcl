# ------------------------------------------------------------------
# scan_restitch.tcl    Scan chains ordered along the built clock tree
# ------------------------------------------------------------------

# The chains stitched after global placement follow rows of flops, so
# consecutive flops often hang on different clock leaves, and each such
# hop carries the leaves' skew and the derate on the clock paths that the
# two flops do not share. Here, with the trees built, every chain is
# ordered again along its clock tree: the flops of one leaf follow each
# other, the leaves of one branch follow each other, and branches are
# visited nearest first. The core clock's order is then cut into seven
# chains of equal length, and the APB clock keeps its own chain.

source $::env(ROOT)/flow/scan_common.tcl
find_scan_domains

# ------------------------------------------------------------------
# Chain heads and tails
# ------------------------------------------------------------------

proc is_scan_input {iterm} {
    return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"
                  && [string match SDF* [[[$iterm getInst] getMaster] getName]]}]
}

# The net that reaches the first flop's SI from scan_in, through the port
# buffer and any buffer that repair put behind it.
proc chain_head {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[is_scan_input $iterm]} {
                return $net
            }
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            error "scan_in\[$chain\] reaches no SI through buffers alone"
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    error "scan_in\[$chain\] reaches no SI within 16 buffers"
}

# ------------------------------------------------------------------
# Order along a clock tree
# ------------------------------------------------------------------

proc location_um {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc distance_um {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The scan flops of one clock that hang on a net, and the nets below it
# through clock buffers, inverters and gates.
proc tree_loads {net members} {
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $members $inst]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            }
        } elseif {[string match ICG* $master]} {
            lappend branches [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend branches [[$inst findITerm Y] getNet]
        }
    }
    return [list $flops [lsearch -all -inline -not -exact $branches NULL]]
}

# Count and centroid of the scan flops below each net, memoized.
proc tree_weight {net members} {
    global weights
    if {[dict exists $weights $net]} {
        return [dict get $weights $net]
    }
    lassign [tree_loads $net $members] flops branches
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $flops {
        lassign [location_um $inst] x y
        incr count
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    foreach branch $branches {
        lassign [tree_weight $branch $members] n x y
        incr count $n
        set sum_x [expr {$sum_x + $n * $x}]
        set sum_y [expr {$sum_y + $n * $y}]
    }
    set weight [list $count [expr {$count ? $sum_x / $count : 0.0}] [expr {$count ? $sum_y / $count : 0.0}]]
    dict set weights $net $weight
    return $weight
}

# The flops of one leaf, from the one nearest the chain's last flop, each
# followed by its nearest unvisited neighbour.
proc leaf_order {flops} {
    global position order
    set left $flops
    while {[llength $left]} {
        set best -1
        set best_distance 0.0
        for {set i 0} {$i < [llength $left]} {incr i} {
            set d [distance_um $position [location_um [lindex $left $i]]]
            if {$best < 0 || $d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set inst [lindex $left $best]
        lappend order $inst
        set position [location_um $inst]
        set left [lreplace $left $best $best]
    }
}

# Depth first along the tree. At each net its own flops form one leaf
# group, and the group and the branches below are taken nearest first by
# their centroids.
proc tree_order {net members} {
    global position
    lassign [tree_loads $net $members] flops branches
    set items {}
    if {[llength $flops]} {
        set count [llength $flops]
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $flops {
            lassign [location_um $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend items [list leaf $flops [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    foreach branch $branches {
        lassign [tree_weight $branch $members] count x y
        if {$count} {
            lappend items [list branch $branch $x $y]
        }
    }
    while {[llength $items]} {
        set best -1
        set best_distance 0.0
        for {set i 0} {$i < [llength $items]} {incr i} {
            set d [distance_um $position [lrange [lindex $items $i] 2 3]]
            if {$best < 0 || $d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        lassign [lindex $items $best] kind what
        set items [lreplace $items $best $best]
        if {$kind eq "leaf"} {
            leaf_order $what
        } else {
            tree_order $what $members
        }
    }
}

# The order of one clock's scan flops, from the tree at its port, starting
# at the north-west corner of the core, where the scan ports lie.
proc clock_order {clock} {
    global block scan_flops weights position order
    set members {}
    foreach inst [dict get $scan_flops $clock] {
        dict set members $inst 1
    }
    set weights {}
    set order {}
    set die [$block getCoreArea]
    set position [location_um_box [$die xMin] [$die yMax]]
    tree_order [[$block findBTerm $clock] getNet] $members
    if {[llength $order] != [dict size $members] || [llength [lsort -unique $order]] != [llength $order]} {
        error "the $clock tree reaches [llength [lsort -unique $order]] of its [dict size $members] scan flops"
    }
    return $order
}

proc location_um_box {x y} {
    global dbu
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A chain must not end on a flop that captures from the other clock: the
# last flop of its leaf that does not is moved to the end.
proc clear_chain_end {order} {
    if {![captures_crossing [lindex $order end]]} {
        return $order
    }
    set leaf [[[lindex $order end] findITerm CLK] getNet]
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
        set inst [lindex $order $i]
        if {[[$inst findITerm CLK] getNet] ne $leaf} {
            break
        }
        if {![captures_crossing $inst]} {
            return [concat [lreplace $order $i $i] [list $inst]]
        }
    }
    error "chain ending on [[lindex $order end] getName]: no flop of its leaf may end it"
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# Every SI is cut from its old net first. Each chain then runs from its
# head net through QN to SI, and its last QN goes to the gate ahead of
# scan_out. Buffers left without loads on the old nets are removed.
set heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set heads $chain [chain_head $chain]
}
set old_nets {}
foreach clock {clk apb_pclk} {
    foreach inst [dict get $scan_flops $clock] {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            dict set old_nets [[$si getNet] getName] 1
            $si disconnect
        }
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set gate [[$block findInst scan_out_gate_$chain] findITerm A]
    dict set old_nets [[$gate getNet] getName] 1
    $gate disconnect
}

proc restitch {chain order} {
    global block heads
    set previous [dict get $heads $chain]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    [[$block findInst scan_out_gate_$chain] findITerm A] connect $previous
}

set chains {}
set core_order [clock_order clk]
set core_chains [expr {$scan_chains - 1}]
set size [expr {([llength $core_order] + $core_chains - 1) / $core_chains}]
set chain 0
for {set part 0} {$part < $core_chains} {incr part} {
    if {$chain == $apb_scan_chain} {
        incr chain
    }
    dict set chains $chain [clear_chain_end [lrange $core_order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]]
    incr chain
}
dict set chains $apb_scan_chain [clear_chain_end [clock_order apb_pclk]]
dict for {chain order} $chains {
    restitch $chain $order
}

set before [llength [$block getInsts]]
foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_dead_cone $net {^(BUF|HB)}
    }
}
set removed [expr {$before - [llength [$block getInsts]]}]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# A hop shares a leaf when both flops' clock pins are on one net. The
# stitch length counts flop to flop, without the ports' own wires.
set report [open $::env(FLOW_DIR)/reports/4_cts_scan_chains.txt w]
puts $report [format "%-6s %-9s %6s %10s %10s  %-40s %s" chain clock flops one_leaf stitch_um first last]
set total_flops 0
set total_hops 0
set total_shared 0
set total_um 0.0
dict for {chain order} [lsort -integer -stride 2 -index 0 $chains] {
    set shared 0
    set length 0.0
    for {set i 1} {$i < [llength $order]} {incr i} {
        set a [lindex $order [expr {$i - 1}]]
        set b [lindex $order $i]
        if {[[$a findITerm CLK] getNet] eq [[$b findITerm CLK] getNet]} {
            incr shared
        }
        set length [expr {$length + [distance_um [location_um $a] [location_um $b]]}]
    }
    set clock [expr {$chain == $apb_scan_chain ? "apb_pclk" : "clk"}]
    puts $report [format "%-6d %-9s %6d %10d %10.1f  %-40s %s" $chain $clock [llength $order] $shared $length \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr total_flops [llength $order]
    incr total_hops [expr {[llength $order] - 1}]
    incr total_shared $shared
    set total_um [expr {$total_um + $length}]
}
puts $report [format "%-16s %6d %10d %10.1f  hops %d, buffers removed %d" all $total_flops $total_shared $total_um \
    $total_hops $removed]
close $report
