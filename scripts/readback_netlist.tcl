set top $::env(TOP)
set views $::env(READBACK_VIEWS)
set mode $::env(READBACK_MODE)
set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set extraction {slow max typical nom fast min}
set periods [dict get {func {clk_samp 12.5 clk_cfg 25.0} shift {clk_samp 50.0 clk_cfg 50.0}} $mode]
set physical {__(fill|decap|tapvpwrvgnd)_\d+$}

set lines {}
set failed 0
proc result {view problems summary} {
    global lines failed
    foreach problem $problems { puts "readback: FAIL $view: $problem" }
    if {[llength $problems]} {
        set failed 1
        set more [expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]
        lappend lines "$view: FAIL [lindex $problems 0]$more"
    } else {
        lappend lines "$view: PASS $summary"
    }
}

proc finish {} {
    global lines failed
    set handle [open $::env(READBACK_OUT) a]
    foreach line $lines {
        puts $handle $line
        puts "readback: $line"
    }
    close $handle
    exit $failed
}

# The reader's warnings are caught, since OpenSTA reads on after most of them.
proc read_view {command} {
    sta::redirect_string_begin
    set status [catch { uplevel #0 $command } message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set found [regexp -all -line -inline {^.*(?:Warning|Error).*$} $text]
    if {$status} { lappend found $message }
    return $found
}

proc instance_counts {} {
    set counts {}
    foreach cell [get_cells *] { dict incr counts [get_property $cell ref_name] }
    return $counts
}

proc worst_slack {side corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc thousands {value} { return [regsub -all {\d(?=(\d{3})+$)} $value {&,}] }

# LIBRARIES
define_corners {*}[dict keys $corners]
dict for {corner library} $corners {
    read_liberty -corner $corner $::env([dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $corner])
    read_liberty -corner $corner $::env(SRAM_LIB)
}

# NETLIST WITH SUPPLIES
# Fill and tap cells have no Liberty view and are linked as black boxes.
if {$mode eq "func"} {
    set supplied_problems {}
    set messages [concat [read_view [list read_verilog $views/$top.pg.v]] [read_view [list link_design $top]]]
    foreach message $messages {
        if {![regexp {module (\S+) not found} $message -> module] || ![regexp $physical $module]} { lappend supplied_problems "reader: $message" }
    }
    set supplied [instance_counts]
    set supplied_total 0
    set supplied_physical 0
    dict for {name count} $supplied {
        incr supplied_total $count
        if {[regexp $physical $name]} { incr supplied_physical $count }
    }
}

# NETLIST
set view $top.v
set problems {}
foreach message [read_view [list read_verilog $views/$view]] { lappend problems "reader: $message" }
foreach message [read_view [list link_design $top]] { lappend problems "link: $message" }
set logical [instance_counts]
set logical_total 0
dict for {name count} $logical {
    incr logical_total $count
    if {[regexp $physical $name]} { lappend problems "$count instances of $name, which has supply pins only" }
}

if {$mode eq "func"} {
    set mismatched {}
    foreach name [lsort -unique [concat [dict keys $supplied] [dict keys $logical]]] {
        if {[regexp $physical $name]} continue
        set count [expr {[dict exists $supplied $name] ? [dict get $supplied $name] : 0}]
        set other [expr {[dict exists $logical $name] ? [dict get $logical $name] : 0}]
        if {$count != $other} { lappend mismatched [list $name $count $other] }
    }
    if {[llength $mismatched]} {
        lassign [lindex $mismatched 0] name count other
        lappend supplied_problems "$count instances of $name, against $other in $view"
        lappend problems "$other instances of $name, against $count in $top.pg.v"
    }
    result $top.pg.v $supplied_problems [format "OpenSTA links %s instances, %s of them fill, decap and tap cells (black boxes for fill and tap) and the other %s as in %s" \
        [thousands $supplied_total] [thousands $supplied_physical] [thousands [expr {$supplied_total - $supplied_physical}]] $view]
    set diodes 0
    dict for {name count} $logical {
        if {[string match *__diode_* $name]} { incr diodes $count }
    }
    result $view $problems [format "OpenSTA links %s instances with a Liberty view at every corner, %s antenna diodes among them, no fill, decap or tap cell" \
        [thousands $logical_total] [thousands $diodes]]

    # CELL LIST
    set view dont_use.txt
    set problems {}
    set handle [open $views/$view]
    set excluded [split [string trim [read $handle]] "\n"]
    close $handle
    if {![llength $excluded]} { lappend problems "empty list" }
    dict for {corner library} $corners {
        set cell_library [file rootname [file tail $::env([dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $corner])]]
        foreach name $excluded {
            if {[get_lib_cells -quiet $cell_library/$name] eq ""} { lappend problems "$name is not a cell of $cell_library" }
        }
    }
    foreach name $excluded {
        if {[dict exists $supplied $name]} { lappend problems "[dict get $supplied $name] instances of $name in $top.pg.v" }
    }
    result $view $problems "[llength $excluded] cells, each one in the hd Liberty at ss, tt and ff, none of them in $top.pg.v or $top.v"
}

# PARASITICS
dict for {corner rc} $extraction {
    set view ${top}_$rc.spef
    set problems {}
    foreach message [read_view [list read_spef -corner $corner $views/$view]] { lappend problems "reader: $message" }
    if {$mode ne "func"} {
        if {[llength $problems]} { result $view $problems "" }
        continue
    }
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        lappend problems "no annotation report"
        result $view $problems ""
        continue
    }
    if {$partial} { lappend problems "$partial drivers partially annotated" }

    # A driver without a load, such as a flop's unused Q_N or a dummy load of
    # the clock tree, has no parasitics to annotate.
    set loaded {}
    foreach line [split $report "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { lappend problems "unannotated driver $name is not in $top.v"; continue }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads} { lappend loaded $name }
    }
    if {[llength $loaded]} { lappend problems "[llength $loaded] drivers with loads have no parasitics, such as [lindex $loaded 0]" }
    result $view $problems "every driver with a load annotated at [dict get $corners $corner]; [thousands $unannotated] drivers without a load have none"
}

# CONSTRAINTS
set view $mode.sdc
set problems {}
set ::clock_tree_built 1
foreach message [read_view [list read_sdc $views/$view]] { lappend problems "reader: $message" }
foreach clock [all_clocks] {
    if {![dict exists $periods [get_name $clock]]} { lappend problems "unexpected clock [get_name $clock]" }
}
dict for {name period} $periods {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} { lappend problems "no clock $name"; continue }
    if {abs([get_property $clock period] - $period) > 1e-6} { lappend problems "$name has a period of [get_property $clock period] ns, not $period" }
}
dict for {corner library} $corners {
    report_checks -scenes $corner -format end
    report_checks -path_delay min -scenes $corner -format end
}

if {$mode eq "func"} {
    set setup [worst_slack max slow]
    set holds [lmap corner [dict keys $corners] { worst_slack min $corner }]
    if {$setup eq "" || "" in $holds} {
        lappend problems "no timed path at some corner"
        result $view $problems ""
        finish
    }
    set hold [tcl::mathfunc::min {*}$holds]
    result $view $problems [format "every object found, clk_samp at 12.5 ns and clk_cfg at 25 ns; worst setup slack %.3f ns at ss, worst hold slack %.3f ns over ss, tt and ff, reported here and judged by sign-off" $setup $hold]
} else {
    # The scan hop from the last clk_samp flop of a chain into the first
    # clk_cfg flop sets how much later the chip may bring clk_cfg to its pin
    # than clk_samp. Only scan inputs count, since shift captures nothing else.
    set scan_inputs [get_pins */SCD]
    set hops {}
    set endpoint ""
    dict for {corner library} $corners {
        set hop ""
        foreach path [find_timing_paths -path_delay min -from [get_clocks clk_samp] -to $scan_inputs -scenes $corner] {
            set clock [get_property $path endpoint_clock]
            if {$clock ne "" && [get_name $clock] eq "clk_cfg"} { set hop $path }
        }
        if {$hop eq ""} { lappend problems "no hold check from clk_samp into a clk_cfg scan input at $library"; continue }
        lappend hops [format "%.3f ns at %s" [get_property $hop slack] $library]
        set endpoint [get_full_name [get_property $hop endpoint]]
        report_checks -path_delay min -from [get_clocks clk_samp] -to [get_property $hop endpoint] -scenes $corner -format full_clock
    }
    result $view $problems "every object found, clk_samp and clk_cfg at 50 ns; hold slack of the scan hop from clk_samp into clk_cfg (at $endpoint) [join $hops {, }]"
}

finish
