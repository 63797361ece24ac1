set ::clock_tree_built 1
# A session writes one mode's constraints (MODE), one corner's parasitics and abstract
# (CORNER), or one mode's timing model at one corner (MODE and CORNER).
set session_mode [expr {[info exists env(MODE)] ? $env(MODE) : ""}]
set session_corner [expr {[info exists env(CORNER)] ? $env(CORNER) : ""}]
if {$session_corner ne ""} {
  set corners [list $session_corner]
}
source flow/setup.tcl
set mode $session_mode
set corner $session_corner
read_db $flow_dir/final.odb
set views $flow_dir/views
file mkdir $views

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# SCAN ENABLE LOADS
# The loads of scan_en behind its buffer tree, each with the value that scan_en 1 gives it.
# Returns a list of held pins (scan flop SE and the OCC mode synchronizers' inputs, with
# their values) and of clock gate enable pins that scan_en reaches, directly or through the
# OCC's enable gate. Any other kind of load stops the session.
proc scan_enable_loads {} {
  set block [ord::get_db_block]
  set held {}
  set gate_pins {}
  set todo [list [list [[$block findBTerm scan_en] getNet] 1]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net value
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin"
      set outputs [lmap term [$inst getITerms] {
        if {[$term getIoType] ne "OUTPUT"} continue
        set term
      }]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend todo [list [[lindex $outputs 0] getNet] $value]
      } elseif {[string match INV* $master]} {
        lappend todo [list [[lindex $outputs 0] getNet] [expr {1 - $value}]]
      } elseif {[string match SDFH* $master] && $pin eq "SE"} {
        lappend held $name $value
      } elseif {[string match ICG* $master] && $pin in {SE ENA}} {
        lappend gate_pins $name
      } elseif {[string match DFF* $master] && $pin eq "D" && [string match {u_occ_*.u_mode_sync.*} [$inst getName]]} {
        lappend held $name $value
      } elseif {[string match {u_occ_*} [$inst getName]] && [llength $outputs] == 1} {
        # The OCC's scan-side enable gate: each of its loads must be a clock gate enable.
        foreach load [[[lindex $outputs 0] getNet] getITerms] {
          if {[$load getIoType] ne "INPUT"} continue
          set load_master [[[$load getInst] getMaster] getName]
          set load_pin [[$load getMTerm] getName]
          if {![string match ICG* $load_master] || $load_pin ne "ENA"} {
            error "scan_en reaches [[$load getInst] getName]/$load_pin through $name"
          }
          lappend gate_pins "[[$load getInst] getName]/$load_pin"
        }
      } else {
        error "scan_en reaches $name ($master), a load of no known kind"
      }
    }
  }
  return [list $held $gate_pins]
}

