# ------------------------------------------------------------------
# eco_change.tcl    Write-queue check patched into the signed-off block
# ------------------------------------------------------------------

source $::env(ROOT)/flow/$::env(BLOCK)/setup.tcl
source $::env(ROOT)/flow/views.tcl
source $::env(ROOT)/flow/eco_route.tcl
source $::env(ROOT)/flow/routed_swaps.tcl
set threads $::env(THREADS)

# Margins of the new logic's repair, which runs on placement estimates.
# Run 23 repaired it with the timing ECO's margins, and on the extraction
# of the routed result its worst new path was 67 ps slower than the
# estimate (+39.3 ps became -27.9 ps at SS) and 274 input pins of new
# cells had slews up to 465 ps against the 320 ps limit. The setup margin
# covers that shift. A slew margin of 45% inserted 754 buffers in 293
# nets on run 24's database, which with the patch's 519 cells breaks the
# ECO's goal of under 1,000 added cells, so the slew margin is 30%.
set wq_setup_margin_ps 80.0
set wq_slew_margin_pct 30
set wq_cap_margin_pct  20

# A signed-off driver keeps its master, so a far new load can take its
# net over the slew limit. Run 41's tag compare read 327 ps at SS on an
# input 49 um from its tag register, whose own output read 318 ps. Nets
# whose driver or new loads lie over 80% of the kit's 320 ps give their
# new loads a buffer of their own beside the driver.
set wq_load_split_slew_ps 256.0
set wq_load_split_buffer  BUFx4f_ASAP7_75t_L

set out $::env(FLOW_DIR)
set stage $::env(ECO_STAGE)
set start $::env(ECO_START)
set stop [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : ""}]
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "spef"}]
set seeding [expr {[info exists ::env(ECO_SEEDS)] ? $::env(ECO_SEEDS) : "connections"}]
if {$stop ni {"" place global_route} || $from ni {"" global_route routed} || $parasitics ni {spef placement}
    || $seeding ni {kept_area connections}} {
    error "ECO_STOP '$stop', ECO_FROM '$from', ECO_PARASITICS '$parasitics' or ECO_SEEDS '$seeding' is not known"
}

# ------------------------------------------------------------------
# Threshold swaps on the extraction
# ------------------------------------------------------------------

# The last round runs on the routed database and its extraction
# (routed_swaps.tcl). New cells are swapped first. The whole block is
# routed again from its guides, which moves the signed-off paths and the
# clock nets too, so combinational cells of the signed-off block on paths
# that still fail are swapped after them, in place, and then the clk leaf
# buffers whose registers arrive too late.
if {$from eq "routed"} {
    read_corner_views
    read_db $out/$stage.odb
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    set sdc $::env(ROOT)/flow/constraints/func.sdc
    read_sdc $sdc
    foreach scene {slow fast} {
        read_spef -corner $scene $out/$stage.spef
    }
    read_sdc $sdc
    report_corner_slack $out/reports/${stage}_routed.txt
    set new_cells {}
    set handle [open $out/${stage}_new_cells.txt]
    foreach name [split [string trim [read $handle]] "\n"] {
        dict set new_cells $name 1
    }
    close $handle
    set total [routed_swaps $block clk [list $new_cells ""] $routed_slew_limit_ps $clock_skew_goal_ps \
                   $out/reports/${stage}_swaps.txt]
    report_corner_slack $out/reports/${stage}_timing.txt
    report_checks -path_delay max -scenes slow -format full_clock_expanded > $out/reports/${stage}_setup.txt
    report_checks -path_delay min -scenes fast -format full_clock_expanded > $out/reports/${stage}_hold.txt
    if {$total} {
        write_db $out/$stage.odb
        write_def $out/$stage.def
        write_verilog $out/$stage.v
    }
    exit
}

# The detailed route can start from the database that the stage keeps at
# global route, so that the route runs as a step of its own.
if {$from eq "global_route"} {
    read_corner_views
    read_db $out/${stage}_global_route.odb
    set ::clock_tree_built 1
    set sdc $::env(ROOT)/flow/constraints/func.sdc
    read_sdc $sdc
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    detailed_route_checked $out $stage
    write_routed_views $out $stage $sdc
    exit
}

