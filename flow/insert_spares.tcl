source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_scan_stitch

set block [block]
set database [ord::get_db]
# Registers still move in detailed placement, so sites are chosen to reach
# them with a margin.
set reach [dbu [expr {$spare_reach - $spare_place_margin}]]
set half_width [dbu 2.0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ROWS, KEEP-OUTS AND FENCES
# A cluster takes a box of two rows about 4 um wide around its site. The box
# must lie on rows, clear of the macros with their halo and of placement
# blockages, and either wholly inside one fence or outside every fence.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set rows [lsort -integer -index 1 $rows]

set keepouts {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# The row that holds the point, or {} off the rows.
proc row_at {x y} {
  foreach row $::rows {
    if {$y >= [lindex $row 1] && $y < [lindex $row 3] && $x >= [lindex $row 0] && $x < [lindex $row 2]} {
      return $row
    }
  }
  return {}
}

# The region of a cluster box: a fence name, core, or {} where the box can't
# take a cluster.
proc cluster_region {x y} {
  set lower [row_at $x $y]
  set upper [row_at $x [expr {$y + $::row_height}]]
  if {$lower eq {} || $upper eq {}} {
    return {}
  }
  set box [list [expr {$x - $::half_width}] [lindex $lower 1] [expr {$x + $::half_width}] [lindex $upper 3]]
  foreach row [list $lower $upper] {
    if {[lindex $box 0] < [lindex $row 0] || [lindex $box 2] > [lindex $row 2]} {
      return {}
    }
  }
  foreach keepout $::keepouts {
    if {[overlaps $box $keepout]} {
      return {}
    }
  }
  foreach fence $::fences {
    set fence_box [lrange $fence 1 4]
    if {[inside $box $fence_box]} {
      return [lindex $fence 0]
    }
    if {[overlaps $box $fence_box]} {
      return {}
    }
  }
  return core
}

# Snaps a point to the site grid and the row below it.
proc snap {x y} {
  set row [row_at $x $y]
  if {$row eq {}} {
    return [list $x $y]
  }
  set x0 [lindex $row 0]
  set x [expr {$x0 + round(double($x - $x0) / $::site_width) * $::site_width}]
  return [list $x [lindex $row 1]]
}

# The nearest point to (x, y), on a spiral of half-micron steps, where a
# cluster fits in the region asked for ({} takes any).
proc fit_site {x y {wanted {}}} {
  set step [dbu 0.5]
  for {set ring 0} {$ring <= 16} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        lassign [snap [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]] sx sy
        set region [cluster_region $sx $sy]
        if {$region ne {} && ($wanted eq {} || $region eq $wanted)} {
          return [list $sx $sy $region]
        }
      }
    }
  }
  return {}
}

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  lappend registers [list [$inst getName] {*}[$inst getLocation]]
}
set registers [lsort -index 0 $registers]

proc covered_by {sites x y} {
  foreach site $sites {
    if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $::reach} {
      return 1
    }
  }
  return 0
}

# SITES
# Candidate sites stand on a square grid whose pitch is the reach, which puts
# every point of the grid within the reach of a site. A site with no register
# within reach is dropped.
set core [$block getCoreArea]
set pitch [dbu $spare_pitch]
set sites {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set site [fit_site $x $y]
    if {$site ne {}} {
      set near 0
      foreach register $registers {
        if {abs([lindex $register 1] - [lindex $site 0]) + abs([lindex $register 2] - [lindex $site 1]) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend sites $site
      }
    }
  }
}
set grid_sites [llength $sites]

