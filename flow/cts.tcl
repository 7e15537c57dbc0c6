source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
set_thread_count $threads

# slow and fast corners, the macros' typical view in both
suppress_message STA 1212
define_corners slow fast
read_db $build/3_place.odb
foreach {corner kit_corner} {slow SS fast FF} {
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
read_constraints func

# the macros' clock pins leave the tree builder, which would give them a tree of their own
set hung {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [plain_name $inst]] -filter "is_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        lappend hung $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "macro clock pins set aside: [expr {[llength $hung] / 2}]"

# tree of the first flavour's buffers, wires estimated on M5
set clock_buffers [lmap size {4 8 12} { string cat BUFx${size}_ASAP7_75t_[flavour_tag [lindex $flavours 0]] }]
set_wire_rc -clock -layer M5
repair_clock_inverters

# clock gates in the always-on fence stay where the floorplan put them: the tree builder moves a gate toward
# its sinks, and legalisation then takes it back into the fence and leaves a long wire behind it
set pinned [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [inside_fence $inst] eq ""} continue
    $inst setPlacementStatus FIRM
    set inst
}]
# leaf clusters of at most 16 flops within 30 um: the first pass's gated branches had leaf wires up to
# 140 um from their buffer and 162 ps of clock slew at TT, against 60 ps
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets -dont_use_dummy_load

foreach inst $pinned {
    $inst setPlacementStatus PLACED
}
puts "always-on clock gates held in place: [llength $pinned], domain gate at [[$block findInst u_domain_gate/u_icg] getLocation]"

# each macro clock pin joins the leaf of its own net's tree whose driver is nearest
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[lindex [lmap out [$inst getITerms] { if {![$out isOutputSignal]} continue; set out }] 0] getNet]
            } elseif {![string match ICG* $master]} {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

# Each macro's clock pins get a buffer of their own at the macro, fed from the net above the nearest leaf
# of their tree, so that the macro is clocked at leaf level. Hung on a register leaf, a macro's pins slowed
# the whole leaf: four fakeregfile pins on one BUFx8 leaf gave its flops 137 ps of slew at TT.
set groups {}
foreach {iterm net} $hung {
    dict lappend groups [list [[$iterm getInst] getName] [$net getName]] $iterm
}
set macro_clock_buffers 0
foreach {key iterms} $groups {
    lassign $key inst_name net_name
    set net [$block findNet $net_name]
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] placed x y
        lappend xs $x
        lappend ys $y
    }
    set pin_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set pin_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set best 1e30
    foreach leaf [tree_leaves $net] {
        lassign [[[driver_of $leaf] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set chosen $leaf
        }
    }
    set driver [[driver_of $chosen] getInst]
    set feed $chosen
    if {[string match BUF* [[$driver getMaster] getName]]} {
        set feed [[$driver findITerm A] getNet]
    }
    set name macro_clock_[incr macro_clock_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 1]] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm connect $output
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s: %d clock pins on %s, fed from %s, %.1f um from the leaf driver" $inst_name [llength $iterms] \
        $name [$feed getName] [to_um $best]]
}
# A leaf buffer that legalisation or clustering left away from its flops goes to their median place: on the
# second pass some gated leaves had their buffer 20 to 40 um from the flops, at the edge of a macro channel
set moved 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [$iterm getAvgXY] placed x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set target_x [lindex $xs $middle]
    set target_y [lindex $ys $middle]
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    if {abs($x - $target_x) + abs($y - $target_y) < [um $leaf_move_distance]} continue
    $inst setLocation $target_x $target_y
    incr moved
}
puts "leaf buffers moved to their flops: $moved"

# buffers whose output drives nothing, removed until none is left; returns the count
proc remove_unloaded_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
            set net [$out getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr found
            }
        }
        incr removed $found
    }
    return $removed
}

