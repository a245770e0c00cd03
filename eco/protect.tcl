# PROTECTED NETS
# The frozen DEF keeps the wide-spacing rule on the nets that had it. Nets that
# the repair made in the protected set take it here, before they are routed.
set ruled [apply_protection [net_classes]]
puts "eco: [llength $ruled] protected nets take the wide-spacing rule"
