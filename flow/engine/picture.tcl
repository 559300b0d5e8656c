# Engine layout picture

read_db $::env(PICTURE_DB)

# The heat map to show: placement density unless PICTURE_MAP names another (e.g. "Routing Congestion")
set heat_map "Placement Density"
if {[info exists ::env(PICTURE_MAP)]} {
  set heat_map $::env(PICTURE_MAP)
}

# Show macros, blockages, pins and the heat map, without rows, tracks and metal
set failed [catch {
  foreach {item visible} [list \
    Layers/* false \
    Tracks/* false \
    Misc/* false \
    Instances/* true \
    Instances/Physical/* false \
    Blockages/* true \
    "Heat Maps/$heat_map" true \
  ] {
    gui::set_display_controls $item visible $visible
  }
  # Give the die as the area, since a window that was never shown has no size
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
  file delete -force $::env(PICTURE)
  save_image -area $area -width 1100 [file normalize $::env(PICTURE)]
  if {![file exists $::env(PICTURE)]} {
    error "no image written"
  }
} message]

# Leave the GUI in every case
if {$failed} {
  puts "ERROR: picture: $message"
  exit 1
}
puts "wrote $::env(PICTURE)"
exit 0
