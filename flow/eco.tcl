source [file join [file dirname [info script]] common.tcl]
use_settings floorplan place cts route eco
set out $::env(BUILD)/eco
set mode $::env(ECO_MODE)

# DESIGN AND CONSTRAINTS
# Each mode is repaired in a session of its own, because the functional
# constraints' false hold paths would stay in force under the shift ones.
read_libraries {slow typical fast}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
source $::env(RC_SCRIPT)
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
apply_cell_list
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
puts "eco: [rename_clashing_nets] nets renamed apart from their instances"

# PARASITICS
# Extraction drops the router's patches from the database in memory, so the
# wires are extracted in a session of their own and read here.
dict for {corner rules} $eco_rc_rules {
    read_spef -corner $corner $out/${mode}_before.$corner.spef
}
set summary [split [string trim [read [open $out/${mode}_before.rpt]]] \n]

# PLACEMENT BEFORE REPAIR
# Only cells that the repair adds, resizes or removes may move, and the nets
# on their pins are routed again.
# The fill stage places decaps as well as spacers, and remove_fillers takes
# only the spacers, so every fill master is removed here.
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco: $fill_removed fill cells removed"
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set before {}
set nets_of {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    dict set nets_of [$inst getName] $nets
}

# REPAIR
# The global router's maze step stopped with a heap underflow (GRT-0183) in
# antenna repair, after it had taken the clock trunk's double-width rule off
# a trunk net. The rule is taken off the trunk nets around each antenna
# repair and put back for the detailed route.
set trunk_rules {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_rules $net [$net getNonDefaultRule] }
}
global_route -start_incremental

# Every session routes the whole block again, so the design repair runs in
# each: a later session takes the slew misses that the earlier one's new wires
# left (42 pins at ss after the functional session in r14).
set_dont_use $eco_repair_dont_use
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_wire_length $max_wire_um
unset_dont_use $eco_repair_dont_use
apply_cell_list
step_done repair_design

# Nets that the design repair left over the slew limit on their extracted
# wires are buffered along their routed path or have their driver moved.
source [file join $flow_folder eco_long_nets.tcl]

if {$mode eq "func"} {
    repair_timing -setup -setup_margin $eco_setup_margin
    step_done repair_setup
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
step_done repair_hold

# LEGALIZATION
set changed {}
set statuses {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        dict set statuses $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $name
    }
}

# Added and resized cells keep a site free on each side. Packed against their
# routed neighbours, the route after a DRT-1231 retry stuck at 220 markers,
# and with the free sites it converged.
foreach name $changed {
    dpl::set_padding_inst [$block findInst $name] 1 1
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} { $inst setPlacementStatus [dict get $statuses $name] }
}
if {[catch { check_placement -verbose } message]} { fail "placement is not legal after the repair: $message" }

# STALE WIRES
set stale {}
foreach name $changed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set stale [$net getName] 1 }
    }
}
set removed 0
dict for {name nets} $nets_of {
    if {[$block findInst $name] ne "NULL"} continue
    incr removed
    foreach net $nets { dict set stale $net 1 }
}
set destroyed 0
foreach name [dict keys $stale] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
lappend summary [format "repair %s: %d cells added, resized or moved, %d cells removed, %d nets to route again" $mode \
    [llength $changed] $removed $destroyed]
puts [lindex $summary end]
global_route -end_incremental -congestion_report_file $out/${mode}_congestion.rpt
step_done legalization

# DETAILED ROUTE
# Four register pins of the routed block have no access point at their sites
# (the router's pin access count), and the route stage connects them anyway.
# An incremental route that rips their nets up stops with DRT-1231 instead.
# The register then moves to the nearest free place within 460 um in its row
# or the four rows either side, which gives it other track offsets, its nets
# lose their wires, and the route runs again.
proc move_to_free_site {inst} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set core [$block getCoreArea]
    set orients {}
    foreach row [$block getRows] {
        dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
    }
    foreach rows {0 1 -1 2 -2 3 -3 4 -4} {
        set y [expr {[$box yMin] + $rows * $row_height}]
        if {![dict exists $orients $y]} continue
        set spans {}
        foreach other [$block getInsts] {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box yMin] < $y + $row_height && $y < [$other_box yMax]} {
                lappend spans [list [$other_box xMin] [$other_box xMax]]
            }
        }
        for {set step 1} {$step <= 1000} {incr step} {
            foreach sign {1 -1} {
                set x [expr {[$box xMin] + $sign * $step * $site_width}]
                if {$x < [$core xMin] || $x + $width > [$core xMax]} continue
                set free 1
                foreach span $spans {
                    lassign $span left right
                    if {$x < $right && $left < $x + $width} { set free 0; break }
                }
                if {$free && (![info exists best] || $step < [lindex $best 0])} {
                    set best [list $step $x $y $rows [expr {$sign * $step}]]
                }
            }
            if {[info exists best] && [lindex $best 0] <= $step} break
        }
    }
    if {![info exists best]} { return {} }
    lassign $best step x y rows sites
    $inst setLocation $x $y
    $inst setOrient [dict get $orients $y]
    return [list $rows $sites]
}

