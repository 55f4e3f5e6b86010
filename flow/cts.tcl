source [file join [file dirname [info script]] common.tcl]
use_settings floorplan place cts
source [file join [file dirname [info script]] report.tcl]
set out $::env(BUILD)/cts

# DESIGN AND CONSTRAINTS
# Hold is repaired at ff_n40C_1v95 and setup at ss_100C_1v60, so both views are loaded.
read_libraries {slow fast}
read_db $::env(BUILD)/place/placed.odb
read_constraints constraints/func.sdc
source $::env(RC_SCRIPT)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_cell_list
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, balanced only coarsely
# against the flops. The SRAM clock pins leave the clock net here and join the
# register tree once it is built.
set sram_pins {}
foreach inst [sram_instances] {
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        if {[[$iterm getNet] getName] ne "clk_samp"} { fail "[$inst getName]/$name is not on clk_samp" }
        $iterm disconnect
        lappend sram_pins $iterm
    }
}

# CLOCK TREES
# clk_samp gets the designed trunk, with the tree builder below its taps, and
# clk_cfg a tree from its pin. The SRAM clock pins join the trunk on buffers
# of their own.
source [file join [file dirname [info script]] clock_trunk.tcl]

# CLK_CFG ROOT BUFFER
# The port's driver cannot carry the wire to a root that the tree builder
# places at the middle of its sinks, so clk_cfg gets a root buffer beside its
# pin.
set pin [[$block findBTerm clk_cfg] getBBox]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
insert_buffer -net clk_cfg -buffer_cell $clock_root_buffer -location [list $x $y] \
    -buffer_name clk_cfg_root -net_name clk_cfg_root

# LEGALIZATION
estimate_parasitics -placement
repair_clock_nets
detailed_placement
if {[catch { check_placement -verbose } message]} { fail "placement is not legal: $message" }
step_done clock_legalization

# PROPAGATED CLOCKS
# Port budgets count from the mean register arrival, so the constraints are
# read again now that there is a tree to measure.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

# BRANCH BALANCE
# The trees below the taps differ in depth, and the taps in their distance
# from the root, so early branches are delayed to the latest one.
balance_branches
step_done branch_balance
detailed_placement
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_stage $out tree

# SETUP REPAIR
# The test inputs stay free through both repairs, so that shift paths into
# the scan inputs get hold buffers as well.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -setup -setup_margin $setup_margin
step_done repair_setup

# HOLD REPAIR
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
step_done repair_hold

# DETAILED PLACEMENT
detailed_placement
if {[catch { check_placement -verbose } message]} { fail "placement is not legal: $message" }
optimize_mirroring
step_done detailed_placement

# SUPPLIES
global_connect
check_macros
check_supplies

# TIMING
read_constraints constraints/func.sdc
estimate_parasitics -placement
check_constrained
report_stage $out cts

# RESULTS
write_db $out/cts.odb
write_verilog $out/$::env(TOP).v

# SHIFT MODE
read_constraints constraints/shift.sdc
check_constrained
foreach corner {slow fast} {
    puts [format "shift: hold WNS %.3f ns at %s" [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}] $corner]
}
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 -group_path_count 10 > $out/shift_hold_fast.rpt
