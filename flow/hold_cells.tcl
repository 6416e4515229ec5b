# ------------------------------------------------------------------
# hold_cells.tcl    Hold cells by endpoint, and the scan hops
# ------------------------------------------------------------------

set database $::env(HOLD_DATABASE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_through {inst} {
    return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The flop whose QN reaches a scan input through buffers alone, if any.
proc launching_flop {si} {
    set net [$si getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set source [$driver getInst]
        if {[string match SDF* [[$source getMaster] getName]]} {
            return $source
        }
        if {![is_through $source]} {
            return ""
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

proc same_leaf {a b} {
    return [expr {[[$a findITerm CLK] getNet] eq [[$b findITerm CLK] getNet]}]
}

# ------------------------------------------------------------------
# Hold cells by endpoint
# ------------------------------------------------------------------

# Each hold cell is followed forward through buffers and delay cells to
# the pin that its chain ends on.
set classes {si_one_leaf 0 si_two_leaves 0 si_port 0 d 0 other 0 several 0}
set total 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    incr total
    set net [[$inst findITerm Y] getNet]
    set class ""
    while {$class eq ""} {
        set loads [input_loads $net]
        if {[llength $loads] != 1} {
            set class several
            break
        }
        set load [lindex $loads 0]
        set sink [$load getInst]
        set pin [[$load getMTerm] getName]
        if {[is_through $sink]} {
            set net [[$sink findITerm Y] getNet]
        } elseif {[string match SDF* [[$sink getMaster] getName]] && $pin eq "SI"} {
            set launch [launching_flop $load]
            if {$launch eq ""} {
                set class si_port
            } elseif {[same_leaf $launch $sink]} {
                set class si_one_leaf
            } else {
                set class si_two_leaves
            }
        } elseif {[regexp {^(SDF|DFF)} [[$sink getMaster] getName]] && $pin eq "D"} {
            set class d
        } else {
            set class other
        }
    }
    dict incr classes $class
}

# ------------------------------------------------------------------
# Scan hops
# ------------------------------------------------------------------

set hops 0
set one_leaf 0
set stitch 0.0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set launch [launching_flop [$inst findITerm SI]]
    if {$launch eq ""} {
        continue
    }
    incr hops
    if {[same_leaf $launch $inst]} {
        incr one_leaf
    }
    lassign [$inst getLocation] x1 y1
    lassign [$launch getLocation] x0 y0
    set stitch [expr {$stitch + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

set report [open $::env(HOLD_REPORT) w]
puts $report "database $database"
puts $report [format "%-44s %8d" "hold cells" $total]
foreach {class text} {si_one_leaf "ending on SI, hop within one leaf" si_two_leaves "ending on SI, hop between leaves"
                      si_port "ending on SI from a scan input" d "ending on D" other "ending on other logic"
                      several "on a net with several sinks"} {
    puts $report [format "  %-42s %8d" $text [dict get $classes $class]]
}
puts $report [format "%-44s %8d" "scan hops flop to flop" $hops]
puts $report [format "  %-42s %8d" "within one leaf" $one_leaf]
puts $report [format "%-44s %8.1f" "stitch length flop to flop (um)" $stitch]
close $report
