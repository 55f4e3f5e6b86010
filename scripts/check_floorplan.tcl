source flow/settings/floorplan.tcl
source flow/settings/place.tcl

set errors {}
proc error_if {condition message} {
    if {[uplevel 1 [list expr $condition]]} { lappend ::errors $message }
}

proc microns {value} { return [expr {double($value) / $::dbu}] }

proc corners {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Loads of a net that a chain reaches through buffers and inverters: scan inputs and ports.
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$name eq "SCD"} {
            lappend found $iterm
        } elseif {[$iterm isInputSignal] && [regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    return $found
}

proc clock_pin {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK_N] }
    return $pin
}

proc clock_root {iterm} {
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set next "NULL"
        foreach pin {CLK A} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet]; break }
        }
        set net $next
    }
    return ""
}

# The first stage of a synchronizer takes its D from another clock's register,
# an input port or a tie cell.
proc first_stage {inst} {
    set root [clock_root [clock_pin $inst]]
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[$net getBTermCount]} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[string match *__conb_* [$master getName]]} { return 1 }
        if {[$master isSequential]} { return [expr {[clock_root [clock_pin $source]] ne $root}] }
        if {![regexp {__(buf|clkbuf)_} [$master getName]]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_FLOORPLAN_CASE)]} {
    puts "check_floorplan: applying $::env(CHECK_FLOORPLAN_CASE)"
    source $::env(CHECK_FLOORPLAN_CASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
set cells {}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        lappend macros $inst
    } else {
        lappend cells $inst
        if {[$master getType] ne "CORE_WELLTAP" && [$inst getPlacementStatus] eq "PLACED"} { set placed 1 }
    }
}
set stage [expr {$placed ? "placement" : "floorplan"}]
puts "check_floorplan: $::env(CHECK_DB) at the $stage"

# SETTINGS
error_if {$core_utilization != 0.46} "settings: utilization $core_utilization, plan 0.46"
error_if {$core_aspect != 1.5} "settings: aspect $core_aspect, plan 3:2"
error_if {$signal_layers ne {met1 met4}} "settings: signal layers $signal_layers, plan met1 to met4"
error_if {[lindex $clock_layers end] ne "met4"} "settings: clock layers $clock_layers, plan up to met4"
error_if {$route_layers ne {met1 met4}} "settings: routing layers $route_layers, plan met1 to met4"
error_if {$scan_chains != 8} "settings: $scan_chains scan chains, plan 8"
error_if {$column_channel < 50 || $column_channel > 60} "settings: column channel $column_channel um, plan 50 to 60"

# OUTLINE AND UTILIZATION
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
}
set utilization [expr {double($area) / ([$core dx] * [$core dy])}]
if {$stage eq "floorplan"} {
    error_if {abs($utilization - 0.46) > 0.005} [format "utilization %.2f%% at the floorplan, plan 46%%" [expr {100 * $utilization}]]
}
error_if {abs(double([$core dx]) / [$core dy] - 1.5) > 0.01} "core is not 3:2"
puts [format "check_floorplan: die %.1f x %.1f um, core %.1f x %.1f um, utilization %.2f%%" \
    [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] [expr {100 * $utilization}]]

# SRAM COLUMNS AND ROWS
set slots {
    u_fft_fwd.u_bank0     {1 south}
    u_fft_fwd.u_bank1     {1 north}
    u_corrector.u_coef_re {2 south}
    u_corrector.u_coef_im {2 north}
    u_fft_inv.u_bank0     {3 south}
    u_fft_inv.u_bank1     {3 north}
    u_reorder.u_ram       {4 south}
}
error_if {[llength $macros] != 7} "[llength $macros] SRAMs, plan 7"
set grid [$tech getManufacturingGrid]
set placed_slots {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set slot ""
    dict for {prefix place} $slots {
        if {[string first "$prefix." $name] == 0} { set slot $place }
    }
    error_if {$slot eq ""} "$name has no slot in the plan"
    if {$slot eq ""} continue
    dict set placed_slots $slot $box
    set orientation [expr {[lindex $slot 1] eq "south" ? "R0" : "MX"}]
    error_if {[$inst getOrient] ne $orientation} "$name is [$inst getOrient], its row faces its read port to the middle channel with $orientation"
    error_if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} "$name is not fixed"
    error_if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} "$name lies outside the core"
    error_if {[$box xMin] % $grid || [$box yMin] % $grid} "$name is off the manufacturing grid"
    foreach other $macros {
        if {$other ne $inst && [overlaps [corners $box] [corners [$other getBBox]]]} { lappend errors "$name overlaps [$other getName]" }
    }
}
if {[dict size $placed_slots] == 7} {
    foreach row {south north} {
        set columns [expr {$row eq "south" ? {1 2 3 4} : {1 2 3}}]
        foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
            set gap [microns [expr {[[dict get $placed_slots [list $right $row]] xMin] - [[dict get $placed_slots [list $left $row]] xMax]}]]
            error_if {$gap < 50 || $gap > 60} [format "channel between columns %d and %d (%s) is %.1f um, plan 50 to 60" $left $right $row $gap]
        }
        foreach column $columns {
            set box [dict get $placed_slots [list $column $row]]
            set reference [dict get $placed_slots [list $column south]]
            error_if {[$box xMin] != [$reference xMin]} "column $column is not aligned between the rows"
        }
    }
    set south [dict get $placed_slots {1 south}]
    set north [dict get $placed_slots {1 north}]
    set west [microns [expr {[$south xMin] - [$core xMin]}]]
    set middle [microns [expr {[$north yMin] - [$south yMax]}]]
    set below [microns [expr {[$south yMin] - [$core yMin]}]]
    set above [microns [expr {[$core yMax] - [$north yMax]}]]
    error_if {$west < 0.6 * $west_strip} [format "west strip %.1f um, plan about %.0f" $west $west_strip]
    error_if {abs($middle - $row_channel) > 10} [format "channel between the rows %.1f um, plan %.0f" $middle $row_channel]
    error_if {$below < 150 || $above < 150 || abs($below - $above) > 20} [format "logic bands %.1f um below and %.1f um above, plan about 250 each" $below $above]
    error_if {[[dict get $placed_slots {4 south}] xMax] != [$core xMax]} "column 4 is not flush with the east edge of the core"
    puts [format "check_floorplan: west strip %.1f um, row channel %.1f um, bands %.1f and %.1f um" $west $middle $below $above]
}

