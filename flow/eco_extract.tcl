source [file join [file dirname [info script]] common.tcl]
use_settings eco
set out $::env(BUILD)/eco
set mode $::env(ECO_MODE)
set name $::env(EXTRACT_NAME)

# DESIGN AND CONSTRAINTS
read_libraries {slow typical fast}
read_db $::env(EXTRACT_DB)
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
puts "extract: [rename_clashing_nets] nets renamed apart from their instances"

# PARASITICS
# Each corner with the kit's rules that sign-off uses for it.
define_process_corner -ext_model_index 0 X
dict for {corner rules} $eco_rc_rules {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/$rules
    write_spef $out/$name.$corner.spef
}
dict for {corner rules} $eco_rc_rules {
    read_spef -corner $corner $out/$name.$corner.spef
}

# TIMING AND ELECTRICAL
set lines {}
foreach corner {slow typical fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s %s: setup WNS %.3f ns, hold WNS %.3f ns at %s" $name $mode \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}] $corner]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    -group_path_count 5 -sort_by_slack > $out/${name}_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    -group_path_count 5 -sort_by_slack > $out/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${name}_electrical.rpt
set electrical [regexp -all -line {VIOLATED} [read [open $out/${name}_electrical.rpt]]]
lappend lines [format "%s %s: %d slew, capacitance and fanout violations" $name $mode $electrical]
set figures [open $out/$name.rpt w]
puts $figures [join $lines \n]
close $figures
puts [join $lines \n]