read_corner_views
read_db $start.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set sdc $::env(ROOT)/flow/constraints/func.sdc
read_sdc $sdc
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# ------------------------------------------------------------------
# Signed-off timing
# ------------------------------------------------------------------

# The signed-off extraction is read, because extraction in a session
# that routes drops the router's patches of every net. A database that
# was never routed is timed on placement estimates instead.
if {$parasitics eq "spef"} {
    foreach scene {slow fast} {
        read_spef -corner $scene $start.spef
    }
} else {
    estimate_parasitics -placement
}

# The port budgets follow the registers' mean clock arrival, which the
# SDC measures when it is read, so it is read again on these parasitics.
read_sdc $sdc
report_corner_slack $out/reports/${stage}_before.txt

# ------------------------------------------------------------------
# Netlist patch
# ------------------------------------------------------------------

remove_fillers
set cells_before [cell_pins $block]
if {$stop ne "place"} {
    global_route -start_incremental
}
source $out/8_1_patch.tcl

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the patch names net $name, which the database lacks"
    }
    return $net
}

foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "the patch adds net $name, which the database has"
    }
    odb::dbNet_create $block $name
}

set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "the patch adds $name ($master_name), which the kit lacks or the database has"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [find_net $net_name]
    }
    lappend new_insts $inst
}

# A rewired pin must still be on the net that the patch was made from.
foreach rewire $eco_rewires {
    lassign $rewire inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "the patch rewires $inst_name, which the database lacks"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $old_name} {
        error "$inst_name/$pin is not on $old_name, so the patch is older than the database"
    }
    $iterm disconnect
    $iterm connect [find_net $new_name]
}

