# B0 sizing check on the placement

source flow/lib/flow.tcl
source $block_flow/setup.tcl
set_thread_count $threads

# load the placed design at the B0 period
# This stage only reads how far sizing alone closes 889 ps on the A0 placement, so that a path
# which sizing cannot recover is fixed in the RTL before the freeze. Its database is not used.
load_stage place
read_constraints_checked func $raise_period_ps
set_routing_and_cells
set reports [report_dir raise_check]
estimate_parasitics -placement
report_timing $reports before_$raise_period_ps

# repair with LVT, then allow SLVT
# Buffering is left out, since a B0 round moves few cells and sizing is what it has.
repair_timing -setup -skip_buffering -skip_pin_swap -skip_gate_cloning
report_timing $reports lvt_$raise_period_ps
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7_75t_SL */*xp*_ASAP7_75t_SL */SDF*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]
repair_timing -setup -skip_buffering -skip_pin_swap -skip_gate_cloning
report_timing $reports slvt_$raise_period_ps
report_cells $reports
step "sizing check done"
