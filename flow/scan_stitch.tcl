# ------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placement
# ------------------------------------------------------------------

source $::env(ROOT)/flow/scan_common.tcl
find_scan_domains

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# Rows of flops 2.7 um tall are walked west to east and back again.
proc snake_order {insts} {
    global dbu
    set placed {}
    set rows {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend placed [list $inst [expr {int($y / (2.7 * $dbu))}] $x]
    }
    set order {}
    foreach item [lsort -integer -index 2 [lsort -integer -index 1 -decreasing $placed]] {
        dict lappend rows [lindex $item 1] [lindex $item 0]
    }
    set forward 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set members [dict get $rows $row]
        if {!$forward} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set forward [expr {!$forward}]
    }
    while {[captures_crossing [lindex $order end]]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    return $order
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# QN feeds the next SI, so the chain inverts at every stage. The last QN
# reaches scan_out through an AND with scan_en beside the pin, so the scan
# outputs stay low in functional mode.
proc stitch {chain order} {
    global block
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    remove_dead_cone $tied
    set net [odb::dbNet_create $block scan_out_net_$chain]
    $port connect $net
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm Y] connect $net
    set box [[lindex [$port getBPins] 0] getBBox]
    $gate setLocation [$box xMin] [expr {max([$box yMin] - 2000, 0)}]
    $gate setPlacementStatus PLACED
}

set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]

proc record {chain clock order} {
    global report
    puts $report [format "%-6d %-9s %6d  %-40s %s" $chain $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# The core clock's flops are cut into bands of equal count from north to
# south, one chain a band; the APB domain has a chain of its own.
set core_flops {}
foreach inst [dict get $scan_flops clk] {
    lappend core_flops [list $inst [lindex [$inst getLocation] 1]]
}
set core_flops [lsort -integer -decreasing -index 1 $core_flops]
set core_chains [expr {$scan_chains - 1}]
set size [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
set chain 0
for {set band 0} {$band < $core_chains} {incr band} {
    if {$chain == $apb_scan_chain} {
        incr chain
    }
    set members {}
    foreach item [lrange $core_flops [expr {$band * $size}] [expr {($band + 1) * $size - 1}]] {
        lappend members [lindex $item 0]
    }
    set order [snake_order $members]
    stitch $chain $order
    record $chain clk $order
    incr chain
}

set order [snake_order [dict get $scan_flops apb_pclk]]
stitch $apb_scan_chain $order
record $apb_scan_chain apb_pclk $order
close $report
