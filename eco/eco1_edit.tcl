source flow/setup.tcl
set start_db $::env(ECO_START)
set target_stage $::env(PNR_STAGE)

read_libraries
read_db $start_db
read_constraints 1
apply_design_settings
apply_routing_settings

# The router follows every edit from here on and routes again only the nets
# that the edits touch.
global_route -start_incremental

# NETS OF THE CHANGE
proc find_inst {name} {
  foreach inst [[block] getInsts] {
    if {[plain_name $inst] eq $name} {
      return $inst
    }
  }
  error "ECO 1: no instance $name"
}

# The decode reads the address behind each port buffer, where the held
# address registers read it too.
proc address_net {bit} {
  set bterm [[block] findBTerm "apb_paddr\[$bit\]"]
  set loads [lmap iterm [[$bterm getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1} {
    error "ECO 1: apb_paddr\[$bit\] has [llength $loads] loads, expected its port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "ECO 1: apb_paddr\[$bit\] reaches [[$buffer getMaster] getName], not a buffer"
  }
  return [[$buffer findITerm Y] getNet]
}

set down_flop [find_inst {u_apb.u_core_down_sync.sync_q$_DFF_P_}]
set down_n [[$down_flop findITerm QN] getNet]
set down_loads [lmap iterm [$down_n getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}]
puts "ECO 1: [$down_n getName] (core down, inverted) has [llength $down_loads] loads"
if {[llength $down_loads] == 0} {
  error "ECO 1: the core-down flag has no loads"
}

foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set net(p$bit) [address_net $bit]
}
set net(down_n) $down_n

# DECODE CELLS
# mapped = ~(p11|p10|p9) & (p8 ? ~p7 & (p6 ? a_zero : ~(p5&p4&p3))
#                             : p7 | p6 | ~(p4 & (p5&(p3|p2) | p3&p2)))
# and the launch and error logic read ~core_down & mapped in place of
# ~core_down, so that an unmapped access fails at once as one that finds the
# core down does. scripts/check_eco_decode.py holds the truth table.
set cells {
  inv_p6     INVx1_ASAP7_75t_R   {A p6}                         not_p6
  inv_p7     INVx1_ASAP7_75t_R   {A p7}                         not_p7
  inv_p8     INVx1_ASAP7_75t_R   {A p8}                         not_p8
  or_low     OR2x2_ASAP7_75t_R   {A p3 B p2}                    low_any
  and_low    AND2x2_ASAP7_75t_R  {A p3 B p2}                    low_all
  ao_gap     AO21x1_ASAP7_75t_R  {A1 p5 A2 low_any B low_all}   gap_low
  nand_gap   NAND2x1_ASAP7_75t_R {A p4 B gap_low}               not_gap
  or_first   OR3x1_ASAP7_75t_R   {A p7 B p6 C not_gap}          first_ok
  or_mid     OR2x2_ASAP7_75t_R   {A p5 B p4}                    mid_any
  nor_zero   NOR2x1_ASAP7_75t_R  {A mid_any B low_any}          entry_zero
  nand_top   NAND3x1_ASAP7_75t_R {A p5 B p4 C p3}               counter_ok
  ao_second  AO22x1_ASAP7_75t_R  {A1 p6 A2 entry_zero B1 not_p6 B2 counter_ok} second_ok
  ao_mapped  AO32x1_ASAP7_75t_R  {A1 p8 A2 not_p7 A3 second_ok B1 not_p8 B2 first_ok} low_mapped
  nor_high   NOR3x1_ASAP7_75t_R  {A p11 B p10 C p9}             high_zero
  and_answer AND3x1_ASAP7_75t_R  {A down_n B high_zero C low_mapped} launch_ok
}

set new_insts {}
foreach {role master pins output} $cells {
  set net($output) [odb::dbNet_create [block] eco1_$output]
}
foreach {role master pins output} $cells {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "ECO 1: no master $master"
  }
  set inst [odb::dbInst_create [block] $lib_master eco1_$role]
  foreach {pin signal} $pins {
    [$inst findITerm $pin] connect $net($signal)
  }
  [$inst findITerm Y] connect $net($output)
  lappend new_insts $inst
}
foreach iterm $down_loads {
  $iterm disconnect
  $iterm connect $net(launch_ok)
}
puts "ECO 1: [llength $new_insts] cells added, [llength $down_loads] loads moved to eco1_launch_ok"

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, fill is
# taken out around it, and only the new cells are legalized: every start cell
# is locked in place.
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} {
        continue
      }
      set box [$peer getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Cells fed only by new cells take the place of their feeders, so the order
# of the list matters: feeders of the address come first.
foreach round {1 2 3} {
  foreach inst $new_insts {
    set centre [pin_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

# Fill is cleared 1 um to each side of a cell and one row up and down.
set clear_x [dbu 1.0]
set clear_y [dbu 0.3]
set removed_fill 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  foreach other [[block] getInsts] {
    if {![string match FILLER* [[$other getMaster] getName]]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $clear_x && [$box xMin] < $x + $clear_x &&
        [$box yMax] > $y - $clear_y && [$box yMin] < $y + $clear_y} {
      odb::dbInst_destroy $other
      incr removed_fill
    }
  }
}
puts "ECO 1: $removed_fill fill cells taken out"

set locked {}
foreach inst [[block] getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "ECO 1: %-16s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y]]
}

# GLOBAL ROUTE
# The nets whose pins changed lose their wires, so that detailed routing
# takes them again on the new guides: the new nets, the address nets and the
# core-down flag.
foreach name [concat [lmap {role master pins output} $cells {set output}] \
    [lmap bit {2 3 4 5 6 7 8 9 10 11} {set bit p$bit}] down_n] {
  if {[$net($name) getWire] ne "NULL"} {
    odb::dbWire_destroy [$net($name) getWire]
  }
}
global_route -end_incremental

save_stage $target_stage
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] [file join $build_dir $target_stage.v]
