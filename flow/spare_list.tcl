source flow/settings.tcl
source flow/procs.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# one line a spare cell, the group's own tie cells left out; a spare is used once its output has a load
set lines {}
set used 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_g[0-9]+)_} $name -> group] || [string match *_tie_* $name]} continue
    set state free
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set state used }
    }
    if {$state eq "used"} { incr used }
    if {[supply_of $inst] eq ""} { error "spare $name has no supply" }
    set box [$inst getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend lines [format "%-22s %-22s %-6s %8.3f %7.3f %s %s" $name [[$inst getMaster] getName] [supply_of $inst] $x $y $group $state]
}
if {![llength $lines]} { error "no spare cells in $::env(SPARE_DB)" }

set out [open $::env(SPARES) w]
puts $out "# name master supply x y group state (x and y at the cell's centre, um)"
foreach line [lsort $lines] { puts $out $line }
close $out
set groups [llength [lsort -unique [lmap line $lines { lindex $line 5 }]]]
puts "spares: [llength $lines] in $groups groups, $used used, written to $::env(SPARES)"
