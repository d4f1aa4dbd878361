# Screens off

# Take the screens off before the placed database is written, so that the
# legaliser and the repairs may use the room and the floorplan stays the base's.
set block [ord::get_db_block]
foreach screen $::channel_screens {
  odb::dbBlockage_destroy $screen
}
puts "screens: [llength $::channel_screens] taken off, [llength [$block getBlockages]] keep-outs and gaps left"
set ::channel_screens {}
