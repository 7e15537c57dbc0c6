source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
# the stage ends in a detailed route, which repeats exactly only at a fixed thread count
set route_threads 12
set_thread_count $route_threads

suppress_message STA 1212
define_corners slow typical fast
# the metal-free ECO's database: slew misses' drivers already on their SLVT twins, the wires as routed
read_db $build/5_3_vt.odb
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
# parasitics of the routed wires, one set of rules for every corner; the Vt swaps moved no wire
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/5_2_route.spef
}

# The SDC after the parasitics: at_mean_arrival picks the register nearest the mean clock arrival by the
# timing it sees when the SDC is read. Read before the SPEF (release 1.2 base), its pick sat about 30 ps from
# the routed mean at FF, and this stage read hold at the fail link's ports 30 ps better than sign-off did
# (fail_data[20] to u_link's pin_data[20]: -27.6 ps on this stage's own database and SPEF with the SDC
# read after them, against -27.4 ps in sign-off).
set ::clock_tree_built 1
read_constraints func
time_port_hold

# Register clock pins: 62 ps at the slowest corner, about 56 ps at TT against sign-off's 60 ps there, since
# sign-off's extraction reads these nets up to about 1.5% slower than this one (wire1639/A: 347.6 ps there
# against 342.7 ps here at TT, fourth closure run); the macros' clock pins are not among them.
# Data pins: the 320 ps limit itself, at every corner. The Vt swaps before this stage leave no data pin over
# it here, and on the seventh closure run sign-off read the worst at 318.7 ps after them. A margin of 310 ps
# split nine more nets there, and each split is a net routed against held metal: one split buffer's pin
# (eco_net_5) met a held M2 wire that the router could not leave in 47 passes.
set slew_limit 320.0
set slew_eco 320.0
set clock_slew_eco 62.0
set split_buffer BUFx12f_ASAP7_75t_SL
set clock_buffer BUFx4f_ASAP7_75t_SL
# a split's clusters are at most about this far across (um)
set cluster_span 40.0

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

proc note {text} {
    set out [open $::build/reports/eco.txt a]
    puts $out $text
    close $out
    puts $text
}

# nets with a load pin over the ECO's slew limit at any corner, worst first, with their worst slew
proc slew_nets {} {
    set_max_transition $::slew_eco [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set_max_transition $::slew_limit [current_design]
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+-\S+\s+\(VIOLATED\)} $line -> pin slew]} continue
        set pin [get_pins $pin]
        if {[get_property $pin direction] ne "input"} continue
        set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        if {![dict exists $nets $net] || [dict get $nets $net] < $slew} { dict set nets $net $slew }
    }
    return $nets
}

# register clock pins over the ECO's clock slew limit, the macros' left out
proc clock_pins_over {} {
    set over {}
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $::clock_slew_eco} { lappend over [list [get_full_name $pin] $slew] }
    }
    return [lsort -real -decreasing -index 1 $over]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set eco_count 0
proc eco_buffer {master x y from} {
    set block [ord::get_db_block]
    set name eco_buf_$::eco_count
    set net_name eco_net_$::eco_count
    incr ::eco_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    return [list $inst $net]
}

# A net's loads fall into clusters of at most about cluster_span across (k-means on the cells' centres,
# seeded west to east), and each cluster takes a buffer at its centre, driven from the net. A net of one
# cluster, a long wire to a few loads, takes its buffer half way from the driver to the loads.
proc split_net {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set driver [driver_of $net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]] }
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set span [to_um [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
    set k [expr {max(1, int(ceil($span / $::cluster_span)))}]
    set k [expr {min($k, [llength $loads])}]
    set sorted [lsort -integer -index 1 $loads]
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
        set load [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $k)}]]
        lappend centres [lrange $load 1 2]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $k {}]
        foreach load $loads {
            lassign $load iterm x y
            set best 0
            set best_distance 1e30
            for {set i 0} {$i < $k} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} { set best $i; set best_distance $distance }
            }
            lset members $best [concat [lindex $members $best] [list $load]]
        }
        set moved {}
        for {set i 0} {$i < $k} {incr i} {
            set group [lindex $members $i]
            if {![llength $group]} { lappend moved [lindex $centres $i]; continue }
            set sx 0; set sy 0
            foreach load $group { set sx [expr {$sx + [lindex $load 1]}]; set sy [expr {$sy + [lindex $load 2]}] }
            lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    set made {}
    for {set i 0} {$i < $k} {incr i} {
        set group [lindex $members $i]
        if {![llength $group]} continue
        lassign [lindex $centres $i] x y
        if {$k == 1 && $driver ne "NULL"} {
            lassign [inst_centre [$driver getInst]] dx dy
            set x [expr {($x + $dx) / 2}]
            set y [expr {($y + $dy) / 2}]
        }
        lassign [eco_buffer $::split_buffer [expr {round($x)}] [expr {round($y)}] $net] inst new_net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $new_net
        }
        lappend made "[$inst getName] ([llength $group] loads)"
    }
    return "span [format %.1f $span] um, [llength $loads] loads, $k clusters: [join $made {, }]"
}

file delete $build/reports/eco.txt
report_state "routed, Vt swaps in, before the ECO"

