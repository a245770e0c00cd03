# NOISE ANALYSIS HOOK
# laypnr judges coupled noise inside repair_design and names only the worst net
# of each kind (RSZ-9971 for nets ahead of set or reset pins, RSZ-9973 for SRAM
# inputs). To list every flagged net, repair_design runs in a trial that is
# taken back, and each named net is taken out of the next round by cutting its
# loads, until no message is left. Each entry is {kind net figure}: the share of
# the supply that neighbours could move a reset net by, or the slew of an SRAM
# input in ns.

proc noise_extract {rules} {
  extract_parasitics -for_timing -pairs -ext_model_file $rules
}

proc noise_flags {} {
  set block [ord::get_db_block]
  set flags {}
  set rounds 0
  begin_trial
  while {1} {
    if {[incr rounds] > 500} {
      end_trial -undo
      error "noise: the flagged nets did not run out after 500 rounds"
    }
    tee -variable text -quiet {repair_design}
    set found 0
    if {[regexp {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+)} $text -> count name figure]} {
      lappend flags [list reset $name $figure]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        end_trial -undo
        error "noise: flagged net $name is not in the design"
      }
      $net setDoNotTouch 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          [$iterm getInst] setDoNotTouch 0
          $iterm disconnect
        }
      }
      set found 1
    }
    if {[regexp {RSZ-9973\] Switching neighbours could put (\d+) input\(s\) of blocks over their limit of slew: (\S+)/(\S+) has ([0-9.]+)} $text -> count macro pin slew]} {
      set iterm [[$block findInst $macro] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        end_trial -undo
        error "noise: flagged pin $macro/$pin is not connected"
      }
      lappend flags [list block_input [[$iterm getNet] getName] $slew]
      $iterm disconnect
      set found 1
    }
    if {!$found} {
      foreach code [regexp -all -inline {RSZ-997[0-9]} $text] {
        if {$code ni {RSZ-9970 RSZ-9972}} {
          end_trial -undo
          error "noise: unread message $code"
        }
      }
      break
    }
  }
  end_trial -undo
  return $flags
}

# The flags of the layout as it stands, from a session of its own.
proc noise_flags_fresh {rules work} {
  set database $work/noise_probe.odb
  set listing $work/noise_probe.txt
  file delete -force $listing
  write_db $database
  set ::env(NOISE_DB) $database
  set ::env(NOISE_RULES) $rules
  set ::env(NOISE_OUT) $listing
  set ::env(NOISE_THREADS) [thread_count]
  if {[catch {exec laypnr -exit -no_init -no_splash -threads [thread_count] -log $work/noise_probe.log tools/noise_probe.tcl >@ stdout 2>@ stderr} failure]} {
    error "noise: the probe session failed ($failure), see $work/noise_probe.log"
  }
  set file [open $listing]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines end] ne "end"} {
    error "noise: $listing is cut short"
  }
  file delete -force $database
  return [lrange $lines 0 end-1]
}
