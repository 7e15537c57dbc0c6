source flow/settings.tcl
source flow/procs.tcl
set_thread_count $threads

foreach name {DATABASE BUMPS LIMITS OUT ACTIVITY ACTIVITY_SCOPE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach name {DATABASE BUMPS LIMITS ACTIVITY} {
    if {![file exists $::env($name)]} {
        puts "FAIL $name $::env($name) does not exist"
        exit 1
    }
}
set out $::env(OUT)
file mkdir $out

# 3% at 1.25 times the peak workload is 2.4% at the workload, since the drop scales with the current
set limit_pct 2.4
set peak_factor 1.25
set peak_limit_pct 3.0
set band_bin 25.0

read_db $::env(DATABASE)
read_kit_libs TT
read_constraints func
set block [ord::get_db_block]
source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147

# workload activity
set activity_file $::env(ACTIVITY)
if {[string match *.saif $activity_file]} {
    read_saif -scope $::env(ACTIVITY_SCOPE) $activity_file
} else {
    read_vcd -scope $::env(ACTIVITY_SCOPE) $activity_file
}
utl::redirectStringBegin
report_activity_annotation
set text [utl::redirectStringEnd]
set annotated [expr {[regexp -line {^(?:vcd|saif)\s+(\d+)} $text -> count] ? $count : 0}]
if {![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
    puts "FAIL no annotation count after reading $activity_file"
    exit 1
}
set pins [expr {$annotated + $unannotated}]
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "activity: %s, scope %s, %d of %d pins annotated (%.1f%%)" $activity_file $::env(ACTIVITY_SCOPE) \
    $annotated $pins $annotated_pct]
set least_annotated_pct 95.0
if {$annotated_pct < $least_annotated_pct} {
    puts [format "FAIL the activity annotates %.1f%% of the pins, less than %.0f%%" $annotated_pct $least_annotated_pct]
    exit 1
}

# macro power of the limits
set file [open $::env(LIMITS)]
set text [read $file]
close $file
if {![regexp -line {^macro_mw\s*=\s*\{([^\}]*)\}} $text -> pairs]} {
    puts "FAIL $::env(LIMITS) has no macro_mw table"
    exit 1
}
set macro_mw {}
foreach pair [split $pairs ,] {
    if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $pair -> master milliwatts]} {
        puts "FAIL unparsed macro power '$pair'"
        exit 1
    }
    dict set macro_mw $master $milliwatts
}
set macros 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $macro_mw $master]} {
        puts "FAIL no power for macro $master in $::env(LIMITS)"
        exit 1
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    incr macros
}
puts "macro power: $macros macros ([join [lmap {master milliwatts} $macro_mw { string cat "$master $milliwatts mW" }] {, }])"

# sources at the bump sites, a bump wide
set file [open $::env(BUMPS)]
set sources {}
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> net x y size]} {
        puts "FAIL unparsed bump line '$line'"
        exit 1
    }
    dict lappend sources $net [list $x $y $size]
}
close $file

# the bad input: the west VDD bump column lost, so the band carries all of VDD from the east end
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
    set east [tcl::mathfunc::max {*}[lmap bump [dict get $sources VDD] { lindex $bump 0 }]]
    dict set sources VDD [lmap bump [dict get $sources VDD] { if {[lindex $bump 0] != $east} continue; set bump }]
    puts "break: VDD fed from the east bump column alone"
}

set failed 0
set drops {}
foreach net {VDD VDD_SW} {
    if {![dict exists $sources $net]} {
        puts "FAIL no bumps for $net in $::env(BUMPS)"
        exit 1
    }
    set volts $supply_volts
    set vsrc $out/$net.vsrc
    set file [open $vsrc w]
    puts -nonewline $file [join [lmap bump [dict get $sources $net] { lassign $bump x y size; format "%.3f,%.3f,%.3f,%.3f" $x $y $size $volts }] \n]
    close $file

    set_pdnsim_net_voltage -net $net -voltage $volts
    utl::redirectStringBegin
    set status [catch { analyze_power_grid -net $net -vsrc $vsrc -voltage_file $out/$net.csv } message]
    set text [utl::redirectStringEnd]
    if {$status} {
        puts "FAIL analyze_power_grid on $net: $message"
        exit 1
    }
    if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $text -> drop] || ![regexp {Total power\s*:\s*(\S+)\s*W} $text -> power]} {
        puts "FAIL no worst drop or total power in the report of $net"
        exit 1
    }
    set percent [expr {100 * $drop / $supply_volts}]
    dict set drops $net [list $drop $percent $power [llength [dict get $sources $net]]]
}

# drop along the VDD band, east to west, from the voltages at the cells in it
set region [$block findRegion always_on_band]
if {$region eq "NULL"} {
    puts "FAIL no always_on_band region in $::env(DATABASE)"
    exit 1
}
set micron [$block getDbUnitsPerMicron]
set box [lindex [$region getBoundaries] 0]
set band_y0 [expr {[$box yMin] / double($micron)}]
set band_y1 [expr {[$box yMax] / double($micron)}]
set band_x0 [expr {[$box xMin] / double($micron)}]
set band_x1 [expr {[$box xMax] / double($micron)}]
set file [open $out/VDD.csv]
gets $file header
set worst {}
while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    if {$y < $band_y0 || $y > $band_y1 || $x < $band_x0 || $x > $band_x1} continue
    set bin [expr {int(($band_x1 - $x) / $band_bin)}]
    set drop [expr {$supply_volts - $voltage}]
    if {![dict exists $worst $bin] || $drop > [dict get $worst $bin]} { dict set worst $bin $drop }
}
close $file
if {![dict size $worst]} {
    puts "FAIL no VDD cell voltages inside the band"
    exit 1
}

puts [format "%-8s %10s %9s %9s %10s %13s %6s" net power_mW drop_mV drop_pct limit_pct at_1.25x_pct bumps]
foreach net {VDD VDD_SW} {
    lassign [dict get $drops $net] drop percent power bumps
    set over [expr {$percent > $limit_pct}]
    puts [format "%-8s %10.2f %9.2f %9.2f %10.2f %13.2f %6d%s" $net [expr {1000 * $power}] [expr {1000 * $drop}] $percent \
        $limit_pct [expr {$peak_factor * $percent}] $bumps [expr {$over ? "  over" : ""}]]
    if {$over} { incr failed }
}
puts [format "VDD band, y %.2f to %.2f um, worst drop per %.0f um from the east end:" $band_y0 $band_y1 $band_bin]
foreach bin [lsort -integer [dict keys $worst]] {
    set east [expr {$band_x1 - $bin * $band_bin}]
    set drop [dict get $worst $bin]
    puts [format "  x %6.1f to %6.1f um  %6.2f mV  %5.2f%%" [expr {max($band_x0, $east - $band_bin)}] $east \
        [expr {1000 * $drop}] [expr {100 * $drop / $supply_volts}]]
}

if {$failed} {
    puts "ir: $failed rails over $limit_pct% at the workload ($peak_limit_pct% at $peak_factor times)"
    exit 1
}
puts "ir: VDD and VDD_SW within $limit_pct% at the workload ($peak_limit_pct% at $peak_factor times)"
