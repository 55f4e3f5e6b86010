set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set halo [expr {round($macro_halo * $dbu)}]

# Edge of the macro that a pin lies on: south, north, west or east.
proc pin_edge {macro_box pin_box} {
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distances [list \
        south [expr {$y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $y}] \
        west [expr {$x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $x}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    return [list $nearest $x $y]
}

# REGISTERS AT SRAM PINS
# Each register that drives an SRAM input or takes its read data goes to a
# free slot outside the halo opposite its pin. Slots fill outward, one row of
# cells (south, north) or one column (west, east) at a time.
set anchored {}
set taken {}
foreach macro [sram_instances] {
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match clk* [[$iterm getMTerm] getName]]} continue
        set registers {}
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![[$inst getMaster] isSequential]} continue
            if {[$iterm isInputSignal] == [$other isOutputSignal]} { lappend registers $inst }
        }
        lassign [pin_edge $macro_box [$iterm getBBox]] edge x y
        foreach inst $registers {
            if {[dict exists $anchored [$inst getName]]} continue
            set width [[$inst getMaster] getWidth]
            set x0 [expr {$x - $width / 2 - ($x - $width / 2 - [$core xMin]) % $site_width}]
            set y0 [expr {$y - ($y - [$core yMin]) % $row_height}]
            for {set slot 0} {$slot < 20} {incr slot} {
                switch $edge {
                    south {
                        set top [expr {[$macro_box yMin] - $halo - $row_height}]
                        set y0 [expr {$top - ($top - [$core yMin]) % $row_height - $slot * $row_height}]
                    }
                    north {
                        set bottom [expr {[$macro_box yMax] + $halo + $row_height - 1}]
                        set y0 [expr {$bottom - ($bottom - [$core yMin]) % $row_height + $slot * $row_height}]
                    }
                    west {
                        set right [expr {[$macro_box xMin] - $halo - ($slot + 1) * $width}]
                        set x0 [expr {$right - ($right - [$core xMin]) % $site_width}]
                    }
                    east {
                        set left [expr {[$macro_box xMax] + $halo + $slot * $width + $site_width - 1}]
                        set x0 [expr {$left - ($left - [$core xMin]) % $site_width}]
                    }
                }
                set free 1
                set spans {}
                if {[dict exists $taken $y0]} { set spans [dict get $taken $y0] }
                foreach span $spans {
                    lassign $span left right
                    if {$x0 < $right && $left < $x0 + $width} { set free 0; break }
                }
                if {$free} break
            }
            dict lappend taken $y0 [list $x0 [expr {$x0 + $width}]]
            $inst setLocation $x0 $y0
            if {[dict exists $row_orient $y0]} { $inst setOrient [dict get $row_orient $y0] }
            $inst setPlacementStatus FIRM
            dict set anchored [$inst getName] $edge
        }
    }
}
puts "sram registers: [dict size $anchored] registers placed beside their SRAM pins"
