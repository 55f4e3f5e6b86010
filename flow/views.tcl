source [file join [file dirname [info script]] common.tcl]
set out $::env(BUILD)/views
set top $::env(TOP)

# One corner a session: with several loaded, a written timing view takes the
# slow corner's clock-to-output at the fast corner too and hides hold misses.
set corner $::env(VIEW_CORNER)
set library [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
set rc [dict get {slow max typical nom fast min} $corner]

# DESIGN AND CONSTRAINTS
read_libraries [list $corner]
read_db $::env(BUILD)/final/$top.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $out/${top}_$rc.spef
read_spef $out/${top}_$rc.spef

# TIMING MODEL
# The driving cells of the block's constraints would be counted into every arc
# of the view, and the chip's own drivers come on top of it, so the inputs
# are driven ideally here.
set_drive 0 [all_inputs]
set model $out/${top}_$library.lib
write_timing_model -library_name ${top}_$library $model

set note "Timing model of $top at $library from the final database, constraints/func.sdc and $rc RC."
if {$corner ne "typical"} {
    append note " The SRAMs have a typical view only, so the clk_samp clock tree paths, which end on their clock pins too, are estimates at this corner."
}
set handle [open $model]
set text [read $handle]
close $handle
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} { fail "no comment attribute in $model" }
set handle [open $model w]
puts -nonewline $handle $text
close $handle

if {$corner ne "typical"} { exit }

# NETLISTS
# Fill, decap and tap cells have supply pins only, and are left out of the
# logical netlist. Antenna diodes stay, because the SPEF counts their pins
# into the nets that they sit on.
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
}
foreach name $physical {
    if {![regexp {__(fill|decap|tapvpwrvgnd)_\d+$} $name]} { fail "$name has supply pins only and is neither fill, decap nor tap" }
}
write_verilog -include_pwr_gnd $out/$top.pg.v
write_verilog -remove_cells $physical $out/$top.v

# ABSTRACT
# The abstract writer obstructs every layer that holds shapes, met5 too, where
# the block has only its supply pins. Those obstructions are taken out, so that
# the chip's met5 straps can land on the pins.
write_abstract_lef -bloat_occupied_layers $out/$top.lef
set handle [open $out/$top.lef]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set section ""
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set section obstruction }
    if {$section ne "" && [regexp {^\s*END\s*$} $line]} { set section "" }
    if {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set section [expr {$layer eq "met5" ? "met5" : "obstruction"}]
    }
    if {$section eq "met5"} { incr dropped; continue }
    lappend kept $line
}
if {!$dropped} { fail "no met5 obstruction in $out/$top.lef" }
set handle [open $out/$top.lef w]
puts -nonewline $handle [join $kept "\n"]
close $handle

# NOTES
set contents [list \
    $top.gds                 "layout, copied from the final stage" \
    $top.lef                 "abstract: signal pins on met2 and met3 at the edges, VDD and VSS on met5, obstructions on li1 to met4" \
    $top.pg.v                "netlist of every instance, with supply connections" \
    $top.v                   "netlist without the cells that have supply pins only ([join [lsort $physical] {, }]); antenna diodes stay" \
    ${top}_max.spef          "parasitics for ss_100C_1v60, from the kit's max extraction rules" \
    ${top}_nom.spef          "parasitics for tt_025C_1v80, from the kit's nom extraction rules" \
    ${top}_min.spef          "parasitics for ff_n40C_1v95, from the kit's min extraction rules" \
    "${top}_<corner>.lib"    "timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one session each, from func.sdc" \
    "func.sdc, shift.sdc"    "the block's constraints by mode, as delivered" \
    "cell_list.py"           "the script that derives the excluded-cell list from the installed Liberty" \
    "dont_use.txt"           "the excluded-cell list that it derived for this build" \
    audit.txt                "excluded cells found in each netlist" \
    readback.txt             "one result line per view from its read-back"]
set handle [open $out/notes.txt w]
puts $handle "Hand-off views of $top, written by make views (flow/views.tcl) from $::env(BUILD)/final/$top.odb.\n"
foreach {name text} $contents { puts $handle [format "%-24s %s" $name $text] }
puts $handle "
Estimates: the SRAMs have a typical Liberty view only. At ss_100C_1v60 and ff_n40C_1v95 every
SRAM arc and pin load comes from that view, so the clk_samp clock tree paths of those timing
models, and any timing through the SRAMs with those SPEF files, are estimates."
close $handle
