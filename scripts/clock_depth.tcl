source [file join [file dirname [info script]] timing_session.tcl]

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $report_def
set block [ord::get_db_block]

# DRIVERS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers, inverters and delay cells between a pin and the port or clock gate
# that drives it, with the gate or port where the walk stopped.
proc walk_back {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [list $cells [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "open"}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      return [list $cells "[$inst getName] $master"]
    }
    lappend cells $master
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  return [list $cells open]
}

# LANE CAPTURE REGISTERS
# A capture register takes a lane data pin through buffers and delay cells
# alone. Its clock depth counts the buffers from the lane's root gate, through
# any clock gate in between.
# With CLOCK_DEPTH_TRACE set, the clock path of the first capture register of
# each lane is listed cell by cell, from the register back to the clock pin.
set trace [info exists ::env(CLOCK_DEPTH_TRACE)]

proc trace_clock {inst} {
  set iterm [$inst findITerm CLK]
  puts "TRACE [$inst getName] [[$inst getMaster] getName]"
  while {1} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      puts "TRACE   <- pin [[lindex [$net getBTerms] 0] getName]"
      return
    }
    set cell [$driver getInst]
    set box [$cell getBBox]
    puts [format "TRACE   <- %s %s at %.2f %.2f um, net %s with %d sinks" [$cell getName] \
      [[$cell getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [$net getName] [expr {[llength [$net getITerms]] - 1}]]
    set iterm NULL
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
        break
      }
    }
    if {$iterm eq "NULL"} {
      return
    }
  }
}

foreach lane {dq0 ca dq1} {
  set depths {}
  set traced 0
  set gated 0
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match "u_${lane}.*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    lassign [walk_back $data] data_cells data_source
    if {![string match port:${lane}_* $data_source]} {
      continue
    }
    incr registers
    if {$trace && !$traced} {
      trace_clock $inst
      set traced 1
    }
    set depth 0
    set clock [$inst findITerm CLK]
    while {1} {
      lassign [walk_back $clock] clock_cells clock_source
      incr depth [llength $clock_cells]
      if {[string match "*u_gate.u_icg*" $clock_source] || ![string match "*ICG*" $clock_source]} {
        break
      }
      incr gated
      set clock [[$block findInst [lindex $clock_source 0]] findITerm CLK]
    }
    lappend depths $depth
  }
  set counts {}
  foreach depth [lsort -integer -unique $depths] {
    lappend counts "$depth:[llength [lsearch -all $depths $depth]]"
  }
  puts "ROW $lane capture_registers $registers gated $gated buffer_depth $counts"
}
