# Routing layers of a technology LEF in order, bottom first. Extraction rules
# number their layers the same way, from 1.
proc routing_layers {lef} {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set layers {}
  set layer {}
  foreach line $lines {
    if {$layer eq {} && [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ne {} && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer {}
    } elseif {$layer ne {} && [regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
      lappend layers $layer
    }
  }
  if {$layers eq {}} {
    error "$lef has no routing layer"
  }
  return $layers
}
