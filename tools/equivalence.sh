#!/bin/sh
set -eu
rtl_list=$1 netlist=$2 hints=$3 work=$4 lanes=$5 threads=$6
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
std_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_512=RM_IHPSG13_1P_512x64_c2_bm_bist
sram_256=RM_IHPSG13_1P_256x64_c2_bm_bist
sram_libs="$kit/sg13g2_sram/lib/${sram_512}_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram_256}_slow_1p08V_125C.lib"

# eqcheck refuses links and inputs in its own folder, so it runs in the real
# folder with every input one level below.
root=$(pwd -P)
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"

# REFERENCE
gatesyn ref --top efov -f "$root/$rtl_list" -G LANES="$lanes" --lib "$std_lib" \
  $(for lib in $sram_libs; do echo --lib "$lib"; done) \
  --blackbox $sram_512 --blackbox $sram_256 --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# CANDIDATE
# The scan outputs leave the port list and stay as wires, as the reference has none.
perl -0pe 's/\(\s*scan_out\s*,/(/; s/,\s*scan_out(\s*[,)])/$1/; s/\boutput\s*(\[7:0\])?\s*scan_out\s*;/wire $1 scan_out;/' \
  "$root/$netlist" > "$work/in/net.v"
cp -r "$root/$hints" "$work/in/hints"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'efov'
verilog_design2_top: 'efov'
liberty_files: ['$std_lib', $(echo $sram_libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /")]
mode: replace
clock_gates: as_enables
coarse_cells: true
clock: ['core_clk', 'pix_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0, pix_rst_n: 0, fab_rst_n: 0}
reset_cycles: 8
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 1800
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
