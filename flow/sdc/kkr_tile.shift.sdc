set core_period 10000
set scan_enable 1
source flow/sdc/kkr_tile.common.sdc