# Every fence holds a cluster, at its middle where the grid left it none.
foreach fence $fences {
  lassign $fence name x0 y0 x1 y1
  if {[lsearch -index 2 $sites $name] < 0} {
    set site [fit_site [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $name]
    if {$site eq {}} {
      error "Spares: no room for a cluster in $name"
    }
    lappend sites $site
  }
}

# A unit named in spare_own_units gets a cluster inside its registers' box.
foreach unit $spare_own_units {
  set xs {}
  set ys {}
  foreach register $registers {
    if {[string match "${unit}.*" [lindex $register 0]]} {
      lappend xs [lindex $register 1]
      lappend ys [lindex $register 2]
    }
  }
  if {![llength $xs]} {
    error "Spares: no registers in $unit"
  }
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set own 0
  foreach site $sites {
    if {[inside [list [lindex $site 0] [lindex $site 1] [lindex $site 0] [lindex $site 1]] $box]} {
      set own 1
    }
  }
  if {!$own} {
    set x [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
    set y [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
    lappend sites [fit_site $x $y]
  }
}

# The nearest point outside every keep-out, where legalization puts a cell
# that global placement left inside a macro.
proc outside_keepouts {x y} {
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] [expr {$x0 - $::site_width}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + $::site_width}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $::row_height}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + $::row_height}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# A register still out of reach gets a cluster of its own beside it. One that
# lies inside a keep-out, where no cluster fits, is taken at the point where
# legalization will put it.
set added 0
set moved_out 0
foreach register $registers {
  lassign $register name x y
  if {![covered_by $sites $x $y]} {
    set site [fit_site $x $y]
    if {$site eq {} || ![covered_by [list $site] $x $y]} {
      lassign [outside_keepouts $x $y] x y
      incr moved_out
      if {[covered_by $sites $x $y]} {
        continue
      }
      set site [fit_site $x $y]
      if {$site eq {} || ![covered_by [list $site] $x $y]} {
        error "Spares: no cluster fits within reach of $name"
      }
    }
    lappend sites $site
    incr added
  }
}
if {$moved_out} {
  puts "Spares: $moved_out registers taken outside the keep-out that holds them"
}

# Clusters count from the south-west corner, row by row.
set sites [lsort -integer -index 0 $sites]
set sites [lsort -integer -index 1 $sites]
puts "Spares: [llength $sites] clusters, $grid_sites from the grid, $added added for reach"

# CELLS
# Each cluster fills two rows from its site outward, the tie cell first. Its
# inputs, the flip-flops' clock and data pins included, go to the tie cell.
# Every cell but the flip-flops is dont_touch, so that repair and the ECO
# rounds neither use nor remove them. The tree builder stops at a dont_touch
# flip-flop, so those stay free, and their tied clock pins keep them out of
# every tree.
set sites_file [open [file join $build_dir spare_sites.txt] w]
puts $sites_file "# cluster x_um y_um region"
set cluster 0
foreach site $sites {
  lassign $site x y region
  set prefix [format spare_%03d $cluster]
  puts $sites_file [format "%03d %.3f %.3f %s" $cluster [microns $x] [microns $y] $region]

  set cells [list [list ${prefix}_tie $spare_tie_cell]]
  foreach {label master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${prefix}_${label}_$index $master]
    }
  }
  set width 0
  foreach cell $cells {
    incr width [[$database findMaster [lindex $cell 1]] getWidth]
  }

  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  $tie_net setSigType SIGNAL
  set row_index 0
  set cursor [expr {$x - $width / 4}]
  set used 0
  foreach cell $cells {
    lassign $cell name master_name
    set master [$database findMaster $master_name]
    if {$used > $width / 2 && $row_index == 0} {
      set row_index 1
      set cursor [expr {$x - $width / 4}]
    }
    set row [row_at $x [expr {$y + $row_index * $row_height}]]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [lindex $row 4]
    $inst setLocation [lindex [snap $cursor [lindex $row 1]] 0] [lindex $row 1]
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    incr used [$master getWidth]

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$name eq "${prefix}_tie"} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    if {$region ne "core"} {
      [lindex [[$block findRegion $region] getGroups] 0] addInst $inst
    }
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
close $sites_file

save_stage 3_3_spares
