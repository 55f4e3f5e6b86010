source [file join [file dirname [info script]] common.tcl]
use_settings floorplan place cts route
source [file join [file dirname [info script]] report.tcl]
set out $::env(BUILD)/groute

# DESIGN AND CONSTRAINTS
read_libraries {slow fast}
read_db $::env(BUILD)/cts/cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $::env(RC_SCRIPT)
set layers [join $route_layers -]
# Clock nets stay on met3 and met4, the layers the tree was built and timed for.
set_routing_layers -signal $layers -clock [join $clock_layers -]
apply_cell_list
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
# The adjustments are set here and not before placement, since the placer
# reads them too and then packs a flat block until it overflows.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
step_done global_route
estimate_parasitics -global_routing
report_stage $out global_route

# REPAIR ON ROUTED WIRES
# Wire loads from the routes are larger than the placement estimate, so
# setup and hold are repaired once more, with the test inputs free as before.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_um
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
if {[catch { check_placement -verbose } message]} { fail "placement is not legal: $message" }
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
read_constraints constraints/func.sdc
step_done routed_repair

# ANTENNAS
# The margin leaves room for the detailed router's detours, which lengthen
# nets beyond their global routes. The maze step of the antenna repair's
# reroute stopped with a heap underflow (GRT-0183) on a clock feeder with the
# trunk's double-width rule, so the rule is taken off the trunk nets for the
# repair and put back after it.
set trunk_rules {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_rules $net [$net getNonDefaultRule] }
}
foreach {net rule} $trunk_rules { $net setNonDefaultRule NULL }
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
foreach {net rule} $trunk_rules { $net setNonDefaultRule $rule }
if {[catch { check_placement -verbose } message]} { fail "placement is not legal after antenna repair: $message" }
step_done repair_antennas

# RESULTS
write_db $out/groute.odb
