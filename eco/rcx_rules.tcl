source [file dirname [info script]]/routing_layers.tcl

lassign $argv input output scale tech_lef
set raised {Metal1 Metal2 Metal3 Metal4 Metal5}
set kept {TopMetal1 TopMetal2}
if {$tech_lef eq {} || ![string is double $scale]} {
  error "usage: rcx_rules.tcl INPUT_RULES OUTPUT_RULES SCALE TECH_LEF"
}

set layers [routing_layers $tech_lef]
set numbers {}
foreach name [concat $raised $kept] {
  set index [lsearch -exact $layers $name]
  if {$index < 0} {
    error "extraction rules: $tech_lef has no routing layer $name"
  }
  dict set numbers $name [expr {$index + 1}]
}
set raised_numbers [lmap name $raised {dict get $numbers $name}]

set file [open $input]
set lines [split [read $file] \n]
close $file

# CAPACITANCE TABLES
# A row of an OVER, UNDER, OVERUNDER or DIAGUNDER table holds the distance, the
# coupling and fringe capacitance and the resistance. Both capacitances of a
# wire on a raised layer are scaled. RESOVER tables hold resistance only.
set layer_count {}
set section {}
set number 0
set tables [dict create]
set scaled [dict create]
set result {}
foreach line $lines {
  regexp {^\s*LayerCount\s+(\d+)} $line -> layer_count
  if {[regexp {^\s*Metal\s+(\d+)\s+(\w+)} $line -> number section]} {
    dict incr tables $number
  } elseif {$number in $raised_numbers && $section ne "RESOVER"
            && [regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> distance coupling fringe resistance]
            && [string is double -strict $distance] && [string is double -strict $coupling] && [string is double -strict $fringe]} {
    set line [format "%s %s %s %s" $distance [format %.6g [expr {$coupling * $scale}]] [format %.6g [expr {$fringe * $scale}]] $resistance]
    dict lappend scaled $number [expr {$coupling + $fringe}]
  }
  lappend result $line
}

if {$layer_count ne [llength $layers]} {
  error "extraction rules: $input gives LayerCount '$layer_count', the tech LEF has [llength $layers] routing layers"
}
dict for {name layer_number} $numbers {
  if {![dict exists $tables $layer_number]} {
    error "extraction rules: $input has no table of layer $layer_number ($name)"
  }
}
foreach name $raised {
  set layer_number [dict get $numbers $name]
  if {![dict exists $scaled $layer_number]
      || [tcl::mathop::+ 0 {*}[dict get $scaled $layer_number]] <= 0} {
    error "extraction rules: $input has no capacitance on layer $layer_number ($name)"
  }
}

set file [open $output.new w]
puts -nonewline $file [join $result \n]
close $file
file rename -force $output.new $output
puts "extraction rules: capacitance times $scale on layers [join $raised_numbers {, }] ([join $raised {, }]), written to $output"
