# RUN FOLDER
foreach name {POWER_RUN_DIR POWER_SPLIT_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set run_dir [file normalize $::env(POWER_RUN_DIR)]
set split_dir [file normalize $::env(POWER_SPLIT_DIR)]
set power_script [file join $run_dir power power.tcl]
if {![file exists $power_script]} {
  error "no power script $power_script"
}

# SIGN-OFF INPUTS
# The settings of the power script are evaluated in a safe interpreter, so
# that nothing else in it runs. Paths inside the run folder are moved along
# when the folder is read from another place.
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set source [open $power_script]
foreach line [split [read $source] \n] {
  if {[regexp {^set ::so::\w+ } $line]} {
    $reader eval $line
  }
}
close $source
foreach name {here libs odb spef annotate} {
  if {![$reader eval [list info exists ::so::$name]]} {
    error "$power_script sets no ::so::$name"
  }
  set setting($name) [$reader eval [list set ::so::$name]]
}
interp delete $reader
set old_run_dir [file dirname $setting(here)]

proc moved {path} {
  set prefix $::old_run_dir/
  if {[string first $prefix $path] == 0} {
    return [file join $::run_dir [string range $path [string length $prefix] end]]
  }
  return $path
}

set inputs {}
foreach library $setting(libs) {
  lappend inputs [moved $library]
}
set odb_file [moved $setting(odb)]
set spef_file [moved $setting(spef)]
set activity_file [moved $setting(annotate)]
set ports_file [file join $run_dir power ports.sdc]
foreach path [concat $inputs [list $odb_file $activity_file $ports_file]] {
  if {![file exists $path]} {
    error "missing input $path"
  }
}

# LOAD
suppress_message STA 1212
foreach library $inputs {
  read_liberty $library
}
read_db $odb_file
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    error "missing input $spef_file"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file
# The activity file keeps its values in ::so but does not create it.
namespace eval ::so {}
source $activity_file
set scene [sta::cmd_scene]

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# The property rounds the duty to three places, so the exact figures are
# taken from the activity file where it names the pin.
proc activity_of {pin} {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($key)]} {
    return [concat $::so::activity($key) user]
  }
  return [get_property $pin activity]
}

# CELL KINDS
# A register has a pin that clocks its own state. The clock gates are the
# integrated gating cells, whether placed in the RTL or inferred.
set kind_of {}
set inst_of {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [plain $inst]
  set library_cell [$inst liberty_cell]
  if {[string match fakeram_* $cell]} {
    set kind sram
  } elseif {[regexp {^(FILLER|TAPCELL|TIEHI|TIELO|DECAP)} $cell]} {
    set kind physical
  } elseif {$library_cell eq "NULL"} {
    error "$name ($cell) has no Liberty cell"
  } elseif {[string match ICG* $cell] || [string match *u_gate.u_icg $name] || [string match clockgate* $name]} {
    set kind gate
  } elseif {[llength [get_lib_pins -quiet -of_objects $library_cell -filter "is_register_clock == 1"]]} {
    set kind register
  } else {
    set kind logic
  }
  dict set kind_of $name $kind
  dict set inst_of $name $inst
}

proc pin_named {inst port} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  error "[plain $inst] has no pin $port"
}

# CLOCK NETWORK
# Walk back from every clock pin through buffers and inverters, and through
# the CLK pin of each clock gate, up to the ports. Every cell that drives a
# clock net belongs to the network. Other logic on a clock net is reported
# and ends the walk.
proc gate_above {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return -
  }
  set net_name [get_full_name $net]
  if {[dict exists $::gate_of_net $net_name]} {
    return [dict get $::gate_of_net $net_name]
  }
  dict set ::gate_of_net $net_name -
  set gate -
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$driver instance]
    set name [plain $inst]
    set kind [dict get $::kind_of $name]
    set library_cell [$inst liberty_cell]
    dict set ::clock_driver $name 1
    if {$kind eq "gate"} {
      set gate $name
      gate_above [pin_named $inst CLK]
    } elseif {$kind eq "logic" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
      foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        set gate [gate_above $input]
      }
    } else {
      puts "CLOCK LOGIC $name [get_property $inst ref_name] ($kind)"
    }
  }
  dict set ::gate_of_net $net_name $gate
  return $gate
}

