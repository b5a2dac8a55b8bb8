# PLATFORM
set design chert_dll
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set flow_dir [file dirname [info script]]

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeregfile_32x46}
set macro_lefs [lmap master $macro_masters {string cat $platform/lef/$master.lef}]
set macro_libs [lmap master $macro_masters {string cat $platform/lib/NLDM/$master.lib}]

# The macros have typical views only, so the same file stands in at every corner.
proc corner_libs {corner {flavors {R L SL}}} {
  set dir $::platform/lib/NLDM
  set libs {}
  foreach flavor $flavors {
    set vt [string map {R RVT L LVT SL SLVT} $flavor]
    lappend libs \
      $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return [concat $libs $::macro_libs]
}

proc read_libraries {corner} {
  source $::platform/liberty_suppressions.tcl
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# SYNTHESIS
set synth_period_ps 888.9
# ABC runs the steps of the flow's area script, which maps for delay with
# map -B and gave 57 ps more slack after placement than the default script,
# for 4% more cell area. Its buffering splits fanouts over 32 rather than the
# ABC default of 10, the same limit as the placement's repair. With 10 it
# added 4,009 buffers (292 um2). Without buffering global placement diverged
# (GPL-0307) once its timing-driven repair had added 748 um2 of buffers in
# its first iteration.
set synth_abc_script $flow_dir/abc_map.script
set synth_driver BUFx2_ASAP7_75t_R
set synth_load_ff 3.898
set synth_flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set synth_clock_gate {ICGx1_ASAP7_75t_R ENA:CLK:GCLK}
set synth_clock_gate_min_bits 8
# DFFHQx4 is the only flop with Q, and it has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
# Placement and routing may size and swap the scan flops, which synthesis
# must not map to. Barred there too, the PIPE TX port flops stayed SDFHx1 RVT
# and missed their output budget by 50 ps after global route.
set flow_dont_use [lsearch -all -inline -not -exact $dont_use SDF*]

# FLOORPLAN
set core_utilization 0.53
# Fixed at RTL freeze (commit 6b56e18).
set core_size_um {218.16 136.62}
set core_aspect 1.6
set core_margin_um 1.08
set ram_master fakeram_256x64
set rf_master fakeregfile_32x46
set macro_halo_um 2.16
set ram_channel_um 10.8
# The channel between the pairs takes the pins of four RAMs, and at 10.8 um it
# held most of the first routed pass's global-route overflow.
set ram_centre_channel_um 21.6
# The register files sit flush with the south edge, with the PIPE port
# registers in the gaps beside them, which leaves the RAM rows and the north
# port strip more height above.
set rf_south_offset_um 0.0
set centre_column_fraction 0.08
set scan_corner_fraction 0.06
set port_strip_um 8.64
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set tap_distance_um 25

# POWER GRID
set rail_width_um 0.018
# A row segment between two register-file halos is about 6.3 um long. At a
# 5.4 um pitch it could reach one M5 strap of a net at one end only, which
# set the VDD peak, so M5 pairs come every 2.7 um.
set strap_m5 {0.12 0.072 2.7 0.3}      ;# width spacing pitch offset
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 4.856 10.8 2.448}
# M8 carries no signals, so its pairs come every 5.4 um. On the clean_c6c07db
# layout with the sign-off's instance powers, the worst register file sat
# 10.1 mV below VDD with M8 pairs every 10.8 um and 7.7 mV with 5.4 um.
set strap_m8 {1.6 1.1 5.4 2.0}
set strap_m9 {1.6 3.8 10.8 2.0}
set macro_grid_straps 1
set macro_strap_m5 {0.12 0.42 1.08 0.3}
set rf_strap_m7 {0.544 0.806 2.7 0.3}
# The macro grids take no halo. With the placement halo, the core straps
# stopped short of the rows next to each RAM, which were then fed along their
# rails alone.
set macro_grid_halo_um 0.0
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m7_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}
# The platform gives M8 and M9 no resistance, which stops the grid checks.
set m8_m9_resistance {8.4e-3 8.9e-3}

