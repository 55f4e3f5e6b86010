set insertion_limit_ns 3.5
set skew_limit_ns 0.7
set limited_clock clk_samp
set corners {ss ff}

proc fail {message} {
    puts "clock_tree_report: FAIL $message"
    exit 1
}

proc sink_group {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return sram }
    if {[regexp {__(sdlclkp|dlclkp)_} [$master getName]]} { return gate }
    if {[$master isSequential]} { return flop }
    return ""
}

proc sink_pins {inst group} {
    if {$group eq "sram"} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[regexp {^clk\d+$} [[$iterm getMTerm] getName]]} { lappend pins $iterm }
        }
        return $pins
    }
    foreach name {CLK CLK_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return [list $iterm] }
    }
    return {}
}

# Late arrival of the clock's rising edge at a pin, by clock and corner, in ns.
# The tag names the corner and the clock edge, as OpenSTA prints it.
proc late_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock mark kind]} continue
            if {$kind eq "ideal"} { fail "$clock reaches [get_full_name $pin] as an ideal clock" }
            if {$mark ne "^"} continue
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
            if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
                dict set found $clock $corner $time
            }
        }
        $paths finish
    }
    return $found
}

proc buffered {master} { return [regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} [$master getName]] }

# MISSING INPUTS
foreach variable {CLOCK_DB LIB_SLOW LIB_FAST SRAM_LIB RC_SCRIPT} {
    if {![info exists ::env($variable)]} { fail "$variable is not set" }
    if {$variable ne "RC_SCRIPT" && ![file isfile $::env($variable)]} { fail "no file $::env($variable)" }
}
set sdc constraints/func.sdc
if {![file isfile $sdc]} { fail "no file $sdc" }

# DESIGN AND CORNERS
if {[catch {
    read_db $::env(CLOCK_DB)
    define_corners {*}$corners
    read_liberty -corner ss $::env(LIB_SLOW)
    read_liberty -corner ff $::env(LIB_FAST)
    foreach corner $corners { read_liberty -corner $corner $::env(SRAM_LIB) }

    # The SDC measures its port delays from the built tree when this is set.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    source $::env(RC_SCRIPT)
    # The routed block is read with the kit's extraction for each corner,
    # max RC at ss and min RC at ff, as sign-off extracts it.
    if {[info exists ::env(CLOCK_SPEF_SS)] && $::env(CLOCK_SPEF_SS) ne ""} {
        foreach {corner variable} {ss CLOCK_SPEF_SS ff CLOCK_SPEF_FF} {
            if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} { fail "no SPEF for $corner in $variable" }
            read_spef -corner $corner $::env($variable)
        }
        set parasitics "$::env(CLOCK_SPEF_SS) at ss and $::env(CLOCK_SPEF_FF) at ff"
    } else {
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
    sta::worst_slack_cmd max
} message]} {
    fail "cannot load $::env(CLOCK_DB): $message"
}
set block [ord::get_db_block]
puts "clock_tree_report: $::env(CLOCK_DB), parasitics from $parasitics, late arrivals with the SDC's derates"

# CLOCK TREE
# A port that still drives sinks itself, or reaches them through no buffer, has no tree yet.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "clock port $port is not in the database" }
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [sink_group [$iterm getInst]] ne ""} { incr direct }
    }
    set buffers 0
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![buffered $master] && [sink_group $inst] ne "gate"} continue
            if {[buffered $master]} { incr buffers }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    puts "clock_tree_report: $port has $buffers clock buffers, $direct sinks on its pin net"
    if {$buffers == 0 || $direct > 0} { fail "$port has no clock tree in $::env(CLOCK_DB)" }
}

# BAD INPUT
if {[info exists ::env(CLOCK_REPORT_CASE)] && $::env(CLOCK_REPORT_CASE) ne ""} {
    puts "clock_tree_report: applying $::env(CLOCK_REPORT_CASE)"
    source $::env(CLOCK_REPORT_CASE)
    sta::worst_slack_cmd max
}

# SINKS
set arrivals {}
set counts {}
foreach inst [$block getInsts] {
    set group [sink_group $inst]
    if {$group eq ""} continue
    set pins [sink_pins $inst $group]
    if {![llength $pins]} { fail "[$inst getName] has no clock pin" }
    foreach iterm $pins {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { fail "STA has no pin $name" }
        set found [late_arrivals $pin]
        if {![dict size $found]} {
            if {[$iterm getNet] eq "NULL"} continue
            fail "no clock reaches $name"
        }
        dict for {clock by_corner} $found {
            foreach corner $corners {
                if {![dict exists $by_corner $corner]} { fail "$clock reaches $name at no arrival for corner $corner" }
                dict lappend arrivals [list $clock $corner $group] [list [dict get $by_corner $corner] $name]
            }
            dict incr counts [list $clock $group]
        }
    }
}
if {![dict exists $counts [list $limited_clock sram]]} { fail "no SRAM clock pin is reached by $limited_clock" }
if {![dict exists $counts [list $limited_clock flop]]} { fail "no flop is reached by $limited_clock" }

# REPORT
set errors {}
puts [format "%-9s %-6s %-6s %6s %9s %9s %9s  %s" clock corner sinks count "max (ns)" "min (ns)" "skew (ns)" "latest sink"]
set measured {}
foreach clock [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]] {
    foreach corner $corners {
        foreach group {all flop gate sram} {
            set values {}
            # Clock gates are nodes of the tree, not sinks, so the limits count
            # flops and SRAM clock pins only.
            foreach member {flop gate sram} {
                if {$group eq "all" && $member eq "gate"} continue
                if {$group ne "all" && $group ne $member} continue
                set key [list $clock $corner $member]
                if {[dict exists $arrivals $key]} { lappend values {*}[dict get $arrivals $key] }
            }
            if {![llength $values]} continue
            set sorted [lsort -real -index 0 $values]
            lassign [lindex $sorted end] latest latest_pin
            set earliest [lindex $sorted 0 0]
            set skew [expr {$latest - $earliest}]
            puts [format "%-9s %-6s %-6s %6d %9.3f %9.3f %9.3f  %s" $clock $corner $group [llength $values] $latest $earliest $skew [string map {\\ {}} $latest_pin]]
            if {$clock eq $limited_clock && $group eq "all"} {
                lappend measured $corner
                if {$latest > $insertion_limit_ns} {
                    lappend errors [format "%s insertion delay %.3f ns at %s exceeds %.1f ns" $clock $latest $corner $insertion_limit_ns]
                }
                if {$skew > $skew_limit_ns} {
                    lappend errors [format "%s skew %.3f ns at %s exceeds %.1f ns" $clock $skew $corner $skew_limit_ns]
                }
            }
        }
    }
}

# VERDICT
foreach corner $corners {
    if {$corner ni $measured} { lappend errors "$limited_clock has no arrivals at $corner" }
}
foreach message $errors { puts "clock_tree_report: FAIL $message" }
if {[llength $errors]} { exit 1 }
puts "clock_tree_report: PASS $limited_clock within $insertion_limit_ns ns insertion and $skew_limit_ns ns skew at $corners"
