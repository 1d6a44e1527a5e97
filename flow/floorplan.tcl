# Floorplan: outline from the plan's utilization, SRAM columns, rows, tracks and pins
source [file dirname [info script]]/common.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$sram_cell.lef
read_verilog $build/synth.v
link_design urx

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Standard-cell and SRAM area of the synthesized netlist
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $sram_cell} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 12} {
  error "expected 12 instances of $sram_cell, found [llength $srams]"
}

# Core size: cell area over the core less the SRAMs gives the target utilization, in a 3:2 outline.
# CORE_WIDTH and CORE_HEIGHT, when set, hold the outline fixed across netlist changes.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set utilization $::env(UTILIZATION)
set core_area [expr {$cell_area / $utilization + $sram_area}]
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set rows [expr {round($::env(CORE_HEIGHT) / $row_height)}]
  set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
} else {
  set rows [expr {round(sqrt($core_area / 1.5) / $row_height)}]
  set core_width [expr {round($core_area / ($rows * $row_height) / $site_width) * $site_width}]
}
set core_height [expr {$rows * $row_height}]

# Column rows. An SRAM whose pin edge sits on a row boundary takes 37 rows. Back-to-back
# SRAMs share 73 rows, which leaves the 2 um gap between them that keeps both pin edges on the grid.
set sram_rows [expr {int(ceil($sram_height / $row_height))}]
set stack_rows [expr {int(ceil(2 * $sram_height / $row_height))}]
set channel_rows [expr {$rows - 2 * $sram_rows - 2 * $stack_rows}]
set history_rows [expr {round($::env(HISTORY_CHANNEL_HEIGHT) / $row_height)}]
set cancel_rows [expr {($channel_rows - $history_rows) / 2}]
set history_rows [expr {$channel_rows - 2 * $cancel_rows}]
if {$cancel_rows < 20 || $history_rows < 10} {
  error "core of $rows rows leaves canceller channels of $cancel_rows and a history channel of $history_rows rows"
}
set spine_width [expr {$core_width - 2 * $sram_width}]
if {$spine_width < 100} {
  error "core width $core_width um leaves a spine of $spine_width um"
}

# Die: the core with a margin for pin access
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid for the signal layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM places, north to south in each column. Each entry is the row of the edge that faces
# the channel, counted from the core's south edge, and the orientation (R0 has its pins down).
set west_x $margin_x
set east_x [expr {$margin_x + $core_width - $sram_width}]
set south_cancel_top [expr {$sram_rows + $cancel_rows}]
set history_bottom [expr {$south_cancel_top + $stack_rows}]
set history_top [expr {$history_bottom + $history_rows}]
set north_cancel_top [expr {$rows - $sram_rows}]
set slots [dict create \
  north_coef0 [list $north_cancel_top R0] \
  north_coef1 [list [expr {$north_cancel_top - $cancel_rows}] MX] \
  upper_history [list $history_top R0] \
  lower_history [list $history_bottom MX] \
  south_coef0 [list $south_cancel_top R0] \
  south_coef1 [list $sram_rows MX]]

