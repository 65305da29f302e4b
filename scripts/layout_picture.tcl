source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PNR_PICTURE_DEF)

# Cells, macros, fences and pins only: the grid and the rows would cover them.
set options {}
foreach control {Layers/* Nets/* Rows/* Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options [file normalize $::env(PNR_PICTURE)]
