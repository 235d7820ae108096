# Merced-IRT translation slice, hardened partition: the specification's targets

kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the slice estimate of 22,000

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 3% per rail

[power]
corner = "SS"                      # targets stand at the slow corner
macro_mw = { fakeram_256x64 = 4.0, fakeram7_128x64 = 2.0 }

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func*"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# OUTLINE, from RTL freeze
# 7,930 um2 of cells and SRAMs at 54% utilization need a core of 14,690 um2, a square of
# 121.2 um, and the die adds its 1.08 um margin on each side: about 15,210 um2. The bound
# leaves 1.3% for the scan netlist and the repair buffers.

[[goal]]
figure = "die_area_um2"
max = 15400
