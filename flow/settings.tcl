# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_names {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
set macro_lefs [lmap name $macro_names { string cat $lef_dir/$name.lef }]

# SPEED GRADE
# GRADE_SDC names the periods of a grade other than the standard one, which the functional constraints then take
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
  source $::env(GRADE_SDC)
}

# LIBRARIES
# LVT comes first, so that it gives the flops and the default cells
set vts {LVT SLVT RVT}
foreach corner {SS TT FF} {
  set libs {}
  foreach vt $vts {
    lappend libs \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  set corner_libs($corner) $libs
}
set slow_libs $corner_libs(SS)
set typical_libs $corner_libs(TT)
set fast_libs $corner_libs(FF)
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]

# Thin cells crowd the pins, DFFHQx4 has no scan twin, and flops and latches other than LVT would spend the SLVT share
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DHL* DLL* DFFL*
  DFF*_ASAP7_75t_SL DFF*_ASAP7_75t_R
}

# SYNTHESIS
# Scan flops come in after the floorplan
set synth_dont_use [concat $dont_use SDF*]
set synth_effort medium

# FLOORPLAN
# The derivative's outline: 80% of the die fixed at RTL freeze, 3:2, in whole sites and rows
set site asap7sc7p5t
set die_size {202.878 135.270}          ;# um, 3,717 sites by 493 rows inside the margin
set core_margin 1.08                    ;# die edge to core, four rows
set target_utilization 0.68             ;# starting utilization of the frozen netlist in this outline
set aspect_ratio 1.5                    ;# width over height
set channel_track_share 0.5             ;# vertical tracks in a macro channel that signals can take
set macro_halo 1.0                      ;# rows and cells stay this far from a macro
set east_clearance 12.0                 ;# north row end to the east edge of the core
set west_band 44.5                      ;# least width west of the north row, for the ADC logic
# The south row ends flush with the core, since a strip of rows east of it too narrow for a spare group lay 26 um
# from the nearest one (run 53)
set south_clearance 0.0                 ;# south row end to the east edge of the core
set south_pin_clearance 2.0             ;# south pins end this far west of the south row's keep-out
set fifo_clearance 12.0                 ;# FIFO pair west edge to the core edge

# Macro pairs by master and instance name, west to east
set north_row {
  {fakeram_256x64 u_raw_capture.*}
  {fakeregfile_128x64 u_fft.*}
  {fakeram_256x64 u_real_split.*}
}
set south_row {
  {fakeram_256x64 u_sideband_sep.*}
  {fakeregfile_128x64 u_power_integ.*}
}
set fifo_pair {fakeregfile_32x46 u_adc*}
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

set pin_layer_horizontal M4
set pin_layer_vertical M5
set min_routing_layer M2
set max_routing_layer M7

# POWER GRID
set supply_pitch 20.0                   ;# chip grid pitch of the M9 supply straps

# PLACEMENT
# The cells fill about 73% of the area left to them by the macros, channels and keep-outs
set place_density 0.80
# Legalizing the cells at this density cost 13 ps of setup after the repair (run 49), so the repair at placement
# aims this far past the gate of +10 ps at 909 ps
set place_setup_margin 20               ;# ps
set scan_chain_count 16
# Root branches that share chains, by the gate or scan clock mux at their head. Each chain changes branch once at
# most, since 16 chains leave too few for every branch to have its own. The data-path, memory and control branches
# share the 13 chains of the core tree, because the memory branch alone would need 1,130 flops a chain on two.
set scan_groups {
  {u_datapath_gate.u_icg u_memory_gate.u_icg u_control_gate.u_icg}
  {u_link_gate.u_icg u_link_clock_mux.u_mux}
  {u_adca_rx.u_write_gate.u_icg u_adca_clock_mux.u_mux}
  {u_adcb_rx.u_write_gate.u_icg u_adcb_clock_mux.u_mux}
}
# The clock tree of each scan port, scan_in[0] and scan_out[0] first, as release 1.0 has them
set scan_port_trees {
  adcb_clk adca_clk core_clk core_clk core_clk core_clk core_clk core_clk
  core_clk core_clk link_clk core_clk core_clk core_clk core_clk core_clk
}
set scan_chain_max_length 1070          ;# flops, 5% over release 1.1's longest chain, since it sets the tester's shift time
set synchronizer_first_stage *first_stage*   ;# flops that must not end a chain
set scan_out_gate AND2x2_ASAP7_75t_L         ;# holds each scan output low outside scan mode
set scan_out_buffer BUFx3_ASAP7_75t_L        ;# drives each scan output after its gate

# SPARE CELLS
# One group in each cell of a grid over the core, for changes in metal alone
set spare_pitch 17.5                    ;# um between neighbouring groups in x and y, about 1% of the cell area
set spare_reach 20.0                    ;# um, the most from any site of the standard-cell area to a group
set spare_group {
  flop SDFHx1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  nor3 NOR3x1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  and5 AND5x1_ASAP7_75t_R
}

# CLOCK TREE
# SLVT buffers and inverters on M5 and M6, and the SRAM clock pins hung ahead of their port registers
set clock_cells {
  BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL
}
set clock_root_cell BUFx16f_ASAP7_75t_SL
set clock_max_skew 40                   ;# ps, half the limit, the rest for routing and repair
set clock_max_slew 60                   ;# ps at SS, which keeps the clock pins well under 60 ps at TT
set clock_layers M5-M6                  ;# the trunks; leaf nets take the signal layers to the register pins
set sram_clock_advance 30               ;# ps on estimated wires, about 45 once routed
set sram_write_clock_advance 70         ;# ps, write clocks count in no skew
# Macro inputs captured by each macro clock pin
set sram_clock_inputs {
  clk {addr_in* we_in wd_in* ce_in}
  rclk {raddr_in* ren_in}
  wclk {waddr_in* wdata_in* wen_in wmask_in*}
}
set sram_clock_reach 300.0              ;# um from the clock pins to the tree cell that feeds them
set sram_feed_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set sram_pin_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set sram_gate_cells {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set scan_leg_cell BUFx12f_ASAP7_75t_SL
set scan_leg_spacing 75.0               ;# um between the buffers of a scan_clk leg
set scan_pad_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}   ;# slowest first
set scan_pad_tolerance 8                ;# ps a padded tree may stay ahead of the latest tree
set branch_pad_cell BUFx6f_ASAP7_75t_SL
set branch_pad_tolerance 5              ;# ps a padded root branch may stay ahead of the latest

# The repair at global route leaves a layout whose slack lies above its own aim as it is, and such layouts reached
# sign-off at about +20 ps at 909 ps (runs 49 and 55). Aiming past zero there took run 50 to +42 ps.
set groute_setup_margin 20              ;# ps

# Hold is repaired at FF to this slack, since timing with the top reads a block's inner hold a few ps worse
set hold_margin 10                      ;# ps

# ROUTING
set pin_via_keepout 0.060               ;# um of channel along a macro's pin column without M3 and M5
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
