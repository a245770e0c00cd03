# CELL CLASSES
# Standard cells are counted without fill, decap and tap cells, by their LEF class.
proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# LAYOUT STATE
# Each standard cell's master and place, and each signal net's pins, so that a
# later step can tell what the ECO added, removed, resized or moved, and which
# nets it touched.
proc write_layout_state {path} {
  set block [ord::get_db_block]
  set file [open $path w]
  foreach inst [$block getInsts] {
    if {[is_standard_cell $inst]} {
      puts $file [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    puts $file [list net [$net getName] [net_pins $net]]
  }
  foreach shape [fixed_shapes] {
    puts $file [list fixed $shape]
  }
  close $file
}

# Macros, port pins and supply wiring, each shape as one string.
proc fixed_shapes {} {
  set block [ord::get_db_block]
  set shapes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend shapes "macro [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "pin [$bterm getName] [[$box getTechLayer] getName] [box_corners $box]"
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend shapes "grid [$net getName] via [$via getName] [box_corners $box]"
        } else {
          lappend shapes "grid [$net getName] [[$box getTechLayer] getName] [box_corners $box]"
        }
      }
    }
  }
  return [lsort $shapes]
}

proc box_corners {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc read_layout_state {path} {
  set cells [dict create]
  set nets [dict create]
  set fixed {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      cell {dict set cells [lindex $line 1] [lrange $line 2 end]}
      net {dict set nets [lindex $line 1] [lindex $line 2]}
      fixed {lappend fixed [lindex $line 1]}
    }
  }
  close $file
  if {[dict size $cells] == 0} {
    error "eco: $path holds no cells"
  }
  return [dict create cells $cells nets $nets fixed [lsort $fixed]]
}

# Cells by kind of change against the frozen state, and the signal nets whose
# pins changed or whose cells changed or moved.
proc compare_layout {frozen} {
  set block [ord::get_db_block]
  set old_cells [dict get $frozen cells]
  set old_nets [dict get $frozen nets]
  set changes [dict create added {} removed {} resized {} moved {} nets {}]
  set present [dict create]
  set changed_cells [dict create]
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    set master [[$inst getMaster] getName]
    if {![dict exists $old_cells $name]} {
      dict lappend changes added $name
      dict set changed_cells $name 1
      continue
    }
    lassign [dict get $old_cells $name] old_master x y orient
    if {$old_master ne $master} {
      dict lappend changes resized $name
      dict set changed_cells $name 1
    } elseif {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict lappend changes moved $name
      dict set changed_cells $name 1
    }
  }
  dict for {name record} $old_cells {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set touched [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins}]
    foreach pin $pins {
      if {!$touched && [dict exists $changed_cells [file dirname $pin]]} {
        set touched 1
      }
    }
    if {$touched} {
      dict lappend changes nets $name
    }
  }
  return $changes
}

# PARASITICS BY CORNER
# One extraction with the updated rules, scaled to the slow and fast corners as
# sign-off scales the kit's nominal rules, and read for each mode. Only the
# scaled files are kept.
proc extract_corners {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regexp {\*C_UNIT 1 PF} $text]} {
    error "eco: $spef has no capacitance unit of 1 PF to scale"
  }
  foreach {suffix scale} {slow 1.12 fast 0.88} {
    set scaled [open [file rootname $spef]_$suffix.spef w]
    puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $scaled
    foreach mode {func shift} {
      read_spef -corner ${mode}_$suffix [file rootname $spef]_$suffix.spef
    }
  }
  file delete $spef
}

# TIMING FIGURES
# Worst slack, total negative slack and failing endpoints of each scene, and
# the design's limit violations, as NAME VALUE pairs. A failing slack with no
# failing endpoint found means the report was not read, which is an error.
proc timing_figures {scenes violators} {
  set figures {}
  file delete $violators
  foreach scene $scenes {
    set scene_object [sta::find_scene $scene]
    foreach {side kind} {max setup min hold} {
      set worst [expr {[sta::worst_slack_scene $scene_object $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene_object $side] * 1e9}]
      with_output_to_variable text [list report_check_types -scenes $scene -violators -${side}_delay -format end]
      set failing [regexp -all -line {VIOLATED} $text]
      if {$worst < 0 && $failing == 0} {
        error "eco: $scene misses $kind by $worst ns, and the violator report names no endpoint"
      }
      set file [open $violators a]
      puts $file "$scene $kind\n$text"
      close $file
      lappend figures [format "%s_%s_wns_ns %.3f" $scene $kind $worst]
      lappend figures [format "%s_%s_tns_ns %.3f" $scene $kind $total]
      lappend figures "${scene}_${kind}_failing $failing"
    }
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set file [open $violators a]
  puts $file "limits\n$text"
  close $file
  lappend figures "max_slew_violations [sta::max_slew_violation_count]"
  lappend figures "max_capacitance_violations [sta::max_capacitance_violation_count]"
  lappend figures "max_fanout_violations [sta::max_fanout_violation_count]"
  return $figures
}
