# Port regions and the first placement, with the base's pins

source $::env(PROJECT_ROOT)/flow/port_regions.tcl

# Place once without the pins, as the base's stage did before its chains were
# stitched. The stage leaves this out when a floorplan DEF has placed the
# pins, and the chains are stitched by location right after it.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
