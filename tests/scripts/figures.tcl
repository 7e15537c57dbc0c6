foreach name {DATABASE FLOORPLAN} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL no database in $name"
        exit 1
    }
}
set slvt_limit 0.35
set utilization_target 0.53
set utilization_margin 0.005
set misses 0

proc miss {text} {
    puts "MISS $text"
    incr ::misses
}

# physical-only cells count neither as logic nor as area at the floorplan
proc counted {master} {
    return [expr {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]
        && ![string match {TAPCELL*} [$master getName]]}]
}

# utilization at the floorplan: cells, taps and macros over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN)
set block [[$floorplan getChip] getBlock]
set micron [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted $master]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set utilization [expr {$area / $core_area}]
puts [format "utilization at the floorplan: %.2f%% (%.1f of %.1f um2), target %.0f%%" \
    [expr {100 * $utilization}] $area $core_area [expr {100 * $utilization_target}]]
if {abs($utilization - $utilization_target) > $utilization_margin} {
    miss [format "utilization %.2f%% is more than %.1f points from %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $utilization_margin}] [expr {100 * $utilization_target}]]
}
odb::dbDatabase_destroy $floorplan

# flavour share of the standard cells
read_db $::env(DATABASE)
set block [ord::get_db_block]

# the bad input: cells moved to SLVT in this session until 40% are
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
    set logic [lmap inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || ![counted $master]} continue
        set inst
    }]
    set wanted [expr {int(0.4 * [llength $logic])}]
    set swapped 0
    set have [llength [lsearch -all [lmap inst $logic { string match *_SL [[$inst getMaster] getName] }] 1]]
    foreach inst $logic {
        if {$have >= $wanted} break
        set name [[$inst getMaster] getName]
        if {[string match *_SL $name]} continue
        set twin [[ord::get_db] findMaster [regsub {_(R|L)$} $name _SL]]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr have
        incr swapped
    }
    puts "break: $swapped cells swapped to SLVT in this session"
}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP" || ![counted $master]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
if {!$cells} {
    puts "FAIL no standard cells in $::env(DATABASE)"
    exit 1
}
set share [expr {double($slvt) / $cells}]
puts [format "SLVT cells: %d of %d (%.1f%%), limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
    miss [format "SLVT share %.1f%% is above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# hold buffers: repair names each one holdN, in every stage
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} { incr hold_buffers }
}
puts "hold buffers: $hold_buffers in [file tail $::env(DATABASE)]"

# spare groups: count, area and mix by domain, and the distance from each logic cell to the nearest group
# of its own domain, judged at 35 um; the bad input leaves the analysis domain's groups out but one
set spare_reach 35.0
set groups {}
set mix {}
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_} [$inst getName] -> group]} continue
    set supply [[odb::dbStringProperty_find $inst supply] getValue]
    lassign [$inst getLocation] x y
    dict lappend groups [list $group $supply] [list $x $y]
    set master [$inst getMaster]
    regsub {_ASAP7_75t_.*$} [$master getName] {} base
    dict incr mix "$supply $base"
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set centres {}
dict for {key points} $groups {
    lassign $key group supply
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    dict lappend centres $supply [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
if {[info exists ::env(BREAK)] && $::env(BREAK) ne "" && [dict exists $centres VDD_SW]} {
    dict set centres VDD_SW [lrange [dict get $centres VDD_SW] 0 0]
    puts "break: the analysis domain's spare groups but one left out of the distances"
}
set spare_cells [llength [concat {*}[dict values $groups]]]
puts [format "spare groups: %d, cells: %d, area %.1f um2" [dict size $groups] $spare_cells $spare_area]
foreach key [lsort [dict keys $mix]] {
    puts "  spare $key: [dict get $mix $key]"
}
foreach supply [lsort [dict keys $centres]] {
    set within 0
    set counted_cells 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match spare_g* [$inst getName]]} continue
        set property [odb::dbStringProperty_find $inst supply]
        if {$property eq "NULL" || [$property getValue] ne $supply} continue
        lassign [$inst getLocation] x y
        set nearest 1e30
        foreach centre [dict get $centres $supply] {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        set nearest [expr {$nearest / $micron}]
        incr counted_cells
        if {$nearest <= 30.0} { incr within }
        set farthest [expr {max($farthest, $nearest)}]
    }
    puts [format "logic cells on %s: %d, within 30 um of a spare group of their domain %.2f%%, farthest %.1f um" \
        $supply $counted_cells [expr {100.0 * $within / max(1, $counted_cells)}] $farthest]
    if {$farthest > $spare_reach} {
        miss [format "a logic cell on %s lies %.1f um from the nearest spare group of its domain, over %.0f um" $supply $farthest $spare_reach]
    }
}
if {![dict exists $centres VDD] || ![dict exists $centres VDD_SW]} {
    miss "spare groups on [lsort [dict keys $centres]] only, both domains need them"
}

if {$misses} {
    puts "figures: $misses missed"
    exit 1
}
puts "figures: all met"
