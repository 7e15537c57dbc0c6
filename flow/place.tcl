source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
file mkdir $build/reports
set_thread_count $threads

load_stage 2_pdn $place_corner
read_power_intent
set block [ord::get_db_block]
set top [top_supply]
source $platform/setRC.tcl
lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set_dont_use $dont_use
read_constraints $timing_mode

source flow/spares.tcl
lassign [insert_spares] spare_groups spare_cells
puts "spare groups: $spare_groups, cells: $spare_cells"

# global placement, timing-driven, inside the fences
global_placement -timing_driven -routability_driven -density $place_density -skip_io

# scan chains by location: each domain and clock split into slices from west to east, each slice
# stitched east along its lower half and back west along its upper half
set groups {}
foreach inst [$block getInsts] {
    if {![string match [lindex $scan_flop_map 1]_* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    dict lappend groups [list [supply_of $inst] [clock_root [$inst findITerm CLK]]] $inst
}
set out [open $build/reports/scan_chains.txt w]
puts $out [format "%-5s %-7s %-9s %7s" chain supply clock flops]
foreach {supply clock chains} $scan_chains {
    set key [list $supply $clock]
    if {![dict exists $groups $key]} { error "no scan flops on $supply clocked by $clock" }
    set flops [lmap pair [lsort -integer -index 1 [lmap inst [dict get $groups $key] { list $inst [lindex [$inst getLocation] 0] }]] {
        lindex $pair 0
    }]
    set size [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
    if {$size > $scan_max_length} {
        error "$supply $clock has [llength $flops] scan flops, more than [llength $chains] chains of $scan_max_length"
    }
    foreach chain $chains {
        set points [lmap inst [lrange $flops 0 [expr {$size - 1}]] { concat $inst [$inst getLocation] }]
        set flops [lrange $flops $size end]
        set middle [lindex [lsort -integer -index 2 $points] [expr {[llength $points] / 2}] 2]
        set lower [lmap point $points { if {[lindex $point 2] >= $middle} continue; set point }]
        set upper [lmap point $points { if {[lindex $point 2] < $middle} continue; set point }]
        set order [lmap point [concat [lsort -integer -index 1 $lower] [lsort -integer -decreasing -index 1 $upper]] { lindex $point 0 }]
        # the chain ends on a flop with a synchronous reset, so that its scan output is known after reset
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            set flop [lindex $order $last]
            if {[string match $scan_tail [plain_name $flop]] && [reset_by_synchronizer $flop]} break
        }
        if {$last < 0} { error "chain $chain has no flop reset by a reset synchronizer to end on" }
        set order [concat [lreplace $order $last $last] [lindex $order $last]]
        puts "chain $chain ends on [plain_name [lindex $order end]]"
        set previous [[$block findBTerm scan_in\[$chain\]] getNet]
        foreach flop $order {
            [$flop findITerm SI] disconnect
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [plain_name $flop]_scan]
                [$flop findITerm QN] connect $previous
            }
        }
        set port [$block findBTerm scan_out\[$chain\]]
        set tail [tied_load [$port getNet] $port]
        if {$tail eq ""} { error "scan_out\[$chain\] is not tied off in the netlist" }
        $tail disconnect
        $tail connect $previous
        puts $out [format "%-5d %-7s %-9s %7d" $chain $supply $clock [llength $points]]
    }
    dict unset groups $key
}
close $out
if {[dict size $groups]} {
    error "scan flops outside the planned chains: [dict keys $groups]"
}
remove_idle_ties

# synthesis leaves one tie cell a module, which reached up to 97 pins across 40 um: each load gets its own
foreach port [list TIELOx1_ASAP7_75t_[flavour_tag [lindex $flavours 0]]/L TIEHIx1_ASAP7_75t_[flavour_tag [lindex $flavours 0]]/H] {
    repair_tie_fanout -separation 1 $port
}

# scan_en and scan_mode reach thousands of pins, and repair buffers them only while no case analysis holds them
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# gate cloning is left out, since a cloned clamp would take the domain of its switched input
repair_timing -setup -skip_gate_cloning -max_passes $repair_passes

puts "cells added by repair: [settle_new_cells]"

# checks before legalization: macros, endpoints that no bound times, supplies
connect_supplies
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set text [utl::teeStringEnd]
set loose {}
set listing 0
foreach line [split $text \n] {
    if {[regexp -nocase {unconstrained endpoints|unclocked register} $line]} { set listing 1; continue }
    if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} { set listing 0; continue }
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    # the timer also lists endpoints that only a set_max_delay times
    # spare flip-flops have their clock pins tied until a change wires them
    if {[string match spare_g* $name]} continue
    if {![llength $pins] || ![llength [find_timing_paths -to $pins -path_delay max]]} { lappend loose $name }
}
if {[catch {
    check_macros
    if {[llength $loose]} {
        error "unconstrained endpoints or unclocked registers ([llength $loose]):\n  [join [lrange $loose 0 19] "\n  "]"
    }
    check_supplies 0
} message]} {
    write_db $build/3_place.failed.odb
    error $message
}

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies
foreach name [concat $top [switched_supplies] [ground_net_name]] {
    check_power_grid -net $name
}

# placed timing at the slow corner
estimate_parasitics -placement
set report $build/reports/place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_cell_usage -file $build/reports/place_cells.txt
save_stage 3_place
