source flow/settings.tcl
source flow/procs.tcl
set_thread_count $threads

set lines {}

proc say {text} {
    puts $text
    lappend ::lines $text
}

proc fail {text} {
    say "FAIL $text"
    if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
        set file [open $::env(OUT) w]
        puts $file [join $::lines \n]
        close $file
    }
    exit 1
}

foreach name {DATABASE OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file exists $::env(DATABASE)]} {
    fail "DATABASE $::env(DATABASE) does not exist"
}

suppress_message STA 1212
define_corners fast
read_db $::env(DATABASE)
set block [ord::get_db_block]

# tracing through buffers
proc is_buffer {inst} {
    return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [is_hold $inst]}]
}

proc is_hold {inst} {
    return [regexp {(^|/)hold\d+$} [plain_name $inst]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# the first pins past the buffers, and the output ports among them
proc sinks_of {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend found $port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend pending [output_net $inst]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# the input port or the cell pin behind a net, back through buffers
proc source_of {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return $port }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        if {![is_buffer [$driver getInst]]} { return $driver }
        set net [input_net [$driver getInst]]
    }
    return NULL
}

proc is_port {object} {
    return [expr {[$object getObjectType] == $::odb::dbBTermObj}]
}

proc is_reset_source {source} {
    if {[is_port $source]} { return [expr {[$source getName] in {core_rst_n ring_rst_n}}] }
    return [regexp {^u_(core|ring)_reset/} [plain_name [$source getInst]]]
}

proc is_scan_input {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}]
}

proc is_flop_data {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "D" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

# hold buffers by what they serve
set titles {
    macro  {a "macro inputs"}
    scan   {b "scan inputs (SI)"}
    reset  {c "reset paths"}
    port   {d "paths from other input ports"}
    other  {e "flop D and logic pins"}
}
set classes [dict keys $titles]
set details {flop "flop D" logic "logic pins" output "output ports" none "no load"}
set counts [dict create {*}[concat {*}[lmap class $classes { list $class 0 }]]]
set other_counts [dict create {*}[concat {*}[lmap detail [dict keys $details] { list $detail 0 }]]]
set several {}
set holds 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr holds
    set source [source_of [input_net $inst]]
    set origin other
    if {$source ne "NULL" && [is_reset_source $source]} {
        set origin reset
    } elseif {$source ne "NULL" && [is_port $source]} {
        set origin port
    }
    set served {}
    set kinds {}
    foreach sink [sinks_of [output_net $inst]] {
        if {[is_port $sink]} {
            set kind output
        } elseif {[[[$sink getInst] getMaster] isBlock]} {
            dict set served macro 1
            continue
        } elseif {[is_scan_input $sink]} {
            dict set served scan 1
            continue
        } elseif {[is_flop_data $sink]} {
            set kind flop
        } else {
            set kind logic
        }
        dict set served $origin 1
        dict set kinds $kind 1
    }
    if {![dict size $served]} {
        dict set served $origin 1
        dict set kinds none 1
    }
    set ranked [lmap class $classes { if {![dict exists $served $class]} continue; set class }]
    if {[llength $ranked] > 1} { dict incr several [join [lmap class $ranked { lindex [dict get $titles $class] 0 }] +] }
    set class [lindex $ranked 0]
    dict incr counts $class
    if {$class eq "other"} {
        dict incr other_counts [lindex [lmap detail [dict keys $details] { if {![dict exists $kinds $detail]} continue; set detail }] 0]
    }
}

set logic 0
foreach inst [$block getInsts] {
    if {[is_logic $inst]} { incr logic }
}
say "database: $::env(DATABASE)"
say [format "instances: %d, logic cells among them: %d" [llength [$block getInsts]] $logic]
if {!$holds} {
    fail "no hold buffer (hold<N>) in the database"
}
say [format "hold buffers: %d" $holds]
dict for {class title} $titles {
    say [format "  (%s) %-32s %6d" {*}$title [dict get $counts $class]]
}
foreach detail [dict keys $details] {
    say [format "      %-30s %6d" [dict get $details $detail] [dict get $other_counts $detail]]
}
say [format "  %-36s %6d" total [tcl::mathop::+ {*}[dict values $counts]]]
set mixes [join [lmap {mix count} [lsort -stride 2 -index 1 -integer -decreasing $several] { string cat "$mix $count" }] ", "]
say "A buffer is counted once, in the first of the classes (a) to (e) that it serves.\
[tcl::mathop::+ 0 {*}[dict values $several]] served more than one ([expr {$mixes eq "" ? "none" : $mixes}])."
say "Sinks are the first pins past hold buffers and BUF or HB cells. A reset path starts at core_rst_n, ring_rst_n or a cell of\
u_core_reset or u_ring_reset, and an input port path at any other input port, traced back through the same buffers."

# fast corner session, as after the tree
foreach lib [concat [kit_cell_libs FF] [kit_macro_libs]] {
    read_liberty -corner fast $lib
}
read_power_intent
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# rise arrival at every register clock pin, midway between early and late so that the derates cancel
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # a spare flip-flop's tied clock pin has no finite arrival
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e9 || abs($late) > 1e9} continue
    dict set arrivals [sta::sta_to_db_pin $pin] [expr {($early + $late) / 2.0}]
}
if {![dict size $arrivals]} {
    fail "no clock arrival at any register clock pin"
}

# chain neighbours: a flop whose SI is driven, through buffers, by another flop's QN
set skew_limit 20.0
set skews {}
set shared 0
set shared_over 0
set unclocked 0
set worst {}
foreach inst [$block getInsts] {
    set input [$inst findITerm SI]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver [source_of [$input getNet]]
    if {$driver eq "NULL" || [is_port $driver] || [[$driver getMTerm] getName] ne "QN"} continue
    set capture [$inst findITerm CLK]
    set launch [[$driver getInst] findITerm CLK]
    if {![dict exists $arrivals $capture] || ![dict exists $arrivals $launch]} {
        incr unclocked
        continue
    }
    set skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
    lappend skews $skew
    if {![llength $worst] || $skew > [lindex $worst 0]} {
        set worst [list $skew [plain_name [$driver getInst]] [plain_name $inst]]
    }
    set same [expr {[$capture getNet] eq [$launch getNet]}]
    incr shared $same
    if {$skew > $skew_limit} { incr shared_over $same }
}
if {![llength $skews]} {
    fail "no pair of chain neighbours found"
}

proc percentile {sorted fraction} {
    set rank [expr {max(1, int(ceil($fraction * [llength $sorted])))}]
    return [lindex $sorted [expr {$rank - 1}]]
}

set sorted [lsort -real $skews]
set over [llength [lmap skew $skews { if {$skew <= $skew_limit} continue; set skew }]]
say ""
say [format "chain neighbours, fast corner, capture minus launch clock arrival: %d pairs" [llength $skews]]
say [format "  median %.1f ps, 90th percentile %.1f ps, max %.1f ps, min %.1f ps" \
    [percentile $sorted 0.5] [percentile $sorted 0.9] [lindex $sorted end] [lindex $sorted 0]]
say [format "  largest: %s to %s" {*}[lrange $worst 1 2]]
say [format "  over %.0f ps: %d pairs, %d of them on one clock leaf net" $skew_limit $over $shared_over]
say [format "  on one clock leaf net: %d pairs" $shared]
if {$unclocked} {
    say "  without a clock arrival at either end, left out: $unclocked pairs"
}
say "Arrivals are the mean of the early and late rise arrival at each clock pin, on placement parasitics."

set file [open $::env(OUT) w]
puts $file [join $lines \n]
close $file
