# Each stage reads the settings of its own and earlier stages, so that a
# change reruns only the stages that read it.
proc use_settings {args} {
    foreach stage $args {
        uplevel #0 [list source [file join $::flow_folder settings $stage.tcl]]
    }
}
set flow_folder [file dirname [info script]]
set_thread_count $::env(THREADS)

set step_start [clock seconds]
proc step_done {name} {
    global step_start
    set now [clock seconds]
    puts "time: $name [expr {$now - $step_start}] s"
    set step_start $now
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc read_libraries {corners} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    define_corners {*}$corners
    foreach corner $corners {
        set liberty [dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $corner]
        read_liberty -corner $corner $::env($liberty)
        read_liberty -corner $corner $::env(SRAM_LIB)
    }
}

proc apply_cell_list {} {
    set cells [split [string trim [read [open $::env(CELL_LIST)]]] "\n"]
    if {![llength $cells]} { fail "empty cell list $::env(CELL_LIST)" }
    set_dont_use $cells
}

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(SRAM)} { lappend found $inst }
    }
    return $found
}

# A constraint that names nothing only warns in OpenSTA, so the reader's
# output is searched for it.
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    set unmatched [regexp -all -line -inline {^.*(?:not found|matched no).*$} $messages]
    if {[llength $unmatched]} { fail "$sdc names objects that do not exist:\n[join $unmatched \n]" }
}

proc check_constrained {} {
    tee -variable messages { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
    if {[string trim $messages] ne ""} { fail "timing checks are incomplete:\n$messages" }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros [sram_instances]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst} continue
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                fail "$name overlaps [$other getName]"
            }
        }
    }
}

proc check_supplies {} {
    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net } message]} { fail "supply $net: $message" }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}

proc utilization {} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {double($area) / ([$core dx] * [$core dy])}]
}

# The clock trunk names each buffer's output net after the buffer, and the
# SPEF and Verilog readers reject a net and an instance of one name in one scope.
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_clock"
            incr renamed
        }
    }
    return $renamed
}