# Pairs 0 and 1 take the west column, 2 and 3 the east. The even pair's canceller is at the north end and its history SRAM is the upper one.
foreach inst $srams {
  set name [$inst getName]
  if {[regexp {u_cancel(\d)\W+u_coef_ram(\d)} $name -> pair ram]} {
    set slot [expr {$pair % 2 == 0 ? "north" : "south"}]_coef$ram
  } elseif {[regexp {u_history(\d)\W+u_history_ram} $name -> pair]} {
    set slot [expr {$pair % 2 == 0 ? "upper" : "lower"}]_history
  } else {
    error "no place for SRAM $name"
  }
  lassign [dict get $slots $slot] edge_row orientation
  set x [expr {$pair < 2 ? $west_x : $east_x}]
  set y [expr {$margin_y + $edge_row * $row_height}]
  if {$orientation eq "MX"} {
    set y [expr {$y - $sram_height}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Halos: one row on the pin edge and the back, 10 um toward the spine
set halo_x 10.0
set halo_y $row_height
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Pins, in order along each edge. West and east pins sit in the history channels, south pins
# at the spine's south end and north pins at its north end.
set west_pins {ring_clk ring_rst_n ring_in_valid}
foreach bit {0 1 2 3 4 5 6 7} { lappend west_pins "ring_in_data\[$bit\]" }
lappend west_pins ring_out_valid
foreach bit {0 1 2 3 4 5 6 7} { lappend west_pins "ring_out_data\[$bit\]" }
lappend west_pins tx_valid
for {set bit 0} {$bit < 32} {incr bit} { lappend west_pins "tx_sym\[$bit\]" }
set east_pins {dec_valid}
for {set bit 0} {$bit < 16} {incr bit} { lappend east_pins "dec_symbol\[$bit\]" }
set south_pins {}
for {set bit 0} {$bit < 20} {incr bit} { lappend south_pins "adc_sample\[$bit\]" }
lappend south_pins adc_valid
for {set bit 20} {$bit < 40} {incr bit} { lappend south_pins "adc_sample\[$bit\]" }
set north_pins {}
foreach bit {0 1 2 3 4 5 6 7} { lappend north_pins "scan_in\[$bit\]" }
lappend north_pins scan_en scan_mode rst_n clk
foreach bit {0 1 2 3 4 5 6 7} { lappend north_pins "scan_out\[$bit\]" }

# Three Metal3 tracks between west and east pins, four Metal2 tracks between south and north pins
set side_pitch [expr {3 * 0.42}]
set end_pitch [expr {4 * 0.48}]
set channel_middle [expr {$margin_y + ($history_bottom + $history_top) / 2.0 * $row_height}]
set spine_middle [expr {$die_width / 2.0}]

set y [expr {round(($channel_middle + ([llength $west_pins] - 1) * $side_pitch / 2) / 0.42) * 0.42}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer Metal3 -location [list 0.4 $y] -pin_size {0.8 0.2} -force_to_die_boundary
  set y [expr {$y - $side_pitch}]
}
set y [expr {round(($channel_middle + ([llength $east_pins] - 1) * $side_pitch / 2) / 0.42) * 0.42}]
foreach pin $east_pins {
  place_pin -pin_name $pin -layer Metal3 -location [list [expr {$die_width - 0.4}] $y] -pin_size {0.8 0.2} -force_to_die_boundary
  set y [expr {$y - $side_pitch}]
}
set x [expr {round(($spine_middle - ([llength $south_pins] - 1) * $end_pitch / 2) / 0.48) * 0.48}]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer Metal2 -location [list $x 0.4] -pin_size {0.2 0.8} -force_to_die_boundary
  set x [expr {$x + $end_pitch}]
}
set x [expr {round(($spine_middle - ([llength $north_pins] - 1) * $end_pitch / 2) / 0.48) * 0.48}]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer Metal2 -location [list $x [expr {$die_height - 0.4}]] -pin_size {0.2 0.8} -force_to_die_boundary
  set x [expr {$x + $end_pitch}]
}

# Report
set report [open $build/floorplan.rpt w]
puts $report [format "standard-cell area   %10.0f um2" $cell_area]
puts $report [format "SRAM area            %10.0f um2" $sram_area]
puts $report [format "target utilization   %10.2f" $utilization]
puts $report [format "core                 %8.2f x %.2f um (%d rows)" $core_width $core_height $rows]
puts $report [format "die                  %8.2f x %.2f um" $die_width $die_height]
puts $report [format "spine width          %10.2f um" $spine_width]
puts $report [format "canceller channels   %10.2f um (%d rows)" [expr {$cancel_rows * $row_height}] $cancel_rows]
puts $report [format "history channels     %10.2f um (%d rows)" [expr {$history_rows * $row_height}] $history_rows]
puts $report [format "utilization          %10.3f (cells over core less SRAMs)" [expr {$cell_area / ($core_width * $core_height - $sram_area)}]]
foreach inst $srams {
  lassign [$inst getLocation] x y
  puts $report [format "%-40s %9.2f %9.2f %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $report

write_db $build/floorplan.odb
