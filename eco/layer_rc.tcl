lassign $argv input output scale
set raised {Metal1 Metal2 Metal3 Metal4 Metal5}
if {$scale eq {} || ![string is double $scale]} {
  error "usage: layer_rc.tcl INPUT_TCL OUTPUT_TCL SCALE"
}

set file [open $input]
set lines [split [read $file] \n]
close $file

# ESTIMATION RC
# The layers' own values and the signal and clock averages, which the
# estimate uses, carry the same rise because both route on Metal2 to Metal5.
set changed {}
set result {}
foreach line $lines {
  if {[regexp {^\s*set_layer_rc\s.*-layer\s+(\S+)} $line -> name] && $name in $raised
      || [regexp {^\s*set_wire_rc\s.*-(signal|clock)\M} $line -> name]} {
    if {![regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail] || ![string is double $value]} {
      error "layer RC: $name has no capacitance: $line"
    }
    set line $head[format %.6g [expr {$value * $scale}]]$tail
    lappend changed $name
  }
  lappend result $line
}

foreach name [concat $raised signal clock] {
  set count [llength [lsearch -all $changed $name]]
  if {$count != 1} {
    error "layer RC: $input sets $name $count times, expected once"
  }
}

set file [open $output.new w]
puts -nonewline $file [join $result \n]
close $file
file rename -force $output.new $output
puts "layer RC: capacitance times $scale on [join $raised {, }] and the signal and clock wires, written to $output"
