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
    [$inst findITerm A] connect $input_net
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
    return [zone_at [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
}

proc zone_at {x y} {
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
# until no part has more than the given number.
proc partition {iterms size} {
    if {[llength $iterms] <= $size} { return [list $iterms] }
    set places {}
    foreach iterm $iterms {
        lappend places [list {*}[[$iterm getInst] getLocation] $iterm]
    }
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap place [lsort -integer -index $axis $places] { lindex $place 2 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [partition [lrange $sorted 0 [expr {$half - 1}]] $size] [partition [lrange $sorted $half end] $size]]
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
        foreach group [partition $zone_loads $tap_group_size] {
            set location [free_spot {*}[centroid [lmap iterm $group { $iterm getInst }]]]
            dict set branches tap_${unit}_${zone}_$part [list tap $location $group]
            incr part
        }
    }
}

set gate_cell [[ord::get_db] findMaster $clock_gate_cell]
foreach inst $gates {
    set flops {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend flops [$iterm getInst] }
    }
    lassign [free_spot {*}[centroid $flops]] x y
    $inst swapMaster $gate_cell
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    dict set branches [$inst getName] [list gate [list $x $y] [list [$inst findITerm CLK]]]
}

# An SRAM clock buffer stands beside its pin, outside the halo on the pin's
# own edge, and is fed along the strip or channel that the pin faces. Port 0
# clocks the write side, which faces an outer strip, and port 1 the read side,
# which faces the middle channel. A buffer on the channel side that drove the
# wire round the macro to clk0 gave that pin 360 ps of slew at tt (r16).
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
# A region is a column's share of one zone, or the west strip. Each has a
# feeder beside the root, so that the root itself drives only their inputs. A
# region too far for its branches to stay within the feeder load gets
# repeaters on its way, north up the west strip and then east along its own
# strip or channel, so that no feeder crosses an SRAM row. Regions by column
# alone sent the north strip's branches from drivers in the middle channel
# through the column channels, and r17 and r18's latest sinks were there.
set regions {}
dict for {name branch} $branches {
    lassign $branch kind location
    set region [region_of [lindex $location 0]]
    if {$region ne "front"} { append region _[zone_at {*}$location] }
    dict lappend regions $region $name
}

proc path_point {from_x from_y to_x to_y distance} {
    set rise [expr {abs($to_y - $from_y)}]
    if {$distance <= $rise} {
        return [list $from_x [expr {$from_y + ($to_y > $from_y ? $distance : -$distance)}]]
    }
    set run [expr {$distance - $rise}]
    return [list [expr {$from_x + ($to_x > $from_x ? $run : -$run)}] $to_y]
}

proc along {axis first second} {
    set a [lindex [dict get $::branches $first] 1 $axis]
    set b [lindex [dict get $::branches $second] 1 $axis]
    return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

proc wire_pf {length} { return [expr {$length * $::clock_wire_ff_per_um / 1000.0}] }

# Load on a driver at x y that runs one wire to a set of branches in order:
# the wire to their bounding box, then on from branch to branch, and their
# inputs. Counted across the bounding box alone, a run of six branches in r15
# came to 0.44 pF against 0.54 pF as routed, and its loads reached 1.06 ns of
# slew at ss.
proc run_pf {x y names} {
    set xs {}
    set ys {}
    set chain 0
    foreach name $names {
        lassign [lindex [dict get $::branches $name] 1] branch_x branch_y
        if {[llength $xs]} {
            set chain [expr {$chain + abs($branch_x - [lindex $xs end]) + abs($branch_y - [lindex $ys end])}]
        }
        lappend xs $branch_x
        lappend ys $branch_y
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set reach [expr {max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top)}]
    return [expr {[wire_pf [expr {$reach + $chain}]] + [llength $names] * $::trunk_pin_pf}]
}

proc runs {names count} {
    set size [expr {int(ceil([llength $names] / double($count)))}]
    set found {}
    for {set start 0} {$start < [llength $names]} {incr start $size} {
        lappend found [lrange $names $start [expr {$start + $size - 1}]]
    }
    return $found
}

set branch_nets {}
dict for {region names} $regions {
    set xs {}
    set ys {}
    foreach name $names {
        lassign [lindex [dict get $branches $name] 1] x y
        lappend xs $x
        lappend ys $y
    }
    set near_x [expr {min(max($pin_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set near_y [expr {min(max($pin_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set reach [expr {abs($near_x - $pin_x) + abs($near_y - $pin_y)}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # The last stage stands as near the root as lets every branch, alone on a
    # driver, stay within the feeder load. Each stage before it costs a buffer
    # delay on every path into the region.
    for {set stages 1} {$stages < $max_feeder_stages} {incr stages} {
        set place [path_point $pin_x $pin_y $near_x $near_y [expr {$reach * ($stages - 1) / double($stages)}]]
        set worst [tcl::mathfunc::max {*}[lmap name $names { run_pf {*}$place [list $name] }]]
        if {$worst <= $feeder_load_pf} break
    }

    set net $root_net
    for {set stage 0} {$stage < $stages - 1} {incr stage} {
        set place [path_point $pin_x $pin_y $near_x $near_y [expr {$reach * $stage / double($stages)}]]
        set net [add_clock_buffer clk_samp_${region}_feed$stage $trunk_buffer $net {} {*}$place]
        lappend trunk_nets $net
    }

    # The last stage is split into drivers side by side, each with its own
    # wire to a run of branches in order along the region's longer side, until
    # no driver carries more than the feeder load. That load bounds the slew
    # at the clock gates, whose delay grows with it.
    set place [path_point $pin_x $pin_y $near_x $near_y [expr {$reach * ($stages - 1) / double($stages)}]]
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered [lsort -command [list along $axis] $names]
    for {set drivers 1} {$drivers < [llength $ordered]} {incr drivers} {
        set worst [tcl::mathfunc::max {*}[lmap run [runs $ordered $drivers] { run_pf {*}$place $run }]]
        if {$worst <= $feeder_load_pf} break
    }
    set driver 0
    set loads {}
    foreach run [runs $ordered $drivers] {
        set feed [add_clock_buffer clk_samp_${region}_feed${stage}_$driver $trunk_buffer $net {} {*}$place]
        lappend trunk_nets $feed
        lappend loads [run_pf {*}$place $run]
        foreach name $run { dict set branch_nets $name $feed }
        incr driver
    }
    puts [format "cts: %s region, %d branches, %.0f um away, spread %.0f um, %d stages, %d drivers at the last with up to %.2f pF" \
        $region [llength $names] $reach [expr {$width + $height}] $stages $driver [tcl::mathfunc::max {*}$loads]]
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
            if {[llength $flops] <= $tap_group_size && [dict size $zones] == 1} {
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
                    foreach group [partition $share $tap_group_size] {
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