# A register far from the tree buffer of its cluster hangs behind a chain of buffers that the tree builder's
# net repair laid along the way: on the release 1.2 base, u_link's pin_data[0], [6] and [12] were clocked from
# a leaf 88 to 92 um east, across the u_row_map0 macro, 157 ps after the registers' mean at SS (the port skew
# limit is 62.5 ps), and 118 registers were over the cluster diameter from their tree buffer. Each such register
# moves to the nearest leaf of the same tree (its nets are named after the tree, and the builder balanced them)
# whose driver lies within the cluster diameter and that drives at most leaf_sinks_max registers; the buffers
# left without loads go.
set leaf_sinks_max [expr {$cts_cluster_size + 4}]
proc tree_buffer_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 10} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list NULL $net] }
        set inst [$driver getInst]
        if {[string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
            return [list $inst $net]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list NULL $net]
}
proc clock_sinks {net} {
    llength [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getName] ne "CLK"} continue; set iterm }]
}
set leaves_by_tree {}
foreach net [$block getNets] {
    if {![regexp {^clknet_(?:leaf_\d+_|\d+_\d+__leaf_)(.+)$} [$net getName] -> tree]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![clock_sinks $net]} continue
    dict lappend leaves_by_tree $tree [list $net {*}[[$driver getInst] getLocation]]
}
set rehung {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]
        || ![[$inst getMaster] isSequential]} continue
    lassign [tree_buffer_of $clock_pin] buffer net
    if {$buffer eq "NULL" || ![string match clkbuf_* [$buffer getName]]} continue
    set tree ""
    foreach name [dict keys $leaves_by_tree] {
        if {[string length $name] > [string length $tree]
            && [string range [$net getName] end-[string length $name] end] eq "_$name"} { set tree $name }
    }
    if {$tree eq ""} continue
    lassign [$clock_pin getAvgXY] placed x y
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$distance <= [um $cts_cluster_diameter]} continue
    set best [um $cts_cluster_diameter]
    set chosen ""
    foreach leaf [dict get $leaves_by_tree $tree] {
        lassign $leaf leaf_net leaf_x leaf_y
        set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$leaf_distance < $best && [clock_sinks $leaf_net] < $leaf_sinks_max} {
            set best $leaf_distance
            set chosen $leaf_net
        }
    }
    if {$chosen eq ""} {
        lappend rehung [format "%s: %.1f um from %s, no leaf of %s within %.0f um" [plain_name $inst] [to_um $distance] \
            [plain_name $buffer] $tree $cts_cluster_diameter]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $chosen
    lappend rehung [format "%s: %.1f um from %s, now on %s at %.1f um" [plain_name $inst] [to_um $distance] \
        [plain_name $buffer] [$chosen getName] [to_um $best]]
}
set rehang_count [llength [lsearch -all -glob $rehung "*now on*"]]
lappend rehung "registers moved to a nearer leaf of their tree: $rehang_count; buffers left without loads, removed: [remove_unloaded_buffers]"
puts [join $rehung \n]
detailed_placement

# leaf wires of gated branches whose flops spread out ran up to 140 um from their buffer, over the 60 ps
# clock slew limit at TT on the routed design; at 50 um the fourth closure run still had one pin at 71.9 ps
# at TT, 44 um from its BUFx6f leaf driver (u_col_map0/u_ram/check_read$_DFF_P_/CLK)
repair_clock_nets -max_wire_length $clock_leaf_max_wire
puts "tree cells: [settle_new_cells]"

# scan chains in order of their clock leaves, ends kept: neighbours on one leaf share their whole clock
# path, so a shift path between them sees neither skew nor derated clock and needs no hold buffer
proc scan_inputs {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]] && $depth < 8} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_inputs [$out getNet] [expr {$depth + 1}]] }
            }
        }
    }
    return $found
}

proc chain_of {port} {
    set flops {}
    set inputs [scan_inputs [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $inputs] == 1} {
        set flop [[lindex $inputs 0] getInst]
        lappend flops $flop
        set inputs [scan_inputs [[$flop findITerm QN] getNet]]
    }
    return $flops
}

set restitched {}
foreach {supply clock chains} $scan_chains {
    foreach chain $chains {
        set flops [chain_of scan_in\[$chain\]]
        set members {}
        set index 0
        foreach flop [lrange $flops 1 end-1] {
            dict lappend members [[$flop findITerm CLK] getNet] [list [incr index] $flop]
        }
        set groups [lmap {leaf items} $members {
            list [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / double([llength $items])}] \
                [lmap item $items { lindex $item 1 }]
        }]
        set order [concat [lrange $flops 0 0] {*}[lmap group [lsort -real -index 0 $groups] { lindex $group 1 }] [lrange $flops end end]]
        set previous [[lindex $order 0] findITerm QN]
        foreach flop [lrange $order 1 end] {
            set input [$flop findITerm SI]
            if {[$input getNet] ne [$previous getNet]} {
                $input disconnect
                $input connect [$previous getNet]
            }
            set previous [$flop findITerm QN]
        }
        lappend restitched [format "chain %d: %d flops on %d clock leaves" $chain [llength $flops] [dict size $members]]
    }
}

# buffers that only served the old shift paths
lappend restitched "buffers left without loads, removed: [remove_unloaded_buffers]"
puts [join $restitched \n]

