# scan_en stays free here, so that placement and repair see the shift paths as well.
set core_period 888.8
set scan_enable free
source flow/sdc/kkr_lane.common.sdc

# SCAN ENABLE
# scan_en is held low in func and shift runs at 10 ns, so its setup paths at the core
# period are not real. Sign-off times them in shift mode, and the flow keeps their hold.
set_false_path -setup -from [get_ports scan_en]
