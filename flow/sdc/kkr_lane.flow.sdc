# scan_en stays free here, so that placement and repair see the shift paths as well.
set core_period 888.8
set scan_enable free
source flow/sdc/kkr_lane.common.sdc
