# scan_en stays free here, so that placement and repair see the shift paths as well.
set core_period 888.8
set scan_enable free
source flow/sdc/kkr_lane.common.sdc

# SCAN ENABLE
# scan_en is held low in func and shift runs at 10 ns, so its setup paths at the core
# period are not real. Sign-off times them in shift mode, and the flow keeps their hold.
set_false_path -setup -from [get_ports scan_en]

# HOLD MARGIN AT THE SAMPLE INPUTS
# The flow repairs hold to a 10 ps margin on estimated wires, and sign-off on extracted
# wires read the sample inputs 33 ps below that (signoff-3: -23.4 ps at SS from
# smp_data[150] into in_data[150]), so the flow repairs these paths against an arrival
# 25 ps earlier than the budget's. Sign-off keeps the budget of 0.
set_input_delay {*}$core_outside -min -25 $sample_inputs
