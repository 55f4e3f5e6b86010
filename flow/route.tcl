source [file join [file dirname [info script]] common.tcl]
use_settings floorplan route
set out $::env(BUILD)/route

# DESIGN AND CONSTRAINTS
read_libraries {slow fast}
read_db $::env(BUILD)/groute/groute.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $::env(RC_SCRIPT)
set layers [join $route_layers -]
# Clock nets stay on met3 and met4, the layers the tree was built and timed for.
set_routing_layers -signal $layers -clock [join $clock_layers -]
apply_cell_list
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# DETAILED ROUTE
proc route_details {report} {
    file delete $report
    detailed_route -output_drc $report -verbose 1
    if {![file exists $report]} { return 0 }
    return [regexp -all -line {^\s*violation type:} [read [open $report]]]
}
set markers [route_details $out/drc.rpt]
step_done detailed_route

# A diode can only be placed once the router has shown where a net runs
# long, so the check is repeated after each round of repair. The SRAM inputs
# have a gate area of 0.06 um2, and a long net into one can need a diode in
# each of several rounds.
set round 0
while {[set antennas [check_antennas -report_file $out/antenna.rpt]] && $round < $antenna_rounds} {
    incr round
    puts "route: $antennas nets over the antenna ratio, repair round $round"
    # The repair's own global route of the diodes' connections starts from
    # the detailed wires and can stop with GRT-0232 on congestion that the
    # detailed route already resolved (r23b, after 6 jumpers and 114 diodes).
    # The detailed route that follows is judged by its markers instead.
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
    if {[catch { check_placement -verbose } message]} { fail "placement is not legal after antenna repair: $message" }
    set markers [route_details $out/drc.rpt]
    step_done antenna_round_$round
}

write_db $out/detailed.odb

# FILL
# The GDS stage merges any NPC gap that fill leaves beside a tie cell.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_cells
global_connect
if {[catch { check_placement -verbose } message]} { fail "placement is not legal after fill: $message" }
check_supplies
step_done fill

# CHECKS
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
# Global-route parasitics no longer match the detailed wires, so timing is
# reported by the final stage from extracted parasitics.
puts [format "route: %d router markers, %d antenna nets, %d unrouted nets" $markers $antennas [llength $unrouted]]
set figures [open $out/summary.rpt w]
puts $figures [format "route: %d router markers, %d antenna nets, %d unrouted nets" $markers $antennas [llength $unrouted]]
close $figures

# RESULTS
# Router markers and antenna nets left after the last round are printed and
# the database goes on to the final stage, where sign-off's routing and
# antenna checks judge them. A net without wires stops the flow here.
if {[llength $unrouted]} {
    write_db $out/failed.odb
    fail "[llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
}
if {$markers} { puts "WARNING: the router left $markers markers, listed in $out/drc.rpt" }
if {$antennas} { puts "WARNING: $antennas nets break the antenna rule, listed in $out/antenna.rpt" }
write_db $out/route.odb
write_verilog $out/$::env(TOP).v
