#!/bin/sh
# Antenna check of a GDS with a stricter copy of the kit's antenna deck.
#
# Usage: antenna_strict.sh GDS TOPCELL OUTDIR
#
# The kit's deck counts a gate as protected when any diffusion joins its net,
# also one that only a higher metal joins, so it passes antennas that the
# layers below that metal build up while they are etched. The copy written to
# OUTDIR/strict.drc (the kit's deck is read from $PDK_ROOT and not kept here)
# drops that protection flag and counts a net's ratio as zero only where a
# diode of more than 0.16 um2 joins it. The copy runs in KLayout on the GDS and
# writes OUTDIR/antenna.lyrdb. Prints the count of markers by rule and ends
# with "antenna: N markers"; exits 1 on any marker, and also when the deck
# cannot be written, the run fails, or its report lacks a rule category.
set -eu
# The deck takes a relative report path from its own folder: every path is
# made absolute.
gds=$(realpath "$1")
top=$2
mkdir -p "$3"
out=$(realpath "$3")
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
rm -f "$out/strict.drc" "$out/antenna.lyrdb"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
# Each edit must have taken: the deck's text is the kit's and may change.
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$deck_dir'"; do
  if ! grep -qF "$pattern" "$out/strict.drc"; then
    echo "antenna: the kit's deck did not take the edit $pattern"
    exit 1
  fi
done

if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1; then
  tail -5 "$out/antenna.log"
  echo "antenna: the run failed"
  exit 1
fi
if [ ! -s "$out/antenna.lyrdb" ] || ! grep -q "<name>Ant.b_Metal1</name>" "$out/antenna.lyrdb"; then
  echo "antenna: the report is missing or lacks its rules"
  exit 1
fi

# Markers by rule: each <item> names its category.
markers=$(grep -c "<item>" "$out/antenna.lyrdb" || true)
grep -o "<category>'*[A-Za-z0-9_.]*'*</category>" "$out/antenna.lyrdb" | sed "s/<[^>]*>//g; s/'//g" \
  | sort | uniq -c | sed 's/^ */antenna: /' || true
echo "antenna: $markers markers"
[ "$markers" -eq 0 ]
