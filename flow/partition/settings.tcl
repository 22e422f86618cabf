set thread_count 8
set build build/partition
set platform $::env(FLOW_HOME)/platforms/asap7
# Synthesis and placement both leave these out. DFFHQx4 has no scan twin, and the scan flops and
# the clock gate are placed by the flow, never chosen by it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# FLOORPLAN
# The core is sized for 54% after routing. Scan, the tree, hold buffers and repair add about 15%
# to the cell area of the synthesized netlist, so the floorplan sizes for the grown area.
set routed_utilization 0.54
set cell_area_growth 0.15
set core_aspect 1.4
# Keeps the outer rails and their vias inside the die
set core_margin 0.54
# Core fixed at RTL freeze, from run P3's routed cell and macro area at 54% utilization
set core_width 133.056
set core_height 95.58
set site asap7sc7p5t
set scan_flop SDFHx1_ASAP7_75t_R
set clock_gate_master ICGx1_ASAP7_75t_R
set lockup_latch DLLx1_ASAP7_75t_R
set root_gate u_clock.u_root_gate.u_cell

# PINS
set outer_pin_layer M5
set inner_pin_layer M5
set side_pin_layer M4
set pin_length 0.192
# Share of the inner edge, from the west corner, that holds the register bus and the test pins
set register_pin_share 0.2

# MACROS
set table_master fakeram7_64x28
set bank_master fakeregfile_128x64
set macro_halo {1.0 1.08}
# The tables' rd_out[0] pin lies 48 nm above their bottom edge, so abutted tables break the M4
# spacing to the table below. They stand 0.432 um (nine M4 pitches) apart.
set table_gap 0.432
# Width between the pin edges of two facing banks, and between the backs of the two pairs
set bank_channel 10.0
set bank_pair_gap 12.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER
set rail_pitch 0.54
set strap_width_m5 0.12
set strap_spacing_m5 0.072
# The drop was 0.502% against 0.5% at 5.4 um (run P4), and an estimate on that database put
# 4.32 um at 58% of the drop of 5.4 um.
set strap_pitch_m5 4.32
set strap_offset_m5 0.3
set strap_width_m6 0.288
set strap_spacing_m6 0.096
set strap_pitch_m6 5.4
set strap_offset_m6 0.513
# The drop analysis feeds each macro's current in at its centre, and with straps 2.7 um apart
# the tables' thin M4 pins carried it 1.4 um sideways (3.9 mV at the corner table, run P3).
set macro_strap_pitch_m5 1.35

# PLACEMENT
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set place_density 0.62
set cell_padding 1
set placed_utilization_band {0.44 0.54}
set chain_count 4
set chain_column_width 2.0

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, while the tree's routes on M5 have 19
set clock_wire_layer M5
# The partition has about 250 ps of the 595 ps insertion limit below its clock pin. RVT
# buffers and the synthesized x1 gates gave 540 ps, so the tree and the gates use SLVT cells.
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set root_gate_master ICGx4_ASAP7_75t_SL
set group_gate_master ICGx2_ASAP7_75t_SL
set clock_cluster_size 30
set clock_cluster_diameter 50
# The tree builder builds nothing below the free-running branch's buffer, so its registers get
# leaf buffers of our own, at most this many registers each
set free_running_group 12
set free_running_leaf_buffer BUFx12f_ASAP7_75t_SL
# Hold repair aims this far past zero at both corners, in ps, for the partition's own 4 to 6 ps
# loss in flat timing
set hold_margin 8
# Hold repair may use the kit's RVT hold cells, which the *xp* pattern bars elsewhere. An HB4xp67
# gives about 37 ps at FF in 0.10 um2, where BUFx2 gives 12 ps in 0.073 um2, and in run P10 the
# 3,776 BUFx2 of hold repair took 275 um2, 2.2% of the core.
set hold_cells */HB*xp67_ASAP7_75t_R
set setup_margin 0
# Slew repair aims this far inside the limit, in percent, since routed wires came out up to 7 ps
# slower than the global route's estimate (run P3)
set slew_margin 10

# ROUTING
set layer_adjustments {M2 0.50 M3 0.40 M4 0.25 M5 0.20 M6 0.20}
set detail_route_threads 14
# Markers that survive this many passes do not go away with more, and each pass costs a minute.
set detail_route_iterations 30
# Every flavour has its own fillers, since a gap takes the implant of its neighbours
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
