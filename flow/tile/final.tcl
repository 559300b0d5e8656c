# Tile filler and GDS

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
source flow/tile/backend_settings.tcl
source flow/finish/stream.tcl

# The ECO round's database, or the routed one where a build has no ECO
set final_input $build_dir/6_3_eco.odb
if {[info exists ::env(FINAL_INPUT)]} {
  set final_input $::env(FINAL_INPUT)
}
read_db $final_input

# Fill the rows
fill_rows $filler_cells
check_legal final
check_supplies final
save_stage 6_final
set def [file normalize $build_dir/6_final.def]
write_def $def
lassign [count_fill] cells fillers

# Stream the DEF out with the kit's cell GDS
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $vt_flavours {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
stream_gds $def $lefs $gds_files $build_dir/6_final.gds {} $build_dir/logs/6_final_stream.log

# Write the figures
set file [open $report_dir/6_final.txt w]
puts $file [format "final: %d cells and %d filler cells, GDS %.1f MB" \
  $cells $fillers [expr {[file size $build_dir/6_final.gds] / 1.0e6}]]
close $file
puts [exec cat $report_dir/6_final.txt]
