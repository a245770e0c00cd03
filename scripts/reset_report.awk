# One row for each net, with the slow and fast figures side by side.
/^# / {
  corner = ($3 ~ /^slow/) ? "slow" : "fast"
  if (FNR == 1 && layout == "") layout = $4
  next
}

$1 == "net" {
  name = $2
  for (i = 3; i < NF; i += 2) field[$i] = $(i + 1)
  if (!(name in seen)) {
    seen[name] = 1
    order[++count] = name
  }
  shape[name] = sprintf("%6d %6d %7d %6d", field["fanout"], field["sinks"], field["buffers"], field["levels"])
  insertion[name, corner] = sprintf("%6.3f %6.3f", field["insertion_max"], field["insertion_mean"])
  if ("recovery" in field) {
    late[name, corner] = field["recovery"]
    early[name, corner] = field["removal"]
    kind[name] = "recovery/removal"
  } else {
    late[name, corner] = field["setup"]
    early[name, corner] = field["hold"]
    kind[name] = "setup/hold"
  }
  delete field
  next
}

END {
  if (count == 0) {
    print "reset report: FAIL, no net was reported"
    exit 1
  }
  printf "layout %s\n", layout
  printf "%-26s %6s %6s %7s %6s | %-13s | %-13s | %-16s %-16s %s\n", "net", "fanout", "sinks", "buffers", "levels", \
    "slow max mean", "fast max mean", "slow late early", "fast late early", "checks"
  missing = 0
  for (i = 1; i <= count; i++) {
    name = order[i]
    if (!((name, "slow") in insertion) || !((name, "fast") in insertion)) missing++
    printf "%-26s %s | %-13s | %-13s | %7s %8s %7s %8s  %s\n", name, shape[name], insertion[name, "slow"], \
      insertion[name, "fast"], late[name, "slow"], early[name, "slow"], late[name, "fast"], early[name, "fast"], kind[name]
  }
  if (missing) {
    printf "reset report: FAIL, %d nets lack a corner\n", missing
    exit 1
  }
  print "reset report: done"
}
