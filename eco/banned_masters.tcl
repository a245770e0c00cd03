# LIBERTY CELLS
# Reads the cells of a Liberty file into a dict: for each cell its input and
# output pins, each output's function, whether it is sequential or three-state,
# and its smallest delay (the first entry of every cell_rise and cell_fall table).
proc read_liberty_cells {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set cells [dict create]
  set depth 0
  set cell {}
  set pin {}
  set table {}
  foreach line $lines {
    set opened [regexp -all {\{} $line]
    set closed [regexp -all {\}} $line]
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)} $line -> name]} {
      set cell $name
      dict set cells $cell [dict create inputs {} outputs {} functions {} sequential 0 tristate 0 delay {}]
    } elseif {$cell ne {} && $depth == 2} {
      if {[regexp {^\s*pin\s*\(\s*"?([^"\s)]+)"?\s*\)} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*(ff|latch|ff_bank|latch_bank|statetable|bus|bundle)\s*\(} $line]
                || [regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
        dict set cells $cell sequential 1
      }
    } elseif {$pin ne {} && $depth == 3} {
      if {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
        if {$direction eq "input"} {
          dict set cells $cell inputs [linsert [dict get $cells $cell inputs] end $pin]
        } elseif {$direction eq "output"} {
          dict set cells $cell outputs [linsert [dict get $cells $cell outputs] end $pin]
        } else {
          dict set cells $cell sequential 1
        }
      } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        dict set cells $cell functions $pin $function
      } elseif {[regexp {^\s*three_state\s*:} $line]} {
        dict set cells $cell tristate 1
      }
    } elseif {$pin ne {} && $depth == 4 && [regexp {^\s*(cell_rise|cell_fall)\s*\(} $line]} {
      set table delay
    }
    if {$table ne {} && [regexp {values\s*\(\s*\\?\s*"?\s*([-0-9.eE+]+)} $line -> value]} {
      dict set cells $cell delay [linsert [dict get $cells $cell delay] end $value]
      set table {}
    } elseif {$table ne {} && [regexp {^\s*"\s*([-0-9.eE+]+)} $line -> value]} {
      dict set cells $cell delay [linsert [dict get $cells $cell delay] end $value]
      set table {}
    }
    set depth [expr {$depth + $opened - $closed}]
    if {$depth <= 1} {
      set cell {}
    }
    if {$depth <= 2} {
      set pin {}
    }
    if {$depth <= 4} {
      set table {}
    }
  }
  if {[dict size $cells] == 0 || $depth != 0} {
    error "banned cells: $path has no cells or unbalanced braces"
  }
  return $cells
}

# FUNCTIONS
# A Liberty function with its pins set to 0 or 1. Operators other than !, *, &,
# +, | and ^ are refused rather than guessed.
proc evaluate_function {function values} {
  if {[regexp {[^A-Za-z0-9_!*&+|^() \t]} $function]} {
    error "banned cells: function \"$function\" has an operator that is not read"
  }
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]} $function]
  set text {}
  foreach token $tokens {
    if {[dict exists $values $token]} {
      append text [dict get $values $token]
    } elseif {$token in {* &}} {
      append text " & "
    } elseif {$token in {+ |}} {
      append text " | "
    } elseif {$token in {! ^ ( ) 0 1}} {
      append text $token
    } else {
      error "banned cells: function \"$function\" names $token, which is no input"
    }
  }
  if {[catch {expr $text} result]} {
    error "banned cells: function \"$function\" cannot be evaluated"
  }
  return [expr {$result ? 1 : 0}]
}

proc assignments {pins number} {
  set values [dict create]
  foreach pin $pins {
    dict set values $pin [expr {$number & 1}]
    set number [expr {$number >> 1}]
  }
  return $values
}

# One combinational output and its function, or nothing.
proc single_output {cell} {
  if {[dict get $cell sequential] || [dict get $cell tristate] || [llength [dict get $cell outputs]] != 1} {
    return {}
  }
  set output [lindex [dict get $cell outputs] 0]
  if {![dict exists $cell functions $output]} {
    return {}
  }
  return [dict get $cell functions $output]
}

# A one-input cell whose output follows its input.
proc is_buffer {cell} {
  set function [single_output $cell]
  set inputs [dict get $cell inputs]
  if {$function eq {} || [llength $inputs] != 1} {
    return 0
  }
  foreach value {0 1} {
    if {[evaluate_function $function [dict create [lindex $inputs 0] $value]] != $value} {
      return 0
    }
  }
  return 1
}

# Select and data pins of a multiplexer with the given number of selects: for
# each select value one data input is passed, a different one for each value,
# whatever the other data inputs are. The data pins come in the order of the
# select value, the first select as its low bit. Not a multiplexer gives {}.
proc mux_pins {cell selects} {
  set function [single_output $cell]
  set inputs [dict get $cell inputs]
  set width [expr {1 << $selects}]
  if {$function eq {} || [llength $inputs] != $selects + $width} {
    return {}
  }
  foreach select_pins [combinations $inputs $selects] {
    set data [lmap pin $inputs {expr {$pin in $select_pins ? [continue] : $pin}}]
    set chosen {}
    for {set select 0} {$select < $width} {incr select} {
      set followed $data
      for {set number 0} {$number < (1 << $width)} {incr number} {
        set values [assignments $data $number]
        foreach pin $select_pins bit [assignments_bits $select $selects] {
          dict set values $pin $bit
        }
        set output [evaluate_function $function $values]
        set followed [lmap pin $followed {expr {[dict get $values $pin] == $output ? $pin : [continue]}}]
      }
      if {[llength $followed] != 1} {
        break
      }
      lappend chosen [lindex $followed 0]
    }
    if {[llength $chosen] == $width && [llength [lsort -unique $chosen]] == $width} {
      return [dict create selects $select_pins data $chosen]
    }
  }
  return {}
}

proc assignments_bits {number count} {
  set bits {}
  for {set index 0} {$index < $count} {incr index} {
    lappend bits [expr {($number >> $index) & 1}]
  }
  return $bits
}

# Every ordered choice of count pins, since the order of the selects matters.
proc combinations {pins count} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  foreach pin $pins {
    set rest [lsearch -all -inline -not -exact $pins $pin]
    foreach tail [combinations $rest [expr {$count - 1}]] {
      lappend result [linsert $tail 0 $pin]
    }
  }
  return $result
}

