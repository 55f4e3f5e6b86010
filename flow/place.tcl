source [file join [file dirname [info script]] common.tcl]
use_settings floorplan place
set out $::env(BUILD)/place

# DESIGN AND CONSTRAINTS
read_libraries slow
read_db $::env(BUILD)/floorplan/floorplan.odb
read_constraints constraints/func.sdc
source $::env(RC_SCRIPT)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_cell_list

# The test inputs are left free until the final repair, so that the scan
# enable tree gets buffered and shift paths are timed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
check_macros
check_supplies

# GLOBAL PLACEMENT
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Synthesis buffers are taken out for the timing-driven placer to redo. Run
# with no names, remove_buffers strips every buffer, so it has no place once
# a clock tree exists.
remove_buffers
source [file join [file dirname [info script]] sram_registers.tcl]
global_placement -timing_driven -density $place_density
foreach name [dict keys $anchored] {
    [$block findInst $name] setPlacementStatus PLACED
}
step_done global_placement

# SCAN CHAINS
source [file join [file dirname [info script]] scan_chains.tcl]
check_constrained
step_done scan_chains

# TIE CELLS
# Synthesis leaves one tie cell for all constant pins of the die, so each pin gets its own beside it.
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# SRAM INPUT BUFFERS
# Every SRAM input that is not tied gets a buffer beside the pin. A long wire
# then ends on the buffer's gate, four times the SRAM pin's, which keeps the
# antenna ratio and the slew at the pin down.
set sram_buffers {}
foreach macro [sram_instances] {
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match clk* $pin]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getMaster] eq [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]} continue
        lassign [pin_edge $macro_box [$iterm getBBox]] edge x y
        set offset [expr {$halo + $row_height}]
        switch $edge {
            south { set y [expr {[$macro_box yMin] - $offset}] }
            north { set y [expr {[$macro_box yMax] + $offset}] }
            west { set x [expr {[$macro_box xMin] - $offset}] }
            east { set x [expr {[$macro_box xMax] + $offset}] }
        }
        set name [$macro getName]/$pin
        set inserted [insert_buffer -buffer_cell $sram_input_buffer -load_pins [get_pins $name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_input -net_name sram_input_net]
        lappend sram_buffers $inserted
    }
}
puts "sram registers: [llength $sram_buffers] SRAM inputs buffered beside their pins"

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_um
step_done repair_design
repair_timing -setup -setup_margin $setup_margin
step_done repair_timing

# DETAILED PLACEMENT
detailed_placement
if {[catch { check_placement -verbose } message]} { fail "placement is not legal: $message" }
optimize_mirroring
step_done detailed_placement

# FINAL REPAIR
# Legalizing moves cells, so slews and the worst paths are repaired once more,
# now with the test inputs held as in functional operation.
read_constraints constraints/func.sdc
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_um
repair_timing -setup -setup_margin $setup_margin
detailed_placement
if {[catch { check_placement -verbose } message]} { fail "placement is not legal: $message" }
step_done final_repair

# SUPPLIES
global_connect
check_macros
check_supplies

# TIMING
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 -group_path_count 10 -sort_by_slack > $out/setup.rpt
report_checks -path_delay max -format end -group_path_count 50 -sort_by_slack > $out/setup_ends.rpt
report_tns > $out/summary.rpt
report_wns >> $out/summary.rpt
report_worst_slack -max >> $out/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area
puts [read [open $out/summary.rpt]]

# RESULTS
write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/$::env(TOP).v
set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "timing: worst setup slack %.3f ns at ss_100C_1v60, %s the %.3f ns target" $worst \
    [expr {$worst >= $max_wns_ns ? "within" : "outside"}] $max_wns_ns]

# SHIFT MODE
# The shift constraints are read over the functional ones once the results
# are written, so that a name they miss fails the stage here too.
read_constraints constraints/shift.sdc
check_constrained
