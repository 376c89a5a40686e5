# Busy ECO picture view settings

# Show cells and the signal wires of the changed nets around the change
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# Highlight the new nets and the two register nets that the change taps
select -type Net -name eco_busy_* -highlight 0
foreach register {busy_q u_lookup.allocate_valid_q} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$register\$" [$inst getName]] == 0} {
      select -type Inst -name [$inst getName] -highlight 1
    }
  }
}

# Label the used spares and the two registers
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set marks {}
foreach name [split [string trim [read [open $::env(PICTURE_USED)]]] "\n"] {
  lappend marks $name $name
}
lappend marks busy_q\$_SDFF_PP0_ busy_q u_lookup.allocate_valid_q\$_SDFF_PP0_ allocate_valid_q
foreach {name label} $marks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  add_label -position [list $x $y] -anchor center -color red -size 16 "+"
  add_label -position [list [expr {$x + 0.8}] [expr {$y + 0.8}]] -anchor "bottom left" -color yellow -size 12 $label
}
gui::zoom_to {*}$::env(PICTURE_AREA)
save_image -width $::env(PICTURE_WIDTH) -area $::env(PICTURE_AREA) $::env(PICTURE_PNG)