proc is_mux4 {cell} {
  return [expr {[mux_pins $cell 2] ne {}}]
}

# BANNED MASTERS
# Delay gates are buffers whose smallest delay is more than twice that of the
# fastest buffer of the same library. The kit's plain buffers lie within 1.5
# times of each other and its delay gates start at 2.4 times, at both corners.
proc find_banned_masters {liberty} {
  set cells [read_liberty_cells $liberty]
  set buffers [dict create]
  set mux4 {}
  dict for {name cell} $cells {
    if {[is_buffer $cell]} {
      if {[dict get $cell delay] eq {}} {
        error "banned cells: buffer $name in $liberty has no delay table"
      }
      dict set buffers $name [tcl::mathfunc::max {*}[dict get $cell delay]]
    } elseif {[is_mux4 $cell]} {
      lappend mux4 $name
    }
  }
  if {[dict size $buffers] == 0} {
    error "banned cells: $liberty has no buffer"
  }
  set fastest [tcl::mathfunc::min {*}[dict values $buffers]]
  set delay {}
  dict for {name intrinsic} $buffers {
    if {$intrinsic > 2.0 * $fastest} {
      lappend delay $name
    }
  }
  if {$delay eq {} || $mux4 eq {}} {
    error "banned cells: $liberty has no delay gate or no four-input mux"
  }
  if {[llength $delay] == [dict size $buffers]} {
    error "banned cells: every buffer of $liberty would be a delay gate"
  }
  return [dict create delay [lsort $delay] mux4 [lsort $mux4]]
}
