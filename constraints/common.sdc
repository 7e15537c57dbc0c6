# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation, 10% on the SRAMs, whose views are typical only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ring_clk and core_clk meet only in two-stage synchronizers and in handshakes whose data is held, so each
# crossing is bounded to one core cycle instead of being timed between unrelated edges
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# power_good comes from the board without a clock and is synchronized, and power_request drives the
# board's switch, which has no clock either. Both get the crossing bound and no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports power_good]
set_false_path -hold -from [get_ports power_good]
set_max_delay 1250 -ignore_clock_latency -to [get_ports power_request]
set_false_path -hold -to [get_ports power_request]
