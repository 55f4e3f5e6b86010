set top $::env(TOP)
set views $::env(READBACK_VIEWS)
set work $::env(READBACK_WORK)
set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set margin_um 100
file mkdir $work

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

# A reader's warnings go to the log only, so they are caught here.
proc read_quietly {command} {
    set messages ""
    set status [catch { tee -variable messages $command } error]
    set found [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
    if {$status} { lappend found $error }
    return $found
}

proc plain {name} { return [string map {\\ {}} $name] }

proc microns {value} { return [format %.2f [expr {$value / 1000.0}]] }

proc shape_text {shapes} {
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set text "$layer ([microns $x0] [microns $y0]) ([microns $x1] [microns $y1])"
    if {[llength $shapes] > 1} { append text " and [expr {[llength $shapes] - 1}] more" }
    return $text
}

# FINAL DATABASE
# The abstract is compared with the database that it was written from, which
# is read into a database of its own.
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(BUILD)/final/$top.odb
set source [[$reference getChip] getBlock]
set die [$source getDieArea]
set expected {}
foreach bterm [$source getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    dict set expected [plain [$bterm getName]] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
}

# ABSTRACT
set view $top.lef
set problems {}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach message [read_quietly [list read_lef $views/$view]] { lappend problems "reader: $message" }
if {[$source getDbUnitsPerMicron] != 1000 || [[ord::get_db_tech] getDbUnitsPerMicron] != 1000} {
    lappend problems "database units are not 1000 per micron"
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    result $view [concat $problems [list "no macro $top"]] ""
    dict for {corner library} $corners { result ${top}_$library.lib [list "not read back, since the abstract did not load"] "" }
    finish
}
set width [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK"} { lappend problems "class [$master getType], not BLOCK" }
if {$width != [$die dx] || $height != [$die dy]} {
    lappend problems "size [microns $width] x [microns $height] um, the final die is [microns [$die dx]] x [microns [$die dy]] um"
}

set names {}
set signals {}
set straps {}
foreach mterm [$master getMTerms] {
    set name [plain [$mterm getName]]
    lappend names $name
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set shapes [lsort $shapes]
    if {![dict exists $expected $name]} { lappend problems "pin $name is not a port of the final database"; continue }
    lassign [dict get $expected $name] type direction database_shapes
    if {[$mterm getSigType] ne $type || [$mterm getIoType] ne $direction} {
        lappend problems "pin $name is [$mterm getSigType] [$mterm getIoType], the database has $type $direction"
    }
    if {$shapes ne $database_shapes} {
        lappend problems "pin $name lies at [shape_text $shapes], the database has it at [shape_text $database_shapes]"
    }
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    if {$type in {POWER GROUND}} {
        if {$layers ne "met5"} { lappend problems "supply pin $name is on $layers, not met5" }
        dict set straps $name [llength $shapes]
        continue
    }
    lappend signals $name
    if {[llength $layers] != 1 || $layers ni {met2 met3}} { lappend problems "pin $name is on $layers, not met2 or met3" }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height} { lappend problems "pin $name does not reach the edge" }
    }
}
foreach name [dict keys $expected] {
    if {$name ni $names} { lappend problems "port $name of the final database has no pin" }
}
if {[lsort [dict keys $straps]] ne {VDD VSS}} {
    lappend problems "supply pins [dict keys $straps], not VDD and VSS"
    set straps {VDD 0 VSS 0}
}

set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} { dict set obstructed $layer whole }
    if {$layer eq "met5"} { lappend problems "met5 is obstructed, where the chip's straps land on the supply pins" }
}
foreach layer {met1 met2 met3 met4} {
    if {![dict exists $obstructed $layer]} { lappend problems "$layer is not obstructed over the whole block" }
}

