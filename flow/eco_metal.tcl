source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
set_thread_count $threads

read_db $::env(ECO_BASE)
read_power_intent
set block [ord::get_db_block]
lassign $routing_layers bottom_layer top_layer
set clock_bottom_layer M4

# ECO_LAYERS bounds the changed nets' route guides, clock nets included, so that the change touches as few
# masks as its nets allow
if {[info exists ::env(ECO_LAYERS)] && $::env(ECO_LAYERS) ne ""} {
    lassign $::env(ECO_LAYERS) bottom_layer top_layer
    set clock_bottom_layer $bottom_layer
}
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

proc note {text} {
    set out [open $::build/reports/eco.txt a]
    puts $out $text
    close $out
    puts $text
}
file delete $build/reports/eco.txt
note "base: $::env(ECO_BASE), change: $::env(CHANGE), guides on $bottom_layer to $top_layer"

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
if {$unrouted} { error "the base is not routed: $unrouted nets of two pins or more have no wire" }

# The change file holds connection changes only, one a line, applied in order:
#   net NAME              a new signal net, for a spare's output
#   disconnect INST PIN
#   connect INST PIN NET
#   ungated INST PIN      the clock pin must reach its clock port through buffers and inverters alone
#   clamp INST            an always-on AND2 that reads a switched net, with clamp_release on its other input
# Every line is checked against the pins' connections as the earlier lines leave them, and the file is
# refused as a whole if any line fails.
proc read_change {path} {
    set block [ord::get_db_block]
    set file [open $path]
    set text [read $file]
    close $file
    set edits {}
    set faults {}
    set state {}
    set new_nets {}
    set number 0
    foreach line [split $text \n] {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
        if {![llength $words]} continue
        lassign $words command inst_name pin_name net_name
        set where "line $number ([join $words])"
        if {$command eq "net" && [llength $words] == 2} {
            if {[$block findNet $inst_name] ne "NULL" || $inst_name in $new_nets} {
                lappend faults "$where: net $inst_name exists already"
                continue
            }
            lappend new_nets $inst_name
            lappend edits [list net $inst_name]
            continue
        }
        if {$command eq "clamp" && [llength $words] == 2} {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { lappend faults "$where: no instance $inst_name"; continue }
            lappend edits [list clamp $inst]
            continue
        }
        if {!($command in {disconnect ungated} && [llength $words] == 3) && !($command eq "connect" && [llength $words] == 4)} {
            lappend faults "$where: not a connection change (net NAME, disconnect INST PIN, connect INST PIN NET, ungated INST PIN, clamp INST)"
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { lappend faults "$where: no instance $inst_name"; continue }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { lappend faults "$where: $inst_name has no pin $pin_name"; continue }
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} { lappend faults "$where: $pin_name is a supply pin"; continue }
        set key "$inst_name $pin_name"
        if {![dict exists $state $key]} {
            dict set state $key [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        }
        set current [dict get $state $key]
        if {$command eq "ungated"} {
            if {![$iterm isClocked]} { lappend faults "$where: $pin_name is not a clock pin"; continue }
            lappend edits [list ungated $iterm]
        } elseif {$command eq "disconnect"} {
            if {$current eq ""} { lappend faults "$where: $key is not connected"; continue }
            dict set state $key ""
            lappend edits [list disconnect $iterm [$block findNet $current]]
        } else {
            if {$current ne ""} { lappend faults "$where: $key is on $current, disconnect it first"; continue }
            if {$net_name in $new_nets} {
                dict set state $key $net_name
                lappend edits [list connect $iterm $net_name]
                continue
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { lappend faults "$where: no net $net_name"; continue }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { lappend faults "$where: $net_name is a supply net"; continue }
            dict set state $key $net_name
            lappend edits [list connect $iterm $net]
        }
    }
    if {[llength $faults]} { error "change refused, [llength $faults] faults:\n  [join $faults "\n  "]" }
    if {![llength $edits]} { error "change file $path holds no change" }
    return $edits
}

proc net_pins {net} {
    lsort [concat [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
        [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc net_drivers {net} {
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers $bterm }
    }
    return $drivers
}

# the clock port behind a clock pin and the cells on the way, or an empty port and the path up to the first
# cell that is not a buffer or an inverter
proc clock_cells {iterm} {
    set net [$iterm getNet]
    set cells {}
    while {$net ne "NULL" && [llength $cells] < 100} {
        foreach port [$net getBTerms] { return [concat [list [$port getName]] $cells] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells "[$inst getName] ([[$inst getMaster] getName])"
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return [concat [list ""] $cells]
}

proc driver_supply {driver} {
    if {[string match *dbBTerm* $driver]} { return [top_supply] }
    return [supply_of [$driver getInst]]
}

set edits [read_change $::env(CHANGE)]
set cells_before [llength [$block getInsts]]

# The spares and their tie nets are dont_touch, and odb refuses any connection change there (ODB-0369,
# ODB-0370), for the edits and for the route, which disconnects the pins of every held net. The flags are
# lifted here and set again on the routed database.
set dont_touch {}
foreach {kind objects} [list Inst [$block getInsts] Net [$block getNets]] {
    foreach object $objects {
        if {![$object isDoNotTouch]} continue
        $object setDoNotTouch 0
        lappend dont_touch $kind [$object getName]
    }
}
global_route -start_incremental

set created {}
foreach edit $edits {
    if {[lindex $edit 0] ne "net"} continue
    lappend created [odb::dbNet_create $block [lindex $edit 1]]
    note "net [lindex $edit 1]"
}
set connections {}
set clock_pins {}
set clamps {}
set nets {}
set insts {}
foreach edit $edits {
    lassign $edit command iterm net
    if {$command eq "net"} continue
    if {$command eq "ungated"} {
        lappend clock_pins $iterm
        continue
    }
    if {$command eq "clamp"} {
        lappend clamps $iterm
        continue
    }
    if {![string match *dbNet* $net]} { set net [$block findNet $net] }
    lappend connections [list $command $iterm $net]
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
    if {[lsearch -exact $insts [$iterm getInst]] < 0} { lappend insts [$iterm getInst] }
}
set before {}
set old_drivers {}
foreach net $nets {
    dict set before [$net getName] [net_pins $net]
    dict set old_drivers [$net getName] [lmap driver [net_drivers $net] { driver_supply $driver }]
}

foreach edit $connections {
    lassign $edit command iterm net
    if {$command eq "disconnect"} {
        $iterm disconnect
    } else {
        $iterm connect $net
    }
    note "$command [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]"
}

# what the edits leave: one driver on each net with a load, every input of a touched cell connected, and a
# switched driver never reaching an always-on cell, since no clamp stands between them
set top [top_supply]
set faults {}
foreach net $nets {
    set name [$net getName]
    set drivers [net_drivers $net]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [llength $drivers]}]
    if {[llength $drivers] > 1} { lappend faults "net $name has [llength $drivers] drivers" }
    if {![llength $drivers] && $loads} { lappend faults "net $name has load pins and no driver" }
    if {![llength $drivers]} continue
    set supply [driver_supply [lindex $drivers 0]]
    if {[llength [dict get $old_drivers $name]] && $supply ni [dict get $old_drivers $name]} {
        lappend faults "net $name was driven on [join [dict get $old_drivers $name]], now on $supply"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [lsearch -exact $insts [$iterm getInst]] < 0} continue
        if {$supply ne $top && [supply_of [$iterm getInst]] eq $top && [lsearch -exact $clamps [$iterm getInst]] < 0} {
            lappend faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $top reads $name, driven on $supply"
        }
    }
}
foreach inst $insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend faults "input [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}
foreach net $created {
    set drivers [net_drivers $net]
    if {![llength $drivers] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend faults "new net [$net getName] needs a driver and a load"
    }
}
# a declared clamp: an always-on AND2 with one input on a switched net and the other on clamp_release, through
# buffers alone
proc release_net {net} {
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        if {[$net getName] eq "clamp_release"} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
foreach inst $clamps {
    set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; $iterm getNet }]
    set switched [lmap net $inputs {
        if {$net eq "NULL" || ![llength [net_drivers $net]] || [driver_supply [lindex [net_drivers $net] 0]] eq $top} continue
        set net
    }]
    set released [lmap net $inputs { if {$net eq "NULL" || ![release_net $net]} continue; set net }]
    set name [$inst getName]
    if {![string match AND2* [[$inst getMaster] getName]] || [supply_of $inst] ne $top} {
        lappend faults "clamp $name is [[$inst getMaster] getName] on [supply_of $inst], not an AND2 on $top"
    } elseif {[llength $switched] != 1 || [llength $released] != 1} {
        lappend faults "clamp $name reads [llength $switched] switched nets and [llength $released] clamp_release nets, not one of each"
    } else {
        note "clamp $name: [[lindex $switched 0] getName] released by [[lindex $released 0] getName]"
    }
}
foreach iterm $clock_pins {
    set cells [clock_cells $iterm]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[lindex $cells 0] eq ""} {
        lappend faults "$name is not clocked through buffers and inverters alone: [join [lrange $cells 1 end] { <- }]"
    } else {
        note "$name reaches [lindex $cells 0] through [expr {[llength $cells] - 1}] buffers and inverters and no clock gate"
    }
}
if {[llength [$block getInsts]] != $cells_before} { lappend faults "the cell count changed" }
if {[llength $faults]} { error "change refused after its edits:\n  [join $faults "\n  "]" }

# the chains as the edits leave them, traced from each scan input through buffers, inverters and the scan
# output clamps to the next flop's scan input, in the base's report format; polarity counts the flops' QN
# and the inverters on the way
proc chain_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] { lappend found [list port [$port getName] $inversions] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set output [lindex [lmap other [$inst getITerms] { if {![$other isOutputSignal]} continue; set other }] 0]
            if {([regexp {^(BUF|INV|HB)} $master] && $pin eq "A") || [string match *u_clamp_scan_out* [$inst getName]]} {
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
                }
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            }
        }
    }
    return $found
}
set base_report [file join [file dirname $::env(ECO_BASE)] reports scan_chains.txt]
set file [open $base_report]
set base_lines [lrange [split [string trim [read $file]] \n] 1 end]
close $file
set out [open $build/reports/scan_chains.txt w]
puts $out [format "%-5s %-7s %-9s %7s" chain supply clock flops]
foreach line $base_lines {
    lassign $line chain supply clock base_flops
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops 0
    set inversions 0
    set ended 0
    while {!$ended && $flops < 100000} {
        set next ""
        foreach load [chain_loads $net] {
            lassign $load kind object steps
            if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
                set ended 1
                incr inversions $steps
            } elseif {$kind eq "flop" && $next eq ""} {
                set next $object
                set next_steps $steps
            }
        }
        if {$ended || $next eq ""} break
        incr flops
        incr inversions [expr {$next_steps + 1}]
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {!$ended} { error "chain $chain does not reach scan_out\[$chain\] after $flops flops" }
    puts $out [format "%-5d %-7s %-9s %7d" $chain $supply $clock $flops]
    set polarity [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
    note "chain $chain: $flops flops (base $base_flops), $polarity ($inversions inversions)"
}
close $out

# every net whose pins changed loses its wire, the spares' tie nets too, so that no stub of it is left on
# a pin that now belongs to another net
set rerouted {}
foreach net $nets {
    if {[dict get $before [$net getName]] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# the changed nets are routed in rounds, each in a session of its own, with every other net held as fixed
# metal, as flow/eco.tcl does; fill stays as it is
set to_route {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} { lappend to_route [$net getName] }
}
note "edits: [llength $edits], nets changed: [llength $rerouted], nets to route: [llength $to_route] ([lsort $to_route])"
foreach name $rerouted {
    set net [$block findNet $name]
    if {$name ni $to_route && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "changed net $name has no route guides"
    }
}
if {![llength $to_route]} { error "no net to route" }
proc write_lines {path lines} {
    set out [open $path w]
    foreach line $lines { puts $out $line }
    close $out
}
# The router goes above the guides where it likes (on the first run of this change, three nets took M5),
# so a blockage over the die on the next layer up keeps it to ECO_LAYERS. It is taken off the routed
# database.
set blocked_layer ""
if {$top_layer ne [lindex $routing_layers 1]} {
    set blocked_layer [[[[ord::get_db_tech] findLayer $top_layer] getUpperLayer] getUpperLayer]
    set die [$block getDieArea]
    odb::dbObstruction_create $block $blocked_layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    note "route kept below [$blocked_layer getName] by a blockage over the die"
}
save_stage eco_metal_edit
file delete $build/eco_route_seconds.txt
set reroute {}
set checked $to_route
set input $build/eco_metal_edit.odb
for {set round 1} {1} {incr round} {
    write_lines $build/eco_reroute.txt $reroute
    set ::env(ECO_ROUND) $round
    set ::env(ECO_IN) $input
    set ::env(ECO_OUT) $build/eco_metal_round$round.odb
    set ::env(ECO_REROUTE) $build/eco_reroute.txt
    if {[catch { exec openroad -exit -no_init flow/eco_route.tcl > $build/logs/eco_route_$round.log 2>@1 } message]} {
        error "the ECO's route, round $round, failed (logs/eco_route_$round.log): [string range $message 0 400]"
    }
    write_lines $build/eco_nets.txt $checked
    set ::env(ECO_IN) $build/eco_metal_round$round.odb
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
    set input $build/eco_metal_round$round.odb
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

set routed [odb::dbDatabase_create]
odb::read_db $routed $input
set routed_block [[$routed getChip] getBlock]
foreach {kind name} $dont_touch {
    [$routed_block find$kind $name] setDoNotTouch 1
}
if {$blocked_layer ne ""} {
    set die [$routed_block getDieArea]
    set removed 0
    foreach obstruction [$routed_block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne [$blocked_layer getName] || [$box xMin] != [$die xMin] || [$box yMin] != [$die yMin]
            || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
    if {$removed != 1} { error "the routed database holds $removed blockages over the die on [$blocked_layer getName], not one" }
}
note "dont_touch set again on [expr {[llength $dont_touch] / 2}] cells and nets"
odb::write_db $routed $build/eco_metal.odb.tmp
file rename -force $build/eco_metal.odb.tmp $build/eco_metal.odb
foreach path [glob -nocomplain $build/eco_metal_round*.odb] { file delete $path }
