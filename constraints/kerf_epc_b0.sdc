# Kerf-EPC B0 constraints

# read the A0 constraints at the B0 period
# The period comes from CLK_PERIOD_PS (889 ps for B0), and every port budget in the A0 file is a
# share of it. The AXI clock stays at twice the period.
source constraints/kerf_epc.sdc

# keep the A0 setup uncertainty
# The specification's limits fix the setup uncertainty at 27.78 ps for clk and 55.56 ps for
# clk_axi in both steppings. That is 1.1 ps more than 3% of 889 ps, so B0 sets it here.
if {!$test} {
  set_clock_uncertainty -setup 27.78 [get_clocks clk]
  set_clock_uncertainty -setup 55.56 [get_clocks clk_axi]
}
