#!/bin/bash
set -u

fail() {
  echo "fill_timing: $*" >&2
  exit 1
}

[ $# -eq 5 ] || fail "usage: fill_timing.sh DEF FILLED_GDS EXTRACTION_RULES TECHNOLOGY_LEF WORK_DIR"
layout_def=$1
filled_gds=$2
rules=$3
tech_lef=$4
work=$5
for file in "$layout_def" "$filled_gds" "$rules" "$tech_lef"; do
  [ -f "$file" ] || fail "$file is missing"
done

scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")
jobs=${FILL_JOBS:-4}
paths=${FILL_PATHS:-50}
openroad_batch="openroad -threads 1 -exit -no_init -no_splash"

rm -rf "$work"
mkdir -p "$work"

# FILL INTO THE DATABASE
# The extraction takes no notice of a DEF FILLS section, so the fill goes in
# as a grounded special net.
echo ground > "$work/model.txt"
python3 "$scripts/fill_def.py" "$layout_def" "$filled_gds" "$work/fill.def" --model ground > "$work/fill_def.log" 2>&1 \
  || { cat "$work/fill_def.log"; fail "the fill could not be added to $layout_def"; }

# EXTRACTION
# Both layouts with the same rules and technology, one session each.
FILL_TECH_LEF=$tech_lef FILL_DEF=$layout_def FILL_RULES=$rules FILL_SPEF=$work/nofill.spef FILL_CLASSES=$work/classes.txt \
  $openroad_batch "$scripts/fill_extract.tcl" > "$work/extract_nofill.log" 2>&1 &
bare_job=$!
FILL_TECH_LEF=$tech_lef FILL_DEF=$work/fill.def FILL_RULES=$rules FILL_SPEF=$work/fill.spef \
  $openroad_batch "$scripts/fill_extract.tcl" > "$work/extract_fill.log" 2>&1 &
fill_job=$!
status=0
wait $bare_job || status=1
wait $fill_job || status=1
[ $status = 0 ] || { grep -h -E "Error|ERROR" "$work"/extract_*.log | head -10; fail "an extraction failed"; }
rm "$work/fill.def"

# CORNERS
# Sign-off scales one nominal extraction, its capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one.
for state in nofill fill; do
  for pair in slow_1p08V_125C:1.12 fast_1p32V_m40C:0.88; do
    corner=${pair%%:*}
    scale=${pair##*:}
    sed "0,/^\*C_UNIT 1 PF$/s//*C_UNIT $scale PF/" "$work/$state.spef" > "$work/${state}_$corner.spef"
    grep -q "^\*C_UNIT $scale PF$" "$work/${state}_$corner.spef" || fail "$work/$state.spef has no nominal C_UNIT line"
  done
done

# TIMING
# Every mode and corner with and without fill, at most FILL_JOBS sessions at once.
sessions=()
for state in nofill fill; do
  for mode in func shift; do
    for corner in slow_1p08V_125C fast_1p32V_m40C; do
      sessions+=("$state $mode $corner")
    done
  done
done
running=()
status=0
for session in "${sessions[@]}"; do
  set -- $session
  name=${1}_${2}_$3
  (cd "$root" && FILL_CORNER=$3 FILL_PATHS=$paths FILL_TECH_LEF=$tech_lef FILL_DEF=$layout_def \
    FILL_SPEF=$work/${1}_$3.spef FILL_SDC=constraints/efov_$2.sdc FILL_OUT=$work/$name.txt \
    $openroad_batch "$scripts/fill_timing.tcl" > "$work/$name.log" 2>&1) &
  running+=($!)
  if [ ${#running[@]} -ge "$jobs" ]; then
    wait "${running[0]}" || status=1
    running=("${running[@]:1}")
  fi
done
for job in "${running[@]}"; do
  wait "$job" || status=1
done
[ $status = 0 ] || { grep -h -E "Error|ERROR" "$work"/*_*_*.log | head -10; fail "a timing session failed"; }
rm "$work"/*_slow_1p08V_125C.spef "$work"/*_fast_1p32V_m40C.spef

# REPORT
python3 "$scripts/fill_timing_report.py" "$work" --paths "$paths" > "$work/fill_timing.rpt"
status=$?
cat "$work/fill_timing.rpt"
exit $status
