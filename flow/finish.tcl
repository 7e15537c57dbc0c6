source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
set_thread_count $threads

# the ECO's database, or the routed one where the ECO is left out (ECO=0)
read_db $build/[expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_3_eco"}].odb
read_power_intent
set block [ord::get_db_block]

check_placement -verbose -report_file_name $build/reports/final_placement.txt
puts "supply connections: [connect_supplies]"
check_supplies
report_design_area

# the database and DEF go out before extraction, which drops the router's patches
save_stage 6_final
write_def $build/6_final.def
set physical_only [lsort -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} continue
    [$inst getMaster] getName
}]]
write_verilog -remove_cells $physical_only $build/final.v

# what the stream step needs from the kit: every LEF read, the cells' layouts, and the macros that have none
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set layouts {}
foreach flavour $flavours {
    lappend lefs $platform/lef/asap7sc7p5t_28_[flavour_tag $flavour]_1x_220121a.lef
    lappend layouts $platform/gds/asap7sc7p5t_28_[flavour_tag $flavour]_220121a.gds
}
foreach master $macro_masters {
    lappend lefs $platform/lef/$master.lef
}
set out [open $build/6_final.stream w]
puts $out "top $design"
puts $out "def $build/6_final.def"
puts $out "lyt $platform/KLayout/asap7.lyt"
foreach lef $lefs { puts $out "lef $lef" }
foreach layout $layouts { puts $out "gds $layout" }
foreach master $macro_masters { puts $out "empty $master" }
close $out

# parasitics: the kit has one set of extraction rules, so every corner gets the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/spef
foreach corner {slow typical fast} {
    write_spef $build/spef/${design}_$corner.spef
}
