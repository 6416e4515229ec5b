# ------------------------------------------------------------------
# eco_swaps.tcl    Last round of the timing ECO: threshold swaps on its
#                  routed extraction
# ------------------------------------------------------------------

# The timing ECO repairs slew ahead of its route, and the route from
# guides then moves wires: run 26's left two clock-gate enables at 338 ps
# against the 320 ps limit (runs 21 and 24: 288.6 ps). This session reads
# the routed database and its extraction, swaps drivers of pins near the
# slew limit and cells on failing setup paths to their SLVT twins, gives
# back hold where a swap took it, and swaps late clk tree cells where
# the skew has moved past its goal (routed_swaps.tcl). No wire changes,
# so the extraction stands, and the database, DEF and netlist are written
# again only when a master changed.

source $::env(ROOT)/flow/$::env(BLOCK)/setup.tcl
source $::env(ROOT)/flow/views.tcl
source $::env(ROOT)/flow/routed_swaps.tcl

set out $::env(FLOW_DIR)
set stage 7_eco
read_corner_views
read_db $out/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set sdc $::env(ROOT)/flow/constraints/func.sdc
read_sdc $sdc
foreach scene {slow fast} {
    read_spef -corner $scene $out/$stage.spef
}
# The port budgets follow the registers' mean clock arrival, measured
# when the SDC is read, so it is read again on the extraction.
read_sdc $sdc
report_corner_slack $out/reports/${stage}_routed.txt

set changed [routed_swaps $block clk [list ""] $routed_slew_limit_ps $clock_skew_goal_ps \
                 $out/reports/${stage}_swaps.txt]

report_corner_slack $out/reports/${stage}_timing.txt
report_checks -path_delay max -scenes slow -format full_clock_expanded > $out/reports/${stage}_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded > $out/reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $out/reports/${stage}_electrical.txt
report_clock_latency -scenes slow -digits 1 > $out/reports/${stage}_latency.txt
report_clock_latency -scenes fast -digits 1 >> $out/reports/${stage}_latency.txt
if {$changed} {
    write_db $out/$stage.odb
    write_def $out/$stage.def
    write_verilog $out/$stage.v
}
