source flow/kit.tcl
read_db $::env(STAGE_IN)
foreach lib [concat $slow_lvt_libs $slow_slvt_libs $macro_libs] {
  read_liberty $lib
}
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

# Constraints that match nothing
# Every warning while the SDC is read counts, since a get_* that matches
# nothing only warns.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[string match -nocase "*warning*" $line]} {
    fail "constraint: [string trim $line]"
  }
}

# Unconstrained endpoints, unclocked registers and loops
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    fail "timing setup: [string trim $line]"
  }
}

# Macros: placed, inside the core, on the site grid, apart, in R0 or MY
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "macros: none found"
}
set m4_tracks {}
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is in [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    fail "macro $name is off the site grid at [$box xMin] [$box yMin]"
  }

  # The router reaches a macro's M4 pins only along M4 tracks.
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
      incr off_track
    }
  }
  if {$off_track} {
    fail "macro $name has $off_track pins off the M4 tracks at [$box xMin] [$box yMin]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first [[lindex $macros $i] getBBox]
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supply pins on their nets
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

# Cells are not on their rows before legalization, so the grid is checked
# for its own continuity and the macro pins, and cells by their nets above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid $net: $message"
  }
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: constraints, macros and supplies pass"
