# Layout settings of wse_top, by stage

# Views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set macro_lefs [list \
    build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef]
set slow_libs [list \
    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    build/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    build/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set fast_libs [list \
    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    build/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    build/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set netlist build/synth/wse_top.v
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
set func_sdc constraints/wse_top.func.sdc
set shift_sdc constraints/wse_top.shift.sdc

set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set table_master sky130_sram_1kbyte_1rw1r_32x256_8

# Floorplan
# The die length comes from the utilization target, never below the macro
# rows. Setting die_width_frozen to a length in um fixes it instead, as it
# is from the RTL freeze on, since the supply feed points sit at the ends
# of the met5 straps.
set die_height 1200.0
set die_width_frozen 3351.0
set core_margin 5.0
set site unithd

# A gap carries about 55 wires from the outer channel on met2 and met4,
# some 17 um of tracks, inside two halos. The pin gap holds the 88 south
# ports on met2 at one track each, about 41 um, and its halos.
set macro_gap 25.0
set pin_gap 60.0

# Macro rows west to east. A bar marks an engine boundary that takes a share
# of the row's spare length. Each engine's macros stay side by side, and the
# middle table stands against its western neighbour, so that every engine
# slice has one stretch where a row is open and the band's horizontal tracks
# are not the only way along the die: engine 0 and 2 at their north gaps,
# engine 1 at the wide south gap, which also holds the pins.
set north_row {0.bank0 | 1.bank0 1.bank1 | 2.bank0}
set south_row {0.bank1 0.table 1.table | 2.table 2.bank1}

# The engine with both north banks spans two banks and a gap, 1.39 mm;
# the others fit in 1.2 mm.
set engine_span_limit 1400.0

# SRAM rows routed clean on sky130 with each top edge 0.8 um above a
# multiple of 6.9 um; other offsets overflowed at the macro pins.
set macro_edge_pitch 6.9
set macro_edge_offset 0.8
set north_top_edge 1166.9
set south_top_edge 449.3

# The halo leaves room for the wires out of the SRAM pin rows, and the
# blockages reach 20 um past the gap mouths; 4 and 10 um overflowed there
set macro_halo 8.0
set mouth_depth 20.0
set open_gap_width 100.0
set tap_distance 14
set row_min_width 15.0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1

# and2_0 draws an npc shape with notches at its edge that break npc.2
# against its neighbours, so the ECO stage turns every and2_0 into an
# and2_1, which has the same outline, and its repairs never pick and2_0
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__and2_0}
set replaced_masters {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}

set pin_layer_side met3
set pin_layer_south met2

# Utilization: the plan's target, which the floorplan check holds, and the
# highest at which the engines' logic routes. At 56% the logic packs the
# middle band and global routing overflows on a third of the die, so the
# die is sized for the lower figure and the miss is listed as open.
set utilization_target 56.0
set utilization_routable 43.0
set utilization_tolerance 2.0

# Power grid; the met5 pitch must match the SoC's straps above the block
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 54.28
set strap4_offset 13.57
set strap5_width 3.2
set strap5_pitch 108.8
set strap5_offset 54.4

# Placement and scan chains
set signal_layers met1-met4
set clock_layers met3-met4
# Engine logic placed at a density of 0.72 overflowed global routing in
# the middle band. The engine regions hold about 68% of their rows, so the
# placer raises the target there by itself.
set place_density 0.62
# Seed 1 left one track over in two gcells at the first global route on the
# netlist of 28f7831; seed 2 routes without overflow there, as in run 16
set place_seed 2
# Routability-driven placement swells cells where the global routes are
# short of tracks; it took 500 tracks off the overflow at 3,351 um
set place_options {-routability_driven}

# Placement regions. Nets wider than the fanout limit do not pull a cell
# into a block. The corridor strip runs along the band's centre line.
set owner_fanout_limit 40
set corridor_height 20.0
set end_density 0.6
# Streets of lower density across the band at the port 1 corner of every
# wide gap (regions.tcl). Corner boxes alone moved the crowding 100 um up
# the band, where detailed routing failed instead.
set street_half_width 80.0
set street_depth 80.0
set street_density 40.0
# Nets are planned against the slew limit less slew_margin percent at
# placement, after the tree and at global routing. On the routed layout of
# build 25 of run 17, sign-off read up to 1.45 times the global-route
# estimate of slew on nine of the ten nets over 0.8 ns whose estimate came
# from a route (runs/18).
set slew_margin 30
set repair_cap_margin 20
# Setup repair at placement and after the tree aims past zero on the placed
# wires, which read about 0.7 ns faster than the extracted layout on the
# median late endpoint and 1.05 ns faster on the 95th percentile
set setup_margin 1.0
# Setup that revision A keeps for revision B's muxes (flow/eco_reserve.tcl)
set eco_reserve 1.0
set eco_reserve_registers {u_registers.read_data[1] u_registers.irq_request}
set scan_chains 8
set scan_strip 50.0

# Clock trees: a trunk buffer at the clock pin feeds one tap buffer per
# engine slice in the middle band, and the tree builder grows and balances
# the local trees below the taps and the pclk tree
set trunk_master sky130_fd_sc_hd__clkbuf_16
set tree_max_skew 0.3
# Clock pins at ss: the builder's aim, and the leaf drivers' bound on the
# placed wires, under the 150 ps that sign-off holds at typical (typical
# slew runs at 0.61 times that at ss on the extracted layout)
set tree_sink_slew 0.22
set tree_leaf_slew 0.2
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set sram_clock_inverter sky130_fd_sc_hd__clkinv_8
set sram_clock_reach 300.0
# SRAM chains end no earlier than this before the flops' median at ss
set sram_clock_lead 0.25
set sram_delay_short sky130_fd_sc_hd__clkdlybuf4s25_2
set sram_delay_long sky130_fd_sc_hd__clkdlybuf4s50_2
set sram_delay_rounds 4
set hold_margin 0.1

# Routing: capacity held back per layer at global routing, antenna repair
# margin, decaps before detailed routing and fill after it. Any capacity
# held back on met1 or met2 left overflow in the middle band.
set route_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
set route_congestion_rounds 200
# Load repair at global routing takes the routed ECO's margin, since every
# net that the ECO changes is routed again through the crowded band
set route_repair_margin 30
# Detailed routing starts only from global routes that meet route_setup_limit
# at ss. Repair there aims at route_setup_margin, the 99th percentile of how
# much worse an extracted endpoint reads than on its global route. The worst
# path itself read better once routed and extracted: by 0.31 ns on build 28
# (runs/18) and by 0.55 ns on build 35 (runs/19).
set route_setup_margin 0.1
set route_setup_limit -0.25
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set route_iterations 64
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Extraction
# Routed timing reads OpenRCX, the extractor that sign-off runs, with the
# PDK's rules of each corner and the cut resistances that the technology
# LEF leaves out. The router's own extraction read the three loads of
# net11514 on build 25 of run 17 at 1.037 ns of slew, where sign-off read
# 1.100 ns (runs/18).
set extraction_command openroad
set extraction_rules [list \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre \
    typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre]
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Routed ECO. New buffers' wires came out up to 26% slower to slew than
# global routing foresaw, so every round repairs with a margin, and rounds
# go on until nothing is left to repair.
set eco_slew_margin 30
set eco_hold_margin 0.05
set eco_setup_margin 0.05
# A round that costs more setup than this, or adds slew and load misses, is
# taken back; on the 6fc0da8 layout the rounds went from -0.15 to -0.36 and
# -0.85 ns
set eco_setup_allowance 0.02
set eco_rounds 6

# Clock skew trim after the repairs, to a target under the core clock's
# limit of 0.7 ns; the stage's extraction and the skew check agreed within
# 1 ps on the layout that brought this in
set skew_target 0.64
set skew_trim_margin 0.02
# A clkbuf_2 gave its corridor flops 298 ps of clock slew at typical, and a
# clkbuf_8 at the loads' centre gave far spare flops 179 ps
set skew_trim_buffer sky130_fd_sc_hd__clkbuf_16
set skew_trim_rounds 2

# Spare cells
# The share is of the routed logic; spare_growth scales it to the logic
# at global placement, where the groups are added.
set spare_reach 150.0
set spare_margin 10.0
set spare_share 0.02
# Logic grew 1.215 times from global placement to routing (894,996 to 1,087,681 um2, layout of commit f77691a)
set spare_growth 1.215
set spare_cells {
    {inv_2 2} {nand2_2 2} {nor2_2 2} {xor2_1 1} {mux2_2 1} {a21oi_2 1} {sdfxtp_1 2}
}

# Anchored groups for control changes in the register file and in each
# engine's label write and pop decision; the count is per block, side by
# side at the pitch given. Their inv_4 cells can repeat a new net over a
# few hundred um.
set spare_anchor_cells {
    {inv_2 4} {inv_4 2} {nand2_2 4} {nor2_2 5} {xor2_1 1} {mux2_2 3} {a21oi_2 2} {sdfxtp_1 2}
}
set spare_anchor_pitch 30.0
# The register file's APB side (held write, acknowledge, read data) is
# placed in the wide south gap, 550 to 850 um from its status and interrupt
# registers, so each side gets its own group.
set spare_anchors {
    {2 u_registers.status_* u_registers.irq_*}
    {1 u_registers.held_* u_registers.acknowledge* u_registers.read_data*}
    {1 u_engine*.u_flood.contested* u_engine*.u_flood.first_label*}
    {1 u_engine*.u_flood.decide_*}
}
