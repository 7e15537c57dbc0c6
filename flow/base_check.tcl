source flow/settings.tcl
source flow/procs.tcl
read_db $::env(CHANGED_DB)
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DB)
set base [[$base_db getChip] getBlock]

# the bad input: one cell moved by a site in this session
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
    set inst [lindex [lsort [lmap inst [$block getInsts] { if {![is_logic $inst]} continue; $inst getName }]] 0]
    set inst [$block findInst $inst]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    puts "break: [$inst getName] moved 0.054 um east in this session"
}

proc places {block} {
    set found {}
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    }
    return $found
}
set before [places $base]
set after [places $block]

set faults {}
set counts {added 0 removed 0 master 0 orientation 0 place 0}
dict for {name fields} $before {
    if {![dict exists $after $name]} {
        dict incr counts removed
        lappend faults "removed: $name ([lindex $fields 0])"
        continue
    }
    lassign $fields master orient x y
    lassign [dict get $after $name] new_master new_orient new_x new_y
    if {$new_master ne $master} {
        dict incr counts master
        lappend faults "master: $name $master, now $new_master"
    }
    if {$new_orient ne $orient} {
        dict incr counts orientation
        lappend faults "orientation: $name $orient, now $new_orient"
    }
    if {$new_x != $x || $new_y != $y} {
        dict incr counts place
        lappend faults "place: $name ([to_um $x], [to_um $y]), now ([to_um $new_x], [to_um $new_y]) um"
    }
}
dict for {name fields} $after {
    if {[dict exists $before $name]} continue
    dict incr counts added
    lappend faults "added: $name ([lindex $fields 0])"
}

puts "base check, database: [dict size $before] instances in $::env(BASE_DB), [dict size $after] in $::env(CHANGED_DB)"
dict with counts {
    puts "base check, database: $added added, $removed removed, $master with another master, $orientation turned, $place moved"
}
foreach fault [lrange $faults 0 19] { puts "  $fault" }
if {[llength $faults] > 20} { puts "  ... [expr {[llength $faults] - 20}] more" }
if {[llength $faults]} {
    puts "FAIL base check, database: instances that differ from the base: [llength $faults]"
    exit 1
}
puts "PASS base check, database: every instance keeps its name, master, orientation and place"
