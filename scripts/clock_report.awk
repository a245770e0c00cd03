$1 == "FIGURE" { print; value[$2] = $3; next }
{ print }

function row(domain, corner, class, count_name,    prefix, last, line) {
  prefix = domain "_" corner "_" class
  if (!((prefix "_" count_name) in value)) {
    return
  }
  if (class == "leaf") {
    last = value[prefix "_skew_ns"]
  } else if (class == "sram") {
    last = value[prefix "_lead_min_ns"] " to " value[prefix "_lead_max_ns"]
  } else {
    last = ""
  }
  line = sprintf("%-6s %-6s %-11s %6d %7.3f %7.3f %7.3f   %s", domain, corner, class, value[prefix "_" count_name], \
    value[prefix "_min_ns"], value[prefix "_mean_ns"], value[prefix "_max_ns"], last)
  sub(/ +$/, "", line)
  print line
}

END {
  split("core pix fab", domains, " ")
  split("slow fast", corners, " ")
  split("registers min_ns mean_ns max_ns skew_ns", leaf_names, " ")
  if (!("banned_eco_change_pct" in value)) {
    print "clock check: FAIL, figures are missing"
    exit 1
  }
  for (d = 1; d <= 3; d++) {
    for (c = 1; c <= 2; c++) {
      for (n = 1; n <= 5; n++) {
        if (!((domains[d] "_" corners[c] "_leaf_" leaf_names[n]) in value)) {
          printf "clock check: FAIL, no %s_%s_leaf_%s\n", domains[d], corners[c], leaf_names[n]
          exit 1
        }
      }
    }
  }
  for (c = 1; c <= 2; c++) {
    if (!(("core_" corners[c] "_sram_lead_ns") in value)) {
      printf "clock check: FAIL, no SRAM lead at the %s corner\n", corners[c]
      exit 1
    }
  }

  # INSERTION TABLE
  printf "\n%-6s %-6s %-11s %6s %7s %7s %7s   %s\n", "clock", "corner", "sinks", "count", "min", "mean", "max", "skew or lead (ns)"
  for (d = 1; d <= 3; d++) {
    for (c = 1; c <= 2; c++) {
      row(domains[d], corners[c], "leaf", "registers")
      row(domains[d], corners[c], "tap_enable", "registers")
      row(domains[d], corners[c], "root_enable", "registers")
      row(domains[d], corners[c], "sram", "pins")
    }
  }
  print ""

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
