set core_period 1250
set ring_period 10000
source constraints/common.sdc

# functional mode: scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# the resets assert asynchronously and reach the registers only through their synchronizers, which get
# the crossing bound and no hold check. In shift the synchronizers are bypassed and the reset ports
# carry the port budget instead, which also times the gates that block the ports during reset.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset/u_sync/u_stage1/D]
set_max_delay 1250 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring_reset/u_sync/u_stage1/D]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset/u_sync/u_stage1/D]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_ring_reset/u_sync/u_stage1/D]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# fail link
set_input_delay {*}$core_outside -max 500 [get_ports {fail_valid fail_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {fail_valid fail_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports fail_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fail_ready]

# result link
set_input_delay {*}$core_outside -max 560 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]
set_output_delay {*}$core_outside -max 560 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {result_valid result_data[*]}]

# register ring
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_data ring_in_frame}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data ring_in_frame}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data ring_out_frame}]

# nothing drives or samples the scan ports outside shift, which times them, so a bound of one core
# cycle keeps their paths constrained here
set_max_delay 1250 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 1250 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
