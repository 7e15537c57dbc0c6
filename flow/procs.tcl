proc kit_cell_libs {corner} {
    set dir $::platform/lib/NLDM
    set found {}
    foreach flavour $::flavours {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend found $dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
        }
        lappend found $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    return $found
}

proc kit_macro_libs {} {
    return [lmap master $::macro_masters { string cat $::platform/lib/NLDM/$master.lib }]
}

proc flavour_tag {flavour} {
    return [string map {SLVT SL LVT L RVT R} $flavour]
}

proc read_kit_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $::flavours {
        read_lef $::platform/lef/asap7sc7p5t_28_[flavour_tag $flavour]_1x_220121a.lef
    }
    foreach master $::macro_masters {
        read_lef $::platform/lef/$master.lef
    }
}

proc read_kit_libs {corner} {
    suppress_message STA 1212
    foreach lib [concat [kit_cell_libs $corner] [kit_macro_libs]] {
        read_liberty $lib
    }
}

proc load_stage {stage corner} {
    read_db $::build/$stage.odb
    read_kit_libs $corner
}

proc save_stage {stage} {
    write_db $::build/$stage.odb.tmp
    file rename -force $::build/$stage.odb.tmp $::build/$stage.odb
}

proc read_power_intent {} {
    set ::domains {}
    set upf [interp create -safe]
    foreach command {set_design_top create_supply_port create_supply_net connect_supply_net
                     add_port_state create_pst add_pst_state set_isolation} {
        interp alias $upf $command {} list
    }
    interp alias $upf create_power_domain {} upf_power_domain
    interp alias $upf set_domain_supply_net {} upf_domain_supply
    set file [open $::power_intent]
    $upf eval [read $file]
    close $file
    interp delete $upf
}

proc upf_power_domain {name args} {
    set elements [expr {[dict exists $args -elements] ? [dict get $args -elements] : {}}]
    dict set ::domains $name elements $elements
}

proc upf_domain_supply {name args} {
    dict set ::domains $name power [dict get $args -primary_power_net]
    dict set ::domains $name ground [dict get $args -primary_ground_net]
}

# the top domain is the one without elements
proc top_supply {} {
    dict for {name domain} $::domains {
        if {![llength [dict get $domain elements]]} { return [dict get $domain power] }
    }
}

