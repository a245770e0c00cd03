lassign $argv check
set faults {}

# DEF RECORDS
# Each statement of a section is joined onto one line, from its leading dash
# to its closing semicolon, so that a record split over lines still compares.
proc def_sections {path names} {
  set sections [dict create]
  foreach name $names {
    dict set sections $name {}
  }
  set file [open $path]
  set section ""
  set record ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$section eq ""} {
      if {[regexp {^DIEAREA\s} $line] && "DIEAREA" in $names} {
        dict lappend sections DIEAREA $line
      } elseif {[regexp {^(\S+)\s+\d+\s*;$} $line -> name] && $name in $names} {
        set section $name
      }
      continue
    }
    if {$line eq "END $section"} {
      set section ""
      continue
    }
    if {[string index $line 0] eq "-"} {
      set record $line
    } else {
      append record " " $line
    }
    if {[string index $record end] eq ";"} {
      dict lappend sections $section [regsub -all {\s+} $record " "]
      set record ""
    }
  }
  close $file
  return $sections
}

proc components {records} {
  set found [dict create]
  foreach record $records {
    dict set found [lindex $record 1] [join [lrange $record 2 end]]
  }
  return $found
}

switch $check {
  banned {
    # BANNED INSTANCES
    lassign $argv check list_path def_path
    set banned {}
    set file [open $list_path]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 2} {
        lappend banned [lindex $line 0]
      }
    }
    close $file
    if {$banned eq {}} {
      lappend faults "$list_path lists no banned cell"
    }
    set cells [components [dict get [def_sections $def_path COMPONENTS] COMPONENTS]]
    if {[dict size $cells] == 0} {
      lappend faults "$def_path holds no components"
    }
    set count 0
    dict for {name record} $cells {
      if {[lindex $record 0] in $banned} {
        puts "banned [lindex $record 0] $name"
        incr count
      }
    }
    puts "FIGURE eco_components [dict size $cells]"
    puts "FIGURE eco_banned_instances $count"
    if {$count > 0} {
      lappend faults "$count banned instances in $def_path"
    }
  }
  fixed {
    # MACROS, PINS AND SUPPLY GRID
    # Macros by name, master, status, place and orientation, pins by every
    # shape, and the supply nets by every wire and via, as the DEF writes them.
    lassign $argv check frozen_path eco_path
    set macro_masters [lrange $argv 3 end]
    set shapes [dict create]
    foreach side {frozen eco} path [list $frozen_path $eco_path] {
      set sections [def_sections $path {DIEAREA COMPONENTS PINS SPECIALNETS}]
      set lines {}
      foreach line [dict get $sections DIEAREA] {
        lappend lines "outline $line"
      }
      set macros 0
      dict for {name record} [components [dict get $sections COMPONENTS]] {
        if {[lindex $record 0] in $macro_masters} {
          lappend lines "macro $name $record"
          incr macros
        }
      }
      foreach record [dict get $sections PINS] {
        lappend lines "pin $record"
      }
      set segments 0
      foreach record [dict get $sections SPECIALNETS] {
        set net [lindex $record 1]
        foreach segment [split [string map {" NEW " \n} $record] \n] {
          lappend lines "grid $net $segment"
          incr segments
        }
      }
      puts "FIGURE ${side}_macros $macros"
      puts "FIGURE ${side}_pins [llength [dict get $sections PINS]]"
      puts "FIGURE ${side}_grid_segments $segments"
      if {$macros == 0 || [dict get $sections PINS] eq {} || [dict get $sections SPECIALNETS] eq {}} {
        lappend faults "$path lacks macros, pins or supply wiring"
      }
      dict set shapes $side [lsort $lines]
    }
    set frozen [dict get $shapes frozen]
    set eco [dict get $shapes eco]
    foreach line $frozen {
      set in_frozen($line) 1
    }
    foreach line $eco {
      set in_eco($line) 1
    }
    set lost {}
    foreach line $frozen {
      if {![info exists in_eco($line)]} {
        lappend lost $line
      }
    }
    set gained {}
    foreach line $eco {
      if {![info exists in_frozen($line)]} {
        lappend gained $line
      }
    }
    foreach line [lrange $lost 0 9] {
      puts "frozen only: [string range $line 0 150]"
    }
    foreach line [lrange $gained 0 9] {
      puts "eco only: [string range $line 0 150]"
    }
    puts "FIGURE fixed_records [llength $frozen]"
    puts "FIGURE fixed_records_lost [llength $lost]"
    puts "FIGURE fixed_records_added [llength $gained]"
    if {[llength $lost] || [llength $gained]} {
      lappend faults "[llength $lost] records of macros, pins or grid lost and [llength $gained] added against the frozen layout"
    }
  }
  default {
    error "usage: layout_check.tcl banned LIST DEF | fixed FROZEN_DEF ECO_DEF MACRO..."
  }
}

# VERDICT
foreach fault $faults {
  puts "eco $check check: FAIL, $fault"
}
if {$faults ne {}} {
  exit 1
}
puts "eco $check check: pass"
