# ------------------------------------------------------------------
# routed_swaps.tcl    Threshold swaps on a routed block's extraction
# ------------------------------------------------------------------

# Each LVT cell of the kit has an SLVT twin with the same outline and
# pins, so a swap changes no wire and the extraction stands. These swaps
# are the last round of the routed stages (the timing ECO and the
# write-queue ECO): both route the whole block again from its guides,
# which moves paths, slews and clock arrivals after their repair.

proc slvt_twin {master_name} {
    if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin_name]} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin_name]
}

# Pins whose slew at either corner lies over limit_ps. The session's own
# limit (the kit's 320 ps) is tightened to limit_ps for the report only.
proc slew_violator_pins {limit_ps} {
    set_max_transition $limit_ps [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    unset_max_transition_design
    set pins {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+/\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {[llength $pin] != 1} {
            error "the slew report names pin $pin_name, which the design lacks"
        }
        lappend pins $pin
    }
    return $pins
}

proc unset_max_transition_design {} {
    # The kit's Liberty sets the 320 ps limit; the design limit is raised
    # above it again, which leaves the library's limit in force.
    set_max_transition 1000 [current_design]
}

# A cell on a path that misses setup at SS, or driving a pin whose slew
# lies over slew_limit_ps, takes the SLVT twin of its LVT master. With a
# non-empty allowed dictionary only the cells that it names are swapped.
# Registers, macros and clock cells keep their masters. Returns the
# swapped instances.
proc threshold_swaps {block allowed slew_limit_ps} {
    set swaps {}
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 400]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$allowed eq "" || [dict exists $allowed [$inst getName]]} {
                dict set swaps $inst 1
            }
        }
    }
    foreach pin [slew_violator_pins $slew_limit_ps] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        foreach pin $driver {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$allowed eq "" || [dict exists $allowed [$inst getName]]} {
                dict set swaps $inst 1
            }
        }
    }
    set swapped {}
    foreach inst [dict keys $swaps] {
        set master [$inst getMaster]
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] || [$master getType] ne "CORE"} {
            continue
        }
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {$on_clock} {
            continue
        }
        set twin [slvt_twin [$master getName]]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            lappend swapped $inst
        }
    }
    return $swapped
}

# A swapped cell on a path that then misses hold at either corner gets
# its LVT master back. swapped is a dictionary of instance names.
proc hold_restores {block swapped} {
    set restored 0
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 400]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![dict exists $swapped [$inst getName]]} {
                continue
            }
            if {[regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} name]} {
                $inst swapMaster [[ord::get_db] findMaster $name]
                incr restored
            }
        }
    }
    return $restored
}

# ------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------