# SCAN
set scan_exclude u_clk_pclk_mux.*
set scan_chain_count 16
set scan_chain_limit 1000
set scan_core_root u_clk_core_scan
set scan_pclk_root u_clk_pclk_scan
set scan_out_gate {AND2x2_ASAP7_75t_R A B Y}

# PLACEMENT
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc_main $sdc_dir/gen5.sdc
set place_threads 8
set place_density 0.62
set place_padding 1
set port_buffer BUFx2_ASAP7_75t_R
set strip_fill 0.5
set repair_setup_margin 0.0
set repair_slew_margin 10
set repair_cap_margin 10
# The placement estimate takes a long net on the lower layers for faster
# than its routed wire. In the run of 4823a4b a 57-load net of the replay
# write data read 0.31 ns at its far pins, against 12 ps at its driver, and
# repair_design saw no violation there at any corner.
set repair_max_fanout 32
set image_width 1200
set image_label_size 26

# CLOCK TREE
# Every cell on a clock path is SLVT. The scan muxes, the pclk mux gates and
# the clock gates come from synthesis as RVT and are swapped to their SLVT
# twins. An LVT tree put the clk_core mean at 323 ps after the tree, too
# close to the 350 ps limit to leave room for its skew.
set clock_vt_from _ASAP7_75t_R
set clock_vt_to _ASAP7_75t_SL

# The two pclk mux gates stay RVT. Their fall is faster than their rise and
# offsets most of the slower fall of the OR gate behind them, which keeps the
# phases at the mux output closest to the source's 500 ps. From the arcs at
# SS on the clean_c6c07db layout the low phase is 2.1 ps short with RVT gates
# and 3.5 ps short with SLVT gates, for 9 ps more pclk insertion.
set clock_vt_keep {u_clk_pclk_mux.u_gate_g5.u_icg u_clk_pclk_mux.u_gate_g4.u_icg}
set clock_port_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
# The builder's own leaf choice was BUFx8, which took 60 ps on average at SS.
set cts_leaf_buffer BUFx12f_ASAP7_75t_SL
# Gate pins are sinks of the tree too, and leaves of 20 within 40 um had
# slews up to 110 ps.
set cts_cluster_size 16
set cts_cluster_diameter_um 30
# The platform's clock wire is 51 ohm/um, the average of the stack. The trunk
# runs on M5 at 19 ohm/um.
set cts_wire_layer M5
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_fanouts {4 8}           ;# root to taps
# The pclk trunk has one level of taps below its root. With a level of two
# halves above the taps, the register-file branches were fed from nets that
# put them at both ends of the domain.
set pclk_trunk_fanouts {4}
set clock_tap_leaves 10
set macro_clock_pins {clk wclk rclk}
set clock_root_depth_um 17.28
set clock_direct_ports {pclk_g5 pclk_g4}
set clock_gate_sinks 12
set clock_gate_span_um 20               ;# width plus height of a part
set clock_gate_master ICGx4_ASAP7_75t_SL
set clock_gate_small_master ICGx2_ASAP7_75t_SL
set clock_gate_small_sinks 6
set clock_tap_reach_um 30
set clock_cfg_reach_um 70
set clock_cfg_gate u_clk_cfg_gate.u_gate.u_icg
set clock_wire_ps_per_um 0.3
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_trunk_buffer BUFx4_ASAP7_75t_SL
# The pclk register files are clocked a little ahead of the registers' mean,
# which helps the macros' 50 ps input hold, while the whole domain stays in
# its 80 ps of skew.
set macro_clock_lead_ps 20
set macro_clock_tolerance_ps 8
set macro_clock_stage_buffer BUFx4_ASAP7_75t_SL
set macro_clock_stage_ps 35
set macro_branches 4
set macro_branch_buffer BUFx12f_ASAP7_75t_SL
set macro_branch_reach_um 80
set macro_branch_ps 90                  ;# first guess for the branch, its macro buffers and wires
set clock_gate_keep {^u_clk_(pclk_mux|cfg_gate)\.}
set clock_early_domains {clk_core pclk}
set clock_early_ps 15
set clock_early_buffer BUFx8_ASAP7_75t_SL
set clock_early_small_buffer BUFx4_ASAP7_75t_SL
set clock_early_small_sinks 6
set clock_late_ps 10
set clock_late_rounds 3
set clock_late_levels 3                 ;# the driver and the tree buffers above it
set clock_upsize {
  BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL
  ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL
  ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
  ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
}
set hold_buffer BUFx2_ASAP7_75t_R
set repair_hold_margin 10
# The setup guard of the hold repair, per corner. A hold buffer at FF on the
# shared input of a path that is critical at SS costs that path its delay at
# SS. In the clean run of b65a6be three hold buffers on the stem of
# fab_tx_start[1] cost fab_tx_ready 57 ps at SS (-0.5 ps after the ECO),
# while the path had 191.6 ps of setup slack at FF with -30.4 ps at SS. At
# 220 ps the buffers go to the branches that need them.
set repair_hold_setup_margin {FF 220 SS 10}
set repair_cts_setup_margin 5

