source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PNR_PICTURE_DEF)

# A placement shows cells, macros, fences and pins only, because the grid and
# the rows would cover them. A routed layout shows its signal and clock wires
# as well, still without the grid.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set options {}
set hidden {Nets/Power Nets/Ground Rows/* Instances/Physical/*}
if {!$routed} {
  lappend hidden Layers/* Nets/*
}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.4 {*}$options [file normalize $::env(PNR_PICTURE)]
