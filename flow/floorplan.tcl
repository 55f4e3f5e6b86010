source [file join [file dirname [info script]] common.tcl]
use_settings floorplan
set out $::env(BUILD)/floorplan

# NETLIST
read_libraries slow
read_verilog $::env(BUILD)/synth/$::env(TOP).v
link_design $::env(TOP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Flops are swapped before the core is sized, so that the 46% counts scan
# flops. flow/scan_chains.tcl stitches them after global placement.
scan_replace

# CORE SIZE
set sram_master [[ord::get_db] findMaster $::env(SRAM)]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set macros [sram_instances]
if {[llength $macros] != 7} { fail "expected 7 instances of $::env(SRAM), found [llength $macros]" }

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $sram_master} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set macro_area [expr {7 * $sram_width * $sram_height}]
set halo_area [expr {7 * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]

# Taps take one tap width in every two tap distances of row, and there are no rows under a macro or its halo.
set tap_master [[ord::get_db] findMaster $tap_cell]
set site_width [expr {double([$tap_master getWidth]) / $dbu}]
set row_height [expr {double([$tap_master getHeight]) / $dbu}]
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area - $tap_share * $halo_area) / ($core_utilization - $tap_share)}]

set core_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $core_aspect / $row_height)}]
set die_x1 [expr {$core_width + 2 * $core_margin}]
set die_y1 [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_margin $core_margin [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]] -site $site
source $::env(TRACKS_SCRIPT)
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_y1 - $core_y0}]

# SRAM COLUMNS
# Column 1 holds the forward banks, 2 the coefficients, 3 the inverse banks and
# 4 the reorder buffer, in the south row beside the output pins and nearer the
# clock root than the north-east corner. Column 4 is flush with the east edge
# of the core, and the west strip takes the width that is left.
set slots {
    u_fft_fwd.u_bank0     {1 south}
    u_fft_fwd.u_bank1     {1 north}
    u_corrector.u_coef_re {2 south}
    u_corrector.u_coef_im {2 north}
    u_fft_inv.u_bank0     {3 south}
    u_fft_inv.u_bank1     {3 north}
    u_reorder.u_ram       {4 south}
}
set pitch [expr {$sram_width + $column_channel}]
set column_x {}
foreach column {1 2 3 4} {
    dict set column_x $column [expr {$core_x1 - $sram_width - (4 - $column) * $pitch}]
}
set west_width [expr {[dict get $column_x 1] - $core_x0}]
puts [format "floorplan: west strip %.1f um" $west_width]
if {$west_width < 0.6 * $west_strip} { fail [format "west strip of %.1f um is too narrow for the front end" $west_width] }

# Rows sit on the row grid with the top edge up to 1.6 um above a multiple of
# the 6.9 um routing tile; edges 2.5 or 3.6 um above one overflowed global route.
proc row_y {target} {
    global core_y0 row_height sram_height
    set nearest [expr {round(($target - $core_y0) / $row_height)}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
        set y [expr {$core_y0 + $row_height * ($nearest + $step)}]
        if {fmod($y + $sram_height, 6.9) <= 1.6} { return $y }
    }
    return [expr {$core_y0 + $row_height * $nearest}]
}
set band [expr {($core_height - 2 * $sram_height - $row_channel) / 2.0}]
set row_y [dict create \
    south [row_y [expr {$core_y0 + $band}]] \
    north [row_y [expr {$core_y0 + $band + $sram_height + $row_channel}]]]

# Read ports (dout1, north edge in R0) face the channel between the rows.
set row_orientation {south R0 north MX}
foreach inst $macros {
    set name [$inst getName]
    set slot ""
    dict for {prefix place} $slots {
        if {[string first "$prefix." $name] == 0} { set slot $place }
    }
    if {$slot eq ""} { fail "$name matches no SRAM slot" }
    lassign $slot column row
    place_macro -macro_name $name -location [list [dict get $column_x $column] [dict get $row_y $row]] \
        -orientation [dict get $row_orientation $row] -exact
}
check_macros

# CHANNEL BLOCKAGES
# Logic in the channels between SRAM columns would crowd the wires that pass
# there between the two rows, so the placer is kept out of them.
set occupied {}
dict for {prefix slot} $slots { dict set occupied $slot 1 }
foreach row {south north} {
    set y0 [expr {round([dict get $row_y $row] * $dbu)}]
    set y1 [expr {round(([dict get $row_y $row] + $sram_height) * $dbu)}]
    foreach column {1 2 3} {
        set next [expr {$column + 1}]
        if {![dict exists $occupied [list $column $row]] || ![dict exists $occupied [list $next $row]]} continue
        set x0 [expr {round(([dict get $column_x $column] + $sram_width) * $dbu)}]
        set x1 [expr {round([dict get $column_x $next] * $dbu)}]
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
    }
}

# WRITE PORT BANDS
# Each SRAM's write port (din0, wmask0, clk0) is on its outer edge, and its
# registers stand beside the pins. At the placement density alone the NCO's
# logic filled the band below the forward bank in column 1 to 40 to 60%, and
# the global router detoured short nets there by up to 2.5 mm (r22). The
# placer therefore fills a band along every write port edge to half of its
# density only. The blockages are soft, so the repair and the legalizer may
# still use them. Column 4's band stops at the core's east edge.
foreach {prefix slot} $slots {
    lassign $slot column row
    set x0 [expr {round(([dict get $column_x $column] - $macro_halo) * $dbu)}]
    set x1 [expr {min(round(([dict get $column_x $column] + $sram_width + $macro_halo) * $dbu), [[$block getCoreArea] xMax])}]
    if {$row eq "south"} {
        set y1 [expr {round(([dict get $row_y $row] - $macro_halo) * $dbu)}]
        set y0 [expr {$y1 - round($write_band * $dbu)}]
    } else {
        set y0 [expr {round(([dict get $row_y $row] + $sram_height + $macro_halo) * $dbu)}]
        set y1 [expr {$y0 + round($write_band * $dbu)}]
    }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    $blockage setMaxDensity $write_band_density
}

# PINS
# The ADC bus and its clock enter at the west end of the south edge. The
# outputs leave east from the middle channel, where the reorder SRAM's read
# port and the output stage are. The register port sits on the north edge
# above the coefficient SRAMs.
set south_top [expr {[dict get $row_y south] + $sram_height}]
set north_bottom [dict get $row_y north]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $core_x0 [expr {$core_x0 + $west_width}]] \
    -pin_names {clk_samp rst_samp_n adc_i[*] adc_q[*]}
set_io_pin_constraint -region [format "right:%.2f-%.2f" $south_top $north_bottom] \
    -pin_names {out_valid out_i[*] out_q[*]}
set column2_x [dict get $column_x 2]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $column2_x [expr {$column2_x + $sram_width}]] \
    -pin_names {clk_cfg rst_cfg_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}
set_io_pin_constraint -region [format "left:%.2f-%.2f" $core_y0 $core_y1] \
    -pin_names {scan_en scan_mode scan_in[*] scan_out[*]}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -corner_avoidance 20

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The met5 straps cross each SRAM and land on the met4 sides of its vccd1 and vssd1 rings.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM) -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}
pdngen
check_supplies

# RESULTS
set used [utilization]
puts [format "floorplan: utilization %.1f%%, die %.1f x %.1f um" [expr {100 * $used}] $die_x1 $die_y1]
if {abs($used - $core_utilization) > 0.01} { fail [format "utilization %.1f%% is off the %.0f%% target" [expr {100 * $used}] [expr {100 * $core_utilization}]] }
write_db $out/floorplan.odb
write_verilog $out/$::env(TOP).v
