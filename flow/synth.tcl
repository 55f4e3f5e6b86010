yosys -import
package require json
source [file join [file dirname [info script]] settings synth.tcl]

set top $::env(TOP)
set out $::env(BUILD)/synth
set liberty $::env(LIB_SLOW)
if {[info exists ::env(SYNTH_RECIPE)] && $::env(SYNTH_RECIPE) ne ""} {
    set synth_recipe $::env(SYNTH_RECIPE)
}
set recipe [dict get $synth_recipes $synth_recipe]
puts "synth: recipe $synth_recipe ($recipe)"

set dont_use {}
foreach cell [concat [split [string trim [read [open $::env(CELL_LIST)]]] "\n"] $synth_only_dont_use] {
    lappend dont_use -dont_use $cell
}

# LIBRARIES
read_liberty -lib $liberty
read_liberty -lib $::env(SRAM_LIB)

# RTL
set includes {}
foreach folder $::env(RTL_INCLUDES) { lappend includes -I$folder }
foreach file $::env(RTL_FILES) { read_verilog -defer -sv {*}$includes $file }
hierarchy -check -top $top

# COARSE, BY UNIT
synth -top $top {*}$recipe -run :fine
chformal -remove
delete {t:$print}
synth -top $top {*}$recipe -noabc -run fine:check
opt_clean -purge
design -save generic

# CELLS PER UNIT
# Each unit is mapped on its own for the count only. The netlist is mapped
# flat, so that constants and equal logic across unit ports are folded.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
dfflibmap -liberty $liberty {*}$dont_use
abc -liberty $liberty -D $abc_delay_ps -constr $out/abc.constr {*}$dont_use
opt_clean -purge
tee -q -o $out/stat_units.json stat -json -liberty $liberty -top $top
set unit_instances {}
foreach path [split [string trim [tee -q -s result.string select -list $top/t:*]] "\n"] {
    set instance [lindex [split $path /] end]
    set listing [split [tee -q -s result.string select -list $path %M] "\n"]
    set type [lindex [lsearch -all -inline -not $listing */*] 0]
    if {$type ne ""} { dict lappend unit_instances $type $instance }
}
design -load generic

# REGISTER NAMES
flatten
opt -fast
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $liberty {*}$dont_use
opt -fast
abc -liberty $liberty -D $abc_delay_ps -constr $out/abc.constr {*}$dont_use
opt_clean -purge

# FLAT NETLIST
setundef -zero
hilomap -singleton -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
splitnets
opt_clean -purge
check -assert -mapped
tee -q -o $out/stat.json stat -json -liberty $liberty
tee -o $out/stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

# REPORT
proc unit_cells {modules name} {
    set cells 0
    dict for {type count} [dict get $modules $name num_cells_by_type] {
        set key [expr {[string match {$*} $type] ? $type : "\\$type"}]
        if {[dict exists $modules $key]} {
            incr cells [expr {$count * [unit_cells $modules $key]}]
        } else {
            incr cells $count
        }
    }
    return $cells
}

set units [dict get [json::json2dict [read [open $out/stat_units.json]]] modules]
set flat [json::json2dict [read [open $out/stat.json]]]
set report [open $out/cells.txt w]
puts $report [format "%-28s %-20s %9s %12s" unit module cells area_um2]
dict for {type instances} $unit_instances {
    set key [expr {[string match {$*} $type] ? $type : "\\$type"}]
    if {![dict exists $units $key]} continue
    regsub {^\$paramod\\([^\\]+)\\.*} [string trimleft $type \\] {\1} module
    foreach instance $instances {
        puts $report [format "%-28s %-20s %9d %12.1f" $instance $module [unit_cells $units $key] [dict get $units $key area]]
    }
}
set design [dict get $flat design]
puts $report [format "%-28s %-20s %9d %12.1f" "total, flat" "" [dict get $design num_cells] [dict get $design area]]
close $report
puts [read [open $out/cells.txt]]
