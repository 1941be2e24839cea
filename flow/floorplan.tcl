# ----------------------------------------------------------------------
# floorplan.tcl: notched outline, macros, pins and taps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

read_libraries
read_verilog $netlist_file
link_design $design_name
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
  }
}
set cell_area [scan_mapped_cell_area $block]
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]

# Core area of the notched outline as a function of its height H, with the
# core inset by the margin on every edge, the notch's inner edges included:
# a (1 - w h) H^2 - 2 m (a + 1) H + 4 m^2 = target
set a       $aspect_ratio
set m       $core_margin
set notch   [expr {$notch_width_share * $notch_height_share}]
set quad_a  [expr {$a * (1.0 - $notch)}]
set quad_b  [expr {-2.0 * $m * ($a + 1.0)}]
set quad_c  [expr {4.0 * $m * $m - $core_target}]
set height  [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $quad_a * $quad_c)) / (2.0 * $quad_a)}]

# A netlist that is not yet complete can ask for less than the macros
# need, so the outline never shrinks below the bank columns over a
# south strip, and the tile path beside a fit strip.
set bank_lef     [[ord::get_db] findMaster $bank_master]
set bank_width   [um [$bank_lef getWidth]]
set bank_height  [um [$bank_lef getHeight]]
set bank_pitch   [snap_up [expr {$bank_height + $bank_gap}] $macro_grid_y]
set stack_height [expr {4 * $bank_pitch + $bank_height}]
set tile_width   [expr {$register_strip + 2.0 * $macro_halo + 2.0 * $bank_width + $lane_channel + 2.0 * $macro_grid_x}]
set floor_height [expr {max(2.0 * $m + $stack_height + $macro_halo + $min_strip + $macro_grid_y,
                            (2.0 * $m + $tile_width + $min_strip) / ((1.0 - $notch_width_share) * $a))}]
set sized_height $height
if {$height < $floor_height} {
  puts [format "floorplan: the netlist asks for %.2f um of height, held at the macros' %.2f um" $height $floor_height]
  set height $floor_height
}

set row_count    [expr {$height > $sized_height ? ceil(($height - 2.0 * $m) / $row_height - 1e-6)
                                                 : round(($height - 2.0 * $m) / $row_height)}]
if {$frozen_rows ne ""} {
  set row_count $frozen_rows
}
set die_height   [expr {2.0 * $m + $row_count * $row_height}]
if {$die_height < $floor_height} {
  error [format "floorplan: the frozen outline's %.2f um of height is under the macros' %.2f um" $die_height $floor_height]
}
set site_count   [expr {round(($a * $die_height - 2.0 * $m) / $site_width)}]
if {$frozen_sites ne ""} {
  set site_count $frozen_sites
}
set die_width    [expr {2.0 * $m + $site_count * $site_width}]
set notch_height [expr {round($notch_height_share * $die_height / $row_height) * $row_height}]
set notch_width  [expr {round($notch_width_share * $die_width / $site_width) * $site_width}]

set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_lx $m
set core_ly $m
set core_ux [expr {$die_width - $m}]
set core_uy [expr {$die_height - $m}]
set core_notch_x [expr {$notch_x - $m}]
set core_notch_y [expr {$notch_y - $m}]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $notch_width * $notch_height}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height] \
  -core_area [list $core_lx $core_ly  $core_ux $core_ly  $core_ux $core_notch_y  $core_notch_x $core_notch_y \
                   $core_notch_x $core_uy  $core_lx $core_uy]

# The polygon outline blocks every layer of the technology over the notch,
# so the blockages above the stack's top layer are dropped
set top_number [[[ord::get_db_tech] findLayer $max_signal_layer] getNumber]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getNumber] > $top_number} {
    odb::dbObstruction_destroy $obstruction
  }
}

# The kit's track file also covers M8, M9 and Pad, which this stack lacks
set tracks [open $tracks_file]
foreach line [split [read $tracks] \n] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $signal_layers} {
    eval $line
  }
}
close $tracks

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

