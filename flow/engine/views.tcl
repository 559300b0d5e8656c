# Engine views for chip integration

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/engine/settings.tcl

# The views come from the finished engine with extracted parasitics, a corner to a session: with several
# corners loaded, the fast view would get the slow corner's clock-to-output.
set view $::env(VIEW)
set source_db $build_dir/6_final.odb

# Write the abstract
if {$view eq "lef"} {
  read_db $source_db
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  puts "wrote $build_dir/$design.lef"
  exit 0
}

# Open the engine at the view's corner only, with the tile's view of the same corner. The memories have
# a typical view only.
set corner [dict get {slow SS typ TT fast FF} $view]
read_kit_liberty $corner
read_liberty $tile_dir/fab_tile_$view.lib
foreach macro $memory_macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $source_db
source $platform_dir/setRC.tcl

# Annotate the parasitics that the final stage extracted
read_spef $build_dir/6_final.spef

# Read the functional constraints without the port drivers, which the model would count into every arc
set sdc [open $func_sdc]
set text [read $sdc]
close $sdc
set lines {}
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line]} {
    lappend lines $line
  }
}
set stripped $build_dir/views_${view}.sdc
set file [open $stripped w]
puts $file [join $lines "\n"]
close $file

# Time the engine from its built tree with the clocks propagated, keeping the scan arcs in the model
set ::clock_tree_built 1
read_constraints $stripped
set_propagated_clock [all_clocks]
free_test_controls
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
puts "wrote $build_dir/${design}_$view.lib at $corner"
