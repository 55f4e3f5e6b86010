# SLEW VIOLATORS
tee -quiet -variable slew_report {report_check_types -max_slew -violators -scenes slow -digits 3 -no_line_splits}
set long_nets {}
foreach line [split $slew_report \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin\s+Limit|-+$|Scene|Corner)} $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
        fail "long nets: cannot read the slew report line '$line'"
    }
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]] }
    if {$inst eq "NULL"} { fail "long nets: no instance for the pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "long nets: no net on the pin $pin" }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
    if {![dict exists $long_nets [$net getName]] || [dict get $long_nets [$net getName]] < $slew} {
        dict set long_nets [$net getName] $slew
    }
}

# ROUTED PATHS
# The path is read from the net's wire, which is what was extracted, and not
# from its guides, which are gcell boxes that the detailed route may leave.
# The router writes every segment as a path of its own, with no junctions and
# no pin records, so the points are joined by their coordinates, and a
# segment with another's end inside it is split there.
proc routed_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { fail "long nets: [$net getName] has no routed wire" }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    set segments {}
    set last {}
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            0 - 3 { set last {} }
            1 - 2 { fail "long nets: [$net getName] has a junction record, which this reader does not take" }
            4 - 5 {
                if {$opcode == 4} { set point [$decoder getPoint] } else { set point [lrange [$decoder getPoint_ext] 0 1] }
                if {[llength $point] != 2} { fail "long nets: [$net getName] has a point that cannot be read" }
                set id [join $point ,]
                dict set points $id $point
                if {$last ne "" && $last ne $id} { lappend segments [list $last $id] }
                set last $id
            }
            6 - 7 - 8 - 9 - 10 - 11 {}
            default { fail "long nets: [$net getName] has a wire record of unknown kind $opcode" }
        }
    }
    if {![dict size $points]} { fail "long nets: [$net getName] has an empty wire" }

    set edges {}
    foreach segment $segments {
        lassign $segment from to
        lassign [dict get $points $from] x0 y0
        lassign [dict get $points $to] x1 y1
        set inside {}
        dict for {id point} $points {
            lassign $point x y
            if {$id eq $from || $id eq $to} continue
            if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
                || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
                lappend inside [list [expr {abs($x - $x0) + abs($y - $y0)}] $id]
            }
        }
        set chain [list $from {*}[lmap item [lsort -integer -index 0 $inside] {lindex $item 1}] $to]
        for {set index 1} {$index < [llength $chain]} {incr index} {
            set a [lindex $chain [expr {$index - 1}]]
            set b [lindex $chain $index]
            lassign [dict get $points $a] xa ya
            lassign [dict get $points $b] xb yb
            set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
            dict lappend edges $a [list $b $length]
            dict lappend edges $b [list $a $length]
        }
    }

    # Pins join the points over their shapes, within 0.2 um, or else the
    # nearest point
    foreach iterm [$net getITerms] {
        set pin "pin:[$iterm getId]"
        set box [$iterm getBBox]
        set tied 0
        dict for {id point} $points {
            lassign $point x y
            if {$x >= [$box xMin] - 200 && $x <= [$box xMax] + 200 && $y >= [$box yMin] - 200 && $y <= [$box yMax] + 200} {
                dict lappend edges $pin [list $id 0]
                dict lappend edges $id [list $pin 0]
                set tied 1
            }
        }
        set location [pin_point $iterm]
        dict set points $pin $location
        if {!$tied} {
            set id [nearest_point $points $location]
            lassign [dict get $points $id] x y
            set length [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
            dict lappend edges $pin [list $id $length]
            dict lappend edges $id [list $pin $length]
        }
    }
    return [list $points $edges]
}

# Shortest routed distance from one point to every point it reaches
proc routed_distances {edges root} {
    set distance [dict create $root 0]
    set parent [dict create $root {}]
    set queue [list $root]
    while {[llength $queue]} {
        set id [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {![dict exists $edges $id]} continue
        foreach neighbour [dict get $edges $id] {
            lassign $neighbour next length
            set through [expr {[dict get $distance $id] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                dict set distance $next $through
                dict set parent $next $id
                lappend queue $next
            }
        }
    }
    return [list $distance $parent]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc nearest_point {points location} {
    lassign $location x y
    set best {}
    dict for {id point} $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $id $distance] }
    }
    return [lindex $best 0]
}

proc behind {parent id split} {
    while {$id ne ""} {
        if {$id eq $split} { return 1 }
        set id [dict get $parent $id]
    }
    return 0
}

