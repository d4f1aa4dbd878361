# Wire estimates of every layout stage, for laypnr

# The platform's per-layer values, and over them the extraction rules that
# sign-off extracts with, so that estimates after placement and global route
# foretell the extracted wires (set_extraction_rules_file; -flow keeps them
# when the platform's scripts set layer values again). Run 17's core_clk tree
# read 340 ps of mean insertion on placed wires and 342 ps once routed.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
