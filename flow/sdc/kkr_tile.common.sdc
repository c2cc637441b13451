# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
if {$scan_enable ne "free"} {
  # scan_en is static in each sign-off mode: low in func, high in shift.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Inputs are driven by the lane's spine buffers, and each output sees a spine register
# in the channel behind up to 50 um of wire (about 10 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The lane floorplan sets the outside share of each path, counted from the mean clock
# arrival at the registers (s = 123.12 um, c = 10 um at 888.8 ps):
#   halo_past, halo_next   550 ps  a spine stage register up to four columns (about
#                                  570 um of route) away, clock-to-output plus a
#                                  buffered wire, derived as 543 ps in the plan
#   smp_*, cfg_*, reset    250 ps  the spine register of the tile's own column, across
#                                  the channel
#   log_data               300 ps  the gather register of the tile's column, whose
#                                  input also fans out to the halo selection
#   fld_*, stat_sat        250 ps  the field transport register of the tile's column
#   scan_*                 250 ps  the neighbouring tile of the ring, or the lane pin
# Every input meets its first flop and every output leaves a flop, so the tile's own
# share is a short wire and the remainder of the period is margin. Lane-20's routed halo
# paths reached 496.5 ps at SS, over the 450 ps that the tile had until then at 63 of
# 1,760 pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set halo_inputs [get_ports {halo_past[*] halo_next[*]}]
set_input_delay {*}$outside -max 550 $halo_inputs
set_input_delay {*}$outside -min 0 $halo_inputs

set column_inputs [get_ports {smp_valid smp_data[*] cfg_amp[*] cfg_lsb core_rst_n}]
set_input_delay {*}$outside -max 250 $column_inputs
set_input_delay {*}$outside -min 0 $column_inputs

set_output_delay {*}$outside -max 300 [get_ports {log_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {log_data[*]}]

set field_outputs [get_ports {fld_valid fld_i[*] fld_q[*] stat_sat}]
set_output_delay {*}$outside -max 250 $field_outputs
set_output_delay {*}$outside -min 0 $field_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 250 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