# A removed cell must have no load left, and its nets go with it once
# nothing else is on them.
set removed_nets {}
foreach removal $eco_removed {
    lassign $removal inst_name master_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        error "the patch removes $inst_name ($master_name), which the database lacks"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {$other ne $iterm && [$other isInputSignal]} {
                    error "$inst_name still drives [[$other getInst] getName], so it cannot be removed"
                }
            }
            if {[llength [$net getBTerms]]} {
                error "$inst_name drives a port, so it cannot be removed"
            }
        }
        dict set removed_nets [$net getName] 1
    }
    odb::dbInst_destroy $inst
}
foreach name [dict keys $removed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------
# Seed places in the kept area
# ------------------------------------------------------------------

# Buffer trees of the signed-off block (the reset's and the scan
# enable's) end in many leaf nets of one function. The patch names the
# leaf nearest the kept area, and on run 25's database a reset leaf there
# pulled the reset-gated cells towards it and gave the worst new path.
# The tree's nets are therefore left out of the seeds' means, and each
# new cell then takes the leaf whose driver is nearest its seed.
set tree_parent {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    set in_net ""
    set out_net ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set in_net [$net getName]
        } elseif {[$iterm isOutputSignal]} {
            set out_net [$net getName]
        }
    }
    if {$in_net ne "" && $out_net ne ""} {
        dict set tree_parent $out_net $in_net
    }
}
set tree_members {}
foreach name [dict keys $tree_parent] {
    set root $name
    for {set depth 0} {$depth < 64 && [dict exists $tree_parent $root]} {incr depth} {
        set root [dict get $tree_parent $root]
    }
    dict lappend tree_members $root $name
}
set tree_of {}
set tree_taps {}
dict for {root members} $tree_members {
    if {[llength $members] < 32} {
        continue
    }
    foreach name [concat [list $root] $members] {
        dict set tree_of $name $root
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                dict lappend tree_taps $root [list $name [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
}

# Each new cell starts at the mean of the cells that it connects to,
# placed ones first and new ones once they have a seed, and with
# ECO_SEEDS at kept_area is held inside the soft blockage beside the free
# path. Nets of high fanout (clock) and buffer trees are left out of the
# mean.
lassign $eco_area area_x0 area_y0 area_x1 area_y1
set seeds {}
foreach inst $new_insts {
    dict set seeds [$inst getName] [list [expr {($area_x0 + $area_x1) / 2}] [expr {($area_y0 + $area_y1) / 2}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_insts {
        set name [$inst getName]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > 24
                || [dict exists $tree_of [$net getName]]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set other_name [$neighbour getName]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $seeds $other_name]} {
                    lassign [dict get $seeds $other_name] x y
                } else {
                    set box [$neighbour getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            set x [expr {round($sum_x / $count)}]
            set y [expr {round($sum_y / $count)}]
            if {$seeding eq "kept_area"} {
                set x [expr {min(max($x, $area_x0), $area_x1 - [[$inst getMaster] getWidth])}]
                set y [expr {min(max($y, $area_y0), $area_y1 - [[$inst getMaster] getHeight])}]
            }
            dict set seeds $name [list $x $y]
        }
    }
}

# Run 20 legalized the patch's 519 cells at those seeds, and they packed
# the north-west of the kept area at full density, 440 of them with a
# neighbour on both sides, while its east half stayed empty. The whole
# block's detailed route then stalled near 1,350 violations. The seeds
# are therefore spread evenly over the area: the cells are taken into
# columns by the order of their seeds in x, and within a column placed
# by the order of their seeds in y, so that each keeps its neighbours
# while the area is filled at its mean density.
if {$seeding eq "kept_area"} {
    set margin [expr {round(0.5 * $dbu)}]
    set spread_x0 [expr {$area_x0 + $margin}]
    set spread_y0 [expr {$area_y0 + $margin}]
    set spread_width [expr {double($area_x1 - $area_x0 - 2 * $margin)}]
    set spread_height [expr {double($area_y1 - $area_y0 - 2 * $margin)}]
    set count [llength $new_insts]
    set columns [expr {max(1, round(sqrt($count * $spread_width / $spread_height)))}]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    set order {}
    foreach inst $new_insts {
        lassign [dict get $seeds [$inst getName]] x y
        lappend order [list $inst $x $y]
    }
    set order [lsort -integer -index 1 $order]
    for {set column 0} {$column < $columns} {incr column} {
        set members [lsort -integer -index 2 \
            [lrange $order [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        set rank 0
        foreach member $members {
            set inst [lindex $member 0]
            set master [$inst getMaster]
            set x [expr {round($spread_x0 + ($column + 0.5) * $spread_width / $columns - [$master getWidth] / 2.0)}]
            set y [expr {round($spread_y0 + ($rank + 0.5) * $spread_height / [llength $members] \
                - [$master getHeight] / 2.0)}]
            set x [expr {min(max($x, $area_x0), $area_x1 - [$master getWidth])}]
            set y [expr {min(max($y, $area_y0), $area_y1 - [$master getHeight])}]
            dict set seeds [$inst getName] [list $x $y]
            incr rank
        }
    }
}
foreach inst $new_insts {
    $inst setLocation {*}[dict get $seeds [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Nearest buffer-tree leaf
set tree_rewired 0
foreach inst $new_insts {
    lassign [dict get $seeds [$inst getName]] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $tree_of [$net getName]]} {
            continue
        }
        set best [$net getName]
        set best_distance inf
        foreach tap [dict get $tree_taps [dict get $tree_of [$net getName]]] {
            lassign $tap name tap_x tap_y
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best ne [$net getName]} {
            $iterm disconnect
            $iterm connect [$block findNet $best]
            incr tree_rewired
        }
    }
}
global_connect

# ------------------------------------------------------------------
# Repair of the new logic
# ------------------------------------------------------------------

set new_pins {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend new_pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}

proc new_path_slack {pins min_max scene} {
    set paths [find_timing_paths -through [get_pins $pins] -path_delay $min_max -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
        return inf
    }
    return [get_property [lindex $paths 0] slack]
}

# The new nets have no extraction, and the resizer would time them with
# the kit's wire load model (EST-0027), which finds nothing to repair.
# The repair and the timing of the new logic therefore run on placement
# estimates.
estimate_parasitics -placement

# A resized cell of the signed-off block keeps its new master where that
# fits at its place, inside its row and clear of every other cell of the
# block and of the macros, so that it needs no move. Run 23 gave every
# one its master back, and a driver that the new loads had been sized for
# then missed the capacitance limit. The others get their masters back.
proc resize_fits {block inst cells_before} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set in_row 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y0 && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1} {
            set in_row 1
            break
        }
    }
    if {!$in_row} {
        return 0
    }
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        if {![dict exists $cells_before [$other getName]] && [[$other getMaster] getType] ne "BLOCK"} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            return 0
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set other_box [$blockage getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            return 0
        }
    }
    return 1
}

# Nets of signed-off drivers with new loads and a pin over the split
# limit, each with the driver's location and its new load pins. A net
# whose only new load is a split buffer is not split again.
proc slow_boundary_nets {} {
    global cells_before wq_load_split_slew_ps
    set nets {}
    foreach pin [slew_violator_pins $wq_load_split_slew_ps] {
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {[dict exists $nets $net_name]} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {![dict exists $cells_before [$driver_inst getName]]} {
            continue
        }
        set loads {}
        set unsplit 0
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
            if {![dict exists $cells_before [$load_inst getName]]} {
                lappend loads $load
                if {![string match load_split* [$load_inst getName]]} {
                    set unsplit 1
                }
            }
        }
        if {$unsplit} {
            dict set nets $net_name [list [$driver_inst getLocation] $loads]
        }
    }
    return $nets
}

set restored 0
set kept_resized {}
set load_splits 0
# The new logic is repaired with every other cell held, once on
# placement estimates and again, where it falls short, on the global
# route's parasitics.
proc repair_new_logic {} {
    global block cells_before new_insts new_pins dont_use_cells hold_delay_cells hold_margin_ps
    global wq_setup_margin_ps wq_slew_margin_pct wq_cap_margin_pct setup_repair_tns_pct
    global slack_before restored kept_resized load_splits wq_load_split_buffer
    # Every cell and net of the signed-off block is held, so that the
    # resizer works on the new logic alone. The cells and nets that meet the
    # new cells stay free, because the resizer stops on a held pin that it
    # would buffer or swap (RSZ-3006, ODB-0372), and any of those cells that
    # it resizes gets its signed-off master back.
    set held {}
    set boundary {}
    set boundary_nets {}
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set boundary_nets [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $boundary_nets [$net getName]]} {
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch true
                lappend held $net
            }
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $cells_before [$inst getName]]} {
                dict set boundary [$inst getName] [[$inst getMaster] getName]
            }
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && ![dict exists $boundary $name] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch true
            lappend held $inst
        }
    }

    # The resizer stops on nets with a non-default rule (ODB-0445), so the
    # trunk rule is lifted for the repair and put back after it.
    set trunk_rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend trunk_rules $net $rule
            $net setNonDefaultRule NULL
        }
    }

    release_test_inputs
    set_dont_use $dont_use_cells
    set slack_before [list [new_path_slack $new_pins max slow] [new_path_slack $new_pins min fast]]

    # Split of slow boundary nets
    set dbu [$block getDbUnitsPerMicron]
    dict for {net_name split} [slow_boundary_nets] {
        lassign $split location loads
        lassign $location x y
        insert_buffer -buffer_cell $wq_load_split_buffer -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name load_split -net_name load_split
        incr load_splits
        puts "load split: [llength $loads] new loads of $net_name"
    }
    repair_design -slew_margin $wq_slew_margin_pct -cap_margin $wq_cap_margin_pct
    # Buffer removal and cloning would take out or split cells of the
    # signed-off block, so both are left out, and so are pin swaps, which
    # stop on a held net of a boundary cell (ODB-0372 on run 24's database).
    if {[new_path_slack $new_pins max slow] < $wq_setup_margin_ps} {
        repair_timing -setup -setup_margin $wq_setup_margin_ps -repair_tns $setup_repair_tns_pct \
            -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
    }
    if {[new_path_slack $new_pins min fast] < $hold_margin_ps} {
        unset_dont_use $hold_delay_cells
        repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
        set_dont_use $hold_delay_cells
    }

    foreach {net rule} $trunk_rules {
        $net setNonDefaultRule $rule
    }
    foreach object $held {
        $object setDoNotTouch false
    }
    dict for {name master_name} $boundary {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "the repair removed $name of the signed-off block"
        }
        if {[[$inst getMaster] getName] ne $master_name} {
            if {[lindex [dict get $cells_before $name] 1] eq [$inst getLocation]
                && [resize_fits $block $inst $cells_before]} {
                lappend kept_resized $inst
            } else {
                $inst swapMaster [[ord::get_db] findMaster $master_name]
                incr restored
            }
        }
    }

}

