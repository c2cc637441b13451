# SETUP REPAIR AT PLACEMENT
# The stock flow repairs setup only after the clock tree. Repairing here, with SLVT
# and the larger scan flops free, shows at placement what sizing can reach and what
# the RTL must still fix.
repair_timing -setup -setup_margin 0 -max_passes 4 -verbose
detailed_placement
check_placement
estimate_parasitics -placement

# SUPPLY CONNECTIONS
global_connect
