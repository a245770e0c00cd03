# CHAINS FROM THE NETLIST
FILENAME ~ /chains\.txt$/ {
  chains++
  flops += $4
  latches += $8
  if (shortest == "" || $4 < shortest) shortest = $4
  if ($4 > longest) longest = $4
  next
}

# CHAINS THAT SHIFTED
/^chain [0-9]+: [0-9]+ bits out after exactly/ {
  shifted++
}

END {
  spread = shortest > 0 ? 100.0 * (longest - shortest) / shortest : 100.0
  printf "FIGURE scan_chains %d\n", chains
  printf "FIGURE scan_flops %d\n", flops
  printf "FIGURE scan_chain_shortest %d\n", shortest
  printf "FIGURE scan_chain_longest %d\n", longest
  printf "FIGURE scan_chain_spread_pct %.2f\n", spread
  printf "FIGURE scan_lockup_latches %d\n", latches
  printf "FIGURE scan_chains_shifted %d\n", shifted
  if (chains != 8 || shifted != chains || spread > 10.0) {
    print "scan check: FAIL"
    exit 1
  }
  print "scan check: pass"
}
