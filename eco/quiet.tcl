# PROTECTED NETS AFTER ROUTING
# The updated kit's wires load every net more, so the noise analysis runs again
# on the routed ECO. Flagged protected nets get a stronger driver in place.
set flagged [protect_routed_nets $rcx_rules $run_dir/noise_drc.rpt eco]
puts "eco: [llength $flagged] protected nets still flagged after routing"
