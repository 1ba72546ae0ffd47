# Flow session procedures

# Read the technology, the cells and the macros
# With corners, the first is timed on the SS views and the second on the FF
# views. The macros have one view, which serves both.
proc read_platform {{corners {}}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
  if {![llength $corners]} {
    # Cells first, so the session takes their ps and fF units
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners libs [list $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
    foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read an SDC and stop on any name that matches nothing
proc read_constraints {path} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched $message
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $path} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    flow_error "$path: $message"
  }
  if {[llength $::unmatched]} {
    flow_error "$path: [llength $::unmatched] names match nothing: [join $::unmatched {, }]"
  }
  flow_note "read $path"
}

proc flow_note {message} {
  puts "\[FLOW\] $message"
}

# Stop the session with a non-zero exit status
proc flow_error {message} {
  puts "\[ERROR FLOW\] $message"
  exit 1
}

# Stop on any endpoint or port that the constraints leave untimed
proc require_constrained {} {
  set clean [sta::check_setup_cmd check_setup {-unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks}]
  if {!$clean} {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops
    flow_error "the constraints leave endpoints, ports or registers untimed"
  }
  flow_note "every endpoint is constrained"
}

# Stop on any macro off the grid, outside the core or overlapping another
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      flow_error "macro $name is not placed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      flow_error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_error "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        flow_error "macro $name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  flow_note "[expr {[llength $boxes] / 2}] macros are legal"
}

# Stop on any supply pin off its net, or a supply net that fails its check
proc require_supplies_connected {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    flow_error "$open supply pins are not on their supply net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_error "supply net $net: $message"
    }
  }
  flow_note "every supply pin is connected and the grid holds together"
}

# Save a stage's database and a DEF beside it
proc save_stage {path} {
  file mkdir [file dirname $path]
  write_db $path.tmp
  file rename -force $path.tmp $path
  write_def [file rootname $path].def
  flow_note "wrote $path"
}

# Repair hold with the delay cells freed
# The platform's dont-use list bars the HB delay cells with every *xp* cell.
# Freed for hold repair only, one of them stands for two or three buffers on
# the scan hops between neighbouring flops.
proc repair_hold {margin} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $margin
  set_dont_use $::env(HOLD_DELAY_CELLS)
}

# Rename cells that share a name with a net
# The clock tree names some buffers after the nets they drive. Verilator can't
# build a netlist in which an instance and a net share a name, and in a SPEF
# the name map then holds the name twice and the timer leaves the net bare.
proc rename_cells_like_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename ${name}_cell
      incr renamed
    }
  }
  flow_note "$renamed cells renamed apart from the nets"
}

# The first stage of the reset synchroniser, which no scan chain may end on
# Follows rst_n through combinational cells to the first registers.
proc reset_first_stage {} {
  set block [ord::get_db_block]
  set first {}
  set nets [list [[$block findBTerm rst_n] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal]} continue
      if {[[$inst getMaster] isSequential]} {
        lappend first [$inst getName]
      } else {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  if {![llength $first]} {
    flow_error "no register is fed from rst_n"
  }
  flow_note "reset first stage: [join $first {, }]"
  return $first
}