# WRAPPER
# The block is instantiated in a small top, placed as a macro in a die with
# a margin on every side, and connected to a top port for each signal pin.
set buses {}
foreach name $signals {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} { dict lappend buses $base $bit } else { dict set buses $name {} }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
    set mterm [$master findMTerm [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
    set direction [string tolower [$mterm getIoType]]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  $direction $range$base;"
    lappend connections ".$base\($base\)"
}
set handle [open $work/wrapper.v w]
puts $handle "module readback_top ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $top u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

define_corners {*}[dict keys $corners]
set library_problems {}
dict for {corner library} $corners {
    set messages [read_quietly [list read_liberty -corner $corner $views/${top}_$library.lib]]
    dict set library_problems $corner [lmap message $messages { string cat "reader: " $message }]
}
read_verilog $work/wrapper.v
link_design readback_top

set margin [expr {$margin_um * 1000}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {($width + 2 * $margin) / 1000.0}] [expr {($height + 2 * $margin) / 1000.0}]] \
    -core_area [list $margin_um $margin_um [expr {($width + $margin) / 1000.0}] [expr {($height + $margin) / 1000.0}]]
place_inst -name u_block -location [list $margin_um $margin_um] -status FIRM
set block [ord::get_db_block]
set inst [$block findInst u_block]
set box [$inst getBBox]
if {[$box xMin] != $margin || [$box yMin] != $margin || [$box getDX] != $width || [$box getDY] != $height} {
    lappend problems "placed at [$box xMin] [$box yMin] with [$box getDX] x [$box getDY], not at the margin with the macro's size"
}
set joined 0
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend problems "[plain [[$iterm getMTerm] getName]] is not connected in the wrapper"; continue }
    incr joined
}
set wrapper [$block getDieArea]
result $view $problems [format "%s x %s um, %d signal pins on met2 and met3 at the edges and VDD and VSS on met5 (%d and %d straps), as in the final database; met1 to met4 obstructed, met5 free; %d pins joined in a wrapper of %s x %s um" \
    [microns $width] [microns $height] [llength $signals] [dict get $straps VDD] [dict get $straps VSS] \
    $joined [microns [$wrapper dx]] [microns [$wrapper dy]]]

# TIMING MODELS
# The clocks are propagated, because with ideal clocks in a session of several
# corners OpenSTA takes the slow model's clock tree path at every corner.
create_clock -name clk_samp -period 12.5 [get_ports clk_samp]
create_clock -name clk_cfg -period 25.0 [get_ports clk_cfg]
set_propagated_clock [all_clocks]
set interfaces {
    clk_samp {inputs {adc_i[*] adc_q[*]} outputs {out_i[*] out_q[*] out_valid}}
    clk_cfg  {inputs {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} outputs {cfg_ack cfg_rdata[*]}}
}
dict for {clock ports} $interfaces {
    set_input_delay 0 -clock $clock [get_ports [dict get $ports inputs]]
    set_output_delay 0 -clock $clock [get_ports [dict get $ports outputs]]
}
report_clock_properties

proc least {values} { return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}] }
proc most {values} { return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : "none"}] }

proc clock_of {path side} {
    set clock [get_property $path ${side}_clock]
    return [expr {$clock eq "" ? "" : [get_name $clock]}]
}

