# Wire estimates

# Estimate wires from the sign-off extraction rules
# The platform's layer values put the routed clock tree about a quarter faster than extraction at the slow
# corner finds it, so the tree was balanced and sized for wires lighter than the real ones. The maximum rules
# serve both corners here, and the fast corner is checked on its own extraction after routing.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
