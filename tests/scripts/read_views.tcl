source flow/settings.tcl
source flow/procs.tcl

foreach name {VIEWS NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set views $::env(VIEWS)
set failed 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failed
}

# every view of the hand-off
set expected [list $design.gds $design.lef $design.v ${design}_supplies.v $design.upf]
foreach corner {slow typical fast} {
    lappend expected ${design}_$corner.lib ${design}_${corner}_early.lib ${design}_$corner.spef
}
foreach mode {func sleep shift} {
    lappend expected ${design}_$mode.sdc
}
foreach name $expected {
    if {![file exists $views/$name] || [file size $views/$name] == 0} {
        fail "missing view $views/$name"
    }
}
if {$failed} {
    exit 1
}
puts "views: [llength $expected] in $views"

# the abstract among the kit's views, as the parent reads it
read_kit_lefs
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL $views/$design.lef holds no macro $design"
    exit 1
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($microns)}]
set height [expr {[$master getHeight] / double($microns)}]

set power_intent $views/$design.upf
read_power_intent
set supplies [concat [top_supply] [switched_supplies] [ground_net_name]]
foreach supply $supplies {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
        fail "the LEF has no pin $supply"
        continue
    }
    set use [expr {$supply eq [ground_net_name] ? "GROUND" : "POWER"}]
    if {[$mterm getSigType] ne $use} {
        fail "LEF pin $supply is [$mterm getSigType], not $use"
    }
    set shapes {}
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            dict incr shapes [[$box getTechLayer] getName]
        }
    }
    if {[lsort [dict keys $shapes]] ne {M8 M9}} {
        fail "LEF pin $supply lies on [lsort [dict keys $shapes]], not on M8 and M9"
    }
    puts [format "lef pin %-7s %-6s %s" $supply $use [join [lmap {layer count} $shapes { string cat "$layer $count" }] ", "]]
}
set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
if {$obstructions ne {M1 M2 M3 M4 M5 M6 M7}} {
    fail "LEF obstructions on $obstructions, not on M1 to M7"
}
puts [format "lef: %s, %.2f x %.2f um, %d pins, obstructions on %s" $design $width $height \
    [llength [$master getMTerms]] [join $obstructions " "]]

# The netlist is linked against the LEF views alone, so every master lacks a Liberty cell (ORD-2011). The
# kit's SRAM Liberty views have no supply pins, which would leave the macros' supplies open here.
read_verilog $views/$::env(NETLIST)
utl::teeStringBegin
set link_failed [catch { link_design $design } message]
set text [utl::teeStringEnd]
if {$link_failed} {
    puts "FAIL link_design $design: $message"
    exit 1
}
foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text] {
    if {[string match *ORD-2011* $line]} continue
    fail "link: $line"
}
set block [ord::get_db_block]

# ports of the netlist against pins of the abstract
set ports [$block getBTerms]
foreach port $ports {
    set mterm [$master findMTerm [$port getName]]
    if {$mterm eq "NULL"} {
        fail "port [$port getName] has no LEF pin"
    } elseif {[$mterm getIoType] ne [$port getIoType]} {
        fail "port [$port getName] is [$port getIoType], its LEF pin [$mterm getIoType]"
    }
}
set names [lmap port $ports { $port getName }]
set with_supplies [expr {[top_supply] in $names}]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {$name in $names || ($name in $supplies && !$with_supplies)} continue
    fail "LEF pin $name is no port of $::env(NETLIST)"
}

# supply pins of every cell, where the netlist carries them
if {$with_supplies} {
    set connected {}
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                incr open
            } else {
                dict incr connected [$net getName]
            }
        }
    }
    puts "supply pins: [join [lmap {net count} $connected { string cat "$net $count" }] ", "], unconnected $open"
    if {$open} {
        fail "$open cell supply pins are unconnected in $::env(NETLIST)"
    }
    foreach net [dict keys $connected] {
        if {$net ni $supplies} { fail "cell supply pins on $net, which is no supply of the power intent" }
    }
}
puts [format "netlist: %s linked, %d instances, %d ports" $::env(NETLIST) [llength [$block getInsts]] [llength $ports]]

if {$failed} {
    exit 1
}
puts "PASS LEF and $::env(NETLIST) read back"
