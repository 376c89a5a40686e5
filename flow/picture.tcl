# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and signal wires, without the supply mesh
set view picture_view.tcl
if {[info exists ::env(PICTURE_VIEW)]} {
  set view $::env(PICTURE_VIEW)
}
gui::show "source [file join [file dirname [info script]] $view]" false
