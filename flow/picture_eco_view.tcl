# ECO picture view settings

# Show macros and cells without wires, and the ECO's nets highlighted
gui::fit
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
select -type Net -name eco_* -highlight 0

# Mark each new cell, and name each group of them at its middle
set groups {select select address select binds binds invalidates invalidates busy misses sum misses carry misses
  sums misses misses misses credit "credit wait" read "read data"}
set middles {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match eco_* $name]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  add_label -position [list $x $y] -anchor center -color red -size 14 "+"
  set group [lindex [split [string range $name 4 end] _] 0]
  if {[dict exists $groups $group]} {
    dict lappend middles [dict get $groups $group] [list $x $y]
  }
}
dict for {label points} $middles {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {$label eq "invalidates"} {
    add_label -position [list [expr {$x + 1}] [expr {$y + 3}]] -anchor "bottom left" -color yellow -size 14 $label
  } else {
    add_label -position [list [expr {$x + 3}] [expr {$y - 4}]] -anchor "top left" -color yellow -size 14 $label
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
