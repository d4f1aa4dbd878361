# Stage database to DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) 2_floorplan.sdc
write_def $::env(PLACED_DEF)
