source flow/settings.tcl
source flow/procs.tcl
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rockwood"}]
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$build/3_place.odb"}]
set faults {}
proc fault {text} { lappend ::faults $text }

# the specification's targets, which the settings must carry
set target_utilization 0.53
set target_die_area 37000.0
set target_chain_length 2000
set target_chains 8
set target_layers {M2 M7}
if {$scan_max_length > $target_chain_length} { fault "the settings allow chains of $scan_max_length flops" }
if {$routing_layers ne $target_layers} { fault "the settings route signals on [join $routing_layers -]" }

# sign-off's IR sources must be this build's bump sites
set sources $build/reports/power_sources.toml
if {![file exists $sources]} {
    fault "$sources is missing"
} else {
    set file [open $sources]
    set built [read $file]
    close $file
    set file [open signoff/power_sources.toml]
    set committed [read $file]
    close $file
    if {$built ne $committed} { fault "signoff/power_sources.toml differs from $sources" }
}

# utilization at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set micron [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE"} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
}
set core [$block getCoreArea]
set utilization [expr {$used / ([$core dx] * double([$core dy]) / $micron / $micron)}]
puts [format "floorplan utilization %.2f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
if {abs($utilization - $target_utilization) > 0.005} { fault [format "floorplan utilization %.2f%%" [expr {100 * $utilization}]] }
set die [$block getDieArea]
set die_area [expr {[$die dx] * double([$die dy]) / $micron / $micron}]
puts [format "die area %.0f um2, goal at most %.0f um2" $die_area $target_die_area]
if {$die_area > $target_die_area} { fault [format "die area %.0f um2" $die_area] }
odb::dbDatabase_destroy $floorplan

read_db $placed
set block [ord::get_db_block]
lassign [corners_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [corners_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# macros: planned orientation, flush with the south edge, keep-outs clear of cells and rows
set halo [um $macro_halo]
foreach {pattern face} $macro_rows {
    if {$pattern eq "centre"} continue
    if {[catch { find_macro $pattern } inst]} { fault $inst; continue }
    set name [plain_name $inst]
    set wanted [expr {$face eq "west" ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} { fault "$name is [$inst getOrient], its pins must face $face ($wanted)" }
    lassign [corners_of [$inst getBBox]] x0 y0 x1 y1
    if {$y0 != $core_y0} { fault "$name is not flush with the south core edge" }
    set zone [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach row [$block getRows] {
        if {[boxes_overlap $zone [corners_of [$row getBBox]]]} { fault "row [$row getName] enters the keep-out of $name" }
    }
    foreach cell [std_cells] {
        if {[boxes_overlap $zone [corners_of [$cell getBBox]]]} { fault "[plain_name $cell] stands in the keep-out of $name" }
    }
}
puts "macros checked: [llength [lsearch -all -glob [dict keys $macro_rows] u_*]]"

# pins by edge
set edges {north top south bottom west left east right}
set fence_x [expr {$core_x0 + [um $aon_west_width]}]
foreach {pattern side where} $pin_sides {
    set count 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] ne "SIGNAL" || ![string match $pattern [$port getName]]} continue
        incr count
        lassign [corners_of [[lindex [$port getBPins] 0] getBBox]] x0 y0 x1 y1
        set found [expr {$y1 == $die_y1 ? "north" : $y0 == $die_y0 ? "south" : $x0 == $die_x0 ? "west" : $x1 == $die_x1 ? "east" : "inside"}]
        if {$found ne $side} { fault "[$port getName] is on the $found edge, not $side" }
        if {$where eq "west" && $x1 > $fence_x} { fault "[$port getName] lies east of the always-on west block" }
        if {$where eq "centre" && abs(($x0 + $x1) / 2 - ($die_x0 + $die_x1) / 2) > ($die_x1 - $die_x0) / 4} {
            fault "[$port getName] is off the centre of the $side edge"
        }
        set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
        if {[$layer getName] ni $pin_layers} { fault "[$port getName] is on [$layer getName]" }
    }
    if {!$count} { fault "no port matches $pattern" }
}

# routing layers
set tech [ord::get_db_tech]
lassign $target_layers bottom top
set lowest [[$tech findLayer $bottom] getRoutingLevel]
set highest [[$tech findLayer $top] getRoutingLevel]
foreach layer $pin_layers {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < $lowest || $level > $highest} { fault "pins on $layer, outside the signal layers" }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    fault "[$net getName] has wires before routing"
}

# scan chains: traced from each scan input to its scan output, through buffers that repair added
proc next_on_chain {net} {
    set waiting [list $net]
    for {set step 0} {$step < 200 && [llength $waiting]} {incr step} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend waiting [[lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0] getNet]
            }
        }
    }
    return ""
}

set on_chain {}
foreach {supply clock chains} $scan_chains {
    foreach chain $chains {
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set length 0
        set domains {}
        while 1 {
            set next [next_on_chain $net]
            if {$next eq ""} break
            if {[dict exists $on_chain $next]} { fault "chain $chain loops at [plain_name $next]"; break }
            dict set on_chain $next $chain
            dict set domains [list [supply_of $next] [clock_root [$next findITerm CLK]]] 1
            incr length
            set net [[$next findITerm QN] getNet]
        }
        set tail [tied_load [[$block findBTerm scan_out\[$chain\]] getNet] ""]
        puts [format "chain %d: %d flops on %s" $chain $length [join [dict keys $domains] {, }]]
        if {$length == 0 || $length > $target_chain_length} { fault "chain $chain has $length flops" }
        if {[dict keys $domains] ne [list [list $supply $clock]]} { fault "chain $chain mixes [dict keys $domains]" }
        if {$tail ne ""} { fault "scan_out\[$chain\] is still tied off" }
    }
}
set scan_flops [lmap inst [$block getInsts] {
    if {![string match [lindex $scan_flop_map 1]_* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    set inst
}]
if {[llength $scan_flops] != [dict size $on_chain]} {
    fault "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops are on no chain"
}
set planned [llength [concat {*}[lmap {supply clock chains} $scan_chains { set chains }]]]
set inputs [llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] scan_in*]]
if {$planned != $target_chains || $inputs != $target_chains} {
    fault "$planned chains planned and $inputs scan inputs, the specification has $target_chains"
}

if {[llength $faults]} {
    puts "FAIL: [llength $faults] faults"
    foreach text [lrange $faults 0 29] { puts "  $text" }
    exit 1
}
puts "PASS: floorplan and scan targets"
