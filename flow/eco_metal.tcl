source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
set_thread_count $threads

read_db $::env(ECO_BASE)
read_power_intent
set block [ord::get_db_block]
lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer

proc note {text} {
    set out [open $::build/reports/eco.txt a]
    puts $out $text
    close $out
    puts $text
}
file delete $build/reports/eco.txt
note "base: $::env(ECO_BASE), change: $::env(CHANGE)"

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
if {$unrouted} { error "the base is not routed: $unrouted nets of two pins or more have no wire" }

# The change file holds connection changes only, one a line, applied in order:
#   disconnect INST PIN
#   connect INST PIN NET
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
    set number 0
    foreach line [split $text \n] {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
        if {![llength $words]} continue
        lassign $words command inst_name pin_name net_name
        set where "line $number ([join $words])"
        if {!($command eq "disconnect" && [llength $words] == 3) && !($command eq "connect" && [llength $words] == 4)} {
            lappend faults "$where: not a connection change (disconnect INST PIN, connect INST PIN NET)"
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
        if {$command eq "disconnect"} {
            if {$current eq ""} { lappend faults "$where: $key is not connected"; continue }
            dict set state $key ""
            lappend edits [list disconnect $iterm [$block findNet $current]]
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { lappend faults "$where: no net $net_name"; continue }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { lappend faults "$where: $net_name is a supply net"; continue }
            if {$current ne ""} { lappend faults "$where: $key is on $current, disconnect it first"; continue }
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

proc driver_supply {driver} {
    if {[string match *dbBTerm* $driver]} { return [top_supply] }
    return [supply_of [$driver getInst]]
}

set edits [read_change $::env(CHANGE)]
set nets {}
set insts {}
foreach edit $edits {
    lassign $edit command iterm net
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
    if {[lsearch -exact $insts [$iterm getInst]] < 0} { lappend insts [$iterm getInst] }
}
set before {}
set old_drivers {}
foreach net $nets {
    dict set before [$net getName] [net_pins $net]
    dict set old_drivers [$net getName] [lmap driver [net_drivers $net] { driver_supply $driver }]
}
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
foreach edit $edits {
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
        if {$supply ne $top && [supply_of [$iterm getInst]] eq $top} {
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
if {[llength [$block getInsts]] != $cells_before} { lappend faults "the cell count changed" }
if {[llength $faults]} { error "change refused after its edits:\n  [join $faults "\n  "]" }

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
note "dont_touch set again on [expr {[llength $dont_touch] / 2}] cells and nets"
odb::write_db $routed $build/eco_metal.odb.tmp
file rename -force $build/eco_metal.odb.tmp $build/eco_metal.odb
foreach path [glob -nocomplain $build/eco_metal_round*.odb] { file delete $path }