# For each interface: the least setup and hold slack of its inputs, against
# an input delay of 0, and the earliest and latest output.
set figures {}
dict for {corner library} $corners {
    set problems [dict get $library_problems $corner]
    set cell [get_lib_cells -quiet ${top}_$library/$top]
    if {$cell eq ""} {
        dict set figures $corner problems [concat $problems [list "no cell $top in library ${top}_$library"]]
        continue
    }
    foreach name [concat $names [dict keys [dict filter $buses value ?*]]] {
        if {[get_lib_pins -quiet ${top}_$library/$top/$name] eq ""} { lappend problems "no pin $name" }
    }
    foreach pin [get_lib_pins ${top}_$library/$top/*] {
        if {[get_name $pin] ni $names && ![dict exists $buses [get_name $pin]]} { lappend problems "pin [get_name $pin] is not in the abstract" }
    }
    foreach clock {clk_samp clk_cfg} {
        set pin [get_lib_pins -quiet ${top}_$library/$top/$clock]
        if {$pin ne "" && ![get_property $pin is_clock]} { lappend problems "$clock is not a clock pin" }
    }

    dict for {clock ports} $interfaces {
        set slack {max {} min {}}
        set arrival {max {} min {}}
        foreach port [get_ports [dict get $ports inputs]] {
            foreach side {max min} {
                set path [lindex [find_timing_paths -from $port -path_delay $side -scenes $corner] 0]
                if {$path eq "" || [clock_of $path endpoint] ne $clock} {
                    lappend problems "no [dict get {max setup min hold} $side] check on [get_name $port] against $clock"
                } else {
                    dict lappend slack $side [get_property $path slack]
                }
            }
        }
        foreach port [get_ports [dict get $ports outputs]] {
            foreach side {max min} {
                set path [lindex [find_timing_paths -to $port -path_delay $side -scenes $corner] 0]
                if {$path eq "" || [clock_of $path startpoint] ne $clock} {
                    lappend problems "no arc from $clock to [get_name $port]"
                } else {
                    dict lappend arrival $side [get_property [lindex [get_property $path points] end] arrival]
                }
            }
        }
        dict set figures $corner $clock [list setup [least [dict get $slack max]] hold [least [dict get $slack min]] \
            early [least [dict get $arrival min]] late [most [dict get $arrival max]]]
    }
    dict set figures $corner problems $problems

    report_checks -from [get_ports {adc_i[0]}] -scenes $corner -format full_clock
    report_checks -from [get_ports {adc_i[0]}] -path_delay min -scenes $corner -format full_clock
    report_checks -to [get_ports out_valid] -scenes $corner -format full_clock
    report_checks -from [get_ports cfg_req] -scenes $corner -format full_clock
    report_checks -to [get_ports {cfg_rdata[0]}] -scenes $corner -format full_clock
}

# Each model is written in a session of its own, and a slower corner's
# figures at a faster corner are the trace of one that was not.
set order [dict keys $corners]
foreach slower [lrange $order 0 end-1] faster [lrange $order 1 end] {
    foreach clock {clk_samp clk_cfg} {
        if {![dict exists $figures $slower $clock] || ![dict exists $figures $faster $clock]} continue
        set slow_figure [dict get $figures $slower $clock late]
        set fast_figure [dict get $figures $faster $clock late]
        if {$slow_figure ne "none" && $fast_figure ne "none" && $fast_figure >= $slow_figure} {
            set problems [dict get $figures $faster problems]
            lappend problems [format "latest %s output at %.2f ns, not earlier than the %s model's %.2f ns" \
                $clock $fast_figure [dict get $corners $slower] $slow_figure]
            dict set figures $faster problems $problems
        }
    }
}

dict for {corner library} $corners {
    set problems [dict get $figures $corner problems]
    if {[llength $problems]} {
        result ${top}_$library.lib $problems ""
        continue
    }
    set samp [dict get $figures $corner clk_samp]
    set cfg [dict get $figures $corner clk_cfg]
    result ${top}_$library.lib {} [format "clocks clk_samp and clk_cfg; ADC data may reach the pins %.2f to %.2f ns after the clk_samp edge; out_* %.2f to %.2f ns after it; register port inputs need %.2f ns of setup and %.2f ns of hold at the pins, cfg_ack and cfg_rdata %.2f to %.2f ns after clk_cfg" \
        [expr {-[dict get $samp hold]}] [dict get $samp setup] [dict get $samp early] [dict get $samp late] \
        [expr {25.0 - [dict get $cfg setup]}] [expr {-[dict get $cfg hold]}] [dict get $cfg early] [dict get $cfg late]]
}

finish
