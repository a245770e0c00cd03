#!/bin/bash
set -u

fail() {
  echo "fill_keepout: $*" >&2
  exit 1
}

[ $# -eq 7 ] || fail "usage: fill_keepout.sh DEF FIRST_FILL_GDS EXTRACTION_RULES TECHNOLOGY_LEF SDC SLACK_NS OUT"
layout_def=$1
first_gds=$2
rules=$3
tech_lef=$4
sdc=$5
slack=$6
out=$7
for file in "$layout_def" "$first_gds" "$rules" "$tech_lef" "$sdc"; do
  [ -f "$file" ] || fail "$file is missing"
done

scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")
work=$out.work
rm -rf "$work" "$out"
mkdir -p "$work"

# FIRST FILL AS A GROUNDED NET
python3 "$scripts/fill_def.py" "$layout_def" "$first_gds" "$work/fill.def" --model ground > "$work/fill_def.log" 2>&1 \
  || { cat "$work/fill_def.log"; fail "the first fill could not be added to $layout_def"; }

# EXTRACTION, TIMING AND WIRES
(cd "$root" && FILL_KEEPOUT_SLACK=$slack FILL_TECH_LEF=$tech_lef FILL_DEF=$work/fill.def FILL_RULES=$rules \
  FILL_SDC=$sdc FILL_OUT=$work/keepout.txt \
  openroad -threads 1 -exit -no_init -no_splash "$scripts/fill_keepout.tcl" > "$work/keepout.log" 2>&1) \
  || { grep -E "Error|ERROR" "$work/keepout.log" | head -10; fail "the keep-out session failed, see $work/keepout.log"; }
tail -1 "$work/keepout.txt" | grep -q "^end [0-9]* nets [0-9]* shapes$" || fail "$work/keepout.txt is incomplete"
grep "^fill_keepout:" "$work/keepout.log"
mv "$work/keepout.txt" "$out"
rm -rf "$work"
