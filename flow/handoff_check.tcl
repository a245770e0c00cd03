source [file dirname [info script]]/config.tcl

set handoff_dir $::env(HANDOFF_DIR)
set faults 0

proc fault {message} {
  incr ::faults
  puts "handoff: FAIL $message"
}

proc compare {view found expected} {
  foreach name [dict keys $expected] {
    if {![dict exists $found $name]} {
      fault "$view lacks port $name"
    } elseif {[dict get $found $name] ne [dict get $expected $name]} {
      fault "$view has $name as [dict get $found $name], the netlist as [dict get $expected $name]"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      fault "$view has port $name, which the netlist lacks"
    }
  }
  puts "handoff: $view has [dict size $found] ports"
}

# NETLIST
if {[info exists ::env(HANDOFF_TECH_LEF)]} {
  set tech_lef $::env(HANDOFF_TECH_LEF)
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_verilog $handoff_dir/efov.v
link_design efov

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "handoff: the netlist has [dict size $ports] ports"

# ABSTRACT
read_lef $handoff_dir/efov.lef
set abstract [[ord::get_db] findMaster efov]
if {$abstract eq "NULL"} {
  fault "efov.lef holds no macro efov"
} else {
  set pins {}
  set supplies {}
  foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  compare efov.lef $pins $ports
  if {[lsort $supplies] ne {VDD VSS}} {
    fault "efov.lef has supply pins {$supplies}, expected VDD and VSS"
  }
  puts [format "handoff: efov.lef outline %.2f x %.2f um" \
    [ord::dbu_to_microns [$abstract getWidth]] [ord::dbu_to_microns [$abstract getHeight]]]
}

# TIMING MODELS
foreach model_corner $::env(HANDOFF_CORNERS) {
  set library_name efov_$model_corner
  read_liberty $handoff_dir/$library_name.lib
  set names {}
  foreach pin [get_lib_pins -quiet $library_name/efov/*] {
    dict set names [get_name $pin] [get_property $pin direction]
  }

  # A bus is listed beside its bits, and only the bits are compared.
  set pins {}
  dict for {name direction} $names {
    if {![dict exists $names "$name\[0\]"]} {
      dict set pins $name $direction
    }
  }
  compare $library_name.lib $pins $ports
}

# PIN ORDER
set placed {}
set supplies {}
set pin_file [open $handoff_dir/efov.pins]
foreach line [split [read $pin_file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line edge order name layer
  if {$edge eq "face"} {
    lappend supplies $name
  } elseif {[dict exists $placed $name]} {
    fault "efov.pins places $name twice"
  } else {
    dict set placed $name [expr {[dict exists $ports $name] ? [dict get $ports $name] : "unknown"}]
  }
}
close $pin_file
compare efov.pins $placed $ports
if {[lsort -unique $supplies] ne {VDD VSS}} {
  fault "efov.pins has supply straps of {[lsort -unique $supplies]}, expected VDD and VSS"
}

if {$faults} {
  error "handoff: $faults faults"
}
puts "handoff: views agree"
