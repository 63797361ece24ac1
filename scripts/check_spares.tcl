read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_64x64 fakeram7_256x256 fakeram_256x128} {
  read_lef $env(PLATFORM_DIR)/lef/$lef.lef
}
read_db $env(DESIGN_DB)

set block [ord::get_db_block]
set failures 0
proc fail {kind message} {
  global failures
  puts "FAIL $kind $message"
  incr failures
}

if {[info exists env(DESIGN_FAULTS)] && $env(DESIGN_FAULTS) ne ""} {
  source $env(DESIGN_FAULTS)
}

# SPARE TABLE
# Spares that a metal-only ECO wired into the logic are listed in its record (USED_SPARES) and
# are not judged as spares. Without that record every spare is judged.
set used {}
if {[info exists env(USED_SPARES)] && $env(USED_SPARES) ne ""} {
  foreach line [split [read [open $env(USED_SPARES)]] \n] {
    if {[regexp {^(spare_\S+)\s} $line -> name]} {
      lappend used $name
    }
  }
}
set spares {}
foreach line [split [read [open $env(SPARE_TABLE)]] \n] {
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    error "spare table: cannot read the line '$line'"
  }
  lappend spares $fields
}
if {![llength $spares]} {
  error "spare table $env(SPARE_TABLE) lists no spare"
}

# SPARES
# Each spare stands where the table puts it, every input is held by a tie cell, and no output
# drives a load.
set judged 0
foreach fields $spares {
  lassign $fields name master cluster unit domain x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail missing "$name is not in the layout"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail master "$name is [[$inst getMaster] getName], the table gives $master"
  }
  if {[$inst getLocation] ne [list $x $y]} {
    fail place "$name stands at [$inst getLocation], the table gives $x $y"
  }
  if {$name in $used} continue
  incr judged
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        fail untied "$name/$pin is open"
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]} {
        fail untied "$name/$pin is on [$net getName], which no tie cell drives"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads > 0} {
        fail loaded "$name/$pin drives $loads pins on [$net getName]"
      }
    }
  }
}

# TIE CELLS
# The spares' tie cells hold spare inputs and nothing else.
set ties 0
foreach inst [$block getInsts] {
  if {![string match spare_*_tie* [$inst getName]]} continue
  incr ties
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [[$iterm getInst] getName]
    if {![string match spare_* $load]} {
      fail tie_load "[$inst getName] holds $load/[[$iterm getMTerm] getName], which is no spare"
    }
  }
}

if {[info exists env(USED_SPARES)]} {
  puts "NOTE [llength $spares] spares in the table, [llength $used] wired by the ECO, $judged judged, $ties tie cells"
} else {
  puts "NOTE [llength $spares] spares in the table, $judged judged, $ties tie cells"
}
puts "CHECK $failures failures"
if {$failures} {
  exit 1
}
