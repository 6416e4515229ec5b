# ------------------------------------------------------------------
# setup.tcl    Flow settings of Sakai-PBM by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set design_name          sakai_pbm
set threads              8

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

set synthesis_corner     SS
set vt_flavours          {L SL}
set dont_use_cells       {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}
set abc_delay_ps         900
set abc_driver_cell      BUFx2_ASAP7_75t_L
set abc_load_ff          4.0
set tie_high_cell        {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell         {TIELOx1_ASAP7_75t_L L}
set slvt_share_max       0.25
set tie_separation_um    2.0

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set utilization          0.56
set aspect_ratio         0.75
# Outline fixed at RTL freeze (RTL of commit 950c2e7). Run 12's netlist
# had these areas, flops counted as scan flops, and they give this core
# at 56% and 4:3. Later netlists keep the core.
set frozen_core_um       {219.402 164.700}
set freeze_cells_um2     10395.6
set freeze_macros_um2    9815.4
set core_margin_um       2.16
set scan_flop_cell       SDFHx1_ASAP7_75t_L
set edge_clearance_um    14.0
set macro_halo_um        1.0
# The core straps stop short of the power grid's macro halo, so a rail
# that lies within a via's reach of the halo gets no via, and run 40's
# row under the descriptor macro drew 2.02% of VDD through 37 um of rail.
# Rows are therefore cut one row height further from the macros' top and
# bottom edges than the halo.
set macro_row_halo_um    1.27
set slot_channel_um      16.0
set east_channel_um      16.0
set slot_row_bottom_um   16.2
set state_row_gap_um     10.8
set tap_cell             TAPCELL_ASAP7_75t_L
set tap_distance_um      25.0

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_layer_ns         M5
set pin_layer_ew         M4
set pin_pitch_data_um    0.432
set pin_pitch_um         0.576
set pin_edges            {tiler west rnd east m_axi south apb north scan north test north clk south rst south}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_layers          {M1 M2}
set strap_layer          M5
set strap_width_um       0.12
set strap_pitch_um       5.4
set mesh_layers          {M8 M9}
set mesh_width_um        2.0
set mesh_pitch_um        6.0

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density        0.62
set free_path_height_um  16.0
set scan_chains          8
set apb_scan_chain       7

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set clock_wire_layer     M5
set min_clock_layer      M4
set clock_gate_cell      ICGx3_ASAP7_75t_L
set clock_port_buffer    BUFx24_ASAP7_75t_L
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size   16
set clock_cluster_um     20.0
set trunk_span_um        60.0
set trunk_spacing        {*2}
set macro_clock_lead_ps  35.0
set macro_clock_reach_um 30.0
set macro_clock_buffer   BUFx8_ASAP7_75t_L
set setup_repair_tns_pct 100
set hold_margin_ps       10.0
set setup_margin_ps      15.0
set clock_balance_window_ps 10.0
set clock_delay_buffer   BUFx4_ASAP7_75t_L
set clock_balance_rounds 3
set hold_delay_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set min_routing_layer    M2
set max_routing_layer    M7
set routing_adjustment   0.25
set congestion_passes    30
set router_iterations    24

# Each detailed route runs alone on the 15-core machine. Its result
# depends on the thread count, which is fixed here.
set router_threads       14
set drc_report_step      4
set fill_cells           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ------------------------------------------------------------------
# Routed ECO
# ------------------------------------------------------------------

set eco_slew_margin_pct  20
set wire_split_buffer    BUFx12f_ASAP7_75t_L
set eco_cap_margin_pct   10

# The whole block is routed again after the repair. Run 18 repaired hold
# to +10 ps and read -2.3 ps at sign-off, and run 19 repaired to +15 ps
# and read +3.4 ps, so the route took up to 12 ps. A route at another
# thread count moves paths again, so setup keeps a margin too.
set eco_hold_margin_ps   20.0

# A scan hop within one clock leaf shares its clock path up to the leaf,
# so the route moves both of its ends alike. In run 31 such hops under
# 25 ps lost at most 4.9 ps from the final stage to sign-off.
set eco_leaf_hop_margin_ps 10.0
set eco_setup_margin_ps  10.0

# Nets longer than this keep their routed wires through the first hold
# pass, so that hold cells go on short nets beside their endpoints. The
# resizer times a net that it changes without wires, and in run 40 it
# split a 154 um input net with three hold cells, which took 365 ps from
# setup at SS after the route.
set eco_hold_long_net_um 30.0

# Threshold swaps on the routed extraction (routed_swaps.tcl), the last
# round of the timing ECO and of the write-queue ECO. Run 26's route left
# two clock-gate enables at 338 ps against the 320 ps limit, where runs
# 21 and 24 had 288.6 ps, so drivers are swapped from 5% under the limit.
# Run 27's route of the write-queue ECO moved clk skew at SS from 56.0 to
# 60.2 ps against the plan's 60 ps through one balance leaf of five
# registers, so late leaves are swapped to bring the skew to 5 ps under
# the target.
set routed_slew_limit_ps 304.0
set clock_skew_goal_ps   55.0
