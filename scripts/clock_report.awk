$1 == "FIGURE" { print; value[$2] = $3; next }
{ print }

END {
  if (!("banned_eco_change_pct" in value) || !("core_skew_ns" in value)) {
    print "clock check: FAIL, figures are missing"
    exit 1
  }
  if (value["banned_eco_change_pct"] > limit) {
    printf "clock check: FAIL, the projected change of %s%% is over %d%%\n", value["banned_eco_change_pct"], limit
    exit 1
  }
  print "clock check: pass"
}