# port budgets now count from the tree, from the register nearest the mean arrival on placement wires (the
# SDC picks it by the timing that it sees when read, so the parasitics come first)
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
time_port_hold

# analysis registers minus always-on registers, mean clock arrival in ps
proc domain_offset {corner} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        dict lappend arrivals [supply_of [sta::sta_to_db_inst [$pin instance]]] [dict get $corners $corner]
    }
    set means [dict map {supply values} $arrivals { expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]} }]
    return [expr {[dict get $means [lindex [switched_supplies] 0]] - [dict get $means [top_supply]]}]
}

# the tree builder balances the branch below u_domain_gate only coarsely against the always-on registers:
# a late analysis branch takes the gate's clock pin one tree level up, an early one puts a buffer before it
set balance_tolerance 10.0
set gate_pin [[$block findInst u_domain_gate/u_icg] findITerm CLK]
set offset [domain_offset slow]
set balance [list [format "start: analysis minus always-on %.1f ps slow, %.1f ps fast" $offset [domain_offset fast]]]
for {set round 0} {$round < 10 && abs($offset) > $balance_tolerance} {incr round} {
    set added ""
    if {$offset < 0} {
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins u_domain_gate/u_icg/CLK] \
            -buffer_name domain_gate_delay -net_name domain_gate_clock
        set step "buffer before the gate"
    } else {
        set driver_pin [driver_of [$gate_pin getNet]]
        if {$driver_pin ne "NULL" && [string match BUF* [[[$driver_pin getInst] getMaster] getName]]} {
            set driver [$driver_pin getInst]
            $gate_pin disconnect
            $gate_pin connect [[$driver findITerm A] getNet]
            set step "gate up to [[$gate_pin getNet] getName]"
        } else {
            # The gate is on the root and the analysis branch still late (release 1.2 base: 84 ps at the start,
            # 33 ps left with the gate on the root, so that the port registers of the two domains stood apart
            # by that much around the mean): a buffer goes ahead of the always-on branch instead.
            set load_iterms [lmap iterm [[$gate_pin getNet] getITerms] {
                if {![$iterm isInputSignal] || $iterm eq $gate_pin} continue
                set iterm
            }]
            if {![llength $load_iterms]} break
            set loads [lmap iterm $load_iterms { get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] }]
            insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $loads \
                -buffer_name always_on_delay -net_name always_on_clock
            set added [[driver_of [[lindex $load_iterms 0] getNet]] getInst]
            set step "buffer before the always-on branch"
        }
    }
    estimate_parasitics -placement
    set previous $offset
    set offset [domain_offset slow]
    lappend balance [format "%s: %.1f ps slow, %.1f ps fast" $step $offset [domain_offset fast]]
    if {abs($offset) >= abs($previous)} {
        # a buffer ahead of the always-on branch that made it worse is taken out again
        foreach inst $added {
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {$iterm eq [$inst findITerm Y]} continue
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            estimate_parasitics -placement
            set offset [domain_offset slow]
            lappend balance [format "buffer taken out again: %.1f ps slow, %.1f ps fast" $offset [domain_offset fast]]
        }
        break
    }
}
puts [join $balance \n]

# repair at both corners, hold buffers counted apart; a second round mends what legalisation moved.
# scan_en and scan_mode are held by case analysis in this mode and repair skips constant nets, so their
# trees are repaired with it lifted: shift mode times them.
# the hold margin sets the buffer count: at 0, 5, 10 and 20 ps, 5,002, 6,244, 8,287 and 13,029
# endpoints missed it after the tree (before the chains were reordered)
set setup_cells 0
set hold_buffers 0
set added 0
set_max_fanout $repair_max_fanout [current_design]
foreach round {1 2} {
    estimate_parasitics -placement
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set count [llength [$block getInsts]]
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
    incr setup_cells [expr {[llength [$block getInsts]] - $count}]
    set count [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin -verbose
    repair_shift_hold $hold_margin
    incr hold_buffers [expr {[llength [$block getInsts]] - $count}]
    incr added [settle_new_cells]
    detailed_placement
}
check_placement -verbose
connect_supplies
check_supplies

# reports
estimate_parasitics -placement
set report $build/reports/cts_repair.txt
set out [open $report w]
puts $out [join $rehung \n]
puts $out [join $restitched \n]
puts $out [join $balance \n]
puts $out "cells added by setup repair: $setup_cells"
puts $out "hold buffers: $hold_buffers"
puts $out "cells added by repair: $added"
close $out
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner >> $report
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $report
}
report_tns -max >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_cell_usage -file $build/reports/cts_cells.txt
save_stage 4_cts
