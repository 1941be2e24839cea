# ----------------------------------------------------------------------
# picture.tcl: small picture of the placed layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $env(PLACED_DEF)
set die [[ord::get_db_block] getDieArea]

# Macros, pins and M7 straps over a map of the placed cell density. Cells
# are smaller than a pixel at this size, so the map stands in for them. The
# final layout shows its signal routing on M2 to M6 instead of the map.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
set stage [expr {[info exists env(PICTURE_STAGE)] ? $env(PICTURE_STAGE) : "placed"}]
if {$stage eq "final"} {
  foreach layer {M2 M3 M5 M6} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX $picture_grid
  gui::set_heatmap Placement GridY $picture_grid
  gui::set_heatmap Placement ShowLegend 1
}

# Spare groups highlighted over the map, where they are wider than a cell
if {$stage ne "final"} {
  select -type Inst -name "${spare_prefix}*" -highlight 3
}

# The whole die must be named, since a polygon outline leaves the view empty
save_image -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
  -width $picture_width [file join $results_dir [expr {$stage eq "final" ? "6_final.png" : "3_place.png"}]]
