# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and signal wires, without the supply mesh
gui::show "source [file join [file dirname [info script]] picture_view.tcl]" false
