# PINS OF RELEASE 1.4
# Every signal pin stands where the pin placer put it for release 1.4, so that a
# new netlist keeps the chip's wiring to the block. The pin placer's choice
# follows the netlist, and a new netlist moved most fabric pins.
source [file dirname [info script]]/pin_positions.tcl

foreach {name layer x y width height} $pin_positions {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# CHECK
# Every signal port must stand exactly at its position, and no port may lack one.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set expected [dict create]
foreach {name layer x y width height} $pin_positions {
  dict set expected $name [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
}
set misplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $expected $name]} {
    lappend misplaced "$name has no position"
    continue
  }
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  set box [lindex $boxes 0]
  set found [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [$box getDX] [$box getDY]]
  if {[llength $boxes] != 1 || $found ne [dict get $expected $name]} {
    lappend misplaced "$name at $found, expected [dict get $expected $name]"
  }
  dict unset expected $name
}
foreach name [dict keys $expected] {
  lappend misplaced "$name is no port"
}
if {[llength $misplaced]} {
  error "pins: [llength $misplaced] pins off their release 1.4 positions: [join [lrange $misplaced 0 9] {; }]"
}
