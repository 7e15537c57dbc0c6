source flow/settings.tcl
source flow/procs.tcl

foreach name {VIEWS OUT SIDE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set views $::env(VIEWS)
set out $::env(OUT)
set side $::env(SIDE)
set corners {slow typical fast}
set tolerance 5.0
set inputs {fail_data[0] fail_valid result_ready}
set outputs {fail_ready result_valid result_data[0]}
file mkdir $out

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc worst_path {port args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
    if {$path eq "" || [$path is_unconstrained]} {
        puts "FAIL no timed path at $port"
        exit 1
    }
    return $path
}

# Setup and hold at an input as the model states them: the latest and earliest arrival at the port, from
# the core_clk edge at its port, that the registers behind it accept, less the check. Clock-to-output is
# the latest arrival at an output from that edge, as launched by the registers in launch, and earliest is
# the earliest one, against which the parent times hold.
proc port_figures {corner launch} {
    set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set figures {}
    foreach port $::inputs {
        set path [worst_path $port -from [get_ports $port] -to [get_clocks core_clk] -path_delay max {*}$where]
        set data [expr {[$path data_arrival_time] - [[[$path path] start_path] arrival]}]
        dict set figures $port setup [ps [expr {$data - [$path target_clk_delay] + [$path margin]}]]
        set path [worst_path $port -from [get_ports $port] -to [get_clocks core_clk] -path_delay min {*}$where]
        set data [expr {[$path data_arrival_time] - [[[$path path] start_path] arrival]}]
        dict set figures $port hold [ps [expr {[$path target_clk_delay] - $data + [$path margin]}]]
    }
    foreach port $::outputs {
        set path [worst_path $port -from $launch -to [get_ports $port] -path_delay max {*}$where]
        dict set figures $port clock-to-output [ps [$path data_arrival_time]]
        set path [worst_path $port -from $launch -to [get_ports $port] -path_delay min {*}$where]
        dict set figures $port earliest [ps [$path data_arrival_time]]
    }
    return $figures
}

if {$side eq "model"} {
    # the models as the parent sees them: the abstract, and each corner's late model for -max and early
    # model for -min
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/$design.lef
    define_corners {*}$corners
    set models {}
    foreach corner $corners {
        dict set models $corner [list $views/${design}_$corner.lib $views/${design}_${corner}_early.lib]
    }

    # the bad inputs: the slow and fast models swapped (BREAK=corners), the late models read for -min
    # (BREAK=early), or both (any other value)
    set break [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}]
    if {$break ni {"" early}} {
        set models [dict replace $models slow [dict get $models fast] fast [dict get $models slow]]
        puts "break: the slow and fast models swapped"
    }
    if {$break ni {"" corners}} {
        dict for {corner files} $models {
            dict set models $corner [lreplace $files 1 1 [lindex $files 0]]
        }
        puts "break: the late models read for -min"
    }
    dict for {corner files} $models {
        foreach model $files {
            if {![file exists $model]} {
                puts "FAIL missing view $model"
                exit 1
            }
        }
        lassign $files late early
        read_liberty -corner $corner -max $late
        read_liberty -corner $corner -min $early
        puts "model: $corner reads [file tail $late] for -max and [file tail $early] for -min"
    }

    # a parent holding the block alone, its ports named as the abstract's pins
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        puts "FAIL $views/$design.lef holds no macro $design"
        exit 1
    }
    set directions {}
    set bits {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set index {}
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        dict set directions $name [string tolower [$mterm getIoType]]
        dict lappend bits $name {*}$index
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
        set range [lsort -integer [dict get $bits $name]]
        set width [expr {[llength $range] ? "\[[lindex $range end]:[lindex $range 0]\] " : ""}]
        lappend declarations "    $direction $width$name;"
        lappend connections "        .$name\($name\)"
    }
    set file [open $out/views_top.v w]
    puts $file "module views_top ([join [dict keys $directions] {, }]);"
    puts $file [join $declarations \n]
    puts $file "    $design u_block (\n[join $connections ,\n]\n    );"
    puts $file "endmodule"
    close $file
    read_verilog $out/views_top.v
    link_design views_top

    # Propagated as in the block: with an ideal clock, OpenSTA takes the model's own clock tree delay off
    # its checks and clock-to-output arcs. The output load is the board's of constraints/common.sdc.
    create_clock -name core_clk -period $clock_period_ps [get_ports core_clk]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
    set_output_delay 0 -clock core_clk [all_outputs]
    set_load 5 [all_outputs]

    foreach corner $corners {
        set file [open $out/model_$corner.txt w]
        dict for {port checks} [port_figures $corner [get_pins u_block/core_clk]] {
            dict for {check value} $checks {
                puts $file [format "%s %s %.3f" $port $check $value]
            }
        }
        close $file
        puts "model: $corner figures in $out/model_$corner.txt"
    }
    exit 0
}

# the block at one corner, with the final database and SPEF and func.sdc without the board's drivers
foreach name {CORNER DATABASE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set spef $views/${design}_$corner.spef
set model_figures $out/model_$corner.txt
foreach file [list $::env(DATABASE) $spef $model_figures] {
    if {![file exists $file]} {
        puts "FAIL missing $file"
        exit 1
    }
}
set model {}
set file [open $model_figures]
foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(\S+) (\S+) (-?[0-9.]+)$} $line -> port check value]} {
        puts "FAIL unparsed line '$line' in $model_figures"
        exit 1
    }
    dict set model $port $check $value
}
close $file

read_db $::env(DATABASE)
read_kit_libs [dict get {slow SS typical TT fast FF} $corner]
read_spef $spef
set ::clock_tree_built 1
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_constraints func

# The models are written without the derates, which write_timing_model sets aside, so they are held
# against the block timed without them. The derated figures are shown beside them.
set launch [all_registers -clock_pins]
set derated [port_figures "" $launch]
unset_timing_derate
set block [port_figures "" $launch]

set misses 0
foreach port [concat $inputs $outputs] {
    set checks [expr {$port in $inputs ? {setup hold} : {clock-to-output earliest}}]
    foreach check $checks {
        if {![dict exists $model $port $check]} {
            puts "FAIL no $check at $port in $model_figures"
            incr misses
            continue
        }
        set difference [expr {[dict get $model $port $check] - [dict get $block $port $check]}]
        set line [format "%-7s %-14s %-15s model %8.2f  block %8.2f  difference %6.2f ps  (derated block %8.2f" \
            $corner $port $check [dict get $model $port $check] [dict get $block $port $check] $difference \
            [dict get $derated $port $check]]
        append line ")"
        if {abs($difference) > $tolerance} {
            puts "FAIL $line"
            incr misses
        } else {
            puts $line
        }
    }
}
if {$misses} {
    puts "FAIL $corner: $misses figures of the models differ from the block's by more than $tolerance ps"
    exit 1
}
puts "PASS $corner: the models' port timing within $tolerance ps of the block's"
