# EVD flow settings

# Synthesis
set synth_vt {L SL}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* ICG*}
set synth_effort medium
set synth_slvt_price 0.25

# Floorplan, with the outline frozen with the RTL
set core_width 121.662
set core_height 194.670
set core_margin 2.16
set freeze_utilization 0.52
set sram_master fakeram_256x64
set regfile_master fakeregfile_64x64
set macro_spacing 1.0
set macro_row_halo 0.27
set pin_keepout 2.0
set sram_channel 18.2
set min_row_width 14.0
set tap_distance 25

# Pins
set west_layers {M4 M6}
set west_over_macro_layer M6
set south_layers {M5 M7}
set pin_depth 0.3

# Power grid
set strap_m5 {0.12 5.4}
set strap_m6 {0.288 5.4}
set strap_m7 {0.544 10.8}
set strap_m8 {1.6 21.6}
set strap_m9 {1.6 21.6}

# Placement
set place_density 0.62

# Cloning
set clone_patterns {u_sched *phase_q* u_rescale *factor_q*}
set clone_fanout 16
set clone_slack 100
set clone_late_fanout 6

# Spare cells, one cluster in each tile that holds enough registers
set spare_tile 18.0
set spare_clusters 62
set spare_gates {INVx1_ASAP7_75t_L 4 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 2 AND4x1_ASAP7_75t_L 1 OR4x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 OA22x2_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 MAJx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_clock_gate ICGx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_L
set spare_reach 40.0

# Scan
set scan_core_chains 16
set scan_ring_chains 1
set scan_chain_limit 999
set scan_sync_pattern *sync*

# Clock tree
set clock_leaf_sinks 28

# Repair
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4*}
set port_buffer BUFx4_ASAP7_75t_L
set setup_margin 0
set hold_margin 0

# Decap, placed before detailed routing
set decap_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R}
set decap_reach 4.0
set decap_free_share 0.35

# Routing
set min_routing_layer M2
set max_routing_layer M7
