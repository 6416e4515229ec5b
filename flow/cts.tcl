# ------------------------------------------------------------------
# cts.tcl    Clock trees and timing repair at both corners
# ------------------------------------------------------------------

source $::env(ROOT)/flow/$::env(BLOCK)/setup.tcl
source $::env(ROOT)/flow/views.tcl

set out $::env(FLOW_DIR)
read_corner_views
read_db $out/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sdc $::env(ROOT)/flow/constraints/func.sdc
read_sdc $sdc
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

source $::env(ROOT)/flow/$::env(BLOCK)/clock.tcl
report_cts -out_file $out/reports/4_cts_tree.txt

# ------------------------------------------------------------------
# Scan chains along the trees
# ------------------------------------------------------------------

source $::env(ROOT)/flow/scan_restitch.tcl

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_corner_slack $out/reports/4_cts_before_repair.txt
release_test_inputs
# Latency is reported corner by corner, since one report over both
# corners pairs the fast corner's earliest sink with the slow one's latest.
report_clock_latency -scenes slow -digits 1 > $out/reports/4_cts_latency.txt
report_clock_latency -scenes fast -digits 1 >> $out/reports/4_cts_latency.txt

# ------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------

repair_timing -setup -repair_tns $setup_repair_tns_pct

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------

# The delay cells are free for hold repair alone. Hold fixes may cost
# setup on an endpoint that misses both, because a hold miss at the fast
# corner cannot be cured by a slower clock.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# Legalizing 5,000 new buffers moves their neighbours by up to 17 um and
# gives back about 30 ps of hold, so hold is repaired once more on the
# legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
detailed_placement

# ------------------------------------------------------------------
# Setup repair after hold
# ------------------------------------------------------------------

# Hold buffers on endpoints that also miss setup, and their legalization,
# cost setup at the slow corner, which is repaired here. Hold is repaired
# once more without leave to cost setup. The margin covers the mirroring
# after it, which cost 6.6 ps in run 37.
estimate_parasitics -placement
repair_timing -setup -repair_tns $setup_repair_tns_pct -setup_margin $setup_margin_ps
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
set_dont_use $hold_delay_cells
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------

# Trunk wires get twice the spacing, for less coupling on the nets that
# every register shares, at the default width: M1 to M5 of the kit are
# rectangle-only layers, and a doubled wire meeting the default vias of its
# taps leaves merged shapes that are not rectangles, which the detailed
# router cannot clear. The rule goes on after repair, which stops on nets
# that carry one (ODB-0445).
create_ndr -name clock_trunk -width {*1} -spacing $trunk_spacing
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}

# ------------------------------------------------------------------
# Hold buffers on macro inputs
# ------------------------------------------------------------------

# Hold buffers are counted back from each macro input through every
# buffer and inverter (one input, one output and two supplies).
set hold_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict set hold_cells $inst 1
    }
}
set report [open $out/reports/4_cts_macro_hold.txt w]
set total 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        while {$driver ne "NULL" && [set input [[$driver getInst] findITerm A]] ne "NULL"
               && [llength [[$driver getInst] getITerms]] <= 4} {
            if {[dict exists $hold_cells [$driver getInst]]} {
                incr count
            }
            set driver [[$input getNet] getFirstOutput]
        }
    }
    puts $report [format "%-32s %6d" [$inst getName] $count]
    incr total $count
}
puts $report [format "%-32s %6d" "macro inputs" $total]
puts $report [format "%-32s %6d" "hold buffers in the block" [dict size $hold_cells]]
close $report

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

read_sdc $sdc
estimate_parasitics -placement
report_corner_slack $out/reports/4_cts_timing.txt
report_clock_latency -scenes slow -digits 1 >> $out/reports/4_cts_latency.txt
report_clock_latency -scenes fast -digits 1 >> $out/reports/4_cts_latency.txt
report_design_area
write_db $out/4_cts.odb
