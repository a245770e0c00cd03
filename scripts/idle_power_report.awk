$1 == "busy" { busy = $3 }
$1 == "idle" { idle = $3 }
$1 == "idle_clocked_flops" { clocked = $2 }
$1 == "parasitics" || $1 == "corner" { notes = notes "# " $0 "\n" }

END {
  if (busy <= 0 || idle == "") {
    print "idle power check: FAIL, no power figures"
    exit 1
  }
  ratio = 100.0 * idle / busy
  printf "FIGURE busy_cell_power_mw %.3f\n", busy
  printf "FIGURE idle_cell_power_mw %.3f\n", idle
  printf "FIGURE idle_power_pct %.1f\n", ratio
  printf "FIGURE idle_clocked_flops %d\n", clocked
  printf "%s", notes
  if (ratio > limit) {
    printf "idle power check: FAIL, %.1f%% is over %d%%\n", ratio, limit
    exit 1
  }
  print "idle power check: pass"
}
