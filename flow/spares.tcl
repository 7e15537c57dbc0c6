# Spare groups for metal-only changes. Each group holds the mix below, its inputs on tie-low cells of its own
# and its outputs open, locked in place ahead of global placement so that the design's cells flow round it.
# The groups of the analysis domain stand on a grid over its rows; a grid point on a macro moves to the
# nearest channel beside it, or is dropped. The west block and the band get groups of their own on VDD.

# the outline as the floorplan left it: fences, band and the analysis domain's rows
proc spare_outline {} {
    set block [ord::get_db_block]
    lassign [lmap value [corners_of [lindex [[$block findRegion always_on_west] getBoundaries] 0]] { to_um $value }] \
        ::core_lx ::core_ly ::fence_x ::band_y
    lassign [lmap value [corners_of [lindex [[$block findRegion always_on_band] getBoundaries] 0]] { to_um $value }] \
        - - ::core_ux ::core_uy
    set xs {}
    set tops {}
    foreach row [$block getRows] {
        if {[string match *_aon [$row getName]]} continue
        set box [$row getBBox]
        if {[to_um [$box yMin]] >= $::band_y} continue
        lappend xs [to_um [$box xMin]] [to_um [$box xMax]]
        lappend tops [to_um [$box yMax]]
    }
    set ::core_west [tcl::mathfunc::min {*}$xs]
    set ::core_east [tcl::mathfunc::max {*}$xs]
    set ::core_top [tcl::mathfunc::max {*}$tops]
}

proc spare_centres {} {
    spare_outline
    set centres {}
    lassign $::spare_pitch pitch_x pitch_y
    set macros [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lmap value [corners_of [$inst getBBox]] { to_um $value }
    }]
    set keep_out [expr {$::macro_halo + 2.0}]
    for {set y [expr {$::core_ly + $pitch_y / 2}]} {$y < $::core_top} {set y [expr {$y + $pitch_y}]} {
        lappend centres west [expr {($::core_lx + $::fence_x) / 2}] $y
        for {set x [expr {$::core_west + $pitch_x / 2}]} {$x < $::core_east} {set x [expr {$x + $pitch_x}]} {
            set found ""
            for {set shift 0.0} {$shift <= $pitch_x / 2 && $found eq ""} {set shift [expr {$shift + 0.5}]} {
                foreach candidate [list [expr {$x - $shift}] [expr {$x + $shift}]] {
                    if {$candidate < $::core_west + 2.0 || $candidate > $::core_east - 2.0} continue
                    set blocked 0
                    foreach box $macros {
                        lassign $box x0 y0 x1 y1
                        if {$candidate > $x0 - $keep_out && $candidate < $x1 + $keep_out && $y < $y1 + $keep_out} { set blocked 1 }
                    }
                    if {!$blocked} { set found $candidate; break }
                }
            }
            if {$found ne ""} { lappend centres switched $found $y }
        }
    }
    set band_y [expr {($::band_y + $::core_uy) / 2}]
    for {set x [expr {$::core_lx + $::spare_band_pitch / 2}]} {$x < $::core_ux} {set x [expr {$x + $::spare_band_pitch}]} {
        lappend centres band $x $band_y
    }
    return $centres
}

# rows of a domain, each with its origin, orientation and the spans that placed cells and macros take
proc spare_rows {domain} {
    set block [ord::get_db_block]
    set band_y [um $::band_y]
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set aon [string match *_aon [$row getName]]
        switch $domain {
            west { if {!$aon} continue }
            band { if {$aon || $y < $band_y} continue }
            switched { if {$aon || $y >= $band_y} continue }
        }
        set box [$row getBBox]
        dict set rows $row [dict create x0 [$box xMin] x1 [$box xMax] y $y height [$box dy] orient [$row getOrient] \
            step [$row getSpacing] taken {}]
    }
    set by_y {}
    dict for {row fields} $rows {
        dict set by_y [dict get $fields y] $row
    }
    set height [dict get [lindex [dict values $rows] 0] height]
    set bottom [tcl::mathfunc::min {*}[dict keys $by_y]]
    set halo [um $::macro_halo]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        set first [expr {[$box yMin] - $grow}]
        set last [expr {[$box yMax] + $grow}]
        for {set k [expr {max(0, ($first - $bottom) / $height)}]} {$bottom + $k * $height < $last} {incr k} {
            set y [expr {$bottom + $k * $height}]
            if {![dict exists $by_y $y] || $y + $height <= $first} continue
            dict with rows [dict get $by_y $y] { lappend taken [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]] }
        }
    }
    return $rows
}

