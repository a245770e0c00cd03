# NOISE PROBE
# A fresh session for the noise analysis. laypnr prints a warning only once per
# session when its text repeats, so a session that has repaired the layout
# before may show no RSZ-9971 although nets are still flagged. The caller writes
# its database, and this session lists the flags into NOISE_OUT.
source flow/config.tcl
source flow/procs.tcl
source tools/noise.tcl
set_thread_count $::env(NOISE_THREADS)
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_${sram_corner}.lib
}
read_db $::env(NOISE_DB)
set ::clock_tree_built 1
read_constraints constraints/efov_func.sdc
noise_extract $::env(NOISE_RULES)
set out [open $::env(NOISE_OUT) w]
foreach flag [noise_flags] {
  puts $out $flag
}
puts $out "end"
close $out
