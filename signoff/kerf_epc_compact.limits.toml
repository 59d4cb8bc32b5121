# Kerf-EPC compact derivative limits, from the specification's targets.
# The derivative keeps every limit of the block and adds its own clock and outline.
include = "signoff/kerf_epc.limits.toml"

# Switch core clock, 1.125 GHz, as B0.
[[goal]]
figure = "period_ns"
max = 0.889

# Outline 15% smaller than the 34,466 um2 of A0, at 1.6:1.
[[goal]]
figure = "die_area_um2"
max = 29296
