# PLACEMENT GATE
# The flow through placement stops here on an unconstrained endpoint, an illegal
# macro or a supply pin left off its net. Constraints that match nothing are
# caught from the stage log by the make rule, because the timer only warns.

set failures {}

# CONSTRAINED ENDPOINTS
with_output_to_variable setup_report {check_setup -unconstrained_endpoints -verbose}
foreach line [split $setup_report "\n"] {
  if {[regexp -nocase {unconstrained} $line]} {
    lappend failures "timing: $line"
  }
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_supplies > 5} {
  lappend failures "[expr {$open_supplies - 5}] more supply pins are on no net"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "PLACEMENT GATE: $failure"
  }
  error "Placement gate: [llength $failures] failures"
}
puts "PLACEMENT GATE: pass ([llength $macros] macros, no unconstrained endpoint, every supply pin connected)"
