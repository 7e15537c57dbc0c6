source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
set_thread_count $threads

# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set corner $::env(CORNER)
set mode $::env(MODE)
read_db $build/6_final.odb
read_kit_libs [dict get {slow SS typical TT fast FF} $corner]
read_spef $build/spef/${design}_$corner.spef
set ::clock_tree_built 1
file mkdir $build/views

if {$mode in {model early}} {
    # The parent drives and loads the ports with its own cells, so the models leave the board's drivers and
    # loads out. write_timing_model keeps an SDC port load in its clock-to-output tables, which would count
    # the parent's load twice.
    rename set_driving_cell board_driving_cell
    proc set_driving_cell {args} {}
    rename set_load board_load
    proc set_load {args} {}
    read_constraints func
}

if {$mode eq "model"} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
    file copy -force $build/spef/${design}_$corner.spef $build/views/${design}_$corner.spef
    if {$corner eq "typical"} {
        set block [ord::get_db_block]

        # netlists without and with supply pins
        set physical_only [lsort -unique [lmap inst [$block getInsts] {
            if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} continue
            [$inst getMaster] getName
        }]]
        write_verilog -remove_cells $physical_only $build/views/$design.v
        write_verilog -include_pwr_gnd -remove_cells $physical_only $build/views/${design}_supplies.v

        # The supply ports hold only the bump sites on M9. The abstract takes the whole M8 and M9 mesh of each
        # supply as its pins instead, so that the parent can connect anywhere on it.
        set mesh_layers [lmap name {M8 M9} { [ord::get_db_tech] findLayer $name }]
        foreach port [$block getBTerms] {
            if {[$port getSigType] ni {POWER GROUND}} continue
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
            foreach swire [[$port getNet] getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia] || [$shape getTechLayer] ni $mesh_layers} continue
                    set pin [odb::dbBPin_create $port]
                    odb::dbBox_create $pin [$shape getTechLayer] {*}[corners_of $shape]
                    $pin setPlacementStatus FIRM
                }
            }
        }
        write_abstract_lef -bloat_occupied_layers $build/views/$design.lef.tmp

        # obstructions on M1 to M7 only: the bloated ones on M8 and M9 would cover the supply pins, and the
        # parent's router needs none on the implant layers
        set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
        set file [open $build/views/$design.lef.tmp]
        set lines [split [string trimright [read $file] \n] \n]
        close $file
        set file [open $build/views/$design.lef w]
        set section ""
        set layer ""
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set section obstruction
            } elseif {[regexp {^\s*END\s*$} $line]} {
                set section ""
                set layer ""
            } elseif {$section eq "obstruction"} {
                regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
            }
            if {$layer ne "" && $layer ni $obstruction_layers} continue
            puts $file $line
        }
        close $file
        file delete $build/views/$design.lef.tmp
    }
} elseif {$mode eq "early"} {
    # write_timing_model gives each output arc its latest path only. The early model, for read_liberty -min,
    # is a copy of the late one whose output arcs hold the earliest arrival and its slew at each load of
    # their tables, without derates, as the late model is written.
    set late $build/views/${design}_$corner.lib
    set file [open $late]
    set lines [split [read $file] \n]
    close $file
    unset_timing_derate

    # output arcs of the late model, their pins' capacitance and the loads of their tables
    set arcs {}
    set capacitance {}
    set loads {}
    set pin ""
    set direction ""
    foreach line $lines {
        if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
            set direction ""
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin ""
            set direction ""
        } elseif {[regexp {^\s*direction : (\S+);} $line -> direction]} {
        } elseif {$pin eq "" || $direction ne "output"} {
            continue
        } elseif {[regexp {^\s*capacitance : (\S+);} $line -> value]} {
            dict set capacitance $pin $value
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set from ""
        } elseif {[regexp {related_pin : "(.+)";} $line -> from]} {
        } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
            dict set arcs $pin $from $type
        } elseif {[regexp {index_1\("(.+)"\)} $line -> index]} {
            lappend loads {*}[split [string map {" " ""} $index] ,]
        }
    }
    set loads [lsort -real -unique $loads]

    # Each arc starts at the registers of its clock's edge, or at the input port of a combinational arc.
    set launch {}
    set edge_time {}
    dict for {pin sources} $arcs {
        dict for {from type} $sources {
            if {[dict exists $launch $from]} continue
            if {$type eq "combinational"} {
                dict set launch $from $from 1
                continue
            }
            set clocks {}
            foreach clock [all_clocks] {
                if {$from in [lmap source [$clock sources] { get_full_name $source }]} {
                    lappend clocks $clock
                }
            }
            if {[llength $clocks] != 1 || $type ni {rising_edge falling_edge}} {
                error "$late: no single clock edge for the $type arc from $from to $pin"
            }
            set clock [lindex $clocks 0]
            set edge [dict get {rising_edge rise falling_edge fall} $type]
            dict set edge_time $from [$clock time $edge]
            foreach register [all_registers -${edge}_clock $clock -output_pins] {
                dict set launch $from [get_full_name $register] 1
            }
        }
    }

    # Earliest arrival and slew at each load. A table's load is the total on the pin, of which the parent
    # adds the pin's capacitance in the model, so the port takes the rest. A port load set once the block
    # is timed drops the parasitics of the port's net, so the SPEF is read again after each load.
    set early {}
    set slews {}
    foreach load $loads {
        dict for {pin sources} $arcs {
            set port_load [expr {$load - [dict get $capacitance $pin]}]
            if {$port_load < 0} {
                error "$late: the table load $load fF is below the capacitance of $pin"
            }
            board_load $port_load [get_ports $pin]
        }
        read_spef $build/spef/${design}_$corner.spef
        sta::find_timing_cmd 1
        dict for {pin sources} $arcs {
            set vertex [lindex [[sta::find_pin $pin] vertices] 0]
            foreach edge {rise fall} {
                set iterator [$vertex path_iterator $edge min]
                while {[$iterator has_next]} {
                    set path [$iterator next]
                    set start [$path start_path]
                    if {$start eq "NULL"} continue
                    set start [get_full_name [$start pin]]
                    foreach from [dict keys $sources] {
                        if {![dict exists $launch $from $start]} continue
                        set arrival [expr {[$path arrival] - ([dict exists $edge_time $from] ? [dict get $edge_time $from] : 0)}]
                        set key [list $pin $from $edge $load]
                        if {![dict exists $early $key] || $arrival < [dict get $early $key]} {
                            dict set early $key $arrival
                        }
                    }
                }
                $iterator finish
                dict set slews [list $pin $edge $load] [$vertex slew $edge min]
            }
        }
    }

    # the late model with the early tables
    set file [open $build/views/${design}_${corner}_early.lib w]
    set pin ""
    set replaced 0
    foreach line $lines {
        if {[regexp {^(\s*library\s*\()(\S+)(\).*)$} $line -> head name tail]} {
            set line $head${name}_early$tail
        } elseif {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set from ""
        } elseif {[regexp {related_pin : "(.+)";} $line -> from]} {
        } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\(} $line -> first second]} {
            set table [expr {$first eq "cell" ? [list delay $second] : [list slew $first]}]
        } elseif {[regexp {index_1\("(.+)"\)} $line -> index]} {
            set index [split [string map {" " ""} $index] ,]
        } elseif {[regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail] && [dict exists $arcs $pin $from]} {
            lassign $table kind edge
            set values {}
            foreach load [lmap value $index { lsearch -exact -real -inline $loads $value }] {
                if {$kind eq "delay"} {
                    set key [list $pin $from $edge $load]
                    if {![dict exists $early $key]} {
                        error "no path to $pin from $from ($edge) at $load fF"
                    }
                    lappend values [format %.5f [expr {[dict get $early $key] * 1e12}]]
                } else {
                    lappend values [format %.5f [expr {[dict get $slews [list $pin $edge $load]] * 1e12}]]
                }
            }
            set line $head[join $values ,]$tail
            incr replaced
        }
        puts $file $line
    }
    close $file
    puts "early model: $replaced tables of [llength [dict keys $arcs]] outputs at [llength $loads] loads"
} else {
    read_constraints $mode
    # a metal revision's own constraints for the mode (make eco-handoff), read after the base's
    if {[info exists ::env(EXTRA_SDC_$mode)]} {
        foreach extra $::env(EXTRA_SDC_$mode) {
            utl::teeStringBegin
            source $extra
            if {[regexp {WARNING STA-\d+} [utl::teeStringEnd]]} { error "$extra names what the design lacks" }
        }
    }
    set report $build/reports/final_${mode}_$corner.txt
    set out [open $report w]
    puts $out "mode $mode, corner $corner, parasitics from $build/spef/${design}_$corner.spef"
    close $out
    report_worst_slack -max >> $report
    report_tns -max >> $report
    report_worst_slack -min >> $report
    report_tns -min >> $report
    report_checks -path_delay max -group_path_count 5 -format end >> $report
    report_checks -path_delay min -group_path_count 5 -format end >> $report
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_skew >> $report
    if {$corner eq "slow"} {
        write_sdc -no_timestamp $build/views/${design}_$mode.sdc
    }
}
