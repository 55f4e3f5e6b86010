source [file join [file dirname [info script]] common.tcl]
use_settings cts
source [file join [file dirname [info script]] report.tcl]
set out $::env(BUILD)/final
set top $::env(TOP)

# DESIGN AND CONSTRAINTS
read_libraries {slow fast}
read_db $::env(BUILD)/eco/eco.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
check_macros
check_supplies

# NET NAMES
set block [ord::get_db_block]
puts "final: [rename_clashing_nets] nets renamed apart from their instances"

# RESULTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$top.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/$top.spef
}

# TIMING
check_constrained
report_stage $out final

# LAYOUT IMAGE
# Cells are drawn only when a row is at least a pixel high.
save_image -resolution 2.7 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $out/$top.png
