# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, mesh on M7 to M9 with the pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# A pair of M6 straps every 10.8 um takes about 7% of the M6 tracks, which are
# the only ones that cross the bank rows from east to west.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0

# Straps of 1.6 um on M8 and M9 need 1.0 um to their neighbours over long runs.
# M8 and M9 carry no signals, so their pairs stand every 10.8 um: at 21.6 um
# the drop on VDD was 3.71% against 3% (sign-off on run 16), worst in the
# north band, which the last M8 strap left 20 um short of the core's edge.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
# The pattern's last pair leaves its VDD strap 9.25 um below the core's north
# edge; only the pair's VSS strap fits above it. The top rows drew VDD through
# the M7 straps alone, and sign-off read 3.33% on VDD at a clock buffer there
# in run 22 (2.93% in run 19, where the buffers stood elsewhere). One more VDD
# strap, 2.4 um from its neighbours, stands 5.25 um below the edge.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 214.0 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than the default arrays, which break the via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps down to their M4 supply pins, joined to the M6 straps above
set sram_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
