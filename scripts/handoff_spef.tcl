source [file join [file dirname [info script]] timing_session.tcl]
set spef_def $::env(SPEF_DEF)
set spef_out $::env(SPEF_OUT)

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $spef_def

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance. The platform's RC
# table holds one for each, in kilohms.
set table [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $table] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $table
if {$vias == 0} {
  error "Hand-off SPEF: no via resistance in $platform_dir/setRC.tcl"
}

# EXTRACTION
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_out
