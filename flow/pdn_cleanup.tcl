# Power grid cleanup

# remove the temporary M5 obstructions of flow/pdn.tcl
foreach stop $::grid_stops {
  odb::dbObstruction_destroy $stop
}
puts "grid: removed [llength $::grid_stops] temporary M5 obstructions"
set ::grid_stops {}
