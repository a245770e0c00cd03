set handoff_dir $::env(HANDOFF_DIR)
set block [ord::get_db_block]

# ABSTRACT
# Every layer up to TopMetal1 is blocked over the whole outline, so the chip
# routes over the block on TopMetal2 alone and joins its supply there.
write_abstract_lef -bloat_occupied_layers $handoff_dir/efov.lef

# NETLIST
# Fill cells have neither pins nor a timing view and are left out.
set fill_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $handoff_dir/efov.v

# PIN ORDER
# One line a pin shape: edge, order along the edge, pin, layer, centre and size
# in microns. Signal pins are ordered by rising x on the south and north edges
# and by rising y on the west and east edges. Supply straps are listed under
# the face, by rising x.
set die [$block getDieArea]
set shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set edge face
        set along $x
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along $x
      } else {
        error "handoff: pin [$bterm getName] does not reach the die edge"
      }
      lappend shapes [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y \
        [micron [$box getDX]] [micron [$box getDY]]]
    }
  }
}

set pin_file [open $handoff_dir/efov.pins w]
foreach edge {west east south north face} {
  set order 0
  foreach shape [lsort -real -index 1 [lsearch -all -inline -index 0 $shapes $edge]] {
    lassign $shape edge along name layer x y width height
    puts $pin_file [format "%-5s %3d %-18s %-9s %9.3f %9.3f %6.2f %7.2f" \
      $edge [incr order] $name $layer $x $y $width $height]
  }
}
close $pin_file
puts "handoff: [llength $shapes] pin shapes of [llength [$block getBTerms]] pins"

# PARASITICS
# One extraction with the design's own nominal rules, the kit's or the kit
# update's. The slow and fast views scale its capacitance by 1.12 and 0.88, as
# the sign-off derives its max and min RC.
set rcx_rules $::env(HANDOFF_RULES)
puts "handoff: extraction rules $rcx_rules"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff_dir/nominal.spef

set spef_file [open $handoff_dir/nominal.spef]
set spef_text [read $spef_file]
close $spef_file
file delete $handoff_dir/nominal.spef
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
  set scaled [open $handoff_dir/efov_$corner.spef w]
  puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF"]
  close $scaled
}
unset spef_text

# TIMING MODELS
# Each corner's model is written in a session of its own with only that
# corner's libraries loaded. With several loaded, every model takes the slow
# clock-to-output, which hides hold misses at the chip.
foreach corner $::env(HANDOFF_CORNERS) {
  set log $handoff_dir/model_$corner.log
  set ::env(HANDOFF_CORNER) $corner
  if {[catch {exec -ignorestderr [info nameofexecutable] -exit -no_init -no_splash -threads 1 \
        -log $log [file dirname [info script]]/handoff_model.tcl > /dev/null 2>@1} message]} {
    error "handoff: the $corner model failed, see $log"
  }
  if {![file exists $handoff_dir/efov_$corner.lib]} {
    error "handoff: no $corner model was written, see $log"
  }
  puts [exec grep {^handoff:} $log]
}