repair_new_logic

# ------------------------------------------------------------------
# Legalization of the new cells
# ------------------------------------------------------------------

set seeded {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        dict set seeded [$inst getName] [$inst getLocation]
    }
}

# The spread seeds stand half a micron inside the kept area, which has
# room for about three times the patch's area, so the new cells are
# legalized without a fence and, like the repair's buffers, with a site
# kept clear on each side. (Run 20 fenced them, and the legalizer crashes
# on padding inside a fence.) A new cell that lands outside the area is
# counted below.
foreach inst $kept_resized {
    $inst setPlacementStatus FIRM
}
legalize_changed_cells $block $cells_before 1
foreach inst $kept_resized {
    $inst setPlacementStatus PLACED
}

# Every cell of the signed-off block must stand where it was.
set moved 0
set kept 0
set total_move 0.0
set worst_move 0.0
set outside 0
set patch_outside 0
set patch_names {}
foreach inst $new_insts {
    dict set patch_names [$inst getName] 1
}
set new_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $cells_before $name]} {
        incr kept
        if {[lindex [dict get $cells_before $name] 1] ne [list $x $y]} {
            incr moved
        }
        continue
    }
    lassign [dict get $seeded $name] seed_x seed_y
    set move [expr {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu)}]
    set total_move [expr {$total_move + $move}]
    set worst_move [expr {max($worst_move, $move)}]
    set box [$inst getBBox]
    if {[$box xMin] < $area_x0 || [$box xMax] > $area_x1 || [$box yMin] < $area_y0 || [$box yMax] > $area_y1} {
        incr outside
        if {[dict exists $patch_names $name]} {
            incr patch_outside
        }
    }
    set new_area [expr {$new_area + [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
}
set count [dict size $seeded]

# Crowding of the new cells: how many stand against a neighbour in their
# row, and the most that stand in one 2 x 2 um bin (run 20's route stalled
# where the legalizer had packed them).
set row_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        set box [$inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set abut_both 0
set abut_one 0
set bins {}
dict for {name location} $seeded {
    set box [[$block findInst $name] getBBox]
    set left 0
    set right 0
    foreach extent [dict get $row_cells [$box yMin]] {
        if {[lindex $extent 1] == [$box xMin]} {
            set left 1
        }
        if {[lindex $extent 0] == [$box xMax]} {
            set right 1
        }
    }
    if {$left && $right} {
        incr abut_both
    } elseif {$left || $right} {
        incr abut_one
    }
    dict incr bins "[expr {[$box xMin] / (2 * $dbu)}] [expr {[$box yMin] / (2 * $dbu)}]"
}
set most_in_bin [tcl::mathfunc::max 0 {*}[dict values $bins]]

set report [open $out/reports/${stage}_placement.txt w]
puts $report [format "%-36s %10d" "cells of the signed-off block" $kept]
puts $report [format "%-36s %10d" "  moved" $moved]
puts $report [format "%-36s %10d" "new cells" $count]
puts $report [format "%-36s %10.2f um2" "  area" $new_area]
puts $report [format "%-36s %10d" "  outside the kept area" $outside]
puts $report [format "%-36s %10d" "  inputs moved to a nearer tree leaf" $tree_rewired]
puts $report [format "%-36s %10d" "  of the patch, outside the kept area" $patch_outside]
puts $report [format "%-36s %10.2f um" "  mean legalization move" [expr {$count ? $total_move / $count : 0.0}]]
puts $report [format "%-36s %10.2f um" "  largest legalization move" $worst_move]
puts $report [format "%-36s %10d" "  with a neighbour on both sides" $abut_both]
puts $report [format "%-36s %10d" "  with a neighbour on one side" $abut_one]
puts $report [format "%-36s %10d" "  most in a 2 x 2 um bin" $most_in_bin]
close $report
if {$moved} {
    error "legalization moved $moved cells of the signed-off block"
}

# ------------------------------------------------------------------
# Timing of the new logic
# ------------------------------------------------------------------

# Every net is on placement estimates here, so the block's slack in this
# report does not compare with the signed-off figures.
estimate_parasitics -placement
report_corner_slack $out/reports/${stage}_estimated.txt
set new_pins {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend new_pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
set report [open $out/reports/${stage}_placement.txt a]
puts $report [format "%-36s %10s" "new paths, setup and hold before repair" [join $slack_before " "]]
puts $report [format "%-36s %10s" "new paths, setup and hold after" \
    "[new_path_slack $new_pins max slow] [new_path_slack $new_pins min fast]"]
puts $report [format "%-36s %10d" "resized cells given their masters back" $restored]
puts $report [format "%-36s %10d" "resized cells kept in place" [llength $kept_resized]]
puts $report [format "%-36s %10d" "boundary nets split" $load_splits]
close $report
report_checks -path_delay max -scenes slow -through [get_pins $new_pins] -group_path_count 5 \
    -format full_clock_expanded > $out/reports/${stage}_new_setup.txt
report_checks -path_delay min -scenes fast -through [get_pins $new_pins] -group_path_count 5 \
    -format full_clock_expanded > $out/reports/${stage}_new_hold.txt

if {$stop eq "place"} {
    write_db $out/${stage}_place.odb
    exit
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

route_changed_nets $block $cells_before $out/reports/${stage}_changes.txt

# The new cells are listed for the swap round after the route, and the
# new paths are timed once more on the global route's parasitics, which
# follow the wires' layers and detours as placement estimates do not.
set handle [open $out/${stage}_new_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        puts $handle [$inst getName]
    }
}
close $handle
estimate_parasitics -global_routing
set report [open $out/reports/${stage}_placement.txt a]
puts $report [format "%-36s %10s" "new paths, setup and hold at GRT" \
    "[new_path_slack $new_pins max slow] [new_path_slack $new_pins min fast]"]
close $report
report_checks -path_delay max -scenes slow -through [get_pins $new_pins] -group_path_count 5 \
    -format full_clock_expanded > $out/reports/${stage}_new_setup_grt.txt
report_check_types -max_slew -max_capacitance -violators > $out/reports/${stage}_electrical_grt.txt

# Repair on the global route
# On run 26's database the new paths had +73.4 ps on placement estimates
# and -84.8 ps on the global route, whose incremental routes detour the
# new nets round the signed-off wires. The new logic is therefore
# repaired once more on the global route's parasitics, and the changed
# cells are legalized and their nets routed again.
set wq_grt_setup_margin_ps 40.0
set grt_slow_nets [dict size [slow_boundary_nets]]
set report [open $out/reports/${stage}_placement.txt a]
puts $report [format "%-36s %10d" "slow boundary nets at GRT" $grt_slow_nets]
close $report
if {[new_path_slack $new_pins max slow] < $wq_grt_setup_margin_ps || $grt_slow_nets} {
    # On run 34's database the incremental route left a net of the patch
    # with a route to one of its three pins, and the repair stopped on it
    # (RSZ-0074). The block is therefore routed globally once in full, and
    # the repair reads that route.
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
    set new_insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            lappend new_insts $inst
        }
    }
    set new_pins {}
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend new_pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    set wq_setup_margin_ps $wq_grt_setup_margin_ps
    repair_new_logic
    foreach inst $kept_resized {
        $inst setPlacementStatus FIRM
    }
    legalize_changed_cells $block $cells_before 1
    foreach inst $kept_resized {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
            incr moved
        }
    }
    if {$moved} {
        error "legalization after the repair on the global route moved $moved cells of the signed-off block"
    }
    route_changed_nets $block $cells_before $out/reports/${stage}_changes.txt
    set handle [open $out/${stage}_new_cells.txt w]
    set count 0
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            puts $handle [$inst getName]
            incr count
        }
    }
    close $handle
    set new_pins {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend new_pins [$inst getName]/[[$iterm getMTerm] getName]
                }
            }
        }
    }
    estimate_parasitics -global_routing
    set report [open $out/reports/${stage}_placement.txt a]
    puts $report [format "%-36s %10d" "new cells after the repair at GRT" $count]
    puts $report [format "%-36s %10s" "new paths, setup and hold after it" \
        "[new_path_slack $new_pins max slow] [new_path_slack $new_pins min fast]"]
    puts $report [format "%-36s %10d" "resized cells kept in place, in all" [llength $kept_resized]]
    puts $report [format "%-36s %10d" "boundary nets split, in all" $load_splits]
    close $report
    report_checks -path_delay max -scenes slow -through [get_pins $new_pins] -group_path_count 5 \
        -format full_clock_expanded > $out/reports/${stage}_new_setup_grt.txt
    report_check_types -max_slew -max_capacitance -violators > $out/reports/${stage}_electrical_grt.txt
}

if {$stop eq "global_route"} {
    write_db $out/${stage}_global_route.odb
    exit
}
detailed_route_checked $out $stage
write_routed_views $out $stage $sdc
