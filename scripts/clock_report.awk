$1 == "FIGURE" { print; value[$2] = $3; next }
{ print }

END {
  if (!("banned_eco_change_pct" in value) || !("core_skew_ns" in value)) {
    print "clock check: FAIL, figures are missing"
    exit 1
  }
  if (!("banned_delay_on_macro_inputs" in value) || !("banned_delay_on_scan_paths" in value)) {
    print "clock check: FAIL, the delay cells are not split by where they sit"
    exit 1
  }
  held = value["banned_delay_on_macro_inputs"] + value["banned_delay_on_scan_paths"]
  if (held > delay_limit) {
    printf "clock check: FAIL, %d delay cells on SRAM inputs and scan paths, over the first full pass's %d\n", held, delay_limit
    exit 1
  }
  if (value["banned_eco_change_pct"] > limit) {
    printf "clock check: FAIL, the projected change of %s%% is over %d%%\n", value["banned_eco_change_pct"], limit
    exit 1
  }
  print "clock check: pass"
}