proc find_macros {block master_name patterns} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp [format {%s\\?[\[_.](\d+)} $pattern] [$inst getName] -> index]} {
        dict set found "$pattern $index" $inst
      }
    }
  }
  return $found
}

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

set banks  [find_macros $block $bank_master $bank_patterns]
set stores [find_macros $block $store_master $store_patterns]
if {[dict size $banks] != 10 || [dict size $stores] != 2} {
  error "floorplan: found [dict size $banks] tile banks and [dict size $stores] store SRAMs, expected 10 and 2"
}
set store_lef    [[ord::get_db] findMaster $store_master]
set store_width  [um [$store_lef getWidth]]
set store_height [um [$store_lef getHeight]]

# Tile banks from north to south, the two banks of a pair facing each
# other across the lane channel. The current-tile banks sit lowest, next to
# the fetcher and the writer.
set bank_rows {
  {"chroma_bank 2" "chroma_bank 3"}
  {"chroma_bank 0" "chroma_bank 1"}
  {"luma_bank 2"   "luma_bank 3"}
  {"luma_bank 0"   "luma_bank 1"}
  {"cur_bank 0"    "cur_bank 1"}
}
set west_x [snap_up [expr {$core_lx + $register_strip + $macro_halo}] $macro_grid_x]
set east_x [snap_up [expr {$west_x + $bank_width + $lane_channel}] $macro_grid_x]
set top_y  [snap_down [expr {$core_uy - $bank_height}] $macro_grid_y]
set row 0
foreach pair $bank_rows {
  set y [expr {$top_y - $row * $bank_pitch}]
  place_macro_at [dict get $banks [lindex $pair 0]] $west_x $y MY
  place_macro_at [dict get $banks [lindex $pair 1]] $east_x $y R0
  incr row
}

# Store SRAMs under the middle of the notch's south inner edge
set store_center [expr {$notch_x + $notch_width / 2.0}]
set store_y      [snap_down [expr {$core_notch_y - $store_height}] $macro_grid_y]
set store_west_x [snap_down [expr {$store_center - $store_channel / 2.0 - $store_width}] $macro_grid_x]
set store_east_x [snap_up [expr {$store_center + $store_channel / 2.0}] $macro_grid_x]
place_macro_at [dict get $stores "corr_ram 0"] $store_west_x $store_y MY
place_macro_at [dict get $stores "corr_ram 1"] $store_east_x $store_y R0

# Every macro must sit in the core, clear of the others by its halo
set macros [concat [dict values $banks] [dict values $stores]]
foreach inst $macros {
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  set slack 1e-6
  if {$lx < $core_lx - $slack || $ly < $core_ly - $slack || $ux > $core_ux + $slack || $uy > $core_uy + $slack
      || ($ux > $core_notch_x + $slack && $uy > $core_notch_y + $slack)} {
    error "floorplan: [$inst getName] at ($lx $ly) lies outside the notched core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[um [$other_box xMin]] < $ux + $macro_halo - $slack && [um [$other_box xMax]] > $lx - $macro_halo + $slack
        && [um [$other_box yMin]] < $uy + $macro_halo - $slack && [um [$other_box yMax]] > $ly - $macro_halo + $slack} {
      error "floorplan: [$inst getName] and [$other getName] are closer than the halo"
    }
  }
}
if {$store_east_x - $store_west_x - $store_width < $min_store_channel} {
  error "floorplan: the store channel is narrower than $min_store_channel um"
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Short rows beside macros can come out of tapcell without any tap, so
# each such row gets taps of its own at the tap distance.
set tap_lef   [[ord::get_db] findMaster $tap_master]
set tap_width [$tap_lef getWidth]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set step [dbu $tap_distance]
  for {set x [$box xMin]} {$x + $tap_width <= [$box xMax]} {incr x $step} {
    set tap [odb::dbInst_create $block $tap_lef "TAP_SHORT_ROW_$added_taps"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIXED
    incr added_taps
  }
}
puts "floorplan: $added_taps taps added in short rows"

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Fixed before placement, so that the placer works round them and no
# repair moves or resizes them
set spare_counts [insert_spare_groups $block]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc track_snap {block layer_name value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr {[um $origin] + round(($value - [um $origin]) / [um $step]) * [um $step]}]
}

