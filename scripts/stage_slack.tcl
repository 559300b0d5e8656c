# Tile stage slack

# Stage k holds the registers that take an issue at edge E + k, where E is
# the edge at which the issue enters the input registers.

# Register name patterns (regular expressions on the instance name). In the two-stage adder the
# first stage's sign and special flags may take the names of the rounding inputs they feed, and the
# output register its own name or the output's. A
# register takes the name of the port it drives: the softmax's stage-12 P
# register is probability_13 in the netlist.
set stage_patterns {
  0 {
    {^reset_n_registered}
    {^(broadcast|own|scale|preload|row_value|scalar|scalar_half|scalar_index|block_half|block_key)_q(\[|\$)}
    {^(column_write|row_write|block_write)_q(\[|\$)}
    {^g_lane\[[0-9]+\]\.u_lane_select/source_(a|b)_0(\[|\$)}
  }
  1 {
    {^u_dot/(sign|exponent|product|quad_maximum|quad_nan|quad_positive|quad_negative)_1(\[|\$)}
  }
  2 {
    {^u_dot/(product|shift|kill|negative|group_exponent|nan|infinite|infinite_sign)_2(\[|\$)}
  }
  3 {
    {^u_dot/g_round\[[0-9]+\]\.[a-z_]+_3(\[|\$)}
  }
  4 {
    {^u_dot/g_round\[[0-9]+\]\.[a-z_]+_4(\[|\$)}
  }
  5 {
    {^u_dot/g_round\[[0-9]+\]\.rounded_5(\[|\$)}
    {^u_accumulator/running_5(\[|\$)}
  }
  6 {
    {^u_accumulator/u_add/(both_zero|carry_n|exponent|invert|lower_n|nan|total|sign|special|zero_sign)_q(\[|\$)}
    {^u_accumulator/u_add/round_[a-z_]+(\[|\$)}
  }
  7 {
    {^u_accumulator/u_add/sum(_n_q)?(\[|\$)}
    {^u_softmax/factor_7(\[|\$)}
  }
  8 {
    {^u_accumulator/feedback_8(\[|\$)}
    {^u_softmax/u_multiply/[a-z_]+_q(\[|\$)}
  }
  9 {
    {^u_softmax/u_multiply/product(\[|\$)}
  }
  10 {
    {^u_softmax/u_subtract/(both_zero|carry_n|exponent|invert|lower_n|nan|total|sign|special|zero_sign)_q(\[|\$)}
    {^u_softmax/u_subtract/round_[a-z_]+(\[|\$)}
  }
  11 {
    {^u_softmax/u_subtract/sum(_n_q)?(\[|\$)}
  }
  12 {
    {^u_softmax/[a-z_]+_12(\[|\$)}
    {^u_softmax/probability_13(\[|\$)}
  }
  13 {
    {^out_(valid|phase|acc|data)(\[|\$)}
  }
}

# Delay lines and buffers that carry operands beside the dot path, and the select lookahead registers,
# which take the operand selects from the ports a cycle before the issue (edge E - 1)
set side_patterns {
  lookahead {
    {^select_(own|quad|half|seg|row_half)(\[|\$)}
  }
  control {
    {^(valid|phase|accumulator|first|last)(\[|\$)}
  }
  side {
    {^u_side_pipe/}
  }
  delay {
    {^u_result_delay/}
  }
  buffers {
    {^u_column_buffer/}
    {^u_row_buffer/}
  }
}

# Load the design when run alone (STAGE_DB names it; STAGE_REPORT, if set,
# gets a copy of the table). Sourced into a session, it uses the loaded
# design, constraints and parasitics.
# With STAGE_SPEF, the database's clock tree is propagated and the SPEF gives the parasitics.
if {[info exists ::env(STAGE_DB)]} {
  source flow/common/setup.tcl
  read_kit_liberty SS
  read_db $::env(STAGE_DB)
  source $::platform_dir/setRC.tcl
  if {[info exists ::env(STAGE_SPEF)]} {
    if {![file exists $::env(STAGE_SPEF)]} {
      puts "ERROR: no SPEF $::env(STAGE_SPEF)"
      exit 1
    }
    read_spef $::env(STAGE_SPEF)
    set ::clock_tree_built 1
  }
  read_sdc constraints/tile_func.sdc
  if {![info exists ::env(STAGE_SPEF)]} {
    estimate_parasitics -placement
  }
}
if {[llength [all_clocks]] == 0} {
  puts "ERROR: no clock defined: load the tile SDC first"
  exit 1
}

# Classify one register by name: a stage number, a side group, or nothing
proc stage_of {name} {
  set found {}
  foreach {stage patterns} $::stage_patterns {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend found $stage
      }
    }
  }
  foreach {group patterns} $::side_patterns {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend found $group
      }
    }
  }
  return [lsort -unique $found]
}

# Gather the worst slack at each register's data pin
set worst [dict create]
set count [dict create]
set where [dict create]
set faults {}
set untimed {}
foreach pin [all_registers -data_pins] {
  set pin_name [get_full_name $pin]
  if {![regexp {^(.*)/D$} $pin_name -> cell]} continue
  set groups [stage_of $cell]
  if {[llength $groups] != 1} {
    lappend faults "$cell: [expr {[llength $groups] ? "in $groups" : "in no stage"}]"
    continue
  }
  set group [lindex $groups 0]
  set slack [get_property $pin slack_max]

  # Count a register whose data input is a constant, which has no path
  if {$slack eq "INF"} {
    lappend untimed $cell
    continue
  }

  # Slack is in the SDC's unit (ps)
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend faults "$cell: slack $slack"
    continue
  }
  dict incr count $group
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
    dict set where $group $cell
  }
}

# Fail on registers that fall in no group or in two
if {[llength $faults]} {
  puts "ERROR: [llength $faults] registers not in exactly one group, first:"
  foreach fault [lrange $faults 0 19] {
    puts "ERROR:   $fault"
  }
  exit 1
}

# Print the table, stages first
set lines {}
lappend lines [format "%-8s %6s %10s  %s" Stage Flops "Slack ps" "Worst register"]
set stage_slacks {}
foreach {stage patterns} $stage_patterns {
  if {![dict exists $count $stage]} {
    puts "ERROR: stage $stage matches no register"
    exit 1
  }
  set slack_ps [dict get $worst $stage]
  lappend stage_slacks $slack_ps
  lappend lines [format "%-8s %6d %10.1f  %s" S$stage [dict get $count $stage] $slack_ps [dict get $where $stage]]
}
foreach {group patterns} $side_patterns {
  if {![dict exists $count $group]} {
    lappend lines [format "%-8s %6d %10s" $group 0 -]
    continue
  }
  lappend lines [format "%-8s %6d %10.1f  %s" $group [dict get $count $group] \
    [dict get $worst $group] [dict get $where $group]]
}

# Spread over the dot path stages 1 to 13
set path_slacks [lrange $stage_slacks 1 end]
set low [tcl::mathfunc::min {*}$path_slacks]
set high [tcl::mathfunc::max {*}$path_slacks]
lappend lines [format "Untimed registers (constant data): %d" [llength $untimed]]
lappend lines [format "Stages 1-13: worst %.1f ps, best %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
# Hold the spread to the specification's 90 ps
set spread_limit 90.0
set spread [expr {$high - $low}]
lappend lines [format "%s  stage balance: spread %.1f ps, limit %.0f ps" \
  [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}] $spread $spread_limit]
puts [join $lines "\n"]
if {[info exists ::env(STAGE_REPORT)]} {
  set file [open $::env(STAGE_REPORT) w]
  puts $file [join $lines "\n"]
  close $file
}
if {$spread > $spread_limit} {
  exit 1
}
