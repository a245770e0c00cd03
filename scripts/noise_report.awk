# Reads the noise report of a layout and fails on a flagged protected net, a
# missing class line or a missing summary.
BEGIN {
  split("reset_port test_mode reset_tree reset_tie clock_root crossing", names)
  for (i in names) protected[names[i]] = 1
  split("reset_port test_mode reset_tree reset_tie clock_root crossing scan_enable clock_leaf data", all)
}
$1 in protected || $1 == "scan_enable" || $1 == "clock_leaf" || $1 == "data" {
  nets[$1] = $2
  next
}
$1 == "flag" {
  if ($2 in protected) {
    flagged++
    print "FAIL " $2 " net " $5 " flagged (" $3 ", " $4 ")"
  } else {
    outside++
    print "note " $2 " net " $5 " flagged (" $3 ", " $4 "), sampled in time"
  }
  next
}
$1 == "protected_flagged" {
  summary = $2
  next
}
END {
  for (i in all) {
    if (!(all[i] in nets)) {
      print "FAIL no line for class " all[i]
      missing++
    }
  }
  if (summary == "") {
    print "FAIL the report has no protected_flagged line"
    exit 1
  }
  if (summary + 0 != flagged + 0) {
    print "FAIL the summary gives " summary " flagged protected nets, the lines " flagged + 0
    exit 1
  }
  for (class in protected) total += nets[class]
  printf "noise: %d protected nets, %d flagged; %d flagged outside the set\n", total, flagged, outside
  if (flagged || missing) exit 1
}
