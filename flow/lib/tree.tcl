# Clock tree construction procedures

# Input capacitance of an instance pin in fF, from the slow corner's Liberty
proc pin_capacitance {term} {
  global pin_capacitance_cache
  set key [[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]
  if {![info exists pin_capacitance_cache($key)]} {
    set lib_pin [lindex [get_lib_pins */$key] 0]
    set pin_capacitance_cache($key) [expr {$lib_pin eq "" ? 0.0 : [get_property $lib_pin capacitance]}]
  }
  return $pin_capacitance_cache($key)
}

# Box of a set of instance pins in um: x and y of the lower left and upper right
proc terms_box {terms} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [$term getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]
}

# Estimated load in fF of a net that joins a set of pins
# The wire is taken as the larger of the half-perimeter and the length of a
# comb that visits every pin of an even spread.
proc terms_load {terms} {
  lassign [terms_box $terms] left bottom right top
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  set wire [expr {max($width + $height, sqrt([llength $terms] * $width * $height) + ($width + $height) / 2.0)}]
  set load [expr {$wire * $::env(CTS_WIRE_CAP_PER_UM)}]
  foreach term $terms {
    set load [expr {$load + [pin_capacitance $term]}]
  }
  return $load
}

# Split pins into groups within a load (fF), a half-perimeter (um) and a count
# A group over any limit is halved along the longer side of its box.
proc split_terms {terms load_limit span_limit {count_limit 1000000}} {
  set groups {}
  set work [list $terms]
  while {[llength $work]} {
    set group [lindex $work end]
    set work [lrange $work 0 end-1]
    lassign [terms_box $group] left bottom right top
    set width [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    if {[llength $group] == 1 || ([terms_load $group] <= $load_limit && $width + $height <= $span_limit &&
        [llength $group] <= $count_limit)} {
      lappend groups $group
      continue
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index 0 [lmap term $group {list [lindex [$term getAvgXY] $index] $term}]]
    set half [expr {[llength $sorted] / 2}]
    lappend work [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 1}]
    lappend work [lmap item [lrange $sorted $half end] {lindex $item 1}]
  }
  return $groups
}

# The smallest master of a size list whose load limit covers the load
# The list alternates masters and the load in fF up to which each serves.
proc master_for_load {sizes load} {
  foreach {name limit} $sizes {
    if {$load <= $limit} {
      return $name
    }
  }
  return $name
}

# Drive a group of pins from a new buffer at their middle, fed from a net
proc drive_group {terms input_net master_name name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [$term getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $term disconnect
    $term connect $net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($sum_x / [llength $terms])}] [expr {round($sum_y / [llength $terms])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Build the tree of one clock net from its sinks up
# Sinks are split into leaves by load and span, each leaf driven by a buffer
# sized to its load. Registers and gates take separate leaves, so that the
# registers' leaves can be padded apart from the deeper gated branches. The
# leaf buffers are grouped into branches the same way while the net's driver
# would see more than CTS_BRANCH_FANOUT of them. Sinks of one kind that
# lie with the driver within CTS_DIRECT_LOAD and a leaf's span stay on the
# net. Returns the number of buffers made.
proc build_clock_net {net sinks prefix} {
  if {![llength $sinks]} {
    return 0
  }
  set registers {}
  set gates {}
  foreach term $sinks {
    if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
      lappend gates $term
    } else {
      lappend registers $term
    }
  }
  set driven [concat $sinks [list [$net getFirstOutput]]]
  lassign [terms_box $driven] left bottom right top
  if {(![llength $registers] || ![llength $gates]) && [terms_load $driven] <= $::env(CTS_DIRECT_LOAD) &&
      $right - $left + $top - $bottom <= $::env(CTS_LEAF_SPAN)} {
    return 0
  }
  set made 0
  set loads {}
  foreach class [list $registers $gates] {
    if {![llength $class]} continue
    foreach group [split_terms $class $::env(CTS_LEAF_LOAD) $::env(CTS_LEAF_SPAN) $::env(CTS_LEAF_FANOUT)] {
      set master [master_for_load $::env(CTS_LEAF_SIZES) [terms_load $group]]
      set buffer [drive_group $group $net $master ${prefix}_leaf_$made]
      lappend loads [$buffer findITerm A]
      incr made
    }
  }
  set level 0
  while {1} {
    lassign [terms_box $loads] left bottom right top
    if {[llength $loads] <= $::env(CTS_BRANCH_FANOUT) && $right - $left + $top - $bottom <= $::env(CTS_BRANCH_SPAN)} break
    set groups [split_terms $loads $::env(CTS_BRANCH_LOAD) $::env(CTS_BRANCH_SPAN)]
    if {[llength $groups] == [llength $loads]} {
      set groups [split_terms $loads 1e9 1e9]
    }
    set branches {}
    set index 0
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend branches [lindex $group 0]
        continue
      }
      set master [master_for_load $::env(CTS_LEAF_SIZES) [terms_load $group]]
      set buffer [drive_group $group $net $master ${prefix}_branch${level}_$index]
      lappend branches [$buffer findITerm A]
      incr index
      incr made
    }
    set loads $branches
    incr level
    if {$level > 6} {
      flow_error "the tree of [$net getName] did not converge in $level levels"
    }
  }

  # A driver far from its loads reaches them through one buffer half way
  # A unit gate beside the root drove three leaves 130 to 200 um away over 40 fF
  # of wire, and the leaves' inputs read 330 ps of slew at SS in sign-off of the
  # fourth build of release 1.1, against the limit of 320. A buffer among the
  # leaves still read 266 ps at its input in the estimate on M3, since the
  # whole way then lay before it.
  set driver [$net getFirstOutput]
  lassign [terms_box [concat $loads [list $driver]]] left bottom right top
  if {[llength $loads] > 1 && $right - $left + $top - $bottom > $::env(CTS_BRANCH_SPAN)} {
    set master [master_for_load $::env(CTS_LEAF_SIZES) [terms_load $loads]]
    set buffer [drive_group $loads $net $master ${prefix}_reach]
    lassign [$buffer getLocation] x y
    lassign [$driver getAvgXY] - driver_x driver_y
    $buffer setLocation [expr {round(($x + $driver_x) / 2.0)}] [expr {round(($y + $driver_y) / 2.0)}]
    incr made
  }
  return $made
}

