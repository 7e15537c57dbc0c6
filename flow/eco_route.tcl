# One round of the ECO's route, in a session of its own (flow/eco.tcl starts it). The router takes only the
# nets without a wire; every other routed net is held for the route: its wires become special wires of the
# same shapes, which the router keeps as fixed metal and routes around, its guides go, and its pins are
# disconnected for the route (with them connected to a special net, the router's pin-access writer stops on
# signal 11 at the end of the route). After the route the special wires go, and each held net takes back its
# pins, its route guides and its own wire, which was kept detached and unchanged. (The router reads the guides
# of special nets too, and stops on a pin that none of them visits; the guides are kept so that a held net can
# be routed again in a later round.)
#
# Given the whole block instead, the router passes over every window (about 50 min a pass at 12 threads) and
# held about 3,000 M1 and M2 spacing markers through its second pass (fifth closure run).
#
# A session of its own for each round, and for the check after it (flow/eco_check.tcl): the router keeps the
# design that it read first for the rest of a session, so a check or a second route in the same session would
# read the metal as the first call saw it.
#
# Environment: ECO_IN and ECO_OUT (databases), ECO_REROUTE (nets whose wires go first, one a line),
# ECO_ROUND.
source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
set route_threads 12
set_thread_count $route_threads
read_db $::env(ECO_IN)
read_power_intent
set block [ord::get_db_block]
lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
set round $::env(ECO_ROUND)

proc note {text} {
    set out [open $::build/reports/eco.txt a]
    puts $out $text
    close $out
    puts $text
}

proc read_lines {path} {
    set file [open $path]
    set lines [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    return $lines
}

proc hold_routed_nets {} {
    set held {}
    set shapes 0
    set misplaced 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set box [odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE]
                    # the special via must cover exactly the routed one
                    if {[$box xMin] != [$shape xMin] || [$box yMin] != [$shape yMin]
                        || [$box xMax] != [$shape xMax] || [$box yMax] != [$shape yMax]} {
                        incr misplaced
                    }
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        set iterms [$net getITerms]
        # the database refuses to disconnect a pin of a dont_touch cell or net (the spares): the mark is
        # lifted for the route and put back after it
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend ::untouched $net
        }
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend ::untouched $inst
            }
            $iterm disconnect
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        $net clearGuides
        $wire detach
        $net setSpecial
        lappend held $net $wire $swire $iterms $guides
    }
    if {$misplaced} { error "holding the routed nets: $misplaced special vias do not cover their routed vias" }
    note "nets held for the route: [expr {[llength $held] / 5}] with $shapes shapes"
    return $held
}

proc release_held_nets {held} {
    set box [odb::Rect]
    foreach {net wire swire iterms guides} $held {
        odb::dbSWire_destroy $swire
        $net clearSpecial
        foreach iterm $iterms { $iterm connect $net }
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
            # a guide without a via layer is given its own layer (creating one with none stops OpenROAD)
            if {$via_layer eq "NULL"} { set via_layer $layer; incr ::guides_without_via }
            $box init $x0 $y0 $x1 $y1
            set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $copy setIsConnectedToTerm $to_term
            $copy setIsJumper $jumper
        }
    }
    foreach object $::untouched {
        $object setDoNotTouch 1
    }
}
set guides_without_via 0
set untouched {}

foreach name [read_lines $::env(ECO_REROUTE)] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "net $name to route again has no wire" }
    if {![llength [$net getGuides]]} { error "net $name to route again has no route guides" }
    odb::dbWire_destroy [$net getWire]
}

set routing {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} { lappend routing [$net getName] }
}
set held [hold_routed_nets]
set report $build/reports/eco_drc_$round.rpt
file delete {*}[glob -nocomplain $report*]
set route_start [clock seconds]
detailed_route -output_drc $report -drc_report_iter_step 1 -verbose 1
set seconds [expr {[clock seconds] - $route_start}]
release_held_nets $held
if {$guides_without_via} { note "ECO route, round $round: $guides_without_via held guides without a via layer were given their own layer" }

# every net of two pins or more has a wire again, and the router's last pass left no marker
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "after the ECO's route, round $round, nets without a wire: $unrouted" }
if {![file exists $report]} { error "the ECO's route, round $round, wrote no marker report" }
set file [open $report]
set markers [regexp -all {violation type:} [read $file]]
close $file
set passes {}
foreach pass_report [lsort -dictionary [glob -nocomplain $report-*.rpt]] {
    set file [open $pass_report]
    lappend passes [regexp -all {violation type:} [read $file]]
    close $file
}
# the router writes a report from its second pass on (-1 is the second pass); the first pass's count is in the log
note "ECO route, round $round: [llength $routing] nets in [expr {$seconds / 60}] min [expr {$seconds % 60}] s at $route_threads threads; markers after passes 2 to [expr {[llength $passes] + 1}]: [join $passes {, }]"
# Markers left by the router's last pass are not judged here: the check after the round (flow/eco_check.tcl)
# reads every marker that names a routed net, and its nets, held neighbours included, are routed again in the
# next round. On the release 1.2 run, round 1 ended after 47 passes with two shorts on M2 between new buffer
# nets (eco_net_2, eco_net_5) and held wires at their pins, which the router could not move while they were held.
if {$markers} { note "ECO route, round $round: $markers markers left, for the check after the round" }
set out [open $build/eco_route_seconds.txt a]
puts $out $seconds
close $out
write_db $::env(ECO_OUT)
