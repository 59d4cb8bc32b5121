# Kerf-EPC compact derivative settings

# start from the block's settings
source flow/kerf_epc/setup.tcl

# design and files
# The derivative implements the B1 function, whose netlist and folder make passes in.
set netlist build/b1/synth/$design.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc_files {constraints/kerf_epc_b0.sdc}
set die_limits_file signoff/kerf_epc_compact.limits.toml

# timing
# The derivative runs at the switch core clock alone, so both report periods are 889 ps.
set period_ps 889
set raise_period_ps 889
set ::env(CLK_PERIOD_PS) $period_ps

# floorplan
# The outline comes from the die limit, not from a utilization target. The host pins keep two
# halos clear of each data-buffer pair, as in A0.
set target_utilization {}
set host_pin_margin [expr {2 * $macro_halo}]

# The south row starts 22 um east of the core's corner, clear of the fabric ingress column. Its
# AXI, reset and test logic had stood in the south-west corner beside that column, where the
# overflow after the clock tree peaked (run 30).
set south_pin_start 22.0

# power grid
# Extra M5 straps halve the pitch over the west and east thirds, where the tag banks, the data
# buffer and the cells beside them draw the most current per strap. The middle third keeps the
# A0 pitch, because the crossbars route through it on M5.
set extra_strap_band 0.34

# placement
set place_density 0.73

# routing
# After the clock tree the column within 24 um of the west edge overflowed on every layer (run 30),
# where the fabric pins stand 15% closer than in A0 and the tree and its hold repair add a tenth
# to the cell area. Padding the ingress cells at legalization lengthened the wires by 11% and
# cost 200 ps (run 31). With 15% of each layer kept for detailed routing instead of A0's 25%, the
# same database overflowed by 1,682 tracks after five iterations, all in the south-west corner.
set layer_adjustment 0.15

# clock tree
set clock_cluster_size 16
set clock_cluster_diameter 30

# routed ECO after the threshold swaps
# flow/stages/route_eco.tcl splits the 78-load reset net to the host egress gating with one
# repair_design buffer. On estimated wires that met setup at +7.3 ps (run 32), but once routed and
# extracted the layout read -88.8 ps and 46 pins over the slew limit (run 33), so the final views
# come from the threshold swaps and the stage runs only by its own target.
set eco_slew_margin_pct 10
set final_from_stage vt_swap
