source [file dirname [info script]]/banned_masters.tcl

lassign $argv output
set libraries [lrange $argv 1 end]
if {$output eq {} || $libraries eq {}} {
  error "usage: banned_list.tcl OUTPUT LIBERTY..."
}

# Every corner's Liberty must give the same cells, so the list holds for the
# timing of each.
set banned {}
foreach liberty $libraries {
  set found [find_banned_masters $liberty]
  if {$banned eq {}} {
    set banned $found
  } elseif {$found ne $banned} {
    error "banned cells: $liberty gives [dict values $found], the first Liberty gave [dict values $banned]"
  }
  puts "banned [file tail $liberty]: [llength [dict get $found delay]] delay gates, [llength [dict get $found mux4]] four-input muxes"
}

set file [open $output.new w]
foreach kind {delay mux4} {
  foreach master [dict get $banned $kind] {
    puts $file "$master $kind"
    puts "banned $master $kind"
  }
}
close $file
file rename -force $output.new $output