# HALOS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set keepout [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
    foreach cell $cells {
        if {[$cell getPlacementStatus] eq "NONE"} continue
        if {[overlaps $keepout [corners [$cell getBBox]]]} { lappend errors "[$cell getName] lies in the halo of [$inst getName]" }
    }
    foreach row [$block getRows] {
        if {[overlaps $keepout [corners [$row getBBox]]]} { lappend errors "row [$row getName] runs into the halo of [$inst getName]" }
    }
}

# PINS
set x_west [$core xMin]
set y_south_row [expr {[dict exists $placed_slots {1 south}] ? [[dict get $placed_slots {1 south}] yMax] : 0}]
set y_north_row [expr {[dict exists $placed_slots {1 north}] ? [[dict get $placed_slots {1 north}] yMin] : 0}]
set x_strip [expr {[dict exists $placed_slots {1 south}] ? [[dict get $placed_slots {1 south}] xMin] : 0}]
set x_column2 [expr {[dict exists $placed_slots {2 north}] ? [[dict get $placed_slots {2 north}] xMin] : 0}]
set x_column2_end [expr {[dict exists $placed_slots {2 north}] ? [[dict get $placed_slots {2 north}] xMax] : 0}]
set interfaces [list \
    {clk_samp rst_samp_n adc_i* adc_q*}                      south [list $x_west $x_strip] \
    {out_valid out_i* out_q*}                                east  [list $y_south_row $y_north_row] \
    {clk_cfg rst_cfg_n cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} north [list $x_column2 $x_column2_end] \
    {scan_en scan_mode scan_in* scan_out*}                   west  [list [$core yMin] [$core yMax]]]
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} { lappend errors "pin $name is not placed"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    error_if {$layer ni {met2 met3}} "pin $name is on $layer"
    set edge [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
    set along [expr {$edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set known 0
    foreach {patterns side span} $interfaces {
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ {}} $name]]} {
                set known 1
                error_if {$edge ne $side} "pin $name is on the $edge edge, plan $side"
                error_if {$along < [lindex $span 0] || $along > [lindex $span 1]} [format "pin %s at %.1f um lies outside its stretch of the %s edge" $name [microns $along] $side]
            }
        }
    }
    error_if {!$known} "pin $name belongs to no interface"
    incr checked
}
puts "check_floorplan: $checked signal pins on their edges"

# POWER GRID
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} continue
            dict set supply_layers [[$sbox getTechLayer] getName] 1
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
        }
    }
    error_if {[lsort -unique $pin_layers] ne "met5"} "supply [$net getName] has its block pins on [lsort -unique $pin_layers], plan met5"
}
error_if {[lsort [dict keys $supply_layers]] ne {met1 met4 met5}} "grid uses [lsort [dict keys $supply_layers]], plan met1 rails and met4 and met5 straps"

# PLACEMENT AND SCAN
if {$stage eq "placement"} {
    if {[catch { check_placement -verbose } message]} { lappend errors "placement: $message" }

    set flops {}
    set plain {}
    foreach inst $cells {
        set master [$inst getMaster]
        if {![$master isSequential] || [regexp {dlclkp} [$master getName]]} continue
        if {[$inst findITerm SCD] eq "NULL"} { lappend plain [$inst getName] } else { lappend flops $inst }
    }
    error_if {[llength $plain]} "[llength $plain] flops have no scan input, such as [lindex $plain 0]"

    set lengths {}
    set chained 0
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set roots {}
        set previous ""
        while 1 {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} { lappend errors "chain $chain splits or stops after $length flops"; break }
            set load [lindex $loads 0]
            if {[string match *dbBTerm* $load]} {
                error_if {[$load getName] ne "scan_out\[$chain\]"} "chain $chain ends on [$load getName]"
                break
            }
            set inst [$load getInst]
            incr length
            set root [clock_root [clock_pin $inst]]
            if {[lindex $roots end] ne $root} { lappend roots $root }
            set previous $inst
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} { lappend errors "chain $chain stops at [$inst getName]"; break }
        }
        if {$previous ne "" && [first_stage $previous]} {
            lappend errors "chain $chain ends on the synchronizer stage [$previous getName]"
        }
        error_if {$roots ni {clk_samp clk_cfg {clk_samp clk_cfg}}} "chain $chain passes through clocks $roots"
        lappend lengths $length
        incr chained $length
    }
    if {$chained} {
        error_if {[llength $lengths] != $scan_chains} "[llength $lengths] chains, plan $scan_chains"
        error_if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} "chains of $lengths flops are not balanced within one"
        error_if {$chained != [llength $flops]} "chains hold $chained of [llength $flops] scan flops"
        puts "check_floorplan: [llength $flops] scan flops in chains of $lengths"
    } else {
        puts "check_floorplan: [llength $flops] scan flops, chains not stitched"
    }
}

# VERDICT
foreach message [lrange $errors 0 19] { puts "check_floorplan: FAIL $message" }
if {[llength $errors]} {
    puts "check_floorplan: [llength $errors] failures"
    exit 1
}
puts "check_floorplan: PASS"