# Register clock pins of a clock, the macros' advanced pins left out as
# the plan's skew leaves them out, each with its arrival (the latest over
# the session's corners, which is the slow one's) and the cell that
# drives its net.
proc register_clock_arrivals {clock} {
    set rows {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "clock pin [get_full_name $pin] has [llength $driver] drivers"
        }
        lappend rows [list $arrival $pin [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
    }
    if {[llength $rows] == 0} {
        error "clock $clock has no register clock pin with an arrival"
    }
    return [lsort -real -index 0 $rows]
}

proc clock_skew {clock} {
    set rows [register_clock_arrivals $clock]
    return [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
}

# Input pin of a clock tree cell on the clock's path: the gate's clock
# pin, or a buffer's or inverter's only input.
proc clock_input_pin {cell} {
    set name [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match ICG* $name]} {
        return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    return [get_pins -of_objects $cell -filter "direction == input"]
}

proc clock_driver_cell {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

proc is_clock_tree_cell {cell} {
    return [regexp {^(BUF|INV|HB|ICG)} [get_property [get_lib_cells -of_objects $cell] name]]
}

# 1 when every register clock pin below cell arrives later than limit_ps,
# and no macro or other pin hangs below it. Results are kept in the
# dictionary named by cache_name.
proc clock_fanout_late {cell limit_ps cache_name} {
    upvar 1 $cache_name cache
    set name [get_full_name $cell]
    if {[dict exists $cache $name]} {
        return [dict get $cache $name]
    }
    set late 1
    # A tree cell whose output drives no net adds no register.
    set sinks {}
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {$net ne "" && $net ne "NULL"} {
        set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    foreach sink $sinks {
        set sink_cell [get_cells -of_objects $sink]
        if {[is_clock_tree_cell $sink_cell] && [get_full_name [clock_input_pin $sink_cell]] eq [get_full_name $sink]} {
            set late [clock_fanout_late $sink_cell $limit_ps cache]
        } elseif {[get_property $sink is_clock] && ![get_property [get_lib_cells -of_objects $sink_cell] is_memory]} {
            set arrival [get_property $sink arrival_max_rise]
            set late [expr {$arrival ne "" && $arrival ne "INF" && $arrival > $limit_ps}]
        } else {
            set late 0
        }
        if {!$late} {
            break
        }
    }
    dict set cache $name $late
    return $late
}

# The route from guides can move a leaf's wires enough to take its
# registers past the tree's skew target. For each register that arrives
# more than goal_ps after the earliest register, the nearest LVT cell on
# its clock path whose whole fan-out is that late takes its SLVT twin,
# which is faster at the same outline: the leaf buffer first, and above
# it the buffers and the clock gate of a late gated branch. Rounds repeat
# until the spread is within goal_ps or no such cell is left.
#
# Where every late register's path is SLVT up to a cell that also clocks
# registers within goal_ps, the round takes the nearest LVT cell whose
# registers all arrive more than floor_ps after the earliest, since a
# swap gains less than floor_ps and so leaves the earliest arrival as it
# was. Run 42's timing ECO left two gated tag branches 80.5 ps after the
# earliest register, behind two delay buffers and a leaf buffer of the
# tree that also clock registers on time. Returns the swapped instances.
proc clock_leaf_swaps {clock goal_ps {floor_ps 20.0}} {
    set swapped {}
    for {set round 0} {$round < 8} {incr round} {
        set rows [register_clock_arrivals $clock]
        set earliest [lindex $rows 0 0]
        if {[lindex $rows end 0] - $earliest <= $goal_ps} {
            break
        }
        set limit [expr {$earliest + $goal_ps}]
        set cells {}
        foreach fanout_limit [list $limit [expr {$earliest + $floor_ps}]] {
            set late_cache {}
            foreach row $rows {
                lassign $row arrival pin inst
                if {$arrival <= $limit} {
                    continue
                }
                set cell [clock_driver_cell $pin]
                while {$cell ne "" && [is_clock_tree_cell $cell] && [clock_fanout_late $cell $fanout_limit late_cache]} {
                    set master_name [get_property [get_lib_cells -of_objects $cell] name]
                    if {[slvt_twin $master_name] ne "NULL"} {
                        dict set cells [get_full_name $cell] [sta::sta_to_db_inst $cell]
                        break
                    }
                    set cell [clock_driver_cell [clock_input_pin $cell]]
                }
            }
            if {[dict size $cells]} {
                break
            }
        }
        if {[dict size $cells] == 0} {
            break
        }
        dict for {name inst} $cells {
            $inst swapMaster [slvt_twin [[$inst getMaster] getName]]
            lappend swapped $inst
        }
    }
    return $swapped
}

proc corner_worst_slacks {} {
    set slacks {}
    foreach scene {slow fast} {
        lappend slacks [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]
    }
    return $slacks
}

# Clock swaps move launch and capture edges alike. Where a corner's setup
# or hold slack falls below zero (or below its value before the swaps,
# where that was already negative), every clock swap is undone. Returns
# 1 when the swaps stand.
proc clock_swaps_stand {swapped before} {
    foreach now [corner_worst_slacks] was $before {
        if {$now < 0 && $now < $was} {
            foreach inst $swapped {
                regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} name
                $inst swapMaster [[ord::get_db] findMaster $name]
            }
            return 0
        }
    }
    return 1
}

# The whole last round: threshold swaps (the cells in each allowed
# dictionary in turn, an empty one for every cell), hold restores, then
# the clock leaves. Writes the counts and the figures before and after to
# report_file and returns the number of masters changed, a swap that was
# undone included.
proc routed_swaps {block clock allowed_sets slew_limit_ps skew_goal_ps report_file} {
    set skew_before [clock_skew $clock]
    set swapped {}
    set counts {}
    foreach allowed $allowed_sets {
        set count 0
        for {set round 0} {$round < 6} {incr round} {
            set insts [threshold_swaps $block $allowed $slew_limit_ps]
            if {[llength $insts] == 0} {
                break
            }
            foreach inst $insts {
                dict set swapped [$inst getName] 1
            }
            incr count [llength $insts]
        }
        lappend counts $count
    }
    set restored 0
    for {set round 0} {$round < 6} {incr round} {
        set count [hold_restores $block $swapped]
        if {$count == 0} {
            break
        }
        incr restored $count
    }
    set slew_left [llength [slew_violator_pins $slew_limit_ps]]

    set before [corner_worst_slacks]
    set leaves [clock_leaf_swaps $clock $skew_goal_ps]
    set stand [expr {[llength $leaves] ? [clock_swaps_stand $leaves $before] : 1}]
    set skew_after [clock_skew $clock]

    set report [open $report_file w]
    set set_index 0
    foreach count $counts {
        puts $report [format "%-44s %10d" "cells swapped to SLVT (set [incr set_index])" $count]
    }
    puts $report [format "%-44s %10d" "swaps undone for hold" $restored]
    puts $report [format "%-44s %10d" "pins over [format %.0f $slew_limit_ps] ps after the swaps" $slew_left]
    puts $report [format "%-44s %10d" "$clock tree cells swapped to SLVT" [expr {$stand ? [llength $leaves] : 0}]]
    puts $report [format "%-44s %10s" "$clock tree swaps undone for slack" [expr {$stand ? 0 : [llength $leaves]}]]
    puts $report [format "%-44s %10.1f" "$clock skew at SS before (ps)" $skew_before]
    puts $report [format "%-44s %10.1f" "$clock skew at SS after (ps)" $skew_after]
    foreach inst $leaves {
        puts $report "tree [$inst getName] [[$inst getMaster] getName]"
    }
    close $report
    return [expr {[dict size $swapped] + ($stand ? [llength $leaves] : 0)}]
}
