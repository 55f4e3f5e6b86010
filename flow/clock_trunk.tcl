set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} { return [expr {$value / double($::dbu)}] }

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_gate {inst} { return [string match *__sdlclkp_* [[$inst getMaster] getName]] }

# Mean location of a list of instances, in microns.
proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    return [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}

# SRAM halos in microns, as left bottom right top.
set sram_halos {}
foreach inst [sram_instances] {
    set box [$inst getBBox]
    lappend sram_halos [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

# A point inside an SRAM moves to the nearest edge of its halo, so that the
# legalizer does not carry a buffer far across the macro.
proc free_spot {x y} {
    foreach halo $::sram_halos {
        lassign $halo left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# A clock buffer whose output net takes over the given input pins.
proc add_clock_buffer {name master input_net loads x y} {
    lassign [free_spot $x $y] x y
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    if {$input_net ne ""} { [$inst findITerm A] connect $input_net }
    [$inst findITerm X] connect $net
    return $net
}

# FLOORPLAN QUERIES
set columns {}
foreach inst [sram_instances] {
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
}
set column_lefts [lsort -integer [dict keys $columns]]
set strip_right [microns [lindex $column_lefts 0]]
set strip_x [expr {([microns [$core xMin]] + $strip_right) / 2}]
set region_x [list front $strip_x]
set index 0
foreach left $column_lefts {
    incr index
    lappend region_x column$index [microns [expr {($left + [dict get $columns $left]) / 2}]]
}
lassign [center [[$block findBTerm clk_samp] getBBox]] pin_x pin_y
set pin_x [microns [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]]
set pin_y [microns [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]]

# SRAM rows split the die into a south strip, the middle channel and a north
# strip. A clock net with sinks on both sides of a row has to find its way
# round the macros on met1 to met3 or over them on met4, and the global
# router then detours it by millimetres (one tree net of 11 flops in the
# north strip, driven from the channel, came to 1.07 pF against 0.13 pF
# estimated). Sinks are therefore grouped by zone before they are split.
set row_edges {}
foreach inst [sram_instances] {
    set box [$inst getBBox]
    set half [expr {[lindex [center $box] 1] < [lindex [center $core] 1] ? "south" : "north"}]
    dict lappend row_edges ${half}_bottom [microns [$box yMin]]
    dict lappend row_edges ${half}_top [microns [$box yMax]]
}
set south_bottom [tcl::mathfunc::min {*}[dict get $row_edges south_bottom]]
set north_top [tcl::mathfunc::max {*}[dict get $row_edges north_top]]

proc zone_of {inst} {
    set x [microns [lindex [$inst getLocation] 0]]
    set y [microns [lindex [$inst getLocation] 1]]
    if {$x < $::strip_right} { return west }
    if {$y < $::south_bottom} { return south }
    if {$y > $::north_top} { return north }
    return middle
}

proc by_zone {iterms} {
    set zones {}
    foreach iterm $iterms { dict lappend zones [zone_of [$iterm getInst]] $iterm }
    return $zones
}

# The west strip is the front end. Elsewhere a branch belongs to the column
# nearest to it.
proc region_of {x} {
    if {$x < $::strip_right} { return front }
    set nearest ""
    dict for {region region_center} $::region_x {
        if {$region eq "front"} continue
        if {$nearest eq "" || abs($x - $region_center) < $best} {
            set nearest $region
            set best [expr {abs($x - $region_center)}]
        }
    }
    return $nearest
}

# Halves of a set of sink pins, split across the wider side of their spread,
# until no part has more than the given number and, where a spread is given,
# none spreads over that many microns (half the perimeter of the pins' box).
# A part that is split for its spread alone is cut at the widest gap between
# its pins, so that pins in separate clusters part first.
proc partition {iterms size {spread 0}} {
    set count [llength $iterms]
    if {$count <= 1} { return [list $iterms] }
    set places {}
    foreach iterm $iterms {
        lappend places [list {*}[[$iterm getInst] getLocation] $iterm]
    }
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set too_many [expr {$count > $size}]
    set too_wide [expr {$spread > 0 && [microns [expr {$width + $height}]] > $spread}]
    if {!$too_many && !$too_wide} { return [list $iterms] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered [lsort -integer -index $axis $places]
    if {$too_many} {
        set half [expr {$count / 2}]
    } else {
        set half 1
        set widest -1
        for {set index 1} {$index < $count} {incr index} {
            set gap [expr {[lindex $ordered $index $axis] - [lindex $ordered [expr {$index - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set half $index
            }
        }
    }
    set sorted [lmap place $ordered { lindex $place 2 }]
    return [concat [partition [lrange $sorted 0 [expr {$half - 1}]] $size $spread] \
        [partition [lrange $sorted $half end] $size $spread]]
}

# BRANCHES
# Every ungated flop joins a tap of its own unit, named by the first level of
# its instance name. A unit with more flops than the tree builder keeps at an
# even depth gets several taps. Each clock gate and each SRAM clock pin
# starts a branch of its own.
set port_net [[$block findBTerm clk_samp] getNet]
set unit_loads {}
set gates {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
        lappend gates $inst
    } else {
        set unit [lindex [split [$inst getName] ./] 0]
        dict lappend unit_loads $unit $iterm
    }
}

set branches {}
dict for {unit loads} $unit_loads {
    dict for {zone zone_loads} [by_zone $loads] {
        set part 0
        foreach group [partition $zone_loads $tap_group_size $max_tap_spread_um] {
            set location [free_spot {*}[centroid [lmap iterm $group { $iterm getInst }]]]
            dict set branches tap_${unit}_${zone}_$part [list tap $location $group]
            incr part
        }
    }
}

# A clock gate whose registers lie in more than one zone, or spread over
# more than the gate spread within one, gets a copy for each further part, on
# the same enable and test enable, and each copy stands among its own
# registers. A single gate drove them through root buffers
# beside it whose wires crossed an SRAM row (met1 to met4 are blocked over
# the macros), and the router's detours made those branches the latest at
# global route (r17 study: u_reg_port.nco_word, 5.61 ns at ss, behind a root
# buffer with 0.78 ns of slew, on a branch that the placement estimate had
# found early and padded). Within one zone, a root buffer beside the gate
# that drove taps 1 mm apart reached 0.96 ns of slew at ss (r17 study,
# u_corrector.u_gate_port).
set gate_cell [[ord::get_db] findMaster $clock_gate_cell]
foreach inst $gates {
    $inst swapMaster $gate_cell
    set gated_net [[$inst findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} { lappend flops $iterm }
    }
    set groups {}
    dict for {zone zone_flops} [by_zone $flops] {
        set part 0
        foreach group [partition $zone_flops [expr {$tap_group_size * $taps_per_root}] $max_gate_spread_um] {
            lappend groups [list ${zone}_$part [llength $group] $group]
            incr part
        }
    }
    set first 1
    foreach entry [lsort -integer -decreasing -index 1 $groups] {
        lassign $entry zone count pins
        if {$first} {
            set gate $inst
            set first 0
        } else {
            set gate [odb::dbInst_create $block $gate_cell "[$inst getName]_$zone"]
            foreach term {GATE SCE} { [$gate findITerm $term] connect [[$inst findITerm $term] getNet] }
            set net [odb::dbNet_create $block "[$gated_net getName]_$zone"]
            $net setSigType CLOCK
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $net
            }
            [$gate findITerm GCLK] connect $net
            puts "cts: [$inst getName] copied for its [llength $pins] registers in the $zone zone"
        }
        lassign [free_spot {*}[centroid [lmap iterm $pins { $iterm getInst }]]] x y
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus PLACED
        dict set branches [$gate getName] [list gate [list $x $y] [list [$gate findITerm CLK]]]
    }
}

# An SRAM clock buffer stands outside the macro beside its pin, so that the
# pin's own net is short. clk0 is on the macro's far edge from the channel:
# r15's buffers stood on the channel side and drove the wire round the macro,
# which put those pins at up to 0.35 ns of slew at tt once routed. The feeder
# tree reaches the buffer in the strip instead, from a driver at the middle
# of the branches around it.
foreach iterm $sram_pins {
    set macro [$iterm getInst]
    set box [$macro getBBox]
    lassign [center [$iterm getBBox]] x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[microns [$box yMin]] - $macro_halo}]
    } else {
        set y [expr {[microns [$box yMax]] + $macro_halo}]
    }
    set name sram_[string map {. _} [$macro getName]]_[[$iterm getMTerm] getName]
    dict set branches $name [list sram [list [microns $x] $y] [list $iterm]]
}

# ROOT
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set root_net [add_clock_buffer clk_samp_root $trunk_buffer $port_net [$port_net getITerms] $pin_x $pin_y]
set trunk_nets [list $root_net]

# FEEDERS
# Each region is fed by a tree over its branches, built from the bottom. The
# branches are grouped into parts whose wire from a driver at their middle
# stays within the feeder load, by halving across the wider side; those
# drivers are grouped the same way, and so on up to one driver, the region's
# top. A feeder beside the root takes the region's wire, so that the root
# itself drives only the feeders' inputs, and repeaters carry it north up the
# strip and then east along the middle channel to the top, none with more
# wire than the feeder load allows. Every branch of a region is then the same
# number of stages from the root. r15's feeders were stars instead: all
# drivers of a region's last stage stood at one place, each with its own
# long wire (0.45 pF, up to 1.06 ns of slew at ss), and splitting the taps
# (r16) made those wires more and longer. A clock gate has a driver to itself
# in the lowest level, since its clock pin counts against sign-off's clock
# pin slew.
set regions {}
dict for {name branch} $branches {
    lassign $branch kind location
    dict lappend regions [region_of [lindex $location 0]] $name
}

proc path_point {from_x from_y to_x to_y distance} {
    set rise [expr {abs($to_y - $from_y)}]
    if {$distance <= $rise} {
        return [list $from_x [expr {$from_y + ($to_y > $from_y ? $distance : -$distance)}]]
    }
    set run [expr {$distance - $rise}]
    return [list [expr {$from_x + ($to_x > $from_x ? $run : -$run)}] $to_y]
}

proc wire_pf {length} { return [expr {$length * $::clock_wire_ff_per_um / 1000.0}] }

proc mean {values} { return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}] }

# Load on a driver at the middle of a set of points ({x y} in microns): the
# wire across their bounding box and their inputs.
proc part_pf {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {[wire_pf $span] + [llength $points] * $::trunk_pin_pf}]
}

# Parts of a list of {x y item} entries, halved across the wider side of
# their spread until each part is within the feeder load.
proc feeder_parts {entries} {
    if {[llength $entries] <= 1 || [part_pf $entries] <= $::feeder_load_pf} { return [list $entries] }
    set xs [lmap entry $entries { lindex $entry 0 }]
    set ys [lmap entry $entries { lindex $entry 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -real -index $axis $entries]
    set half [expr {[llength $ordered] / 2}]
    return [concat [feeder_parts [lrange $ordered 0 [expr {$half - 1}]]] [feeder_parts [lrange $ordered $half end]]]
}

set branch_nets {}
set segment_um [expr {($feeder_load_pf - $trunk_pin_pf) * 1000.0 / $clock_wire_ff_per_um}]
dict for {region names} $regions {
    # Lowest level: clock gates alone, the other branches in parts.
    set entries {}
    set parts {}
    foreach name $names {
        lassign [lindex [dict get $branches $name] 1] x y
        if {[lindex [dict get $branches $name] 0] eq "gate"} {
            lappend parts [list [list $x $y $name]]
        } else {
            lappend entries [list $x $y $name]
        }
    }
    if {[llength $entries]} { lappend parts {*}[feeder_parts $entries] }
    # Each level's parts get a driver at their middle; the drivers are the
    # next level's entries. Loads are wired once the level above is known.
    set level 0
    set loads {}
    while 1 {
        set next {}
        set index 0
        foreach part $parts {
            set x [mean [lmap entry $part { lindex $entry 0 }]]
            set y [mean [lmap entry $part { lindex $entry 1 }]]
            set net [add_clock_buffer clk_samp_${region}_tree${level}_$index $trunk_buffer {} {} $x $y]
            # The lowest level's nets, which end on the branches, keep the
            # default rule. At double width and spacing as well, the clock
            # nets overflowed met4 by one track in the column channel between
            # u_fft_inv.u_bank1 and u_reorder, where registers stand beside
            # their SRAM pins (r18, GRT-0116); without the rule there, global
            # route had no overflow (r18 study).
            if {$level > 0} { lappend trunk_nets $net }
            lappend loads [part_pf $part]
            foreach entry $part {
                set item [lindex $entry 2]
                if {$level == 0} {
                    dict set branch_nets $item $net
                } else {
                    [$item findITerm A] connect $net
                }
            }
            lappend next [list $x $y [$block findInst clk_samp_${region}_tree${level}_$index]]
            incr index
        }
        incr level
        if {[llength $next] == 1} break
        set parts [feeder_parts $next]
        # Drivers too far apart for any two to share a part go on one.
        if {[llength $parts] == [llength $next]} { set parts [list $next] }
    }
    lassign [lindex $next 0] top_x top_y top
    set reach [expr {abs($top_x - $pin_x) + abs($top_y - $pin_y)}]
    set hops [expr {max(1, int(ceil($reach / $segment_um)))}]
    set net $root_net
    for {set hop 0} {$hop < $hops} {incr hop} {
        set place [path_point $pin_x $pin_y $top_x $top_y [expr {$reach * $hop / double($hops)}]]
        set net [add_clock_buffer clk_samp_${region}_feed$hop $trunk_buffer $net {} {*}$place]
        lappend trunk_nets $net
    }
    [$top findITerm A] connect $net
    puts [format "cts: %s region, %d branches, top %.0f um from the root, %d repeaters, %d levels, up to %.2f pF a driver" \
        $region [llength $names] $reach $hops $level [tcl::mathfunc::max {*}$loads]]
}

# BRANCH BUFFERS
set tree_nets {}
set branch_insts {}
set tap_insts {}
dict for {name branch} $branches {
    lassign $branch kind location loads
    set feed [dict get $branch_nets $name]
    switch $kind {
        tap {
            set net [add_clock_buffer clk_samp_$name $trunk_buffer $feed $loads {*}$location]
            lappend tree_nets [$net getName]
            lappend branch_insts [$block findInst clk_samp_$name]
            lappend tap_insts [$block findInst clk_samp_$name]
        }
        sram {
            add_clock_buffer clk_samp_$name $sram_clock_buffer $feed $loads {*}$location
            lappend branch_insts [$block findInst clk_samp_$name]
        }
        gate {
            set inst [$block findInst $name]
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $feed
            lappend branch_insts $inst
            set gated_net [[$inst findITerm GCLK] getNet]
            set flops {}
            foreach iterm [$gated_net getITerms] {
                if {[$iterm isInputSignal]} { lappend flops $iterm }
            }
            set zones [by_zone $flops]
            if {[dict size $zones] == 1 && [llength [partition $flops $tap_group_size $max_tap_spread_um]] == 1} {
                lappend tree_nets [$gated_net getName]
                continue
            }
            # A large gated group, or one that spans zones, gets buffers
            # beside its gate, each of which drives the taps of a share of
            # the group's parts within one zone.
            set gate_name [string map {. _} $name]
            set root 0
            set part 0
            dict for {zone zone_flops} $zones {
                foreach share [partition $zone_flops [expr {$tap_group_size * $taps_per_root}]] {
                    set gate_net [add_clock_buffer clk_samp_${gate_name}_root$root $trunk_buffer $gated_net {} {*}$location]
                    incr root
                    foreach group [partition $share $tap_group_size $max_tap_spread_um] {
                        set tap_name clk_samp_${gate_name}_tap$part
                        set tap_location [free_spot {*}[centroid [lmap iterm $group { $iterm getInst }]]]
                        lappend tree_nets [[add_clock_buffer $tap_name $trunk_buffer $gate_net $group {*}$tap_location] getName]
                        lappend tap_insts [$block findInst $tap_name]
                        incr part
                    }
                }
            }
        }
    }
}

# TRUNK WIRING RULE
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name $clock_layers {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {2 * [microns [$layer getWidth]]}]
    lappend spacings $name [expr {2 * [microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# CLK_CFG GATES
# The tree builder takes a clock gate on clk_cfg for a macro and leaves its
# gated net unbuffered, which left the register port's 41 read-data flops on
# one sdlclkp_2 (1.6 ns of slew at tt at global route). The gated net gets a
# tree of its own, as the clk_samp gates do.
foreach iterm [[[$block findBTerm clk_cfg] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_gate $inst]} continue
    $inst swapMaster $gate_cell
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}

# TREES BELOW THE BRANCHES
lappend tree_nets clk_cfg
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter -clk_nets $tree_nets
step_done clock_tree_synthesis

# TAP BUFFERS OUT
# The tree builder starts each tree with a root buffer of its own beside the
# tap buffer, which then drives that one input. The tap buffer goes, and the
# root buffer takes its place on the feeder, one stage earlier.
foreach tap $tap_insts {
    set net [[$tap findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set root_input [lindex $loads 0]
    if {[[[$root_input getInst] getMaster] getName] ni $clock_buffers} continue
    set feed [[$tap findITerm A] getNet]
    set index [lsearch -exact $branch_insts $tap]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    $root_input connect $feed
    if {$index >= 0} { lset branch_insts $index [$root_input getInst] }
}

# BRANCH BALANCE
proc clock_input {inst} {
    if {[is_gate $inst]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}

proc clock_output {inst} {
    if {[is_gate $inst]} { return [$inst findITerm GCLK] }
    return [$inst findITerm X]
}

# Drivers below a branch whose output net reaches sinks only.
proc branch_leaves {branch} {
    set leaves {}
    set drivers [list $branch]
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        set net [[clock_output $driver] getNet]
        if {$net eq "NULL"} continue
        set inner {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] getName] in $::clock_buffers} { lappend inner $load }
        }
        if {[llength $inner]} {
            lappend drivers {*}$inner
        } else {
            lappend leaves $driver
        }
    }
    return $leaves
}

# Late arrival of the rising clock edge at ss, in ns, as the clock report
# measures it. It is taken at a leaf driver's output, which leaves out the
# few picoseconds of wire from there to the sinks.
proc late_arrival {inst} {
    set pin [sta::find_pin "[$inst getName]/[[[clock_output $inst] getMTerm] getName]"]
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ clk_samp \^} [$path tag]]} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

# Earliest and latest leaf arrival below each driver.
proc spans {groups} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set found {}
    dict for {driver leaves} $groups {
        set times {}
        foreach leaf $leaves {
            set time [late_arrival $leaf]
            if {$time ne ""} { lappend times $time }
        }
        if {[llength $times]} { dict set found $driver [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]] }
    }
    return $found
}

