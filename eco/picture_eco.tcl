# ----------------------------------------------------------------------
# picture_eco.tcl: the area of the 1.3 change, used spares and new wires
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow config.tcl]
source [file join $script_dir $env(ECO_DESIGN)_map.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $env(ECO_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]

# The view holds every used spare cell and every pin of the new nets
set x0 ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  set used 0
  foreach group $eco_used_groups {
    if {[string match spare_g${group}_* $name]} {
      set used 1
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match eco_* [$net getName]]} {
      set used 1
    }
  }
  if {!$used} {
    continue
  }
  set box [$inst getBBox]
  if {$x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {4 * $units}]
set area [list [expr {max(0, $x0 - $margin) / double($units)}] [expr {max(0, $y0 - $margin) / double($units)}] \
               [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]]

gui::set_display_controls "*" visible false
foreach layer {M1 M2 M3 M4 V1 V2 V3} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true

# Used spare cells in one colour, the new nets in another
foreach group $eco_used_groups {
  select -type Inst -name "spare_g${group}_*" -highlight 0
}
select -type Net -name "eco_*" -highlight 2

set eco_picture_width 320
save_image -area $area -width $eco_picture_width $env(ECO_PICTURE)
puts "picture_eco: [format {%.1f x %.1f um} [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}]] around the change, $env(ECO_PICTURE)"
