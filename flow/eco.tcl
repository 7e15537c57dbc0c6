source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
# the stage ends in a detailed route, which repeats exactly only at a fixed thread count
set route_threads 12
set_thread_count $route_threads

suppress_message STA 1212
define_corners slow typical fast
read_db $build/5_2_route.odb
foreach {corner kit_corner} {slow SS typical TT fast FF} {
    foreach lib [concat [kit_cell_libs $kit_corner] [kit_macro_libs]] {
        read_liberty -corner $corner $lib
    }
}
read_power_intent
set block [ord::get_db_block]
source $platform/setRC.tcl
lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints func
time_port_hold

# parasitics of the routed wires, one set of rules for every corner
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/5_2_route.spef
}

proc report_state {title} {
    set report $::build/reports/eco.txt
    set out [open $report a]
    puts $out "== $title"
    close $out
    report_worst_slack -max >> $report
    report_tns -max >> $report
    report_worst_slack -min >> $report
    report_tns -min >> $report
    foreach corner {slow typical fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 3 -format end >> $report
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format end >> $report
    }
    report_check_types -max_slew -max_capacitance -violators >> $report
}
file delete $build/reports/eco.txt
report_state "routed, before the ECO"

# a clean route passes through unchanged, since any edit costs a detailed route of the whole block
utl::redirectStringBegin
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
set text [utl::redirectStringEnd]
set misses [llength [regexp -all -inline -line {worst slack (?:max|min) -|VIOLATED} $text]]
if {!$misses} {
    set out [open $build/reports/eco.txt a]
    puts $out "no miss on the routed design: the ECO changes nothing"
    close $out
    save_stage 5_3_eco
    exit
}

# each net's pins and their places, to find the nets whose wires the edits spoil
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]
        }]]
    }
    return $pins
}
set pins_before [net_pins]
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# tie cells are split at placement: a second split here moved 475 cells and spoiled the wires of their nets

# slew and capacitance against the extracted wires, with a margin, the scan trees included as after the tree
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# leaf wires of some gated branches ran up to 140 um from their buffer, over the 60 ps clock slew limit at TT
repair_clock_nets -max_wire_length 40

repair_timing -setup -setup_margin [expr {$setup_margin / 4}] -skip_gate_cloning -verbose

# the extracted wires leave no estimate to cover: hold is repaired to zero, so that only misses take a buffer
repair_timing -hold -hold_margin 0 -verbose
repair_shift_hold 0

# only new and resized cells move in legalisation: every other cell is locked around it, so that the
# wires of their nets stay as routed
set added [settle_new_cells]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} continue
    lassign [dict get $masters_before $name] master status
    if {[[$inst getMaster] getName] ne $master || $status ni {PLACED LOCKED FIRM}} continue
    lappend locked $inst $status
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
check_placement
set out [open $build/reports/eco.txt a]
puts $out "cells locked around legalisation: [expr {[llength $locked] / 2}]"
close $out

# wires of nets whose pins were added, removed or moved go, and those nets are routed again
set pins_after [net_pins]
set rerouted 0
dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# fill again before the router, as in the first route
set fillers {}
foreach flavour $flavours {
    foreach cell {FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_[flavour_tag $flavour]
    }
}
filler_placement $fillers
puts "supply connections: [connect_supplies]"
check_supplies

# The router can stop on a pin without an access point (DRT-1231) on a net that the edits did not touch.
# Its wires go too, and the route starts again; the nets so treated are listed in the report.
set access_rerouted {}
for {set attempt 1} {1} {incr attempt} {
    if {![catch { detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1 } message]} break
    if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
        error "detailed route of the ECO, attempt $attempt: $message"
    }
    set iterm [$block findITerm $pin_name]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
        error "detailed route of the ECO: no routed net at the pin $pin_name without access ($message)"
    }
    odb::dbWire_destroy $wire
    lappend access_rerouted [$net getName]
}
save_stage 5_3_eco
check_antennas -report_file $build/reports/eco_antennas.txt

set out [open $build/reports/eco.txt a]
puts $out "cells added: [expr {[llength [$block getInsts]] - $cells_before}] (fill included), new cells given a supply: $added, nets rerouted: $rerouted"
puts $out "nets rerouted again after a pin without access: [llength $access_rerouted] [lsort $access_rerouted]"
close $out
