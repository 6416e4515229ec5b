# ------------------------------------------------------------------
# route.tcl    Global routing and repair on M2 to M7
# ------------------------------------------------------------------

source $::env(ROOT)/flow/$::env(BLOCK)/setup.tcl
source $::env(ROOT)/flow/views.tcl

set out $::env(FLOW_DIR)
read_corner_views
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(ROOT)/flow/constraints/func.sdc
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The router is allowed to end congested so that its report is kept, and
# the stage then stops on any overflow.
proc route_overflow {log report_file} {
    set final [string last "Final congestion report" $log]
    if {$final < 0 || ![regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} \
            [string range $log $final end] -> horizontal vertical overflow]} {
        error "no final congestion report from the global router"
    }
    set report [open $report_file w]
    puts $report [format "%-32s %8d" "most horizontal in one cell" $horizontal]
    puts $report [format "%-32s %8d" "most vertical in one cell" $vertical]
    puts $report [format "%-32s %8d" "total overflow" $overflow]
    close $report
    return $overflow
}

utl::teeStringBegin
global_route -congestion_iterations $congestion_passes -allow_congestion -verbose \
    -congestion_report_file $out/reports/5_1_congestion.rpt
set overflow [route_overflow [utl::teeStringEnd] $out/reports/5_1_overflow.txt]
if {$overflow != 0} {
    write_db $out/5_1_grt_overflow.odb
    error "global routing left an overflow of $overflow"
}

estimate_parasitics -global_routing
report_corner_slack $out/reports/5_1_grt_before_repair.txt

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

# The resizer stops on nets with a non-default rule (ODB-0445), so the
# trunk rule is lifted for the repair and put back before the new and
# moved nets are routed.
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
repair_design
repair_timing -setup -repair_tns $setup_repair_tns_pct
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
report_corner_slack $out/reports/5_1_grt_after_hold.txt

# The incremental route and legalization below cost about 22 ps of setup
# at SS in run 37, so setup is repaired again after the hold buffers with
# a margin, and hold once more without leave to cost setup.
repair_timing -setup -repair_tns $setup_repair_tns_pct -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use $hold_delay_cells

foreach {net rule} $trunk_rules {
    $net setNonDefaultRule $rule
}

utl::teeStringBegin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $out/reports/5_1_congestion_repaired.rpt
set log [utl::teeStringEnd]
check_placement -verbose
global_connect
if {[string first "Final congestion report" $log] >= 0} {
    set overflow [route_overflow $log $out/reports/5_1_overflow_repaired.txt]
    if {$overflow != 0} {
        write_db $out/5_1_grt_overflow.odb
        error "global routing after repair left an overflow of $overflow"
    }
} else {
    set report [open $out/reports/5_1_overflow_repaired.txt w]
    puts $report "the incremental route printed no congestion report, so its overflow is not known"
    close $report
}

read_sdc $::env(ROOT)/flow/constraints/func.sdc
estimate_parasitics -global_routing
report_corner_slack $out/reports/5_1_grt_timing.txt
write_db $out/5_1_grt.odb
