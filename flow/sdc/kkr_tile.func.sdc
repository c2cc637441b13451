set core_period 888.8
set scan_enable 0
source flow/sdc/kkr_tile.common.sdc
