source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
file mkdir $build/reports
set_thread_count $threads

read_db $build/2_floorplan.odb
read_power_intent
set block [ord::get_db_block]
set top [top_supply]
set switched [lindex [switched_supplies] 0]
set ground [ground_net_name]

foreach name [list $top $switched $ground] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    $net setSpecial
    $net setSigType [expr {$name eq $ground ? "GROUND" : "POWER"}]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { set port [odb::dbBTerm_create $net $name] }
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    $port setSpecial
}
puts "supply connections: [connect_supplies]"
check_supplies

# rails, straps and mesh: the always-on grid is the core domain, the analysis domain a region
set core_box [$block getCoreArea]
set core_lx [to_um [$core_box xMin]]
set core_ly [to_um [$core_box yMin]]
set band_y [to_um [[lindex [[$block findRegion always_on_band] getBoundaries] 0] yMin]]
set_voltage_domain -name CORE -power $top -ground $ground
set_voltage_domain -name SWITCHED -region switched -power $switched -ground $ground

# a pair of M8 straps runs along the band, and a VDD strap on M9 lies under the east bump column
set m8_offset [expr {fmod($band_y + 0.3 - $core_ly, [dict get $mesh_m8 pitch])}]
set die_ux [to_um [[$block getDieArea] xMax]]
set east_column [expr {$die_ux - $core_margin - $east_feed_width / 2}]
set m9_offset [expr {fmod($east_column - [dict get $mesh_m9 width] / 2 - $core_lx, [dict get $mesh_m9 pitch])}]
foreach {grid domain} {always_on CORE analysis SWITCHED} {
    define_pdn_grid -name $grid -voltage_domains $domain
    add_pdn_stripe -grid $grid -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
    foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
        add_pdn_stripe -grid $grid -layer $layer {*}[concat {*}[lmap {key value} $strap { list -$key $value }]]
    }
    add_pdn_stripe -grid $grid -layer M8 -width [dict get $mesh_m8 width] -spacing [dict get $mesh_m8 spacing] \
        -pitch [dict get $mesh_m8 pitch] -offset $m8_offset
    add_pdn_stripe -grid $grid -layer M9 -width [dict get $mesh_m9 width] -spacing [dict get $mesh_m9 spacing] \
        -pitch [dict get $mesh_m9 pitch] -offset $m9_offset
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
    add_pdn_connect -grid $grid -layers {M7 M8}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}
define_pdn_grid -name macros -voltage_domains SWITCHED -macro -default -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# the two grids share the ground: join their M8 ground straps where they end across the domain gaps
set m8 [[ord::get_db_tech] findLayer M8]
set rows {}
foreach swire [[$block findNet $ground] getSWires] {
    foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m8} continue
        dict lappend rows [list [$shape yMin] [$shape yMax]] [list [$shape xMin] [$shape xMax]]
    }
}
set swire [lindex [[$block findNet $ground] getSWires] 0]
set joins 0
dict for {span pieces} $rows {
    set pieces [lsort -integer -index 0 $pieces]
    foreach left [lrange $pieces 0 end-1] right [lrange $pieces 1 end] {
        set gap [expr {[lindex $right 0] - [lindex $left 1]}]
        if {$gap > 0 && $gap <= [um 3.0]} {
            odb::dbSBox_create $swire $m8 [lindex $left 1] [lindex $span 0] [lindex $right 0] [lindex $span 1] STRIPE
            incr joins
        }
    }
}
puts "ground joins on M8: $joins"