# CONSTRAINTS
# Each mode in a session of its own, with SS and FF loaded as in the timing reports, so the
# written port budgets name the same reference pins that the flow's reports were timed with.
if {$mode ne "" && $corner eq ""} {
  read_constraints $mode
  write_sdc $views/dscd_$mode.sdc
  set text [read_text $views/dscd_$mode.sdc]

  # With two corners loaded the writer names the SS library on every port driver, which a
  # session of the FF corner alone cannot find. The name is taken out, so the top's timer
  # takes the driver from the corner it times.
  set named [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
  puts "took the library name off $named port drivers"

  # The timing model is made from these constraints without their port drivers, because
  # write_timing_model counts a port's driving cell into every arc from that port, clock ports
  # included, and the top times its own drivers.
  set kept {}
  set drivers 0
  foreach line [split $text \n] {
    if {[string match "set_driving_cell *" $line]} {
      incr drivers
      continue
    }
    lappend kept $line
  }
  if {$drivers == 0} {
    error "no set_driving_cell line found in $views/dscd_$mode.sdc"
  }
  write_text $views/model_$mode.sdc [join $kept \n]
  puts "left $drivers port drivers out of the model constraints of $mode"

  # OPENSTA FORM OF SHIFT
  # OpenSTA passes no rising edge through an integrated clock gate whose enable or test enable
  # case analysis holds at 1, so with scan_en held at its port it times no register behind an
  # OCC's scan-side gate or an inferred gate, and no port budget, whose reference pin lies
  # behind such a gate. The hand-off therefore gives scan_en's value at its loads: 1 on every
  # scan flop's SE and on the OCC mode synchronizers' inputs, and none on the clock gate
  # enables that it reaches, directly or through the OCC's enable gate. Every other pin keeps
  # the value that scan_en 1 gives it, so the mode stays the mode. The free enables have no
  # budget, so OpenSTA lists them as unconstrained; the flow holds them constant and times
  # them neither.
  if {$mode eq "shift"} {
    set port_line {set_case_analysis 1 [get_ports {scan_en}]}
    set lines [split $text \n]
    set at [lsearch -exact $lines $port_line]
    if {$at < 0} {
      error "dscd_shift.sdc holds no line '$port_line'"
    }
    lassign [scan_enable_loads] held gate_pins
    set form [list "# scan_en 1 given at its loads, so that no clock gate enable is held (integration notes, Constraints by mode)"]
    foreach {pin value} $held {
      lappend form "set_case_analysis $value \[get_pins {$pin}\]"
    }
    set text [join [lreplace $lines $at $at {*}$form] \n]
    puts "shift: scan_en given at [expr {[llength $held] / 2}] loads, [llength $gate_pins] clock gate enables left free"
  }
  write_text $views/dscd_$mode.sdc $text

  # EXCEPTIONS AROUND THE MODEL
  # A model keeps no exception that names a port with -to or -through, so each exception of
  # the mode that names ports only is given to the top through the block's pins.
  set model_sdc [list "# Exceptions and hold budgets of the $mode mode on the ports of dscd, for a top that times" \
    "# the block by its timing model. Set ::dscd_instance to the block's instance name before reading." \
    "# Written by flow/views.tcl from the mode's constraints; the block's own cells are" \
    "# derated as its constraints derate them. Each set_min_delay is a hold budget: the Elmore" \
    "# delay of the port's wire, which the model and the top's port driver count twice."]
  lappend model_sdc "set_timing_derate -early -cell_delay 0.95 \[get_lib_cells */dscd\]"
  lappend model_sdc "set_timing_derate -late -cell_delay 1.05 \[get_lib_cells */dscd\]"
  lappend model_sdc "proc dscd_pins {args} { get_pins \[lmap name \$args {string cat \$::dscd_instance / \$name}\] }"
  set exceptions 0
  set hold_free {}
  set command ""
  foreach line [split $text \n] {
    append command [string trimright $line \\] " "
    if {[string match {*\\} $line]} continue
    set words [regsub -all {\s+} [string trim $command] " "]
    set command ""
    if {![regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} $words]} continue
    if {[regexp {get_(clocks|cells|pins|nets)} $words]} continue
    if {![regexp {^(.*?)\s(-from|-to)\s+(.*)$} $words -> head option objects] || [regexp {\s-(from|to)\s} $objects]} {
      error "cannot read the port exception '$words'"
    }
    set names [lmap {-> name} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $objects] {string cat "{" $name "}"}]
    if {![llength $names]} {
      error "no port in the exception '$words'"
    }
    if {[string match set_false_path* $head] && ![string match *-setup* $head]} {
      lappend hold_free {*}[lmap name $names {string trim $name "{}"}]
    }
    regexp {\]\s*([^\]]*)$} $objects -> tail
    lappend model_sdc [string trimright "$head -through \[dscd_pins [join $names { }]\] [string trim $tail]"]
    incr exceptions
  }

  # HOLD BUDGETS
  # A model checks hold at an input pin by a table of the pin's slew, made with an ideal ramp
  # at the pin, so the table holds the delay of the port wire from the pin to its loads. The
  # top's driver already sees that wire as the pin's capacitance, so the two together count
  # the wire twice and read the data later than the netlist with its parasitics does: setup
  # the more pessimistic, hold the more optimistic. The top therefore gets the wire's Elmore
  # delay, which bounds the wire's own delay, as a hold budget at each pin whose hold the mode
  # checks. Wires under 1 ps are left out, since the hand-off check allows a model 1 ps of
  # hold over the netlist.
  set wires {}
  foreach line [split [string trim [read_text $views/port_wires.txt]] \n] {
    if {![regexp {^(\S+) ([0-9.]+)$} $line -> port delay]} {
      error "port_wires.txt: cannot read '$line'"
    }
    dict set wires $port $delay
  }
  if {![dict size $wires]} {
    error "port_wires.txt lists no port"
  }
  set budgets 0
  foreach port [lsort [lmap input [all_inputs -no_clocks] {get_full_name $input}]] {
    if {![dict exists $wires $port] || $port in $hold_free} continue
    set delay [dict get $wires $port]
    if {$delay < 1.0} continue
    lappend model_sdc [format "set_min_delay %.1f -to \[dscd_pins {%s}\]" [expr {ceil($delay * 10) / 10.0}] $port]
    incr budgets
  }
  write_text $views/dscd_${mode}_model.sdc "[join $model_sdc \n]\n"
  puts "$mode: $exceptions port exceptions and $budgets hold budgets for the top around the model"
  exit
}

# TIMING MODELS
# One mode at one corner a session: with several corners loaded, every model takes the slow
# clock-to-output.
source $platform_dir/setRC.tcl
extract_wires $platform_dir/rcx_patterns.rules
if {$mode ne ""} {
  read_sdc $views/model_$mode.sdc
  write_timing_model -library_name dscd_${mode}_$corner $views/dscd_${mode}_$corner.lib
  exit
}

# CORNER VIEWS
write_spef $views/dscd_$corner.spef
if {$corner eq "ss"} {
  write_abstract_lef $views/dscd.lef
  write_verilog $views/dscd.v
}