proc macro_side {location box} {
    lassign $location x y
    if {$y >= [$box yMax] && $x > [$box xMin] && $x < [$box xMax]} { return north }
    if {$y <= [$box yMin] && $x > [$box xMin] && $x < [$box xMax]} { return south }
    if {$x >= [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return east }
    if {$x <= [$box xMin] && $y > [$box yMin] && $y < [$box yMax]} { return west }
    return {}
}

# A point inside an SRAM or its halo moves to the nearest edge of the halo,
# since a routed path may run over the macro on met4 and the legalizer would
# carry the cell far from it.
proc place_near {inst x y} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    foreach box $::sram_boxes {
        set left [expr {[$box xMin] - $halo}]
        set bottom [expr {[$box yMin] - $halo}]
        set right [expr {[$box xMax] + $halo}]
        set top [expr {[$box yMax] + $halo}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    set best {}
    foreach row [$block getRows] {
        set row_y [lindex [$row getOrigin] 1]
        if {$best eq "" || abs($row_y - $y) < abs([lindex $best 0] - $y)} { set best [list $row_y [$row getOrient]] }
    }
    set site [[lindex [$block getRows] 0] getSite]
    set x [expr {($x - [$master getWidth] / 2) / [$site getWidth] * [$site getWidth]}]
    $inst setOrient [lindex $best 1]
    $inst setLocation $x [lindex $best 0]
    $inst setPlacementStatus PLACED
}

set micron [$block getDbUnitsPerMicron]
set sram_boxes {}
foreach sram [sram_instances] { lappend sram_boxes [$sram getBBox] }
set long_buffered 0
set long_moved 0
set long_count 0
set long_left 0
dict for {net_name worst_slew} $long_nets {
    set net [$block findNet $net_name]
    incr long_count

    # Driver and loads
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} {
        puts "eco: long net $net_name, slew $worst_slew ns, has no driving cell or no load and is left"
        continue
    }
    set driver_inst [$driver getInst]
    set driver_name "[$driver_inst getName]/[[$driver getMTerm] getName]"
    set driver_cell [string map {sky130_fd_sc_hd__ ""} [[$driver_inst getMaster] getName]]

    # Routed tree from the driver
    lassign [routed_graph $net] points edges
    set root "pin:[$driver getId]"
    lassign [routed_distances $edges $root] distance parent

    # A wire in pieces that meet in a patch or a pin is bridged at the
    # closest pair of points, and the gaps are counted.
    set bridges 0
    while {[dict size $distance] < [dict size $points]} {
        set best {}
        dict for {id point} $points {
            if {[dict exists $distance $id]} continue
            lassign $point x y
            dict for {reached length} $distance {
                lassign [dict get $points $reached] reached_x reached_y
                set gap [expr {abs($x - $reached_x) + abs($y - $reached_y)}]
                if {$best eq "" || $gap < [lindex $best 2]} { set best [list $id $reached $gap] }
            }
        }
        lassign $best id reached gap
        dict lappend edges $id [list $reached $gap]
        dict lappend edges $reached [list $id $gap]
        incr bridges
        lassign [routed_distances $edges $root] distance parent
    }
    set routed 0
    dict for {id neighbours} $edges {
        foreach neighbour $neighbours { set routed [expr {$routed + [lindex $neighbour 1]}] }
    }
    set routed [expr {$routed / 2}]

    set far_length -1
    set load_points {}
    foreach load $loads {
        set id "pin:[$load getId]"
        dict set load_points $load $id
        if {[dict get $distance $id] > $far_length} {
            set far_length [dict get $distance $id]
            set far_point $id
        }
    }
    set summary_line [format "eco: long net %s, driver %s (%s), %d loads, routed %.0f um, farthest load %.0f um, %d gaps, slew %.3f ns" \
        $net_name $driver_name $driver_cell [llength $loads] [expr {double($routed) / $micron}] \
        [expr {double($far_length) / $micron}] $bridges $worst_slew]

    # Buffer across an SRAM from its loads
    set moved 0
    if {[regexp {__(clk)?buf_[0-9]+$} [[$driver_inst getMaster] getName]]} {
        set driver_point [pin_point $driver]
        foreach box $sram_boxes {
            set side [macro_side $driver_point $box]
            if {$side eq ""} continue
            set opposite [dict get {north south south north east west west east} $side]
            set across 1
            set sum_x 0
            set sum_y 0
            foreach load $loads {
                set load_point [pin_point $load]
                if {[macro_side $load_point $box] ne $opposite} { set across 0; break }
                set sum_x [expr {$sum_x + [lindex $load_point 0]}]
                set sum_y [expr {$sum_y + [lindex $load_point 1]}]
            }
            if {!$across} continue

            # Place it at the loads' centre, kept outside the macro
            set x [expr {$sum_x / [llength $loads]}]
            set y [expr {$sum_y / [llength $loads]}]
            switch $side {
                north { set y [expr {min($y, [$box yMin] - $eco_long_net_clearance * $micron)}] }
                south { set y [expr {max($y, [$box yMax] + $eco_long_net_clearance * $micron)}] }
                east { set x [expr {min($x, [$box xMin] - $eco_long_net_clearance * $micron)}] }
                west { set x [expr {max($x, [$box xMax] + $eco_long_net_clearance * $micron)}] }
            }
            set input_net [[$driver_inst findITerm A] getNet]
            set xs [list $x]
            set ys [list $y]
            foreach iterm [$input_net getITerms] {
                if {[$iterm getInst] eq $driver_inst} continue
                lassign [pin_point $iterm] pin_x pin_y
                lappend xs $pin_x
                lappend ys $pin_y
            }
            set input_length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$input_length >= $routed} {
                puts [format "%s: across an SRAM from its loads, but its input net would span %.0f um, so it is buffered" \
                    $summary_line [expr {double($input_length) / $micron}]]
                break
            }
            place_near $driver_inst $x $y
            puts [format "%s: moved %s to the %s side of the SRAM at (%.1f, %.1f), input net %s now spans %.0f um" \
                $summary_line [$driver_inst getName] $opposite [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
                [$input_net getName] [expr {double($input_length) / $micron}]]
            set moved 1
            incr long_moved
            break
        }
    }
    if {$moved} continue

    # Split points along the path to the farthest load
    set path [list $far_point]
    while {[dict get $parent [lindex $path 0]] ne ""} { set path [linsert $path 0 [dict get $parent [lindex $path 0]]] }
    set largest_reach [lindex $eco_long_net_buffers end]
    set parts [expr {max(2, int(ceil(double($far_length) / ($largest_reach * $micron))))}]
    set splits {}
    for {set part 1} {$part < $parts} {incr part} {
        set target [expr {$far_length * $part / $parts}]
        for {set index 1} {$index < [llength $path]} {incr index} {
            set near [lindex $path [expr {$index - 1}]]
            set far [lindex $path $index]
            if {[dict get $distance $far] >= $target && [dict get $distance $far] > [dict get $distance $near]} break
        }
        lassign [dict get $points $near] x0 y0
        lassign [dict get $points $far] x1 y1
        set fraction [expr {double($target - [dict get $distance $near]) / ([dict get $distance $far] - [dict get $distance $near])}]
        lappend splits [list $far [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }

    # Buffers from the far end back, each taking the loads behind its point
    set pending $load_points
    set inserted {}
    set farther_behind 0
    foreach split [lreverse $splits] {
        lassign $split split_point x y
        set taken {}
        dict for {iterm id} $pending {
            if {[behind $parent $id $split_point]} { lappend taken $iterm }
        }
        if {![llength $taken]} continue

        # Size by the wire behind the point
        set wire_behind 0
        dict for {id neighbours} $edges {
            if {![behind $parent $id $split_point]} continue
            foreach neighbour $neighbours {
                if {[behind $parent [lindex $neighbour 0] $split_point]} { set wire_behind [expr {$wire_behind + [lindex $neighbour 1]}] }
            }
        }
        set total_behind [expr {$wire_behind / 2 + abs($x - [lindex [dict get $points $split_point] 0]) \
            + abs($y - [lindex [dict get $points $split_point] 1])}]
        set wire_behind [expr {$total_behind - $farther_behind}]
        set farther_behind $total_behind
        foreach {cell reach} $eco_long_net_buffers {
            if {$wire_behind <= $reach * $micron} break
        }

        set index 1
        while {[$block findInst "long_net_${mode}_$index"] ne "NULL" || [$block findNet "long_net_${mode}_${index}_out"] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "long_net_${mode}_$index"]
        set out_net [odb::dbNet_create $block "long_net_${mode}_${index}_out"]
        foreach iterm $taken {
            $iterm disconnect
            $iterm connect $out_net
            dict unset pending $iterm
        }
        [$buffer findITerm X] connect $out_net
        [$buffer findITerm A] connect $net
        place_near $buffer $x $y
        dict set pending [$buffer findITerm A] $split_point
        lappend inserted [format "%s (%s, %d loads, %.0f um behind it, at %.1f, %.1f)" [$buffer getName] \
            [string map {sky130_fd_sc_hd__ ""} $cell] [llength $taken] [expr {double($wire_behind) / $micron}] \
            [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
    if {![llength $inserted]} {
        puts "$summary_line: no load lies behind its split points, and it is left"
        incr long_left
        continue
    }
    puts "$summary_line: buffered on its routed path by [join [lreverse $inserted] {, }]"
    incr long_buffered
}
puts "eco: long nets: $long_count over the slew limit at ss on their routed wires, $long_buffered buffered, $long_moved moved, $long_left left"
step_done long_nets
