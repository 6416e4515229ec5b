# ------------------------------------------------------------------
# clock_balance.tcl    Leaves of clk balanced on routed wires
# ------------------------------------------------------------------

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc pin_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Leaf nets of the tree, each with the register clock pins that it drives.
# A net that also drives a clock gate or a macro's clock buffer is marked,
# so that it is never moved with them.
proc clock_leaf_nets {clock} {
    set leaves {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction==input && is_clock==1"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    return $leaves
}

proc driver_of {net} {
    return [get_pins -of_objects [get_nets $net] -filter "direction==output"]
}

proc is_buffer_pin {pin} {
    return [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]
}

# Each leaf net's registers are compared with the median register arrival
# at the slow corner. An early leaf is to get a delay buffer ahead of its
# registers, where the buffer's delay, taken as the median delay of the
# tree's leaf buffers, brings it nearer the median. Only the leaf itself
# changes, since its driver keeps its input load. A late leaf is left, as
# moving it up the tree loads the net above and delays its neighbours by
# as much as it gains. Leaves in skip are left alone. Returns the early
# leaves' register clock pins, one list a leaf.
proc early_leaf_nets {clock window skip} {
    set leaves [clock_leaf_nets $clock]
    set arrivals {}
    set delays {}
    dict for {net pins} $leaves {
        foreach pin $pins {
            lappend arrivals [pin_arrival $pin]
        }
        set driver [driver_of $net]
        if {[is_buffer_pin $driver]} {
            set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
            lappend delays [expr {[pin_arrival $driver] - [pin_arrival $input]}]
        }
    }
    set reference [median $arrivals]
    set buffer_delay [median $delays]
    set early {}
    dict for {net pins} $leaves {
        if {[dict exists $skip $net]} {
            continue
        }
        set offset [expr {[tcl::mathop::+ {*}[lmap pin $pins {pin_arrival $pin}]] / [llength $pins] - $reference}]
        if {$offset < -$window && abs($offset + $buffer_delay) < abs($offset)} {
            lappend early $pins
        }
    }
    puts [format "leaf balance: %d leaf nets, median arrival %.1f ps, leaf buffer delay %.1f ps, %d early" \
        [dict size $leaves] $reference $buffer_delay [llength $early]]
    return $early
}

proc delay_leaf_nets {early delay_cell} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach pins $early {
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        insert_buffer -buffer_cell $delay_cell -load_pins $pins -location [list $x $y] \
            -buffer_name leaf_balance -net_name leaf_balance
    }
}

# A gated branch can arrive more than two leaf buffers early, so the
# balance runs in rounds on the timing of the round before, and a leaf
# that one buffer left early gets another ahead of its registers. The
# buffer that it then drives is a light load, so each later buffer adds
# less delay than the first. Returns the number of buffers inserted.
proc balance_early_leaves {clock window delay_cell rounds} {
    set inserted 0
    for {set round 0} {$round < $rounds} {incr round} {
        set early [early_leaf_nets $clock $window {}]
        if {[llength $early] == 0} {
            break
        }
        delay_leaf_nets $early $delay_cell
        incr inserted [llength $early]
    }
    puts "leaf balance: $inserted delay buffers in $round rounds"
    return $inserted
}
