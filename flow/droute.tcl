source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
# The router's result repeats only at a fixed thread count. It is the longest stage and runs alone, so it gets
# 12 of the 15 cores, which leaves room in memory (its peak was 31.5 GB at eight threads, of 48 GB).
set route_threads 12
set_thread_count $route_threads

read_db $build/5_1_groute.odb
read_power_intent

# decap and fill go in ahead of the router, so that it routes round the decaps' M1 shapes
filler_placement [fill_masters]
puts "supply connections: [connect_supplies]"
check_supplies
set out [open $build/reports/decap.txt w]
dict for {key value} [decap_by_supply] {
    puts $out [format "%-16s %10.2f" $key $value]
}
close $out

lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
# each pass writes its markers (droute_drc.rpt-N), so that the first passes can be read by type and place
detailed_route -output_drc $build/reports/droute_drc.rpt -drc_report_iter_step 1 -verbose 1
save_stage 5_2_route
check_antennas -report_file $build/reports/droute_antennas.txt

# the router's markers, by type
set markers {}
if {[file exists $build/reports/droute_drc.rpt]} {
    set file [open $build/reports/droute_drc.rpt]
    foreach line [split [read $file] \n] {
        if {[regexp {violation type:\s*(.+)$} $line -> type]} { dict incr markers [string trim $type] }
    }
    close $file
}
set out [open $build/reports/droute_summary.txt w]
puts $out "router markers: [tcl::mathop::+ 0 {*}[dict values $markers]]"
dict for {type count} $markers {
    puts $out [format "  %-40s %6d" $type $count]
}
close $out