# the free place nearest to the centre, on a site of a row, for a cell of this width
proc spare_spot {rows centre_x centre_y width} {
    set best {}
    set best_distance 1e30
    dict for {row fields} $rows {
        dict with fields {}
        set row_distance [expr {abs($y + $height / 2 - $centre_y)}]
        if {$row_distance >= $best_distance} continue
        set edges [list $x0]
        foreach span [lsort -integer -index 0 $taken] {
            lappend edges {*}$span
        }
        lappend edges $x1
        foreach {start end} $edges {
            set start [expr {max($start, $x0)}]
            set end [expr {min($end, $x1)}]
            set first [expr {$x0 + int(ceil(double($start - $x0) / $step)) * $step}]
            set last [expr {$x0 + int(floor(double($end - $width - $x0) / $step)) * $step}]
            if {$last < $first} continue
            set wanted [expr {$x0 + round(double($centre_x - $width / 2 - $x0) / $step) * $step}]
            set spot [expr {min(max($wanted, $first), $last)}]
            set distance [expr {hypot($spot + $width / 2 - $centre_x, $row_distance)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $row $spot]
            }
        }
    }
    return $best
}

proc insert_spares {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tag [flavour_tag $::spare_flavour]
    set top [top_supply]
    set switched [lindex [switched_supplies] 0]
    set regions [dict create west [$block findRegion always_on_west] band [$block findRegion always_on_band]]
    set inputs_per_tie $::spare_tie_loads
    set rows [dict create]
    set group 0
    set placed 0
    foreach {domain centre_x centre_y} [spare_centres] {
        if {![dict exists $rows $domain]} { dict set rows $domain [spare_rows $domain] }
        set prefix [format spare_g%02d [incr group]]
        set supply [expr {$domain eq "switched" ? $switched : $top}]

        # the mix, then tie cells for its inputs
        set cells {}
        set inputs 0
        foreach {base count} $::spare_mix {
            set master [$db findMaster ${base}_ASAP7_75t_$tag]
            if {$master eq "NULL"} { error "no master ${base}_ASAP7_75t_$tag" }
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [regsub {x[0-9p]+f?$} $base {}]]_$index]
                lappend cells $inst
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr inputs }
                }
            }
        }
        set tie_master [$db findMaster TIELOx1_ASAP7_75t_$tag]
        set ties {}
        for {set index 0} {$index < int(ceil(double($inputs) / $inputs_per_tie))} {incr index} {
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$index]
            set net [odb::dbNet_create $block ${prefix}_lo_$index]
            [$tie findITerm L] connect $net
            lappend ties $tie $net 0
        }
        set tie_index 0
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
                if {[lindex $ties [expr {3 * $tie_index + 2}]] >= $inputs_per_tie} { incr tie_index }
                $iterm connect [lindex $ties [expr {3 * $tie_index + 1}]]
                lset ties [expr {3 * $tie_index + 2}] [expr {[lindex $ties [expr {3 * $tie_index + 2}]] + 1}]
            }
        }

        foreach {tie net count} $ties {
            $net setDoNotTouch 1
        }

        # widest first, each on the free site nearest the centre
        set members [concat $cells [lmap {tie net count} $ties { set tie }]]
        set members [lsort -decreasing -command {apply {{a b} {
            expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
        }}} $members]
        foreach inst $members {
            set width [[$inst getMaster] getWidth]
            set spot [spare_spot [dict get $rows $domain] [um $centre_x] [um $centre_y] $width]
            if {$spot eq ""} { error "no room for [$inst getName] near $centre_x $centre_y" }
            lassign $spot row x
            set y [dict get $rows $domain $row y]
            $inst setOrient [dict get $rows $domain $row orient]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            foreach iterm [$inst getITerms] {
                switch [$iterm getSigType] {
                    POWER { $iterm connect [$block findNet $supply] }
                    GROUND { $iterm connect [$block findNet [ground_net_name]] }
                }
            }
            $inst setDoNotTouch 1
            dict with rows $domain $row { lappend taken [list $x [expr {$x + $width}]] }
            set_supply $inst $supply
            if {$domain ne "switched"} { join_fence $inst [dict get $regions $domain] }
            incr placed
        }
    }
    return [list $group $placed]
}