# bumps on a 50 um grid: VDD in the end columns, VDD_SW and VSS alternating on the rest
set die_uy [to_um [[$block getDieArea] yMax]]
set west_column [expr {$core_lx + $aon_west_width / 2}]
set columns [expr {round(($east_column - $west_column) / $bump_pitch)}]
set bump_rows [expr {int(($die_uy - $bump_size) / $bump_pitch) + 1}]
set top_row [expr {($die_uy + ($bump_rows - 1) * $bump_pitch) / 2}]
set bumps {}
for {set column 0} {$column <= $columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set x [expr {$west_column + $column * $bump_pitch}]
        set y [expr {$top_row - $row * $bump_pitch}]
        if {$column == 0 || $column == $columns} {
            set net $top
        } else {
            set net [expr {($column + $row) % 2 ? $ground : $switched}]
        }
        lappend bumps $net $x $y
    }
}
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {$bump_size / 2}]
set feeds {}
foreach {name x y} $bumps {
    set net [$block findNet $name]
    set port [$block findBTerm $name]
    set pad [list [um [expr {$x - $half}]] [um [expr {$y - $half}]] [um [expr {$x + $half}]] [um [expr {$y + $half}]]]
    set found 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m9} continue
            set strap [corners_of $shape]
            if {![boxes_overlap $pad $strap]} continue
            set pin [odb::dbBPin_create $port]
            set box [concat [lmap a [lrange $pad 0 1] b [lrange $strap 0 1] { expr {max($a, $b)} }] \
                [lmap a [lrange $pad 2 3] b [lrange $strap 2 3] { expr {min($a, $b)} }]]
            odb::dbBox_create $pin $m9 {*}$box
            $pin setPlacementStatus FIRM
            incr found
            lassign $box x0 y0 x1 y1
            foreach fraction {0.125 0.5 0.875} {
                dict lappend feeds $name [list [to_um [expr {($x0 + $x1) / 2}]] [to_um [expr {round($y0 + $fraction * ($y1 - $y0))}]]]
            }
        }
    }
    if {!$found} {
        error [format "no %s strap on M9 under the bump at (%.1f, %.1f)" $name $x $y]
    }
}
set out [open $build/reports/bumps.txt w]
foreach {name x y} $bumps {
    puts $out [format "%-7s %7.2f %7.2f %5.1f" $name $x $y $bump_size]
}
close $out

# sign-off feeds each net at its bump sites: three points on every M9 strap under a bump, so that a source
# is a bump wide. signoff/power_sources.toml is this file, and check-placed compares the two.
set out [open $build/reports/power_sources.toml w]
puts $out "# generated by flow/pdn.tcl from the bump sites\n\[power\]"
foreach name [list $top $switched $ground] {
    set points [lmap point [lsort -real -index 1 [lsort -real -index 0 [dict get $feeds $name]]] {
        format {["M9", %.3f, %.3f]} {*}$point
    }]
    puts $out "sources.$name = \[\n    [join $points ",\n    "],\n\]"
}
close $out

foreach name [list $top $switched $ground] {
    check_power_grid -net $name
}
check_supplies
save_stage 2_pdn

# IR estimate on a placement of this session alone, with an estimated workload activity and the SRAM figures
read_kit_libs TT
read_constraints func
global_placement -skip_io -density $place_density
detailed_placement
source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147
set_power_activity -input -activity $activity
set_power_activity -pins [get_pins -of_objects [all_registers] -filter "direction == output"] -activity $activity
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}]
    }
}
report_power > $build/reports/ir_power.txt
# the limit is 3% at 1.25 times the workload, so 2.4% at the workload itself
set out [open $build/reports/ir_estimate.txt w]
puts $out [format "%-8s %10s %8s %8s %14s" net drop_mV drop_pct limit_pct at_1.25x_pct]
foreach name [list $top $switched $ground] {
    set_pdnsim_net_voltage -net $name -voltage [expr {$name eq $ground ? 0.0 : $supply_volts}]
    utl::teeStringBegin
    analyze_power_grid -net $name -voltage_file $build/reports/ir_$name.csv
    set text [utl::teeStringEnd]
    regexp {Worstcase IR drop:\s*(\S+)\s*V} $text -> drop
    set percent [expr {100 * $drop / $supply_volts}]
    puts $out [format "%-8s %10.2f %8.2f %8.2f %14.2f%s" $name [expr {1000 * $drop}] $percent $ir_limit_pct \
        [expr {1.25 * $percent}] [expr {$percent > $ir_limit_pct ? "  over" : ""}]]
}
close $out
