# ------------------------------------------------------------------
# clock.tcl    Clock trees of Sakai-PBM
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# The RTL's gate wrapper holds the kit's ICGx1, which drives the root
# wire of its branch, 20 to 35 um long, to the first tree buffer. Run 42
# routed the wire of a gated tag branch at 13.3 fF against 4.8 fF
# estimated here, and that branch arrived 80.5 ps after the earliest
# register. Every gate takes the x3 cell, with the same pins and one
# site wider, which on run 42's final extraction brought that branch
# 57 ps earlier. The legalization below makes room for it.
set gates_swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
        incr gates_swapped
    }
}
if {$gates_swapped == 0} {
    error "found no ICGx1_ASAP7_75t_L clock gate to swap"
}

# ------------------------------------------------------------------
# Port buffer
# ------------------------------------------------------------------

# The tree's root buffers sit at the middle of their sinks, so the net
# from the clk pin on the south edge would be driven by the input's
# driving cell alone (a 135 ps slew and 64 ps to the register root in run
# 13). A BUFx24 beside the pin drives that net instead. The builder skips
# a net that already has one of its own tree buffers, so this cell is not
# one of them, and the builder roots the tree at its output.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMax] / double($dbu) + 2.0}]
insert_buffer -buffer_cell $clock_port_buffer -net clk -location [list $port_x $port_y] \
    -buffer_name clk_port_buffer -net_name clk_root
detailed_placement

# ------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------

# The tree builder would put all 22 macros on a macro tree of their own,
# clocked far from the flops that drive them. Their clock pins are cut
# here and hung on the register tree once it is built.
estimate_parasitics -placement
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins [$inst getName]/*] {
        if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
            continue
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        dict lappend macro_clocks $inst [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
if {[dict size $macro_clocks] != 22} {
    error "found clock pins on [dict size $macro_clocks] macros, expected 22"
}

# ------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------

# Clock inverters are cloned to their loads so that the builder sees one
# polarity. Leaf clusters of 16 flops within 20 um are meant to hold the
# leaf slew under the 60 ps that sign-off allows. The builder's own rule on
# the root nets is left off because repair_timing stops on it, and the
# trunk gets a rule of its own after repair.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_um \
    -apply_ndr none \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------

# Every net whose loads are all tree buffers and whose pins span more than
# the trunk span belongs to the trunk. The builder names its buffers
# clkbuf_*. Short nets between buffers gain nothing from the rule, and
# each net that carries it is one more that the global router strips of
# it, one net a round, when it meets overflow.
set trunk_nets {}
foreach net [$block getNets] {
    set loads 0
    set buffers 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {[string match clkbuf_* [[$iterm getInst] getName]]} {
            incr buffers
        }
    }
    if {$loads == 0 || $loads != $buffers} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $trunk_span_um} {
        lappend trunk_nets [$net getName]
    }
}

# ------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------

# Rising arrivals on the tree are latencies, the latest at the slow corner
# and the earliest at the fast one.
proc clock_arrival {pin scene} {
    return [get_property $pin [expr {$scene eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Taps are the pins of ungated tree nets, found from the root through
# buffers alone, since a macro must never be gated with its flops.
set taps {}
set frontier [lsort -unique [lmap item [concat {*}[dict values $macro_clocks]] {lindex $item 1}]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            lappend taps [list $net [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend next $output
                }
            }
        }
    }
    set frontier $next
}

proc flop_latency {flops scene} {
    return [mean [lmap pin $flops {clock_arrival $pin $scene}]]
}

proc nearest_tap {x y target} {
    global taps macro_clock_reach_um
    set best {}
    foreach tap $taps {
        lassign $tap net pin tap_x tap_y
        if {abs($tap_x - $x) + abs($tap_y - $y) > $macro_clock_reach_um} {
            continue
        }
        set miss [expr {abs([clock_arrival $pin fast] - $target)}]
        if {$best eq "" || $miss < [lindex $best 2]} {
            set best [list $net $pin $miss]
        }
    }
    return $best
}

# Each macro gets a clock buffer of its own beside its clock pins, so that
# the 25 fF of each pin and the branch to it stay off the trunk.
set macro_sites {}
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
dict for {inst pins} $macro_clocks {
    set name [$inst getName]
    lassign [[lindex $pins 0 0] getAvgXY] found x y
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach item $pins {
        [lindex $item 0] connect $net
    }
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr index

    set data {}
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
            lappend data $pin
        }
    }
    set flops {}
    foreach cell [get_fanin -to $data -flat -startpoints_only -only_cells] {
        lappend flops {*}[get_pins -quiet [get_full_name $cell]/CLK]
    }
    if {![llength $flops]} {
        error "no flop drives macro $name"
    }
    dict set macro_sites $inst [dict create x [expr {$x / double($dbu)}] y [expr {$y / double($dbu)}] \
        flops $flops buffer [$buffer findITerm A] offset 0.0 \
        pin [get_pins $name/[[[lindex $pins 0 0] getMTerm] getName]]]
}

# Each macro buffer takes the tap within reach whose clock arrival, plus
# the delay of the buffer and its branches, comes closest to the
# planned lead over the flops that drive it, at the fast corner where hold
# binds. The branch delay is unknown until the macro hangs on the tree, so
# the choice is made three times.
for {set pass 0} {$pass < 3} {incr pass} {
    dict for {inst site} $macro_sites {
        set target [expr {[flop_latency [dict get $site flops] fast] - $macro_clock_lead_ps - [dict get $site offset]}]
        set best [nearest_tap [dict get $site x] [dict get $site y] $target]
        if {$best eq ""} {
            error "no ungated clock tap lies within $macro_clock_reach_um um of macro [$inst getName]"
        }
        [dict get $site buffer] disconnect
        [dict get $site buffer] connect [lindex $best 0]
        dict set macro_sites $inst tap [lindex $best 1]
    }
    estimate_parasitics -placement
    dict for {inst site} $macro_sites {
        dict set macro_sites $inst offset \
            [expr {[clock_arrival [dict get $site pin] fast] - [clock_arrival [dict get $site tap] fast]}]
    }
}

set report [open $out/reports/macro_clocks.txt w]
puts $report [format "%-28s %-28s %9s %9s %9s %9s" macro net flop_slow flop_fast lead_slow lead_fast]
dict for {inst site} $macro_sites {
    set line [list [$inst getName] [[[dict get $site buffer] getNet] getName]]
    foreach scene {slow fast} {
        lappend line [flop_latency [dict get $site flops] $scene]
    }
    foreach scene {slow fast} {
        lappend line [expr {[flop_latency [dict get $site flops] $scene] - [clock_arrival [dict get $site pin] $scene]}]
    }
    puts $report [format "%-28s %-28s %9.1f %9.1f %9.1f %9.1f" {*}$line]
}
close $report
