lassign $argv input output scale
set raised {Metal1 Metal2 Metal3 Metal4 Metal5}
set kept {TopMetal1 TopMetal2}
if {$scale eq {} || ![string is double $scale]} {
  error "usage: tech_lef.tcl INPUT_LEF OUTPUT_LEF SCALE"
}

set file [open $input]
set lines [split [read $file] \n]
close $file

# CAPACITANCE OF THE LOWER METALS
# Only a layer definition is changed, never a via or a rule that names the layer.
set layer {}
set changed [dict create]
set seen {}
set result {}
foreach line $lines {
  if {$layer eq {} && [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    lappend seen $name
  } elseif {$layer ne {} && [regexp "^\\s*END\\s+[string map {. \\.} $layer]\\s*$" $line]} {
    set layer {}
  } elseif {$layer in $raised} {
    foreach keyword {CPERSQDIST EDGECAPACITANCE} {
      if {[regexp "^(\\s*(?:CAPACITANCE\\s+)?$keyword\\s+)(\\S+)(\\s*;.*)$" $line -> head value tail]} {
        if {![string is double $value]} {
          error "tech LEF: $layer $keyword has no number: $line"
        }
        set line $head[format %.6g [expr {$value * $scale}]]$tail
        dict lappend changed $layer $keyword
      }
    }
  }
  lappend result $line
}

foreach name [concat $raised $kept] {
  if {$name ni $seen} {
    error "tech LEF: $input has no layer $name"
  }
}
foreach name $raised {
  foreach keyword {CPERSQDIST EDGECAPACITANCE} {
    set count [llength [lsearch -all [expr {[dict exists $changed $name] ? [dict get $changed $name] : {}}] $keyword]]
    if {$count != 1} {
      error "tech LEF: layer $name has $count $keyword statements, expected one"
    }
  }
}

set file [open $output.new w]
puts -nonewline $file [join $result \n]
close $file
file rename -force $output.new $output
puts "tech LEF: CPERSQDIST and EDGECAPACITANCE times $scale on [join $raised {, }], written to $output"
