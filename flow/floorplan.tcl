# ------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins, taps, grid and scan flops
# ------------------------------------------------------------------

source $::env(ROOT)/flow/$::env(BLOCK)/setup.tcl
source $::env(ROOT)/flow/views.tcl

set out $::env(FLOW_DIR)
read_views $synthesis_corner
read_verilog $out/1_synth.v
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------

set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set scan_flop_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]

set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr flops
        set area $scan_flop_area
    }
    set cell_area [expr {$cell_area + $area}]
}
set slvt_share [expr {double($slvt) / $cells}]

set report [open $out/reports/cell_count.txt w]
puts $report [format "%-28s %10d" "standard cells" $cells]
puts $report [format "%-28s %10d" "flops" $flops]
puts $report [format "%-28s %10d" "LVT cells" [expr {$cells - $slvt}]]
puts $report [format "%-28s %10d" "SLVT cells" $slvt]
puts $report [format "%-28s %10.1f" "SLVT share (%)" [expr {100.0 * $slvt_share}]]
puts $report [format "%-28s %10.1f" "cell area, scan flops (um2)" $cell_area]
puts $report [format "%-28s %10.1f" "macro area (um2)" $macro_area]
close $report

if {$slvt_share > $slvt_share_max} {
    error [format "SLVT share %.1f%% is over %.0f%%" [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_share_max}]]
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The core is sized so that cells, flops counted as scan flops, and
# macros fill the target utilization at width:height 4:3. Once the RTL is
# frozen the core keeps the size that its netlist gave, whatever later
# synthesis settings add or remove.
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * ceil(sqrt($core_area / $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * ceil($core_width * $aspect_ratio / $row_height)}]
if {[llength $frozen_core_um]} {
    lassign $frozen_core_um core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um \
                    [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set report [open $out/reports/outline.txt w]
puts $report [format "%-28s %10.3f" "core width (um)" $core_width]
puts $report [format "%-28s %10.3f" "core height (um)" $core_height]
puts $report [format "%-28s %10.1f" "core area (um2)" [expr {$core_width * $core_height}]]
puts $report [format "%-28s %10.3f" "die width (um)" $die_width]
puts $report [format "%-28s %10.3f" "die height (um)" $die_height]
puts $report [format "%-28s %10.1f" "utilization (%)" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# ------------------------------------------------------------------
# Macros and pins
# ------------------------------------------------------------------

source $::env(ROOT)/flow/$::env(BLOCK)/floorplan.tcl
source $::env(ROOT)/flow/$::env(BLOCK)/pins.tcl

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell \
    -distance $tap_distance_um \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo_um \
    -halo_width_y $macro_row_halo_um

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

source $::env(ROOT)/flow/$::env(BLOCK)/power.tcl

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

source $::env(ROOT)/flow/scan_swap.tcl

write_db $out/2_floorplan.odb
