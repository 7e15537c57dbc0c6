source flow/settings.tcl
source flow/procs.tcl
set_thread_count $threads

suppress_message STA 1212
define_corners slow fast
read_db $::env(ECO_BASE)
foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [concat [kit_cell_libs $kit_corner] [kit_macro_libs]] {
        read_liberty -corner $corner $lib
    }
}
read_power_intent
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)/${design}_$corner.spef
}
# the SDC after the parasitics, so that the port budgets' reference register is picked on the routed wires
set ::clock_tree_built 1
read_constraints func

# A trial must keep the function, so that every sign-off check applies to its result unchanged: gates are
# taken over by spares of the same function, and one register bit by a spare scan flop. Candidates keep
# ample slack, since the spare is an RVT cell of its own size up to a group's distance away.
set setup_min 150.0
set hold_min 50.0
set scan_hold_min 30.0
set distance_max 25.0
set net_pins_max 10
set gate_count 3

# free spares from the spare list, by supply and function
set spares {}
set file [open $::env(SPARES)]
set number 0
foreach line [split [read $file] \n] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[string match #* $line] || ![llength $words]} continue
    if {[llength $words] != 7} { error "$::env(SPARES), line $number: '$line' is not a spare's line" }
    lassign $words name master supply x y group state
    if {[$block findInst $name] eq "NULL"} { error "spare $name of the list is not in $::env(ECO_BASE)" }
    if {$state ne "free"} continue
    set function [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {}]
    dict lappend spares [list $supply $function] [list $name $x $y $group]
}
close $file
if {![dict size $spares]} { error "no free spare in $::env(SPARES)" }

proc centre {inst} {
    set box [$inst getBBox]
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} { error "the timer finds [llength $pins] pins for $name" }
    return $pins
}

proc slack {iterm kind} {
    set value [get_property [sta_pin $iterm] $kind]
    return [expr {$value in {INF -INF} || $value eq "" ? 1e9 : $value}]
}

proc pin_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

# the nearest free spare of a function on a supply, not yet taken
proc nearest_spare {supply function x y} {
    if {![dict exists $::spares [list $supply $function]]} { return "" }
    set best ""
    set best_distance 1e30
    foreach spare [dict get $::spares [list $supply $function]] {
        lassign $spare name sx sy group
        if {$name in $::taken} continue
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $name $distance $group]
        }
    }
    return $best
}
set taken {}
set taken_gates {}

proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set iterm
    }
}

# a net that a gate reads or drives: no port, no clock pin, no spare's tie net, every pin on the gate's supply
proc plain_net {net supply} {
    if {$net eq "NULL" || [llength [$net getBTerms]] || [pin_count $net] > $::net_pins_max} { return 0 }
    if {[string match spare_g* [$net getName]] || [$net isDoNotTouch]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] eq "CLOCK"} { return 0 }
        if {[supply_of [$iterm getInst]] ne $supply} { return 0 }
    }
    return 1
}

set lines {}
proc change {args} { lappend ::lines [join $args] }
proc remark {text} { lappend ::lines "# $text" }

# gates
set functions {NAND2 NOR2 AOI21 OAI21 AO21 AND2 XOR2 XNOR2}
set candidates {}
foreach inst [$block getInsts] {
    if {[is_spare $inst] || [$inst isDoNotTouch] || ![is_logic $inst]} continue
    set master [[$inst getMaster] getName]
    set function [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {}]
    if {$function ni $functions} continue
    set supply [supply_of $inst]
    set outputs [signal_pins $inst output]
    set inputs [signal_pins $inst input]
    if {[llength $outputs] != 1} continue
    set output [lindex $outputs 0]
    if {![plain_net [$output getNet] $supply]} continue
    set plain 1
    foreach iterm $inputs {
        if {![plain_net [$iterm getNet] $supply] || [driver_of [$iterm getNet]] eq "NULL"} { set plain 0 }
    }
    if {!$plain} continue
    lassign [centre $inst] x y
    set spare [nearest_spare $supply $function $x $y]
    if {$spare eq "" || [lindex $spare 1] > $distance_max} continue
    lappend candidates [list $inst $function $supply [lindex $spare 1]]
}

# a gate is taken if its own paths and those of its inputs' drivers have the slack, and the spare has its pins
proc take_gate {inst function supply} {
    set output [lindex [signal_pins $inst output] 0]
    set pins [list $output]
    foreach iterm [signal_pins $inst input] { lappend pins [driver_of [$iterm getNet]] }
    set setup [tcl::mathfunc::min {*}[lmap iterm $pins { slack $iterm slack_max }]]
    set hold [slack $output slack_min]
    if {$setup < $::setup_min || $hold < $::hold_min} { return 0 }
    lassign [centre $inst] x y
    lassign [nearest_spare $supply $function $x $y] spare distance group
    if {$spare eq "" || $distance > $::distance_max} { return 0 }
    set spare_inst [[ord::get_db_block] findInst $spare]
    set spare_pins [lmap iterm [signal_pins $spare_inst input] { [$iterm getMTerm] getName }]
    set gate_pins [lmap iterm [signal_pins $inst input] { [$iterm getMTerm] getName }]
    if {[lsort $spare_pins] ne [lsort $gate_pins]} { return 0 }
    lappend ::taken $spare
    remark "[$inst getName] ([[$inst getMaster] getName]) on $supply: spare $spare of $group, [format %.1f $distance] um away"
    remark [format "setup %+.1f ps at the gate's output and its inputs' drivers, hold %+.1f ps at its output" $setup $hold]
    change disconnect [$inst getName] [[$output getMTerm] getName]
    foreach iterm [signal_pins $inst input] {
        set pin [[$iterm getMTerm] getName]
        change disconnect $spare $pin
        change connect $spare $pin [[$iterm getNet] getName]
    }
    change connect $spare [[[lindex [signal_pins $spare_inst output] 0] getMTerm] getName] [[$output getNet] getName]
    return 1
}

