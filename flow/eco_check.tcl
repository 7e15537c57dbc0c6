# The router's own check over the area of each net that the ECO routed, on the database after a round of its
# route, in a session of its own (flow/eco.tcl starts it; see flow/eco_route.tcl for why). The router does not
# check the corner-to-corner spacing (LEF58 corner spacing, M2.S.6 and its kin in the deck) between the nets
# that it routes and the held metal: the first such route left 8 corner markers against held nets, all of
# which this check finds and sign-off's routing check listed. Each marker that names a routed net is written
# to ECO_MARKERS: net, type, layer, box in um, the nets named.
#
# Environment: ECO_IN (database), ECO_NETS (the routed nets, one a line), ECO_MARKERS (written).
source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
set_thread_count 12
read_db $::env(ECO_IN)
lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer

proc routed_net_markers {nets} {
    set block [ord::get_db_block]
    set markers {}
    foreach name $nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} { error "routed net $name has no wire" }
        set x0 {}
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {$x0 eq ""} {
                    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                }
                set x0 [expr {min($x0, [$shape xMin])}]
                set y0 [expr {min($y0, [$shape yMin])}]
                set x1 [expr {max($x1, [$shape xMax])}]
                set y1 [expr {max($y1, [$shape yMax])}]
            }
        }
        set report $::build/reports/eco_check.rpt
        file delete $report
        drt::check_drc -box [list [expr {$x0 - 500}] [expr {$y0 - 500}] [expr {$x1 + 500}] [expr {$y1 + 500}]] \
            -output_file $report
        if {![file exists $report]} { error "the router's check wrote no report for $name" }
        set file [open $report]
        set text [read $file]
        close $file
        set entries [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*\n\s*bbox = [^\n]*} $text]
        if {[llength $entries] != [regexp -all {violation type:} $text]} {
            error "the router's check for $name has entries that do not parse"
        }
        foreach entry $entries {
            if {![regexp {violation type:\s*([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                      $entry -> type srcs mx0 my0 mx1 my1 layer]} {
                error "the router's check for $name: cannot read '$entry'"
            }
            if {[lsearch -exact [split [string trim $srcs]] "net:$name"] < 0} continue
            lappend markers [list $name [string trim $type] $layer $mx0 $my0 $mx1 $my1 [string trim $srcs]]
        }
    }
    return $markers
}

set file [open $::env(ECO_NETS)]
set nets [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
if {![llength $nets]} { error "no routed net to check" }
set start [clock seconds]
set found [routed_net_markers $nets]
set out [open $::env(ECO_MARKERS) w]
foreach marker $found {
    puts $out $marker
}
close $out
puts "router's check over [llength $nets] routed nets: [llength $found] markers in [expr {[clock seconds] - $start}] s"
check_antennas -report_file $build/reports/eco_antennas.txt
