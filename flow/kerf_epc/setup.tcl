# Kerf-EPC block settings

# design and files
set design kerf_epc
set build_dir build/$design
if {[info exists ::env(PNR_DIR)]} {
  set build_dir $::env(PNR_DIR)
}
set netlist build/$design/synth/$design.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc_files {constraints/kerf_epc.sdc}
if {[info exists ::env(SDC_FILES)]} {
  set sdc_files $::env(SDC_FILES)
}
set threads 4
if {[info exists ::env(PNR_THREADS)]} {
  set threads $::env(PNR_THREADS)
}

# libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set cell_flavors {L R SL}
set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64}
set site asap7sc7p5t

# timing
# A0 closes at 926 ps; placed timing is also read at the B0 period, since B0 keeps this RTL.
set period_ps 926
set raise_period_ps 889

# floorplan
set target_utilization 0.52
set aspect_ratio 1.6
set die_margin 2.16
set host_pin_span 120.0
set south_pin_start 2.0
set credit_pin_span 4.0
set tag_channel 5.0
set tag_stack_gap 2.16
set data_buffer_channel 15.0
set header_queue_channel 5.0
set macro_halo 2.0
set min_row_width 4.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set supply_pin_layers {M9}
set supply_layers {M1 M2 M5 M6 M7 M8 M9}
set extra_straps {}

# routing
# M8 and M9 carry only the supply, so signals and the clock stop at M7.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set layer_adjustment 0.25

# placement
# Repair uses LVT, the main flavor, and SLVT is left for later timing repair under its cap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL *_ASAP7_75t_R}
set place_density 0.60
set placement_padding {}
set detail_displacement 30

# clock tree
# The AXI gate is padded until its registers are within half a buffer of the mean arrival.
set clock_cluster_size 20
set clock_cluster_diameter 40
set axi_balance_ps 12.0

# scan
set scan_chains 16

# final views
# The final stage writes the views from the last stage of the block's flow.
set final_from_stage vt_swap
