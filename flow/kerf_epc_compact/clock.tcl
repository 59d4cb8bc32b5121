# Kerf-EPC compact clock tree

# build the block's tree with the derivative's cluster settings
source flow/kerf_epc/clock.tcl
