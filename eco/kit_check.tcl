source [file dirname [info script]]/routing_layers.tcl

lassign $argv kind installed generated scale tech_lef
set raised {Metal1 Metal2 Metal3 Metal4 Metal5}
set kept {TopMetal1 TopMetal2}
if {$kind ni {lef rules rc} || ![string is double -strict $scale]} {
  error "usage: kit_check.tcl lef|rules|rc INSTALLED GENERATED SCALE ?TECH_LEF?"
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# RATIOS
# Every value pair of a layer goes into its ratios, so one wrong entry shows
# as a spread.
set ratios [dict create]
set faults 0
proc ratio {layer what old new} {
  global ratios faults
  if {![string is double -strict $old] || ![string is double -strict $new]} {
    puts "kit check: FAIL, $layer $what is not a number pair: $old $new"
    incr faults
    return
  }
  if {$old == 0} {
    if {$new != 0} {
      puts "kit check: FAIL, $layer $what went from 0 to $new"
      incr faults
    }
    return
  }
  dict lappend ratios "$layer $what" [expr {double($new) / $old}]
}

set old_lines [read_lines $installed]
set new_lines [read_lines $generated]
if {[llength $old_lines] != [llength $new_lines]} {
  error "kit check: $generated has [llength $new_lines] lines, $installed has [llength $old_lines]"
}

# Lines are compared in pairs. A line without a value of interest must be equal.
set layer {}
set section {}
set names {}
if {$kind eq "rules"} {
  set names [routing_layers $tech_lef]
}
foreach old $old_lines new $new_lines {
  set matched 0
  switch $kind {
    lef {
      if {[regexp {^\s*LAYER\s+(\S+)\s*$} $old -> name]} {
        set layer $name
      } elseif {[regexp {^\s*END\s+(\S+)\s*$} $old -> name] && $name eq $layer} {
        set layer {}
      } elseif {$layer ne {} && [regexp {^\s*(?:CAPACITANCE\s+)?(CPERSQDIST|EDGECAPACITANCE)\s+(\S+)\s*;} $old -> keyword old_value]} {
        if {![regexp "^\\s*(?:CAPACITANCE\\s+)?$keyword\\s+(\\S+)\\s*;" $new -> new_value]} {
          error "kit check: $generated lost $keyword of $layer"
        }
        ratio $layer [string tolower $keyword] $old_value $new_value
        set matched 1
      } elseif {$layer ne {} && [regexp {^\s*RESISTANCE\s+RPERSQ\s+(\S+)\s*;} $old -> old_value]} {
        regexp {^\s*RESISTANCE\s+RPERSQ\s+(\S+)\s*;} $new -> new_value
        ratio $layer resistance $old_value $new_value
        set matched 1
      }
    }
    rules {
      if {[regexp {^\s*Metal\s+(\d+)\s+(\w+)} $old -> number section]} {
        set layer [lindex $names [expr {$number - 1}]]
        if {$layer eq {}} {
          error "kit check: rules layer $number is no routing layer of $tech_lef"
        }
      } elseif {$layer ne {} && [llength $old] == 4 && [string is double -strict [lindex $old 0]]} {
        if {[llength $new] != 4 || [lindex $new 0] ne [lindex $old 0]} {
          error "kit check: rows differ: '$old' and '$new'"
        }
        if {$section ne "RESOVER"} {
          ratio $layer coupling [lindex $old 1] [lindex $new 1]
          ratio $layer fringe [lindex $old 2] [lindex $new 2]
        }
        ratio $layer resistance [lindex $old 3] [lindex $new 3]
        set matched 1
      }
    }
    rc {
      if {[regexp {^\s*set_layer_rc\s.*?-layer\s+(\S+)} $old -> name] || [regexp {^\s*set_wire_rc\s+-(signal|clock)\M} $old -> name]} {
        foreach what {capacitance resistance} {
          if {[regexp -- "-$what\\s+(\\S+)" $old -> old_value]} {
            regexp -- "-$what\\s+(\\S+)" $new -> new_value
            ratio $name $what $old_value $new_value
          }
        }
        set matched 1
      }
    }
  }
  if {!$matched && $old ne $new} {
    error "kit check: a line changed that should not: '$old' became '$new'"
  }
}

# VERDICT
# Raised layers are held to the scale, the thick top metals and every
# resistance to 1.
set rows {}
set wires [expr {$kind eq "rc" ? {signal clock} : {}}]
foreach name [concat $raised $kept $wires] {
  set found 0
  dict for {key values} $ratios {
    lassign $key layer what
    if {$layer ne $name} {
      continue
    }
    incr found
    set expected [expr {$what ne "resistance" && $name ni $kept ? $scale : 1.0}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set good [expr {abs($low / $expected - 1) < 1e-4 && abs($high / $expected - 1) < 1e-4}]
    puts [format "kit check %s %-9s %-15s %.4f to %.4f over %d values, expected %.2f %s" \
      $kind $name $what $low $high [llength $values] $expected [expr {$good ? "ok" : "FAIL"}]]
    if {!$good} {
      incr faults
    }
  }
  if {!$found} {
    if {$name in $raised || ($kind ne "rc" && $name in $kept)} {
      puts "kit check: FAIL, $kind has no value of $name"
      incr faults
    } elseif {$name in $wires} {
      puts "kit check: FAIL, $kind sets no $name wire"
      incr faults
    } else {
      puts "kit check $kind $name not set in either file"
    }
  }
}
if {$faults} {
  error "kit check: $faults faults in $generated against $installed"
}
puts "kit check $kind: pass"