# the nearest candidate of each supply first, then the nearest others, one gate a function
set functions_taken {}
set gates 0
foreach round {supply any} {
    set supplies_taken {}
    foreach candidate [lsort -real -index 3 $candidates] {
        lassign $candidate inst function supply
        if {$gates == $gate_count || $function in $functions_taken} continue
        if {$round eq "supply" && $supply in $supplies_taken} continue
        if {[lsearch -exact $taken_gates $inst] >= 0} continue
        if {![take_gate $inst $function $supply]} continue
        lappend functions_taken $function
        lappend supplies_taken $supply
        lappend taken_gates $inst
        incr gates
    }
}
if {$gates < $gate_count} { error "only $gates gates of $gate_count have a spare within $distance_max um and the slack asked for" }

# one register bit: the spare takes the flop's D, SE and SI nets and its QN net, so that the scan chain runs
# through the spare, and its clock from the nearest leaf net under the same clock gate; the flop stays
proc leaf_nets {net} {
    # up through buffers to the branch's root, then down through buffers to every net that clocks a register
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[lindex [signal_pins $inst output] 0] getNet]
            } elseif {[$iterm getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

proc net_distance {net x y} {
    tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] px py
        expr {hypot($px - $x, $py - $y)}
    }]
}

set flops {}
foreach inst [$block getInsts] {
    if {[is_spare $inst] || [$inst isDoNotTouch]} continue
    if {![string match SDFHx1_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set nets [lmap pin {CLK D SE SI QN} { [$inst findITerm $pin] getNet }]
    if {"NULL" in $nets} continue
    if {[llength [lsearch -all -inline -not [lmap net $nets { llength [$net getBTerms] }] 0]]} continue
    set qn [lindex $nets end]
    if {[pin_count $qn] > $net_pins_max || [string match spare_g* [$qn getName]]} continue
    set supply [supply_of $inst]
    lassign [centre $inst] x y
    set spare [nearest_spare $supply SDFH $x $y]
    if {$spare eq "" || [lindex $spare 1] > $distance_max} continue
    if {[slack [$inst findITerm D] slack_max] < $setup_min || [slack [$inst findITerm QN] slack_max] < $setup_min} continue
    if {[slack [$inst findITerm D] slack_min] < $hold_min} continue
    lappend flops [list $inst [lindex $spare 1]]
}

# shift paths: scan_en and scan_mode lifted from their case analysis, as the flow's hold repair does
unset_case_analysis [get_ports {scan_en scan_mode}]
set flop ""
foreach candidate [lsort -real -index 1 $flops] {
    set inst [lindex $candidate 0]
    set shift_hold [tcl::mathfunc::min [slack [$inst findITerm SI] slack_min] [slack [$inst findITerm SE] slack_min]]
    if {$shift_hold >= $scan_hold_min} {
        set flop $inst
        break
    }
}
if {$flop eq ""} { error "no scan flop has a spare within $distance_max um and the slack asked for" }
set supply [supply_of $flop]
lassign [centre $flop] x y
lassign [nearest_spare $supply SDFH $x $y] spare distance group
lassign [centre [$block findInst $spare]] spare_x spare_y
set own [[$flop findITerm CLK] getNet]
set leaf $own
set leaf_distance [net_distance $own $spare_x $spare_y]
foreach net [leaf_nets $own] {
    set net_distance [net_distance $net $spare_x $spare_y]
    if {$net_distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $net_distance
    }
}
lappend taken $spare
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set clock_from [expr {$leaf eq $own ? "its own leaf" : "a leaf under the same clock gate"}]
remark "register bit [$flop getName] ([[$flop getMaster] getName]) on $supply: spare $spare of $group, [format %.1f $distance] um away"
remark "clock from $clock_from [$leaf getName], [format %.1f $leaf_distance] um from its nearest pin"
remark [format "setup at D %+.1f ps, at QN %+.1f ps, hold at D %+.1f ps, shift hold at SI and SE %+.1f ps" \
    [slack [$flop findITerm D] slack_max] [slack [$flop findITerm QN] slack_max] [slack [$flop findITerm D] slack_min] $shift_hold]
change disconnect [$flop getName] QN
foreach pin {CLK D SE SI} {
    set net [expr {$pin eq "CLK" ? $leaf : [[$flop findITerm $pin] getNet]}]
    change disconnect $spare $pin
    change connect $spare $pin [$net getName]
}
change connect $spare QN [[[$flop findITerm QN] getNet] getName]

set out [open $::env(TRIAL) w]
puts $out "# generated by tests/scripts/eco_trial.tcl (make eco-trial) from $::env(ECO_BASE) and its spare list; not edited by hand"
foreach line $lines { puts $out $line }
close $out
puts "trial change: $gates gates and one register bit, [llength [lsearch -all -inline -not -glob $lines #*]] lines, written to $::env(TRIAL)"
