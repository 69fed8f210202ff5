# CORE SIZE FROM THE NETLIST
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_swap [$master getName]]} {
    set master [$db findMaster [dict get $scan_swap [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
if {[info exists core_fixed]} {
  lassign $core_fixed core_width core_height
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]
puts [format "Outline: cells %.0f um2 with scan flops, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_x1 $die_y1]

initialize_floorplan -site $row_site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# MACROS
set icon0 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_icon0*u_macro]
set icon1 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_icon1*u_macro]
set icon2 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_icon2*u_macro]
set icon3 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_icon3*u_macro]
set palette [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist *u_palette*u_macro]
set line0 [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_line0*u_macro]
set line1 [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_line1*u_macro]
set fifo [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *u_fifo*u_macro]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [macro_size $icon0] icon_w icon_h
lassign [macro_size $palette] palette_w palette_h
lassign [macro_size $line0] line_w line_h
lassign [macro_size $fifo] fifo_w fifo_h

# Every SRAM has its pins on the bottom edge, so R0 faces them south and MX north.
set macro_places {}
lappend macro_places $icon0 $core_x0 [expr {$core_y1 - $icon_h}] R0
set icon1_x [expr {$core_x0 + $icon_w + $macro_halo}]
lappend macro_places $icon1 $icon1_x [expr {$core_y1 - $icon_h}] R0
lappend macro_places $icon2 $core_x0 $core_y0 MX
set icon3_x [expr {$core_x0 + $icon_w + $macro_halo}]
lappend macro_places $icon3 $icon3_x $core_y0 MX

set north_row [expr {2 * $icon_w + $palette_w + 2 * $macro_halo}]
set east_x [expr {$core_x1 - $line_w}]
if {$core_width >= $north_row} {
  set palette_y [expr {$core_y1 - $palette_h}]
} else {
  puts [format "Floorplan: the north row needs %.1f um and the core is %.1f um wide, so u_palette moves to the east column" \
    $north_row $core_width]
  set palette_y [expr {$core_y1 - $icon_h - $macro_halo - $palette_h}]
}
lappend macro_places $palette [expr {$core_x1 - $palette_w}] $palette_y R0
set line0_y [expr {$palette_y - $palette_channel - $line_h}]
lappend macro_places $line0 $east_x $line0_y R0
set line1_y [expr {$line0_y - $line_channel - $line_h}]
lappend macro_places $line1 $east_x $line1_y MX
set fifo_y [expr {$line1_y - $macro_halo - $fifo_h}]
lappend macro_places $fifo [expr {$core_x1 - $fifo_w}] $fifo_y R0

# The FIFO faces south, so the logic below it needs room above the south row.
if {$fifo_y - 2 * $macro_halo < $core_y0 + $icon_h + $macro_halo} {
  stage_fail [format "the east column ends at y %.1f um, too close to the south row" $fifo_y]
}

proc on_grid {value} {
  return [expr {round($value * 200.0) / 200.0}]
}
foreach {inst x y orient} $macro_places {
  place_macro -macro_name [$inst getName] -location [list [on_grid $x] [on_grid $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# PINS
set west_pins [get_ports {in_valid in_data* in_sof in_eol in_frame* in_ready}]
set east_pins [get_ports {out_data* out_de out_hsync out_vsync clk_pix rst_pix_n}]
set south_pins [get_ports {s_axi_* fault_crc fault_frozen clk_core clk_axi rst_core_n rst_axi_n scan_en scan_mode scan_in* scan_out*}]

proc port_names {ports} {
  set names {}
  foreach port $ports { lappend names [get_full_name $port] }
  return $names
}

set middle [expr {($core_y0 + $core_y1) / 2.0}]
set west_region [format "left:%.2f-%.2f" [expr {$middle - 100}] [expr {$middle + 100}]]
set east_region [format "right:%.2f-%.2f" [expr {$fifo_y - $macro_halo - 150}] [expr {$fifo_y - $macro_halo}]]
set south_region [format "bottom:%.2f-%.2f" [expr {$icon3_x + $icon_w + $macro_halo}] [expr {$core_x1 - 20}]]
set_io_pin_constraint -pin_names [port_names $west_pins] -region $west_region
set_io_pin_constraint -pin_names [port_names $east_pins] -region $east_region
set_io_pin_constraint -pin_names [port_names $south_pins] -region $south_region
