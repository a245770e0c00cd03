lassign $argv limit before_file after_file changes_file log_file
if {$log_file eq {}} {
  error "usage: report.tcl LIMIT_PCT BEFORE AFTER CHANGES LOG"
}

proc read_figures {path tag} {
  set figures [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 3 && [lindex $line 0] eq $tag} {
      dict set figures [lindex $line 1] [lindex $line 2]
    }
  }
  close $file
  if {[dict size $figures] == 0} {
    error "eco report: $path has no $tag figures"
  }
  return $figures
}

set before [read_figures $before_file before]
set after [read_figures $after_file after]
set changes [read_figures $changes_file changes]
set faults {}

proc figure {figures name} {
  global faults
  if {![dict exists $figures $name]} {
    lappend faults "no figure $name"
    return "missing"
  }
  return [dict get $figures $name]
}

# TIMING BEFORE AND AFTER
puts [format "%-34s %10s %10s" figure before after]
set scenes {func_slow func_fast shift_slow shift_fast}
set names {}
foreach scene $scenes {
  foreach kind {setup hold} {
    lappend names ${scene}_${kind}_wns_ns ${scene}_${kind}_tns_ns ${scene}_${kind}_failing
  }
}
lappend names max_slew_violations max_capacitance_violations max_fanout_violations standard_cells banned_cells
foreach name $names {
  puts [format "%-34s %10s %10s" $name [figure $before $name] [figure $after $name]]
}
foreach scene $scenes {
  foreach kind {setup hold} {
    set slack [figure $after ${scene}_${kind}_wns_ns]
    if {![string is double -strict $slack] || $slack < 0} {
      lappend faults "$scene misses $kind after the ECO ($slack ns)"
    }
  }
}
foreach name {max_slew_violations max_capacitance_violations max_fanout_violations banned_cells} {
  if {[figure $after $name] != 0} {
    lappend faults "$name is [figure $after $name] after the ECO"
  }
}

# CHANGES
puts ""
foreach name {frozen_cells added removed resized sized_back moved changed_cells changed_pct touched_nets spare_cells spare_changed
              router_violations rule_markers antenna_violations wiring_faults fixed_shapes fixed_shapes_lost fixed_shapes_added} {
  puts [format "%-34s %10s" $name [figure $changes $name]]
}
if {[figure $changes changed_pct] > $limit} {
  lappend faults "[figure $changes changed_pct]% of the cells changed, over $limit%"
}
if {[figure $changes spare_cells] == 0} {
  lappend faults "the frozen layout holds no spare cell"
}
foreach name {moved spare_changed router_violations rule_markers antenna_violations wiring_faults fixed_shapes_lost fixed_shapes_added} {
  if {[figure $changes $name] != 0} {
    lappend faults "$name is [figure $changes $name]"
  }
}

# STEP TIMES
puts ""
set file [open $log_file]
set steps 0
foreach line [split [read $file] \n] {
  if {[regexp {^== step (\S+) took (\d+) s} $line -> step seconds]} {
    puts [format "%-34s %8s s" "step $step" $seconds]
    incr steps
  }
}
close $file
if {$steps == 0} {
  lappend faults "$log_file names no step time"
}

# VERDICT
puts ""
foreach fault $faults {
  puts "eco check: FAIL, $fault"
}
if {$faults ne {}} {
  exit 1
}
puts "eco check: pass"