# Early drivers get delay buffers at their input, one for each whole step
# by which their latest leaf is early, so that none passes the latest leaf
# overall. Whole branches are aligned first, and then the leaves that the
# tree builder left a level short.
proc balance_branches {} {
    set branch_leaves {}
    set leaf_groups {}
    foreach branch $::branch_insts {
        set leaves [branch_leaves $branch]
        dict set branch_leaves $branch $leaves
        foreach leaf $leaves { dict set leaf_groups $leaf [list $leaf] }
    }
    set round 0
    foreach {stage groups} [list branch $branch_leaves leaf $leaf_groups] {
        for {set pass 0} {$pass < $::max_balance_rounds} {incr pass} {
            set found [spans $groups]
            set first [tcl::mathfunc::min {*}[lmap span [dict values $found] { lindex $span 0 }]]
            set latest [tcl::mathfunc::max {*}[lmap span [dict values $found] { lindex $span 1 }]]
            puts [format "cts: %s balance %d, %d leaves %.3f to %.3f ns at ss" $stage $pass [dict size $leaf_groups] $first $latest]
            set added 0
            dict for {driver span} $found {
                set count [expr {int(floor(($latest - [lindex $span 1]) / $::balance_step_ns))}]
                for {set index 0} {$index < $count} {incr index} {
                    set input [clock_input $driver]
                    lassign [$driver getLocation] x y
                    set name clk_samp_delay_${round}_$added
                    add_clock_buffer $name $::balance_buffer [$input getNet] [list $input] [microns $x] [microns $y]
                    incr added
                }
            }
            incr round
            if {!$added} break
        }
    }
}
