source [file join [file dirname [info script]] setup.tcl]
load_netlist

set db    [ord::get_db]
set tech  [$db getTech]
set block [block]

# AREA WITH SCAN
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set scan_name [scan_master_for $inst]
  if {$scan_name ne ""} {
    set scan [$db findMaster $scan_name]
    set area [expr {[microns [$scan getWidth]] * [microns [$scan getHeight]]}]
    if {[$master findMTerm QN] eq "NULL"} {
      set inverter [$db findMaster $scan_inverter]
      set area [expr {$area + [microns [$inverter getWidth]] * [microns [$inverter getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 8} {
  error "Floorplan: expected 8 instances of $macro_master, found [llength $macros]"
}

# CORE AND DIE
# The boxes are settings. The macro row must still fit four pairs, each two
# macros around a channel, and the core top, with it every macro pin, must lie
# on the M4 track grid.
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width  [$macro_master_db getWidth]
set macro_height [$macro_master_db getHeight]

lassign [lmap value $core_box {dbu $value}] core_llx core_lly core_urx core_ury
lassign [lmap value $die_box {dbu $value}] die_llx die_lly die_urx die_ury
set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

if {$core_width % $site_width != 0 || $core_height % $row_height != 0} {
  error "Floorplan: core box is not a whole number of sites and rows"
}
if {$core_width < 4 * (2 * $macro_width + [dbu $pair_channel])} {
  error "Floorplan: core width [microns $core_width] um does not hold four macro pairs"
}
set aspect [expr {double(max($core_width, $core_height)) / min($core_width, $core_height)}]
if {$aspect > $max_aspect} {
  error "Floorplan: aspect [format %.2f $aspect] exceeds $max_aspect"
}
if {$core_height < $macro_height + 20 * $row_height} {
  error "Floorplan: core height [microns $core_height] um leaves no band under the macros"
}
set m4_pitch [[$tech findLayer M4] getPitch]
if {$core_ury % $m4_pitch != 0} {
  error "Floorplan: core top [microns $core_ury] um is off the M4 track grid"
}

initialize_floorplan -site $site_name \
  -die_area  [list [microns $die_llx] [microns $die_lly] [microns $die_urx] [microns $die_ury]] \
  -core_area [list [microns $core_llx] [microns $core_lly] [microns $core_urx] [microns $core_ury]]
source $platform_dir/openRoad/make_tracks.tcl
apply_routing_settings

puts [format "Floorplan: cells %.1f um2 with scan, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area [microns $core_width] [microns $core_height] \
  [expr {100.0 * ($cell_area + $macro_area) / ([microns $core_width] * [microns $core_height])}]]

# MACRO ROW
# Pair p holds the low and high macro of shadow pair p. The west macro is
# mirrored so that both macros turn their pins to the channel between them,
# and neighbouring pairs stand back to back.
set pair_pitch [expr {$core_width / 4}]
set channel [expr {$pair_pitch - 2 * $macro_width}]
set macro_y [expr {$core_ury - $macro_height}]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp $macro_pair_regex [plain_name $inst] -> half pair]} {
    error "Floorplan: cannot tell the pair of macro $name"
  }
  set side [lsearch $macro_pair_order $half]
  if {[info exists placed($pair,$side)] || $pair > 3 || $side < 0} {
    error "Floorplan: macro $name does not fit the four pairs"
  }
  set placed($pair,$side) $name
  set x [expr {$core_llx + $pair * $pair_pitch + $side * ($macro_width + $channel)}]
  set orientation [expr {$side == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list [microns $x] [microns $macro_y]] -orientation $orientation
  set box [$inst getBBox]
  if {[$box yMax] != $core_ury || [$box xMin] != $x} {
    error "Floorplan: macro $name landed at [microns [$box xMin]] [microns [$box yMin]]"
  }
  puts "Floorplan: pair $pair $half $name at [microns $x] [microns $macro_y] $orientation"
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# LANE FENCES
# A lane holds every register on its clock, the clock gate at its root and the
# logic whose loads all lie in the lane. The FIFO read side stays outside, in
# the core band.
proc lane_members {clock} {
  set members [dict create]
  set work {}
  foreach inst [[block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[clock_root $clock_pin] eq $clock} {
      dict set members [$inst getName] $inst
      lappend work $inst
    }
  }
  while {[llength $work] > 0} {
    set inst [lindex $work end]
    set work [lreplace $work end end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set candidate [$driver getInst]
        if {[dict exists $members [$candidate getName]]} {
          continue
        }
        if {[[$candidate getMaster] isBlock] || [$candidate findITerm CLK] ne "NULL"} {
          continue
        }
        set inside 1
        foreach load [$net getITerms] {
          if {$load ne $driver && ![dict exists $members [[$load getInst] getName]]} {
            set inside 0
            break
          }
        }
        if {$inside} {
          dict set members [$candidate getName] $candidate
          lappend work $candidate
        }
      }
    }
  }
  return [dict values $members]
}

set lane_area_total 0.0
foreach lane $lane_order {
  set lane_cells($lane) [lane_members $lane_clock($lane)]
  set area 0.0
  foreach inst $lane_cells($lane) {
    set master [$inst getMaster]
    set scan_name [scan_master_for $inst]
    if {$scan_name ne ""} {
      set master [$db findMaster $scan_name]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set lane_area($lane) $area
  set lane_area_total [expr {$lane_area_total + $area}]
}

# The fences share the height of the band under the macros in proportion to
# their area, so they all get the same width.
set band_top [expr {$macro_y - [dbu $macro_halo]}]
set band_top [expr {$core_lly + (($band_top - $core_lly) / $row_height) * $row_height}]
set gap [expr {int(ceil([dbu $lane_fence_gap] / double($row_height))) * $row_height}]
set fence_span [expr {$band_top - $core_lly - ([llength $lane_order] - 1) * $gap}]
set fence_width [dbu [expr {$lane_area_total / ($lane_fence_density * [microns $fence_span])}]]
set fence_width [expr {int(ceil($fence_width / double($site_width))) * $site_width}]
set fence_top $band_top
foreach lane $lane_order {
  set height [expr {int(round($fence_span * $lane_area($lane) / $lane_area_total / $row_height)) * $row_height}]
  set fence_bottom [expr {max($core_lly, $fence_top - $height)}]
  if {$lane eq [lindex $lane_order end]} {
    set fence_bottom $core_lly
  }
  set region [odb::dbRegion_create $block fence_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $core_llx $fence_bottom [expr {$core_llx + $fence_width}] $fence_top
  set group [odb::dbGroup_create $region fence_$lane]
  foreach inst $lane_cells($lane) {
    $group addInst $inst
  }
  set lane_span($lane) [list $fence_bottom $fence_top]
  puts [format "Floorplan: fence %s %d cells %.1f um2, %.2f x %.2f um at y %.2f" $lane \
    [llength $lane_cells($lane)] $lane_area($lane) [microns $fence_width] \
    [microns [expr {$fence_top - $fence_bottom}]] [microns $fence_bottom]]
  set fence_top [expr {$fence_bottom - $gap}]
}

# PINS
# A drop-in grade takes every signal pin from the pin file, as the released
# layout has it (pin_file in its settings). Otherwise the pins are placed here.
proc place_pins_from_file {path} {
  set block [block]
  set tech [[ord::get_db] getTech]
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set placed [dict create]
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
      units {
        if {[lindex $fields 1] != [$block getDbUnitsPerMicron]} {
          error "Pins: $path is in [lindex $fields 1] units a micron, the block in [$block getDbUnitsPerMicron]"
        }
      }
      die {
        set die [$block getDieArea]
        if {[lrange $fields 1 4] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
          error "Pins: $path is for the die [lrange $fields 1 4]"
        }
      }
      pin {
        if {[llength $fields] != 8} {
          error "Pins: unread line in $path: $line"
        }
        lassign $fields - name direction layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
          error "Pins: $path names $name, which is no port"
        }
        if {[$bterm getIoType] ne $direction} {
          error "Pins: $name is [$bterm getIoType] here and $direction in $path"
        }
        if {[dict exists $placed $name] || [llength [$bterm getBPins]] != 0} {
          error "Pins: $name has a pin already"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
          error "Pins: no layer $layer_name for $name"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus PLACED
        dict set placed $name 1
      }
      default {
        error "Pins: unread line in $path: $line"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $placed [$bterm getName]]} {
      error "Pins: port [$bterm getName] is not in $path"
    }
  }
  puts "Pins: [dict size $placed] pins from $path"
}

if {[info exists pin_file] && $pin_file ne ""} {
  place_pins_from_file $pin_file
} else {
  # Lane pins face their own fence on the west edge, with the clock pin at the
  # middle of the fence. Trace and APB pins share the east edge of the band, and
  # the core clock and reset enter at the middle of the south edge.
  set assigned [dict create]
  proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        lappend names [get_name $port]
      }
    }
    return [lsort -unique $names]
  }
  proc claim {names} {
    foreach name $names {
      dict set ::assigned $name 1
    }
    return $names
  }

  set scan_east [list $scan_enable_port]
  dict for {chain domain} $scan_chain_domain {
    set ports [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"]
    set lane_of_chain ""
    foreach lane $lane_order {
      if {$lane_clock($lane) eq $domain} {
        set lane_of_chain $lane
      }
    }
    if {$lane_of_chain eq ""} {
      lappend scan_east {*}$ports
    } else {
      lappend lane_scan($lane_of_chain) {*}$ports
    }
  }

  foreach lane $lane_order {
    lassign $lane_span($lane) bottom top
    set clock_port $lane_clock($lane)
    place_pin -pin_name $clock_port -layer M4 -force_to_die_boundary \
      -location [list 0 [microns [expr {($bottom + $top) / 2}]]]
    claim $clock_port
    set names [pin_names $lane_port_patterns($lane)]
    set names [lsearch -all -inline -not -exact $names $clock_port]
    lappend names {*}$lane_scan($lane)
    set_io_pin_constraint -pin_names [claim $names] \
      -region left:[microns [expr {$bottom + $row_height}]]-[microns [expr {$top - $row_height}]]
  }

  set east_names {}
  foreach patterns $east_port_groups {
    lappend east_names [pin_names $patterns]
  }
  set east_count 0
  foreach names $east_names {
    incr east_count [llength $names]
  }
  set east_top $band_top
  foreach names $east_names {
    set height [expr {($band_top - $core_lly) * [llength $names] / $east_count}]
    set east_bottom [expr {$east_top - $height}]
    set_io_pin_constraint -pin_names [claim $names] \
      -region right:[microns [expr {$east_bottom + $row_height}]]-[microns [expr {$east_top - $row_height}]]
    set east_top $east_bottom
  }

  # Scan ports on the east side stand beside the macro row, on M6 above the
  # macro blockages.
  set scan_step [expr {($core_ury - $band_top) / ([llength $scan_east] + 1)}]
  set y [expr {$core_ury - $scan_step}]
  foreach name $scan_east {
    place_pin -pin_name $name -layer M6 -force_to_die_boundary -location [list [microns $die_urx] [microns $y]]
    claim $name
    set y [expr {$y - $scan_step}]
  }

  set middle [expr {$die_urx / 2}]
  set offset [dbu 2.0]
  foreach name $south_ports {
    place_pin -pin_name $name -layer M5 -force_to_die_boundary -location [list [microns $middle] 0]
    claim $name
    set middle [expr {$middle + $offset}]
  }

  foreach port [get_ports *] {
    set name [get_name $port]
    if {![dict exists $assigned $name]} {
      error "Floorplan: port $name has no side"
    }
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

save_stage 1_floorplan
