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

if {$misses} {
    puts "figures: $misses missed"
    exit 1
}
puts "figures: all met"
