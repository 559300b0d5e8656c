# GDS stream-out of a finished level

# Stream a DEF out to GDS with KLayout, from the kit's cell GDS and the given macros' GDS. KLayout's
# technology finds the LEFs counted from the DEF's folder. Any warning or error of the stream-out
# fails the stage, since a LEF that KLayout did not read drops the vias with a warning only, except
# two: the DEF's 1,000 units a micron against the technology's 4,000 (an exact scaling), and the
# abstracts named in allow_empty, whose cells stay empty. Returns the number of empty abstracts.
proc stream_gds {def lefs gds_files out allow_empty stream_log} {
  global platform_dir design
  set flow_home [file dirname [file dirname $platform_dir]]
  set lyt [file rootname $out].lyt
  exec python3 $flow_home/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $lyt --lef-files {*}$lefs --reference-dir [file dirname $def]
  set ::env(GDS_ALLOW_EMPTY) [join $allow_empty |]
  set tmp [file rootname $out].tmp.gds
  exec klayout -zz -rd design_name=$design -rd in_def=$def -rd in_files=$gds_files -rd seal_file= \
    -rd out_file=$tmp -rd tech_file=$lyt -rd layer_map= \
    -r $flow_home/util/def2stream.py >& $stream_log
  set log [open $stream_log]
  set text [read $log]
  close $log
  set empty 0
  foreach line [split $text "\n"] {
    if {[string match "Warning: DEF UNITS does not match reader DBU (DEF UNITS is 1000 *" $line]} continue
    if {[regexp {LEF Cell '(\S+)' ignored. Matches GDS_ALLOW_EMPTY} $line -> cell] && $cell in $allow_empty} {
      incr empty
      continue
    }
    if {[regexp -nocase {warning|error} $line]} {
      puts $line
      stage_error "stream-out reported a warning or error, see $stream_log"
    }
  }
  file rename -force $tmp $out
  return $empty
}

# Fill the rows with the filler of every Vt flavour, since the placer matches each gap's implant
proc fill_rows {filler_cells} {
  global vt_flavours
  set masters {}
  foreach vt $vt_flavours {
    foreach filler $filler_cells {
      lappend masters [regsub {_L$} $filler _$vt]
    }
  }
  filler_placement $masters
}

# Count the filler and the other cells of the block
proc count_fill {} {
  set fillers 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      incr fillers
    } else {
      incr cells
    }
  }
  return [list $cells $fillers]
}
