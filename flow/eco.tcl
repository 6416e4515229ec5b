# ------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed block
# ------------------------------------------------------------------

source $::env(ROOT)/flow/$::env(BLOCK)/setup.tcl
source $::env(ROOT)/flow/views.tcl
source $::env(ROOT)/flow/eco_route.tcl
source $::env(ROOT)/flow/clock_balance.tcl
source $::env(ROOT)/flow/routed_swaps.tcl

set out $::env(FLOW_DIR)
read_corner_views
read_db $out/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set sdc $::env(ROOT)/flow/constraints/func.sdc
read_sdc $sdc
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# ------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------

# The final stage's extraction is read, because extraction in this
# session would drop the router's patches of every net, and the router
# would then find thousands of violations on nets that the ECO never
# touched.
foreach scene {slow fast} {
    read_spef -corner $scene $out/6_final.spef
}

# The port budgets follow the registers' mean clock arrival, which the
# SDC measures when it is read. Read ahead of the extraction, it put
# that mean 15 ps early, and run 17's stage saw m_axi_wready to the lane
# write gates at -23.3 ps where sign-off saw -38.7 ps. The SDC is
# therefore read again on the extracted wires.
read_sdc $sdc
report_corner_slack $out/reports/7_eco_before.txt
report_clock_latency -scenes slow -digits 1 > $out/reports/7_eco_latency_before.txt
report_clock_latency -scenes fast -digits 1 >> $out/reports/7_eco_latency_before.txt

# ------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------

remove_fillers
set cells_before [cell_pins $block]
global_route -start_incremental

# The builder's leaves spread over 60 ps on its own estimate, and the
# gated line-slot groups moved 21 to 46 ps against the ungated registers
# between that estimate and run 13's extracted wires, so the tree is
# balanced again on the routed block. Each early leaf gets delay buffers
# ahead of its registers, in rounds, and the repair below sees the
# changed leaves. Their new nets have no extracted wires, so they read a
# few ps fast.
balance_early_leaves clk $clock_balance_window_ps $clock_delay_buffer $clock_balance_rounds
read_sdc $sdc

# ------------------------------------------------------------------
# Delay cells on failing setup paths
# ------------------------------------------------------------------

# Hold repair ahead of routing put an 81 ps delay cell on m_axi_wready
# ahead of its whole fan-out, the lanes' write-gate enables included,
# whose clock arrives 150 ps ahead of the registers (run 17). Such cells
# become plain buffers here, and the hold repair below puts delay back
# only on the loads that need it. They are resized rather than removed,
# because removing a buffer merges two routed nets, which the
# incremental global route refuses (GRT-0703).
set setup_hold_cells {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
        set inst_name [file dirname [get_full_name [get_property $point pin]]]
        if {[regexp {^hold[0-9]+$} $inst_name] && [$block findInst $inst_name] ne "NULL"} {
            dict set setup_hold_cells $inst_name 1
        }
    }
}
set setup_hold_cells [dict keys $setup_hold_cells]
puts "delay cells on failing setup paths: [llength $setup_hold_cells] $setup_hold_cells"
foreach name $setup_hold_cells {
    replace_cell [get_cells $name] BUFx2_ASAP7_75t_L
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The resizer stops on nets with a non-default rule (ODB-0445), so the
# trunk rule is lifted for the repair and put back before the new and
# changed nets are routed.
set trunk_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend trunk_rules $net $rule
        $net setNonDefaultRule NULL
    }
}

# The scan enable and scan inputs are released, so that shift paths are
# held too. The resizer times the nets that it changes with wire load
# models (EST-0027), since setting the parasitics source to detailed
# routing stops repair_design on nets without a global route (RSZ-0074).
# Slew is repaired with a margin, because run 13's repair on global-route
# wires found 84 slew misses where sign-off found 426 on the extracted
# ones.
release_test_inputs
set_dont_use $dont_use_cells

# The resizer reads a load pin's slew from its driver and a wire estimate,
# not from the extraction, so it left run 40's scan enable net of 51
# loads at 339 ps on its far pins at FF, with 35 ps at the driver. Where
# the wire sets most of a load's slew, the loads over the routed limit
# get a buffer of their own at their centre.
set wire_slow_loads {}
foreach pin [slew_violator_pins $routed_slew_limit_ps] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set load_slew [get_property $pin slew_max]
    if {$load_slew - [get_property $driver slew_max] > $load_slew / 2} {
        dict lappend wire_slow_loads [get_full_name $net] $pin
    }
}
set dbu [$block getDbUnitsPerMicron]
dict for {net_name pins} $wire_slow_loads {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    insert_buffer -buffer_cell $wire_split_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name wire_split -net_name wire_split
    puts "wire split: [llength $pins] loads of $net_name"
}

repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns $setup_repair_tns_pct
# Scan inputs are timed only in shift mode, where run 17 missed hold by
# up to 48 ps from scan_in[0]. They get that mode's hold budget here.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                                             scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 [get_ports {scan_in[7]}]

# Hold is repaired with the stage's own margin, since the whole block is
# routed again after it, and without setup violations, so that no delay
# lands on a shared stem again. The resizer times a net that it changes
# without wires, so the first round keeps long nets whole and puts hold
# cells beside their endpoints, and the second repairs what only a long
# net can take. A scan hop between two flops of one leaf shares its whole
# clock path, so the leaf balance and the new route move both of its ends
# alike. Such hops are left out of both rounds and repaired to the
# smaller margin of their own in the last.
source $::env(ROOT)/flow/scan_common.tcl
set leaf_hop_flops [lmap name [one_leaf_hop_flops] {sta::find_instance $name}]
puts "scan hops within one leaf: [llength $leaf_hop_flops]"
unset_dont_use $hold_delay_cells
set_disable_timing -from CLK -to SI $leaf_hop_flops
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $eco_hold_long_net_um * $dbu} {
        lappend long_nets [get_nets [$net getName]]
    }
}
puts "nets kept whole in the first hold pass: [llength $long_nets]"
set_dont_touch $long_nets
repair_timing -hold -hold_margin $eco_hold_margin_ps
unset_dont_touch $long_nets
repair_timing -hold -hold_margin $eco_hold_margin_ps
unset_disable_timing -from CLK -to SI $leaf_hop_flops
repair_timing -hold -hold_margin $eco_leaf_hop_margin_ps
set_dont_use $hold_delay_cells

foreach {net rule} $trunk_rules {
    $net setNonDefaultRule $rule
}

legalize_changed_cells $block $cells_before
route_changed_nets $block $cells_before $out/reports/7_eco_changes.txt

# ------------------------------------------------------------------
# Detailed route and views
# ------------------------------------------------------------------

detailed_route_checked $out 7_eco
write_routed_views $out 7_eco $sdc
report_clock_latency -scenes slow -digits 1 > $out/reports/7_eco_latency.txt
report_clock_latency -scenes fast -digits 1 >> $out/reports/7_eco_latency.txt
