source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
set_thread_count $threads

suppress_message STA 1212
define_corners slow typical fast
read_db $build/4_cts.odb
foreach {corner kit_corner} {slow SS typical TT fast FF} {
    foreach lib [concat [kit_cell_libs $kit_corner] [kit_macro_libs]] {
        read_liberty -corner $corner $lib
    }
}
read_power_intent
set block [ord::get_db_block]
source $platform/setRC.tcl

# signals on M2 to M7, the tree on M4 to M7 as it was estimated; M8 and M9 carry only the mesh.
# every cell pin is reached from M2, so M2 keeps half its tracks for the router's pin access and M3 a
# third; with these the first run used M2 41%, M3 35%, M4 33%, M5 15%, M6 29% and M7 4% of what was left
# and ended without overflow after five extra iterations
lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
foreach {layer adjustment} {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/groute_congestion.rpt -verbose

# the SDC once the routes are estimated: its port budgets count from the register nearest the mean clock
# arrival by the timing that it sees when read
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints func
time_port_hold

# repair on global-route parasitics, twice: legalisation and rerouting move what the first round fixed.
# the scan trees are repaired with their case analysis lifted, as after the tree.
# Fanout is bounded too: on the fourth closure run's extracted wires, 24 scan-enable pins behind two BUFx16f
# buffers (54 loads over 63 um, 39 loads over 135 um) read up to 357.8 ps of slew against 320 ps, where this
# estimate had kept them under the margin; the wire, not the driver, set their slew
set_max_fanout $repair_max_fanout [current_design]
set setup_cells 0
set hold_buffers 0
set added 0
foreach round {1 2} {
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports {scan_en scan_mode}]
    # extracted wires came out heavier than this estimate: 431 pins over slew on the first route
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set count [llength [$block getInsts]]
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
    incr setup_cells [expr {[llength [$block getInsts]] - $count}]
    set count [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin -verbose
    repair_shift_hold $hold_margin
    incr hold_buffers [expr {[llength [$block getInsts]] - $count}]
    # the hold buffers load nets after their repair: slew and capacitance once more, with the margin that the
    # closure run's extracted wires asked for (226 pins over the slew limit at SS after a 10% margin here)
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    incr added [settle_new_cells]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_$round.rpt
}
connect_supplies
check_supplies

# the kit has no antenna rules, so this finds nothing to repair unless the technology changes
repair_antennas -iterations 3
check_antennas -report_file $build/reports/groute_antennas.txt

estimate_parasitics -global_routing
set report $build/reports/groute_timing.txt
set out [open $report w]
puts $out "cells added by setup repair: $setup_cells, hold buffers: $hold_buffers, cells added in all: $added"
close $out
report_tns -max >> $report
foreach corner {slow typical fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
save_stage 5_1_groute