# ROUTING
# Signals route on M2 to M7, and M1 serves only the cells' own pins. The
# clock tree keeps to M4 and above, where the wire is thicker.
set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_layer_adjustment 0.25
# The macros block M1 to M4, so over the replay RAMs M6 is the only horizontal
# layer. Reduced there too, it sent clock trunks and long nets around the RAM
# blocks, and global-route slack fell from +4 ps to -644 ps.
set route_layer_adjustments {M6 0.0}
set route_threads 8
set route_repair_iterations 1000
# Extraction read setup about 18 ps worse than global route in two clean
# runs, and the PIPE TX outputs up to 35 ps worse. With the layer values
# below, the worst register paths of clean_ac17751 still read 14 to 22 ps
# worse, because coupling on the crowded M6 over the RAMs and on M5 to M7
# over the register files varies from net to net.
set route_setup_margin 30

# The global-route estimate takes these per-layer values (kohm/um, fF/um)
# in place of the platform's. They are fitted to the extracted wires of
# clean_ac17751. The platform's capacitance is about 20% low on M6 and M7,
# where the long nets run, and its M2 resistance about 50% high.
set route_layer_rc {
  M2 0.0297 0.187
  M3 0.0313 0.160
  M4 0.0180 0.190
  M5 0.0190 0.158
  M6 0.0119 0.210
  M7 0.0125 0.180
}
set route_via_resistance {V1 0.0176 V2 0.0177 V3 0.0178 V4 0.0122 V5 0.0122 V6 0.0086}
proc set_route_layer_rc {} {
  foreach {layer resistance capacitance} $::route_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {via resistance} $::route_via_resistance {
    set_layer_rc -via $via -resistance $resistance
  }
}

# The detailed router's search passes are capped so that the stage ends in
# bounded time; the markers left stand in its report and in sign-off.
set route_end_iteration 24
set fill_cells {DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Each flavour's cells sit in their own implant, so every filler comes in all
# three flavours.
proc fill_masters {} {
  set masters {}
  foreach cell $::fill_cells {
    foreach flavour {R L SL} {
      lappend masters [string map [list _75t_R _75t_$flavour] $cell]
    }
  }
  return $masters
}
set extraction_rules $platform/rcx_patterns.rules

# ECO
set eco_hold_margin 8
# Hold buffers stay off paths with less than this setup slack in the
# session's corner. A path at 0 ps at SS has about 200 ps at FF, so the FF
# guard keeps them off the paths that miss setup at SS. In the shift sessions
# it guards shift setup only, and the gen5 session at SS then repairs what
# their buffers cost.
set eco_hold_setup_margin {FF 220 SS 150}
set eco_setup_margin 20
# No buffer removal. On a routed database it merges the two nets' global
# routes, which stopped the session with GRT-0703 in one run, and it removed
# no buffer in the three runs before.
set eco_setup_sequence "vt_swap,sizeup,swap,buffer"
set eco_displacement {30 10}           ;# um
set eco_max_move_um 2.0
set eco_route_cell_attempts 2          ;# then every signal wire is destroyed
set eco_vt_margin 3                      ;# ps, the last session's setup target
set eco_vt_rounds 5
set eco_vt_paths 200
