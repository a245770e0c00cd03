source [file dirname [info script]]/procs.tcl

# ROUTED STATE
# Repair sized the touched nets for their estimated wires, but the router may
# lead one far round a crowded region. On layout rst a net whose load repair
# had resized came back three times as long and over its capacitance limit.
# The routed layout is therefore extracted and repaired once more, and the
# steps after this one place and route only what that second repair changes.
set reference_state $run_dir/routed_state.txt
write_layout_state $reference_state

# PARASITICS
extract_corners $rcx_rules $run_dir/routed.spef

# ROUTING SESSION
global_route -start_incremental