set gate_of_net {}
set clock_driver {}
set gate_of_register {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
  set name [plain [$pin instance]]
  set gate [gate_above $pin]
  if {[dict get $kind_of $name] eq "register"} {
    dict set gate_of_register $name $gate
  }
}
foreach name [dict keys $clock_driver] {
  if {[dict get $kind_of $name] eq "logic"} {
    dict set kind_of $name clock
  }
}

# UNITS
# Clock tree cells built at the top go to the clock tree. An inferred gate
# takes the unit that most of the registers behind it belong to.
proc unit_of_name {name} {
  set first [lindex [split $name .] 0]
  if {[string match u_* $first] && $first ne $name} {
    return $first
  }
  return top
}

set bits {}
set votes {}
dict for {name gate} $gate_of_register {
  if {$gate eq "-"} continue
  dict incr bits $gate
  set unit [unit_of_name $name]
  set count 0
  if {[dict exists $votes $gate $unit]} {
    set count [dict get $votes $gate $unit]
  }
  dict set votes $gate $unit [incr count]
}

proc unit_of {name kind} {
  set unit [unit_of_name $name]
  if {$unit ne "top"} {
    return $unit
  }
  if {$kind eq "clock"} {
    return "clock tree"
  }
  if {$kind eq "gate" && [dict exists $::votes $name]} {
    set best 0
    dict for {candidate count} [dict get $::votes $name] {
      if {$count > $best} {
        set best $count
        set unit $candidate
      }
    }
  }
  return $unit
}

# WORKLOAD POWER
set power_of {}
foreach inst [sta::network_leaf_instances] {
  dict set power_of [plain $inst] [lrange [sta::instance_power $inst $scene] 0 2]
}

# ENABLES
set enable_duty {}
dict for {name kind} $kind_of {
  if {$kind ne "gate"} continue
  lassign [activity_of [pin_named [dict get $inst_of $name] ENA]] density duty origin
  if {$origin ne "user"} {
    error "$name/ENA has no activity from the workload"
  }
  dict set enable_duty $name $duty
}

# CLOCK PIN PART
# Every pin of every register but its clock is given a density of zero and
# keeps its duty, and the internal power left is taken as that of the clock
# pin. The duty must stay because the clock pin's power in the library is
# conditioned on the states of D and QN. Every duty is read before any is
# set, because a read after a change makes the timer propagate again.
set registers {}
set quiet_pins {}
foreach inst [sta::network_leaf_instances] {
  if {[dict get $kind_of [plain $inst]] ne "register"} continue
  lappend registers $inst
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_clock]} continue
    lappend quiet_pins $pin [lindex [activity_of $pin] 1]
  }
}
foreach {pin duty} $quiet_pins {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_part {}
foreach inst $registers {
  dict set clock_part [plain $inst] [lindex [sta::instance_power $inst $scene] 0]
}

# TABLE
file mkdir $split_dir
set table [open [file join $split_dir instances.tsv] w]
puts $table [join {instance cell group unit internal_w switching_w leakage_w clock_pin_w gate enable_duty bits} \t]
set group_of_kind {sram sram physical physical gate clock clock clock register register logic logic}
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set kind [dict get $kind_of $name]
  set clock_pin_w -
  set gate -
  set duty -
  set count -
  if {$kind eq "register"} {
    set clock_pin_w [dict get $clock_part $name]
    set gate [dict get $gate_of_register $name]
  }
  if {$kind eq "gate"} {
    set duty [dict get $enable_duty $name]
    set count 0
    if {[dict exists $bits $name]} {
      set count [dict get $bits $name]
    }
  }
  set row [list $name [get_property $inst ref_name] [dict get $group_of_kind $kind] [unit_of $name $kind]]
  puts $table [join [concat $row [dict get $power_of $name] [list $clock_pin_w $gate $duty $count]] \t]
}
close $table
puts "SPLIT WRITTEN [dict size $power_of] instances, [llength $registers] registers"
