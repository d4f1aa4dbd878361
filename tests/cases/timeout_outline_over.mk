# Outline record of a revision netlist just over the limit: 25,900 um2 of
# scan-inserted cells is 66.1% of the frozen outline's free area.
export OUTLINE_SCAN_AREA = 25900.000
export OUTLINE_FLOPS = 42366
