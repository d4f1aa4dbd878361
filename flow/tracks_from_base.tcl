# Routing tracks of the base

# The floorplan DEF brings the base's tracks. Making them again would add a
# second pattern on every layer, so they are only checked here.
set missing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[[ord::get_db_block] findTrackGrid $layer] eq "NULL"} {
    lappend missing [$layer getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 976 "the floorplan DEF has no tracks on [join $missing {, }]"
}
puts "tracks: [llength [[ord::get_db_block] getTrackGrids]] layers from the base's floorplan"
