source flow/settings.tcl
source flow/procs.tcl
set database [expr {[info exists ::env(BAND_DB)] ? $::env(BAND_DB) : "build/rockwood/final.odb"}]
set reach 20.0
set faults {}
proc fault {text} { lappend ::faults $text }

read_db $database
set block [ord::get_db_block]
lassign [corners_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set band [$block findRegion always_on_band]
if {$band eq "NULL"} {
    puts "FAIL: $database has no always-on band"
    exit 1
}
set band_box [corners_of [lindex [$band getBoundaries] 0]]

# the cell behind a net, through the buffers that repair added
proc logic_driver {net} {
    for {set step 0} {$step < 16} {incr step} {
        set pin [driver_of $net]
        if {$pin eq "NULL"} { return "" }
        set driver [$pin getInst]
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $driver }
        set net [[lindex [lmap pin [$driver getITerms] { if {![$pin isInputSignal]} continue; set pin }] 0] getNet]
    }
    return ""
}

# the input port behind a net, through buffers, or nothing
proc port_behind {net} {
    for {set step 0} {$step < 16} {incr step} {
        foreach port [$net getBTerms] { return [$port getName] }
        set pin [driver_of $net]
        if {$pin eq "NULL" || ![regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} { return "" }
        set net [[[$pin getInst] findITerm A] getNet]
    }
    return ""
}

proc inputs_of {inst} {
    lmap pin [$inst getITerms] { if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue; $pin getNet }
}

# in the band, and within reach of the pin
proc placed_at_pin {inst role port pin_x pin_y} {
    lassign [corners_of [$inst getBBox]] x0 y0 x1 y1
    set x [to_um [expr {($x0 + $x1) / 2}]]
    set y [to_um [expr {($y0 + $y1) / 2}]]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    lassign $::band_box band_x0 band_y0 band_x1 band_y1
    set in_band [expr {$x0 >= $band_x0 && $x1 <= $band_x1 && $y0 >= $band_y0 && $y1 <= $band_y1}]
    puts [format "%s %s: %s (%s) at %.1f %.1f, %.1f um from the pin, %s" $port $role [plain_name $inst] \
        [[$inst getMaster] getName] $x $y $distance [expr {$in_band ? "in the band" : "outside the band"}]]
    if {!$in_band} { fault "$port: the $role [plain_name $inst] is outside the band" }
    if {$distance > $::reach} { fault [format "%s: the %s [plain_name $inst] is %.1f um from the pin" $port $role $distance] }
}

# every output on the north edge: its port gate (the raw reset on one input) and the clamp behind it
set outputs 0
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getIoType] ne "OUTPUT"} continue
    lassign [corners_of [[lindex [$port getBPins] 0] getBBox]] x0 y0 x1 y1
    if {$y1 != $die_y1} continue
    incr outputs
    set name [$port getName]
    set pin_x [to_um [expr {($x0 + $x1) / 2}]]
    set pin_y [to_um [expr {($y0 + $y1) / 2}]]
    set gate [logic_driver [$port getNet]]
    if {$gate eq ""} { fault "$name has no driver"; continue }
    set others [lmap net [inputs_of $gate] { if {[port_behind $net] eq "core_rst_n"} continue; set net }]
    if {[llength $others] != 1 || [llength [inputs_of $gate]] != 2} {
        fault "$name: [plain_name $gate] is not a two-input gate with core_rst_n on one input"
        continue
    }
    placed_at_pin $gate "port gate" $name $pin_x $pin_y
    set clamp [logic_driver [lindex $others 0]]
    if {$clamp eq ""} { fault "$name: no clamp drives [plain_name $gate]"; continue }
    placed_at_pin $clamp clamp $name $pin_x $pin_y
}
if {!$outputs} { fault "no output port on the north edge" }

if {[llength $faults]} {
    puts "FAIL: [llength $faults] faults"
    foreach text $faults { puts "  $text" }
    exit 1
}
puts "PASS: $outputs north-edge outputs with port gate and clamp in the band within $reach um of the pin"
