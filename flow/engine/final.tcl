# Engine filler and GDS

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/engine/settings.tcl
source flow/finish/stream.tcl
source flow/finish/names.tcl

read_db $build_dir/6_2_route.odb

# Names that the netlist and SPEF can carry (the clock stage of run engine-10 named nets after their
# buffers, and timing repair after the tree cloned two clock gates under names with flat dividers)
lassign [separate_names] shared divider_nets divider_insts

# Fill the rows
fill_rows $filler_cells
check_legal final
check_supplies final
save_stage 6_final
set def [file normalize $build_dir/6_final.def]
write_def $def
lassign [count_fill] cells fillers

# Parasitics of the finished engine, with its final names, for flat timing and the hand-off
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef

# Stream the DEF out with the kit's cells and the tile's GDS. The memory macros have an abstract only,
# so their cells stay empty.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $vt_flavours {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend lefs [file normalize $tile_lef]
foreach macro $memory_macros {
  lappend lefs $platform_dir/lef/$macro.lef
}
lappend gds_files [file normalize $tile_dir/6_final.gds]
set empty [stream_gds $def $lefs $gds_files $build_dir/6_final.gds $memory_macros $build_dir/logs/6_final_stream.log]

# Write the figures
set file [open $report_dir/6_final.txt w]
puts $file [format "final: %d cells and %d filler cells, %d memory abstracts left empty, GDS %.1f MB" \
  $cells $fillers $empty [expr {[file size $build_dir/6_final.gds] / 1.0e6}]]
puts $file [format "final: renamed %d nets named as an instance, %d nets and %d instances with a flat divider" \
  $shared $divider_nets $divider_insts]
close $file
puts [exec cat $report_dir/6_final.txt]
