source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
set_thread_count $threads

# The metal-free ECO: the driver of each net over the slew limit on the extracted wires takes the SLVT
# flavour of its own cell. The flavours share their layout outline and pins, so no wire moves and the
# routed database needs no new route. A swap that would break hold is taken back.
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
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/5_2_route.spef
}
# the SDC after the parasitics, so that the port budgets' reference register is picked on the routed wires
set ::clock_tree_built 1
read_constraints func
set db [ord::get_db]
set report $build/reports/eco_vt.txt
set out [open $report w]

proc slew_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}
proc hold_slack {} {
    return [sta::worst_slack_cmd min]
}

set before [slew_violators]
set hold_before [hold_slack]
puts $out "slew misses before: [llength $before] pins, worst hold slack [format %.2f $hold_before] ps"

# each miss's driver, once
set drivers {}
foreach name $before {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {$cell ni $drivers} { lappend drivers $cell }
    }
}

set swapped {}
foreach cell $drivers {
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base tag] || $tag eq "SL"} {
        puts $out "kept   $cell $master (already SLVT, or no flavour)"
        continue
    }
    set target [$db findMaster ${base}_ASAP7_75t_SL]
    if {$target eq "NULL"} {
        puts $out "kept   $cell $master (no SLVT twin)"
        continue
    }
    $inst swapMaster $target
    set hold [hold_slack]
    if {$hold < 0 && $hold < $hold_before} {
        $inst swapMaster [$db findMaster $master]
        puts $out "undone $cell $master: hold would read [format %.2f $hold] ps"
        continue
    }
    lappend swapped $cell
    puts $out "swapped $cell $master -> ${base}_ASAP7_75t_SL"
}

set after [slew_violators]
puts $out "slew misses after: [llength $after] pins, drivers swapped: [llength $swapped] of [llength $drivers]"
foreach name $after { puts $out "  still over: $name" }
report_worst_slack -max >> $report
report_worst_slack -min >> $report
close $out
save_stage 5_3_vt