# Clock sinks on a net: register and clock gate clock pins
proc clock_sinks {net {skip {}}} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || $inst in $skip} continue
    if {[$master isSequential] || ([string match ICG* [$master getName]] && [[$term getMTerm] getName] eq "CLK")} {
      lappend sinks $term
    }
  }
  return $sinks
}

# Next larger master of a size list, or the same if it is the largest or not listed
proc next_size {sizes name} {
  set index [lsearch -exact $sizes $name]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return $name
  }
  lindex $sizes [expr {$index + 1}]
}

# Upsize clock drivers whose loads see a slow edge at SS
# Buffers step through CTS_BUFFER_SIZES and gates through CTS_GATE_SIZES.
# Returns the number of cells resized in the last round.
proc size_clock_drivers {drivers} {
  set db [ord::get_db]
  set buffer_sizes [dict keys $::env(CTS_LEAF_SIZES)]
  set total 0
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach inst $drivers {
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL"} continue
      set worst 0.0
      foreach term [$output getITerms] {
        if {![$term isInputSignal]} continue
        set slew [get_property [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
      if {$worst <= $::env(CTS_SLEW_TARGET)} continue
      set name [[$inst getMaster] getName]
      set sizes [expr {[string match ICG* $name] ? $::env(CTS_GATE_SIZES) : $buffer_sizes}]
      set larger [next_size $sizes $name]
      if {$larger eq $name} continue
      $inst swapMaster [$db findMaster $larger]
      incr resized
    }
    incr total $resized
    if {!$resized} break
  }
  return $total
}

# Worst slew in ps at SS on the clock pins of registers and gates
proc worst_clock_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$inst getName]/CLK
    set slew [get_property [sta::find_pin $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  list $worst $worst_pin
}

# The clock input pin of a buffer or gate
proc clock_input {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}
}

# Put a chain of delay buffers between a net and some of its clock inputs
# The chain stands at the middle of the inputs that it takes.
proc delay_chain {net pins count master name} {
  set block [ord::get_db_block]
  lassign [terms_box $pins] left bottom right top
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {round(($left + $right) / 2.0 * $dbu)}]
  set y [expr {round(($bottom + $top) / 2.0 * $dbu)}]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master delaybuf_${name}_$index]
    set output [odb::dbNet_create $block delaynet_${name}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $input
  }
  return $input
}

# Clock cells on a net: buffers and gates that take the net as their clock
proc clock_cells_on {net} {
  set cells {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] || ([string match ICG* $master] && [[$term getMTerm] getName] eq "CLK")} {
      lappend cells $inst
    }
  }
  return $cells
}

# Pad the branches below a net that come early against a target arrival at SS
# A branch whose registers all come within tolerance of the target or before
# it, and whose mean is early by more than the tolerance, is padded by one
# delay buffer for each step of delay. Branches of one net that need the same
# count and lie within a leaf's span share a chain. Any other branch with an early register is searched
# below. Returns the buffers added.
proc pad_early_branches {net arrivals target tolerance step master counter_name} {
  upvar #0 $counter_name counter
  set added 0
  set padded {}
  foreach inst [clock_cells_on $net] {
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} continue
    set times {}
    foreach name [registers_below $output] {
      if {[dict exists $arrivals $name]} {
        lappend times [dict get $arrivals $name slow]
      }
    }
    if {![llength $times]} continue
    lassign [spread $times] mean least latest
    set early [expr {$target - $mean}]
    if {$early > $tolerance && $latest <= $target + $tolerance} {
      dict lappend padded [expr {max(1, round($early / $step))}] [clock_input $inst]
    } elseif {$target - $least > $tolerance} {
      incr added [pad_early_branches $output $arrivals $target $tolerance $step $master $counter_name]
    }
  }
  dict for {count pins} $padded {
    foreach group [split_terms $pins $::env(CTS_LEAF_LOAD) $::env(CTS_LEAF_SPAN)] {
      delay_chain $net $group $count $master centre_$counter
      incr counter
      incr added $count
    }
  }
  return $added
}