proc count_markers {report} {
    if {![file exists $report]} { return 0 }
    return [regexp -all -line {^\s*violation type:} [read [open $report]]]
}

proc remove_signal_wires {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

proc route_details {report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        set output ""
        file delete $report
        if {![catch { tee -variable output [list detailed_route -output_drc $report -verbose 1 \
                -droute_end_iter $::eco_route_iterations] } message]} break
        if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
            puts "eco: the incremental route stopped ($message); every signal wire is removed and the block is routed again"
            return [route_whole_block $report]
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]] }
        if {$inst eq "NULL"} { fail "detailed route: no instance for $pin" }
        set step [move_to_free_site $inst]
        if {![llength $step]} { fail "detailed route: no free site near [$inst getName] for $pin" }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend nets [$net getName]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "eco: $pin has no access point; [$inst getName] moves [lindex $step 0] rows and [lindex $step 1] sites,\
            and its nets lose their wires ($nets), attempt $attempt"
    }
    if {$attempt > 8} { fail "detailed route: eight attempts stopped on pins without access points" }
    set markers [count_markers $report]
    if {!$markers} { return 0 }

    file copy -force $report $report.incremental
    puts "eco: the incremental route left $markers markers; every signal wire is removed and the block is routed again"
    return [route_whole_block $report]
}

# The incremental route of r23c's shift session stopped after its third pass
# with a connectivity error (DRT-0206) and no net named, so any stop other
# than a pin without access point also falls back to a route of the whole
# block.
proc route_whole_block {report} {
    remove_signal_wires
    file delete $report
    if {[catch { detailed_route -output_drc $report -verbose 1 } message]} { fail "detailed route: $message" }
    return [count_markers $report]
}
# Each session routes the whole block again from its guides. In r23e, whose
# sessions routed incrementally first, sign-off found 19 clock feeder nets
# open to antenna diodes and delay buffers, and the second session's
# incremental route had stopped with a connectivity error (DRT-0206). Only
# the antenna rounds route incrementally.
remove_signal_wires
file delete $out/${mode}_drc.rpt
if {[catch { detailed_route -output_drc $out/${mode}_drc.rpt -verbose 1 } message]} { fail "detailed route: $message" }
set markers [count_markers $out/${mode}_drc.rpt]
step_done detailed_route

# The free sites beside added and resized cells served the route above, and
# the antenna repair's diodes may take them: with the padding kept, a diode
# beside a resized buffer failed the placement check (r19, DPL-0011 on
# place6621).
foreach name $changed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { dpl::set_padding_inst $inst 0 0 }
}

set round 0
while {[set antennas [check_antennas -report_file $out/${mode}_antenna.rpt]] && $round < $eco_antenna_rounds} {
    incr round
    puts "eco: $antennas nets over the antenna ratio, repair round $round"
    foreach {net rule} $trunk_rules { $net setNonDefaultRule NULL }
    # As in the route stage, the repair's global route may not stop on congestion (GRT-0232).
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
    foreach {net rule} $trunk_rules { $net setNonDefaultRule $rule }
    if {[catch { check_placement -verbose } message]} { fail "placement is not legal after antenna repair: $message" }
    set markers [route_details $out/${mode}_drc.rpt]
    step_done antenna_round_$round
}

# FILL
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_cells
global_connect
if {[catch { check_placement -verbose } message]} { fail "placement is not legal after fill: $message" }
check_supplies
step_done fill

# CHECKS
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
lappend summary [format "route %s: %d router markers, %d antenna nets, %d unrouted nets" $mode $markers $antennas \
    [llength $unrouted]]
set figures [open $out/${mode}_repair.rpt w]
puts $figures [join $summary \n]
close $figures

# A repair whose route is not clean is not taken. The database is kept for
# reading, and the Makefile passes the input on, with a line that says so.
if {$markers || [llength $unrouted]} {
    write_db $out/${mode}_rejected.odb
    puts "eco: the $mode repair leaves $markers router markers and [llength $unrouted] unrouted nets, and is rejected"
    exit 3
}

# RESULTS
write_db $::env(ECO_OUTPUT)
write_verilog [file rootname $::env(ECO_OUTPUT)].v