set slew_misses [slew_nets]
set clock_misses [clock_pins_over]
utl::redirectStringBegin
report_worst_slack -max
report_worst_slack -min
set text [utl::redirectStringEnd]
set timing_misses [llength [regexp -all -inline -line {worst slack (?:max|min) -} $text]]
note "nets over $slew_eco ps: [dict size $slew_misses], register clock pins over $clock_slew_eco ps: [llength $clock_misses], negative worst slacks: $timing_misses"
if {![dict size $slew_misses] && ![llength $clock_misses] && !$timing_misses} {
    note "no miss on the routed design: the ECO changes nothing"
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

# A register clock pin over the limit sits at the far end of a long leaf wire (u_col_map0's check_read
# flop, 44 um from its buffer, on the fourth closure run): it takes a buffer of its own beside it.
foreach miss $clock_misses {
    lassign $miss pin_name slew
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set from [$iterm getNet]
    lassign [inst_centre [$iterm getInst]] x y
    lassign [eco_buffer $clock_buffer $x $y $from] inst new_net
    $iterm disconnect
    $iterm connect $new_net
    note "clock pin $pin_name at [format %.1f $slew] ps: [$inst getName] on [$from getName]"
}

# A net over the slew limit whose driver is as strong as its flavours go (the two scan-enable trees behind
# BUFx16f buffers, 54 and 39 loads, on the fourth closure run) is split into clusters.
dict for {net_name slew} $slew_misses {
    note "net $net_name at [format %.1f $slew] ps: [split_net $net_name]"
}
note "after the edits, on estimated wires for the edited nets:"
foreach {net_name slew} [slew_nets] { note "  still over $slew_eco ps: $net_name [format %.1f $slew] ps" }
foreach miss [clock_pins_over] { note "  clock pin still over $clock_slew_eco ps: $miss" }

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
note "cells locked around legalisation: [expr {[llength $locked] / 2}]"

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

# decap and fill again before the router, as in the first route
filler_placement [fill_masters]
puts "supply connections: [connect_supplies]"
check_supplies

# The nets that the edits changed are routed in rounds, each in a session of its own (flow/eco_route.tcl),
# with every other routed net held as fixed metal. The router does not check corner-to-corner spacing against
# held metal, so after each round its own check runs over the routed nets' areas (flow/eco_check.tcl), and
# each net in a corner marker, the held neighbour too, is routed again in the next round, so that the router
# sees both. Blockages over the markers were tried first: the hold buffer's net then found no clean way into
# its pin.
set to_route {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} { lappend to_route [$net getName] }
}
note "nets to route: [llength $to_route] ([lsort $to_route])"
proc write_lines {path lines} {
    set out [open $path w]
    foreach line $lines { puts $out $line }
    close $out
}
save_stage 5_3_eco_edit
file delete $build/eco_route_seconds.txt
set reroute {}
set checked $to_route
set input $build/5_3_eco_edit.odb
for {set round 1} {1} {incr round} {
    write_lines $build/eco_reroute.txt $reroute
    set ::env(ECO_ROUND) $round
    set ::env(ECO_IN) $input
    set ::env(ECO_OUT) $build/5_3_eco_round$round.odb
    set ::env(ECO_REROUTE) $build/eco_reroute.txt
    if {[catch { exec openroad -exit -no_init flow/eco_route.tcl > $build/logs/eco_route_$round.log 2>@1 } message]} {
        error "the ECO's route, round $round, failed (logs/eco_route_$round.log): [string range $message 0 400]"
    }
    write_lines $build/eco_nets.txt $checked
    set ::env(ECO_IN) $build/5_3_eco_round$round.odb
    set ::env(ECO_NETS) $build/eco_nets.txt
    set ::env(ECO_MARKERS) $build/eco_markers_$round.txt
    file delete $build/eco_markers_$round.txt
    if {[catch { exec openroad -exit -no_init flow/eco_check.tcl > $build/logs/eco_check_$round.log 2>@1 } message]} {
        error "the router's check after round $round failed (logs/eco_check_$round.log): [string range $message 0 400]"
    }
    set file [open $build/eco_markers_$round.txt]
    set found [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    note "router's check over [llength $checked] routed nets after round $round: [llength $found] markers"
    set input $build/5_3_eco_round$round.odb
    if {![llength $found]} break
    if {$round == 6} { error "corner markers against held metal left after six rounds: $found" }
    set reroute {}
    foreach marker $found {
        lassign $marker name type layer mx0 my0 mx1 my1 srcs
        note "  $type on $layer at ($mx0, $my0) - ($mx1, $my1): $srcs"
        foreach src [split $srcs] {
            if {![regexp {^net:(.+)$} $src -> net_name]} continue
            if {$net_name ni $reroute} { lappend reroute $net_name }
            if {$net_name ni $checked} { lappend checked $net_name }
        }
    }
}
set file [open $build/eco_route_seconds.txt]
set route_time [tcl::mathop::+ {*}[read $file]]
close $file
note "ECO route: [llength $to_route] nets and [expr {[llength $checked] - [llength $to_route]}] held neighbours in $round rounds, [expr {$route_time / 60}] min [expr {$route_time % 60}] s of routing at 12 threads, no marker left in the router's check of the routed nets"
file rename -force $input $build/5_3_eco.odb
foreach path [glob -nocomplain $build/5_3_eco_round*.odb] { file delete $path }

set out [open $build/reports/eco.txt a]
puts $out "cells added: [expr {[llength [$block getInsts]] - $cells_before}] (fill included), new cells given a supply: $added, nets rerouted: $rerouted"
close $out