proc supply_by_name {name} {
    dict for {domain fields} $::domains {
        foreach element [dict get $fields elements] {
            if {[string match $element/* $name]} { return [dict get $fields power] }
        }
    }
    return [top_supply]
}

proc switched_supplies {} {
    return [lsearch -all -inline -not [lsort -unique [lmap {name domain} $::domains { dict get $domain power }]] [top_supply]]
}

proc ground_net_name {} {
    return [lindex [lsort -unique [lmap {name domain} $::domains { dict get $domain ground }]] 0]
}

proc std_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set inst
    }
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# logic cells, tie cells among them, as against fill, taps and macros
proc is_logic {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

proc is_spare {inst} {
    return [string match spare_g* [$inst getName]]
}

proc is_tie {inst} {
    return [string match TIE* [[$inst getMaster] getName]]
}

# decap first, widest first, then plain fill for the gaps that no decap fits; every flavour, so that each gap
# can take its neighbours' implant
proc fill_masters {} {
    set masters {}
    foreach flavour $::flavours {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend masters ${cell}_ASAP7_75t_[flavour_tag $flavour]
        }
    }
    return $masters
}

# decap cells and their area by supply
proc decap_by_supply {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match DECAP* [[$inst getMaster] getName]]} continue
        set supply [supply_of $inst]
        dict incr counts "$supply cells"
        dict set counts "$supply area" [expr {([dict exists $counts "$supply area"] ? [dict get $counts "$supply area"] : 0.0) + [cell_area $inst]}]
    }
    return $counts
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc find_macro {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [plain_name $inst]]} continue
        set inst
    }]
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc set_supply {inst net} {
    set property [odb::dbStringProperty_find $inst supply]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $inst supply $net
    } else {
        $property setValue $net
    }
}

proc supply_of {inst} {
    set property [odb::dbStringProperty_find $inst supply]
    return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}

proc inside_fence {inst} {
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach region [fence_regions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $region }
        }
    }
    return ""
}

proc fence_regions {} {
    return [lmap region [[ord::get_db_block] getRegions] {
        if {![string match always_on* [$region getName]]} continue
        set region
    }]
}

# west to east, the centre taking what the macros and their channels leave
proc macro_row_layout {x_start centre_width} {
    set placed {}
    set x $x_start
    set previous {}
    foreach {pattern face} $::macro_rows {
        if {$pattern eq "centre"} {
            set x [expr {$x + max($::back_gap, [channel_toward $previous east])}]
            set centre_x [expr {$x + $centre_width / 2}]
            set x [expr {$x + $centre_width}]
            set previous {}
            continue
        }
        set inst [find_macro $pattern]
        set width [to_um [[$inst getMaster] getWidth]]
        set gap [expr {max($::back_gap, [channel_toward $previous east] + [channel_toward [list $inst $face] west])}]
        set x [expr {[snap [expr {$x + $gap}] 0.108]}]
        lappend placed $inst $x [expr {$face eq "west" ? "R0" : "MY"}]
        set x [expr {$x + $width}]
        set previous [list $inst $face]
    }
    return [list $placed $x $centre_x]
}

proc channel_toward {neighbour side} {
    lassign $neighbour inst face
    if {$inst eq "" || $face ne $side} { return 0.0 }
    return [dict get $::pin_channel [[$inst getMaster] getName]]
}

proc corners_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc check_macros {} {
    set block [ord::get_db_block]
    lassign [corners_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    foreach inst $macros {
        set name [plain_name $inst]
        set box [corners_of [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not placed and fixed"
            continue
        }
        if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
            lappend faults "$name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        foreach other $macros {
            if {$other ne $inst && [boxes_overlap $box [corners_of [$other getBBox]]]} {
                lappend faults "$name overlaps [plain_name $other]"
            }
        }
        foreach region [fence_regions] {
            foreach area [$region getBoundaries] {
                if {[boxes_overlap $box [corners_of $area]]} { lappend faults "$name overlaps the always-on fence" }
            }
        }
    }
    set planned [llength [lsearch -all -glob [dict keys $::macro_rows] u_*]]
    if {[llength $macros] != $planned} {
        lappend faults "[llength $macros] macros, the floorplan plans $planned"
    }
    if {[llength $faults]} {
        error "illegal macros:\n  [join $faults "\n  "]"
    }
    puts "macros: [llength $macros], all legal"
}

# a cell that the flow adds is always-on when the signal it carries comes from the always-on side (an
# always-on cell or an input port) and reaches an always-on cell or an output port. Any other is switched,
# so that a buffer ahead of a clamp stays on the clamp's switched side.
proc supply_of_new {inst} {
    set top [top_supply]
    set switched [lindex [switched_supplies] 0]
    return [expr {[source_supply $inst] eq $top && [reaches_always_on $inst] ? $top : $switched}]
}

proc source_supply {inst {depth 0}} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} { return [top_supply] }
        set supply [supply_of [$driver getInst]]
        if {$supply eq "" && $depth < 50} { set supply [source_supply [$driver getInst] [expr {$depth + 1}]] }
        return $supply
    }
    return [top_supply]
}

proc reaches_always_on {inst {depth 0}} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]]} { return 1 }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set supply [supply_of [$load getInst]]
            if {$supply eq [top_supply]} { return 1 }
            if {$supply eq "" && $depth < 50 && [reaches_always_on [$load getInst] [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}

# cells added by the flow take their domain by the rule above, and always-on ones join the nearest fence
proc settle_new_cells {} {
    set top [top_supply]
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[supply_of $inst] ne "" || ![is_logic $inst]} continue
        set supply [supply_of_new $inst]
        set_supply $inst $supply
        incr added
        if {$supply ne $top} continue
        lassign [$inst getLocation] x y
        set best 1e30
        foreach region [fence_regions] {
            foreach box [$region getBoundaries] {
                set distance [expr {hypot(max([$box xMin] - $x, 0, $x - [$box xMax]), max([$box yMin] - $y, 0, $y - [$box yMax]))}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $region
                }
            }
        }
        join_fence $inst $nearest
    }
    return $added
}

proc connect_supplies {} {
    set block [ord::get_db_block]
    set ground [$block findNet [ground_net_name]]
    set counts {}
    foreach inst [$block getInsts] {
        set supply [supply_of $inst]
        if {$supply eq ""} {
            set supply [expr {[inside_fence $inst] ne "" ? [top_supply] : [lindex [switched_supplies] 0]}]
            if {[is_logic $inst]} { set supply [supply_of_new $inst] }
            set_supply $inst $supply
        }
        set power [$block findNet $supply]
        foreach iterm [$inst getITerms] {
            switch [$iterm getSigType] {
                POWER { set net $power }
                GROUND { set net $ground }
                default continue
            }
            # a dont_touch cell (a spare) refuses even a connection that it already has
            if {[$iterm getNet] ne $net} { $iterm connect $net }
        }
        dict incr counts $supply
    }
    return $counts
}

# with legal set, each placed cell must also stand on rows of its own domain
proc check_supplies {{legal 1}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$legal && [is_logic $inst] && [$inst isPlaced]} {
            set expected [expr {[inside_fence $inst] ne "" ? [top_supply] : [lindex [switched_supplies] 0]}]
            if {$expected ne [supply_of $inst]} {
                lappend faults "[plain_name $inst] of [supply_of $inst] stands on rows of $expected"
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[plain_name $inst]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$iterm getSigType] eq "POWER" && [$net getName] ne [supply_of $inst]} {
                lappend faults "[plain_name $inst]/[[$iterm getMTerm] getName] is on [$net getName], its domain is on [supply_of $inst]"
            }
        }
    }
    if {[llength $faults]} {
        error "unconnected supplies ([llength $faults]):\n  [join [lrange $faults 0 19] "\n  "]"
    }
}

proc join_fence {inst region} {
    $region addInst $inst
    [[ord::get_db_block] findGroup [$region getName]] addInst $inst
}

# sources a mode's SDC as sign-off does and stops on any name that matches nothing
proc read_constraints {mode} {
    set ::SIGNOFF_MODE $mode
    utl::teeStringBegin
    set failed [catch { uplevel #0 [list source constraints/$mode.sdc] } message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error "constraints/$mode.sdc: $message"
    }
    set misses [regexp -all -inline -line {^.*WARNING STA-\d+.*(?:not found|no valid|matched nothing|ignored|unknown).*$} $text]
    if {[llength $misses]} {
        error "constraints/$mode.sdc names what the design lacks:\n  [join $misses "\n  "]"
    }
}

# the clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# A flop of synthesis's reset map has its reset gate at D (AND2 with ~R, or OR2 with R, on pin B). It counts as
# reset by the design's reset when that pin's fan-in reaches a reset synchronizer's last stage through at most
# four gates besides buffers and inverters, without passing another flop.
proc reset_by_synchronizer {flop} {
    set d_net [[$flop findITerm D] getNet]
    if {$d_net eq "NULL"} { return 0 }
    set gate [driver_of $d_net]
    if {$gate eq "NULL"} { return 0 }
    set pin [[$gate getInst] findITerm B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
    set pending [list [list [$pin getNet] 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net gates
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        foreach source $::reset_sources {
            if {[string match $source [plain_name $inst]]} { return 1 }
        }
        if {[$inst isBlock] || [[$inst getMaster] isSequential]} continue
        set next [expr {[regexp {^(BUF|INV|HB)} $master] ? $gates : $gates + 1}]
        if {$next > 4} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lappend pending [list [$iterm getNet] $next]
        }
    }
    return 0
}

# the pin on a scan output's path that a tie cell drives: it takes the chain's last flop
proc tied_load {net from {depth 0}} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || $depth > 4} { return "" }
    set inst [$driver getInst]
    if {[is_tie $inst]} { return $from }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set found [tied_load [$iterm getNet] $iterm [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

# tie cells that drive nothing any more
proc remove_idle_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_tie $inst] || [is_spare $inst]} continue
        set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
}

# shift times the scan and reset ports against their budget with a minimum of zero, while func exempts them
# from hold. Repair lifts the exemption, so that its rounds also mend shift-mode hold at those ports.
# Hold in shift mode: scan_en and scan_mode are lifted from their case analysis, so that the scan inputs,
# the shift paths between chain neighbours and the reset bypass are timed as shift mode times them, with
# the port budgets of time_port_hold. Setup is not judged here: those paths are timed at the shift clock.
proc repair_shift_hold {margin} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_timing -hold -hold_margin $margin -allow_setup_violations -verbose
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

proc time_port_hold {} {
    unset_path_exceptions -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset/u_sync/u_stage1/D]
    unset_path_exceptions -hold -from [get_ports ring_rst_n] -to [get_pins u_ring_reset/u_sync/u_stage1/D]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
    set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]
    foreach {supply clock chains} $::scan_chains {
        foreach chain $chains {
            unset_path_exceptions -hold -from [get_ports scan_in\[$chain\]]
            set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_in\[$chain\]]
        }
    }
}
