source flow/setup.tcl
set start_db $::env(ECO_START)
set target_stage $::env(PNR_STAGE)

read_libraries
read_db $start_db
read_constraints 1
apply_design_settings
apply_routing_settings

global_route -start_incremental

# NETS OF THE CHANGE
# The 1.4 database is frozen, so its nets are found by the pins that drive or
# load them. The functions of the two decode nets were read from the 1.4
# netlist and are proved with the rest by the equivalence check.
proc find_iterm {inst_name pin} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO 2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO 2: no pin $pin on $inst_name"
  }
  return $iterm
}

proc pin_net {inst_name pin} {
  set net [[find_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO 2: $inst_name/$pin is open"
  }
  return $net
}

set net(dropped_n)   [pin_net {u_regs.events_q[5]$_SDFF_PP0_} QN]   ;# RECORDS_DROPPED event, inverted
set net(clear_n)     [pin_net rebuffer2994 Y]                         ;# core reset or counter clear, inverted
set net(status_low)  [pin_net _36230_ Y]                              ;# word[3:0] == 2
set net(status_high) [pin_net _38792_ Y]                              ;# word[9:4] == 0
set net(read_n)      [pin_net _50293_ Y]                              ;# reg_read_data[3], inverted
set net(read_old)    [pin_net _50294_ Y]                              ;# reg_read_data[3]
set net(clock)       [pin_net clkbuf_leaf_364__12673_ Y]              ;# leaf of events_q[5]
set response_d [find_iterm {u_apb.response_q[3]$_DFFE_PP_} D]
if {[$response_d getNet] ne $net(read_old)} {
  error "ECO 2: response_q\[3\] is not loaded from _50294_"
}

# SPARE CELLS
# Gate list of the plan (ECO 2 in eco/README.rst). Inputs are lifted off the
# cluster's tie net, but for those given as tie_lo, and the outputs get nets
# of their own. The flip-flop holds records_lost_q itself, as synthesis does,
# because the equivalence check pairs registers of like polarity only.
# scripts/check_eco2_gates.py reads this table.
set cluster spare_016
set gates {
  nand2_0 {A records_lost_n B dropped_n}                  Y  lost_or_drop
  ao22_0  {A1 lost_or_drop A2 clear_n B1 tie_lo B2 tie_lo} Y  lost_next
  dff_0   {D lost_next CLK clock}                         QN records_lost_n
  inv_0   {A records_lost_n}                              Y  records_lost
  nand3_0 {A status_low B status_high C records_lost}     Y  status_n
  nand2_1 {A status_n B read_n}                           Y  response_d
}

set tie_net [[block] findNet ${cluster}_tie_lo]
if {$tie_net eq "NULL"} {
  error "ECO 2: no tie net ${cluster}_tie_lo"
}
$tie_net setDoNotTouch 0
foreach {role pins output_pin output} $gates {
  set net($output) [odb::dbNet_create [block] eco2_$output]
  $net($output) setSigType SIGNAL
}
set spares {}
foreach {role pins output_pin output} $gates {
  set inst [[block] findInst ${cluster}_$role]
  if {$inst eq "NULL"} {
    error "ECO 2: no spare ${cluster}_$role"
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $tie_net} {
      error "ECO 2: ${cluster}_$role/$pin is not on the tie net"
    }
    if {$signal ne "tie_lo"} {
      $iterm disconnect
      $iterm connect $net($signal)
    }
  }
  set iterm [$inst findITerm $output_pin]
  if {[$iterm getNet] ne "NULL"} {
    error "ECO 2: ${cluster}_$role/$output_pin is not open"
  }
  $iterm connect $net($output)
  $inst setDoNotTouch $dont_touch
  lappend spares $inst
}
$tie_net setDoNotTouch 1

$response_d disconnect
$response_d connect $net(response_d)

# CONNECTIONS
# Each lifted input is joined to its net where that net already has a pin, so
# the length below is from the spare to the nearest pin of the net before the
# change (Manhattan, between cell centres).
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set signal [$iterm getNet]
    if {$signal eq "NULL" || [$signal isSpecial]} {
      continue
    }
    lassign [centre $inst] x y
    set nearest {}
    foreach other [$signal getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      lassign [centre $peer] px py
      set length [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $length < [lindex $nearest 0]} {
        set nearest [list $length [$peer getName]]
      }
    }
    if {$nearest eq ""} {
      set nearest [list 0 cluster]
    }
    puts [format "ECO 2: %-20s %-4s %-28s %7.2f um to %s" [$inst getName] [[$iterm getMTerm] getName] \
      [$signal getName] [microns [lindex $nearest 0]] [lindex $nearest 1]]
  }
}

# GLOBAL ROUTE
# Every net whose pins changed loses its wires: the new nets, the nets that
# gained a load, the tie net and the old read net, which no longer reaches
# response_q[3].
set touched [list $tie_net]
foreach name [array names net] {
  lappend touched $net($name)
}
foreach signal $touched {
  if {[$signal getWire] ne "NULL"} {
    odb::dbWire_destroy [$signal getWire]
  }
}
puts "ECO 2: [llength $spares] spare cells connected, [llength $touched] nets to route"
foreach signal [lsort [lmap signal $touched {$signal getName}]] {
  puts "ECO 2: net $signal"
}
global_route -end_incremental

save_stage $target_stage
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] [file join $build_dir $target_stage.v]