# Spreads pins evenly over a stretch of one edge. Edges: south and west of
# the outline, and the south and west inner edges of the notch.
proc place_pin_line {block names layers edge start end} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set pitch [expr {($end - $start) / $count}]
  set depth $::pin_depth
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [track_snap $block $layer [expr {$start + ($index + 0.5) * $pitch}]]
    switch $edge {
      south       { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
      west        { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
      notch_south { set location [list $along [expr {$::notch_y - $depth / 2}]]; set size [list $width $depth] }
      notch_west  { set location [list [expr {$::notch_x - $depth / 2}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

# AXI4 masters under the tile path, read west of write
set tile_east [expr {min($tile_path_east, $core_notch_x)}]
set axi_mid   [expr {($core_lx + $tile_east) / 2.0}]
place_pin_line $block [ports_matching $block {m_axi_rd_*}] $south_layers south $core_lx $axi_mid
place_pin_line $block [ports_matching $block {m_axi_wr_*}] $south_layers south $axi_mid $tile_east

# Link data above the store channel, link control beside the inside corner
set link_data [ports_matching $block {corr_data*}]
set link_span [expr {[llength $link_data] * 0.216}]
place_pin_line $block $link_data $notch_south_layers notch_south \
  [expr {$store_center - $link_span / 2}] [expr {$store_center + $link_span / 2}]
set link_control [ports_matching $block {corr_valid corr_ready corr_last corr_empty}]
place_pin_line $block $link_control $notch_west_layers notch_west \
  [expr {$notch_y + 1.0}] [expr {$notch_y + 1.0 + [llength $link_control] * 0.5}]

# West edge: clock at the middle, register port above it, scan spread out
set middle [expr {$die_height / 2.0}]
place_pin_line $block {clk} {M4} west [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_pin_line $block {rst_n cfg_clk cfg_rst_n scan_en} {M4} west [expr {$middle - 5.0}] [expr {$middle - 1.0}]
set register_pins [concat [ports_matching $block {s_axil_*}] [ports_matching $block {irq}]]
place_pin_line $block $register_pins {M4} west [expr {$middle + 2.0}] \
  [expr {$middle + 2.0 + [llength $register_pins] * 0.192}]
set band [expr {($core_uy - $core_ly) / $scan_chain_count}]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set y [expr {$core_ly + ($index + 0.5) * $band}]
  place_pin_line $block [list "$scan_in_port\[$index\]"] [list $scan_pin_layer] west [expr {$y - 1.0}] $y
  place_pin_line $block [list "$scan_out_port\[$index\]"] [list $scan_pin_layer] west $y [expr {$y + 1.0}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
  }
}
set report [open [file join $reports_dir 1_floorplan.rpt] w]
puts $report [format "%-28s %8.2f um" "height for the netlist" $sized_height]
puts $report [format "%-28s %8.2f um" "height for the macros" $floor_height]
puts $report [format "%-28s %8.2f x %.2f um" "outline" $die_width $die_height]
puts $report [format "%-28s %8.2f x %.2f um" "notch" $notch_width $notch_height]
puts $report [format "%-28s %8.1f um2" "notched core area" $core_area]
puts $report [format "%-28s %8.1f um2" "scan-mapped cell area" $cell_area]
puts $report [format "%-28s %8.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %8.1f um2" "tap area" $tap_area]
puts $report [format "%-28s %8d + %d" "spare groups, strip + grid" [dict get $spare_counts strip] [dict get $spare_counts grid]]
puts $report [format "%-28s %8.1f um2" "spare cell area" [spare_area $block]]
puts $report [format "%-28s %8.2f %%" "utilization without taps" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %8.2f %%" "utilization with taps" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $report ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  puts $report [format "%-44s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report
puts [exec cat [file join $reports_dir 1_floorplan.rpt]]

save_stage 1_floorplan
