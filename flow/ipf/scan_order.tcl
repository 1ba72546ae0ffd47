# Voltri-IPF scan order on the clock tree

set corners {slow fast}
set clock_tree_built 1
source flow/ipf/setup.tcl
require_constrained

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $report_dir

# Time the tree as the repair stage does
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
reread_constraints
estimate_parasitics -placement

# Follow a scan link from a net through buffers and inverters to the next SI or a scan_out port
# Returns one entry a load: kind, target, the load pin on the net, and the cells passed.
proc follow_link {net} {
  set found {}
  set queue [list [list $net {} {}]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net first cells
    set queue [lrange $queue 1 end]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port $term $first $cells]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set start [expr {$first eq "" ? $term : $first}]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $start $cells]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $start [concat $cells [list $inst]]]
        }
      }
    }
  }
  return $found
}

# Trace every chain from its scan_in port
# Each chain is a dict: flops (in shift order), links (cells on the link into
# each flop), and tail, the load pin on the last QN net that leads to scan_out.
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set flops {}
    set links {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set found [follow_link $net]
      if {[llength $found] != 1} {
        flow_error "chain $chain breaks after [llength $flops] flops: [llength $found] loads on the link"
      }
      lassign [lindex $found 0] kind target start cells
      if {$kind eq "port"} {
        if {[$target getName] ne "scan_out\[$chain\]"} {
          flow_error "chain $chain ends on [$target getName]"
        }
        break
      }
      if {[llength $flops] > 100000} {
        flow_error "chain $chain loops"
      }
      lappend flops $target
      lappend links $cells
      set net [[$target findITerm QN] getNet]
    }
    if {![llength $flops]} {
      flow_error "chain $chain holds no flop"
    }
    lappend chains [dict create flops $flops links $links tail $start]
  }
  return $chains
}

# Check that every scan flop sits on exactly one chain, and the chains differ by one flop at most
proc require_every_flop_chained {chains} {
  set listed {}
  set lengths {}
  foreach chain $chains {
    foreach flop [dict get $chain flops] {
      if {[dict exists $listed [$flop getName]]} {
        flow_error "[$flop getName] is on two chains"
      }
      dict set listed [$flop getName] 1
    }
    lappend lengths [llength [dict get $chain flops]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]]} {
      flow_error "[$inst getName] is on no chain"
    }
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    flow_error "chain lengths [join $lengths {, }] differ by more than one flop"
  }
  return $lengths
}

set chains [trace_chains]
set lengths [require_every_flop_chained $chains]
flow_note "[llength $chains] chains of [join $lengths {, }] flops traced"

# Find the first stage of the reset synchroniser, which no chain may end on
set reset_first {}
foreach name [reset_first_stage] {
  dict set reset_first $name 1
}

# Gather pin positions, leaves and clock arrivals of the scan flops
# A leaf is the clock net on the CLK pin, driven by a clock buffer or gate.
# Arrivals are taken at FF, where hold is worst.
proc pin_xy {term} {
  lassign [$term getAvgXY] - x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Early and late clock arrival at a pin at FF, in ps
proc early_late {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set found {}
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 1] eq "fast"} {
        lappend found [sta::time_sta_ui $time]
      }
    }
    if {![llength $found]} {
      flow_error "no clock arrival at $pin_name"
    }
    lappend times [tcl::mathfunc::$side {*}$found]
  }
  return $times
}

# Clock pins that drive a clock net and those above it, from the root down
proc tree_path {net} {
  set path {}
  while {[llength $path] < 100} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]/[[$driver getMTerm] getName]]
    set above NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" &&
          [sta::is_clock [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]]} {
        set above [$term getNet]
        break
      }
    }
    if {$above eq "NULL"} break
    set net $above
  }
  return $path
}

# Count ten times over the length of a hop from a flop with little setup
# slack on its QN, and of any hop longer than SCAN_HOP_REACH
# A long hop from such a flop loads a functional net: one 27 um longer cost
# 20 ps of setup at SS. Such a hop also leaves the clock rule out, since at a
# weight of 3 the rule drew the same hop out again. The reach keeps the rule
# to neighbouring leaves: without it the order drew 190 hops past 20 um to
# escape the rule.
set long_weight 10.0
set critical 0
set arrivals [register_arrivals]
foreach chain $chains {
  foreach flop [dict get $chain flops] {
    set name [$flop getName]
    lassign [pin_xy [$flop findITerm QN]] qx($name) qy($name)
    lassign [pin_xy [$flop findITerm SI]] sx($name) sy($name)
    set clock_net [[$flop findITerm CLK] getNet]
    set leaf [$clock_net getName]
    set leaf_of($name) $leaf
    if {![info exists leaf_path($leaf)]} {
      set leaf_path($leaf) [tree_path $clock_net]
      foreach pin $leaf_path($leaf) {
        if {![info exists pessimism($pin)]} {
          lassign [early_late $pin] pin_early pin_late
          set pessimism($pin) [expr {$pin_late - $pin_early}]
        }
      }
    }
    set arrival($name) [dict get $arrivals $name fast]
    lassign [early_late $name/CLK] early_at($name) late_at($name)
    set hop_weight($name) 1.0
    if {[get_property [sta::find_pin $name/QN] slack_max] < $::env(SCAN_CRITICAL_SLACK)} {
      set hop_weight($name) $long_weight
      incr critical
    }
  }
}
flow_note "[array size leaf_path] leaves clock the [array size arrival] scan flops,\
  $critical of them with under $::env(SCAN_CRITICAL_SLACK) ps of setup slack on QN"

# Flops that may not end a chain
# A chain's first flop takes scan_in and its last drives scan_out, so both are
# port registers, whose clock must lie within the port skew limit of the mean.
# The first stage of the reset synchroniser may not end a chain either. In
# the sixth build of release 1.1 a chain ended on a log bank driver behind its
# later leaf's delay buffers, 64.6 ps after the mean at SS in sign-off.
set mean_slow [lindex [spread [lmap {name times} $arrivals {dict get $times slow}]] 0]
set unfit_ends $reset_first
foreach name [array names arrival] {
  if {abs([dict get $arrivals $name slow] - $mean_slow) > $::env(SCAN_END_SKEW)} {
    dict set unfit_ends $name 1
  }
}
flow_note [format "%d scan flops clocked more than %s ps from the mean of %.1f ps at SS may not end a chain" \
  [expr {[dict size $unfit_ends] - [dict size $reset_first]}] $::env(SCAN_END_SKEW) $mean_slow]

set hop_reach $::env(SCAN_HOP_REACH)
set skew_weight $::env(SCAN_SKEW_WEIGHT)
set leaf_change $::env(SCAN_LEAF_CHANGE)

# Clock skew of a hop between two leaves, or nothing for a hop within one
# Returns the capturing flop's arrival less the launching one's, and the same
# as the hold check takes it: late capture less early launch, less the
# pessimism removed at the last clock pin the two share. The second is what
# the hop costs in hold slack, since below the shared pin the derates part
# even two leaves that arrive together.
proc hop_skew {from to} {
  global leaf_of leaf_path arrival early_at late_at pessimism shared
  if {![info exists leaf_of($from)] || ![info exists leaf_of($to)]} {
    return {}
  }
  set a $leaf_of($from)
  set b $leaf_of($to)
  if {$a eq $b} {
    return {}
  }
  if {![info exists shared($a,$b)]} {
    set credit 0.0
    foreach upper $leaf_path($a) lower $leaf_path($b) {
      if {$upper ne $lower} break
      set credit $pessimism($upper)
    }
    set shared($a,$b) $credit
  }
  list [expr {$arrival($to) - $arrival($from)}] [expr {$late_at($to) - $early_at($from) - $shared($a,$b)}]
}

# Cost of a hop: its weighted length from QN to SI, plus the weighted hold skew against it unless its flop is critical
# A hop between two leaves costs SCAN_LEAF_CHANGE more, so that a chain
# keeps each leaf's flops together.
proc hop_cost {from to} {
  global qx qy sx sy skew_weight hop_weight hop_reach long_weight leaf_of leaf_change
  set length [expr {abs($qx($from) - $sx($to)) + abs($qy($from) - $sy($to))}]
  set cost [expr {($length > $hop_reach ? $long_weight : $hop_weight($from)) * $length}]
  if {[info exists leaf_of($from)] && [info exists leaf_of($to)] && $leaf_of($from) ne $leaf_of($to)} {
    set cost [expr {$cost + $leaf_change}]
  }
  if {$hop_weight($from) > 1} {
    return $cost
  }
  set skew [lindex [hop_skew $from $to] 1]
  if {$skew ne "" && $skew > 0} {
    set cost [expr {$cost + $skew_weight * $skew}]
  }
  return $cost
}

# Hop length and clock direction of a set of chains, hops between flops only
proc order_figures {orders} {
  global qx qy sx sy
  set length 0.0
  set later 0
  set earlier 0
  set against 0
  set hold_skew 0.0
  set hops 0
  set long 0
  foreach order $orders {
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      set hop [expr {abs($qx($from) - $sx($to)) + abs($qy($from) - $sy($to))}]
      set length [expr {$length + $hop}]
      if {$hop > $::env(SCAN_HOP_REACH)} {
        incr long
      }
      incr hops
      set skew [hop_skew $from $to]
      if {![llength $skew]} continue
      lassign $skew arrival hold
      if {$arrival < 0} {
        incr later
      } elseif {$arrival > 0} {
        incr earlier
      }
      if {$hold > 0} {
        incr against
        set hold_skew [expr {$hold_skew + $hold}]
      }
    }
  }
  dict create length $length hops $hops long $long later $later earlier $earlier against $against hold_skew $hold_skew
}

proc note_figures {label figures} {
  dict with figures {
    flow_note [format "%s: %d hops, %.0f um in all, %.2f um a hop, %d longer than %s um" \
      $label $hops $length [expr {$length / max($hops, 1)}] $long $::env(SCAN_HOP_REACH)]
    flow_note [format "%s: hops between leaves %d later to earlier and %d earlier to later at FF,\
      %d with hold skew against them, %.0f ps in all" $label $later $earlier $against $hold_skew]
  }
}

# Hold on the scan inputs, worst of both corners: failing, under the repair margin, and the sum short of it
proc note_scan_hold {label orders} {
  set failing 0
  set under 0
  set short 0.0
  foreach order $orders {
    foreach name $order {
      set slack [get_property [sta::find_pin $name/SI] slack_min]
      if {$slack < 0} {
        incr failing
      }
      if {$slack < $::env(HOLD_MARGIN)} {
        incr under
        set short [expr {$short + $::env(HOLD_MARGIN) - $slack}]
      }
    }
  }
  flow_note [format "%s: %d scan inputs fail hold, %d under the %s ps margin, %.0f ps short of it in all" \
    $label $failing $under $::env(HOLD_MARGIN) $short]
}

set orders {}
foreach chain $chains {
  lappend orders [lmap flop [dict get $chain flops] {$flop getName}]
}
note_figures "before ordering" [order_figures $orders]
report_corner_slack "before ordering"
note_scan_hold "before ordering" $orders

# Improve one chain by reversing segments and moving short segments
# The chain starts and ends on the port pins, held fixed as the first and last
# entries. Moves reach window positions along the chain, which keeps each
# flop among its placement neighbours, and a move is taken only when it
# lowers the cost.
proc improve_order {order window} {
  set passes 0
  set improved 1
  while {$improved && $passes < 40} {
    set improved 0
    incr passes
    set last [expr {[llength $order] - 2}]

    # Reverse segments
    for {set p 1} {$p < $last} {incr p} {
      set forward 0.0
      set backward 0.0
      for {set q [expr {$p + 1}]} {$q <= min($p + $window, $last)} {incr q} {
        set a [lindex $order [expr {$q - 1}]]
        set b [lindex $order $q]
        set forward [expr {$forward + [hop_cost $a $b]}]
        set backward [expr {$backward + [hop_cost $b $a]}]
        set before [lindex $order [expr {$p - 1}]]
        set after [lindex $order [expr {$q + 1}]]
        set first [lindex $order $p]
        set delta [expr {[hop_cost $before $b] + $backward + [hop_cost $first $after] \
          - [hop_cost $before $first] - $forward - [hop_cost $b $after]}]
        if {$delta < -1e-6} {
          set order [lreplace $order $p $q {*}[lreverse [lrange $order $p $q]]]
          set improved 1
          break
        }
      }
    }

    # Move segments of one to three flops, either way round
    for {set p 1} {$p <= $last} {incr p} {
      for {set size 1} {$size <= 3 && $p + $size - 1 <= $last} {incr size} {
        set end [expr {$p + $size - 1}]
        set segment [lrange $order $p $end]
        set head [lindex $segment 0]
        set tail [lindex $segment end]
        set before [lindex $order [expr {$p - 1}]]
        set after [lindex $order [expr {$end + 1}]]
        set inside 0.0
        set reversed 0.0
        foreach a [lrange $segment 0 end-1] b [lrange $segment 1 end] {
          set inside [expr {$inside + [hop_cost $a $b]}]
          set reversed [expr {$reversed + [hop_cost $b $a]}]
        }
        set gain [expr {[hop_cost $before $head] + [hop_cost $tail $after] - [hop_cost $before $after]}]
        set best 0.0
        set best_at {}
        for {set t [expr {max(0, $p - 1 - $window)}]} {$t <= min($end + $window, $last)} {incr t} {
          if {$t >= $p - 1 && $t <= $end} continue
          set x [lindex $order $t]
          set y [lindex $order [expr {$t + 1}]]
          set open [hop_cost $x $y]
          set straight [expr {[hop_cost $x $head] + [hop_cost $tail $y] - $open - $gain}]
          set turned [expr {[hop_cost $x $tail] + $reversed + [hop_cost $head $y] - $open - $inside - $gain}]
          if {$straight < $best - 1e-6} {
            set best $straight
            set best_at [list $t 0]
          }
          if {$turned < $best - 1e-6} {
            set best $turned
            set best_at [list $t 1]
          }
        }
        if {![llength $best_at]} continue
        lassign $best_at t turn
        set moved [expr {$turn ? [lreverse $segment] : $segment}]
        set x [lindex $order $t]
        set rest [lreplace $order $p $end]
        set at [expr {[lsearch -exact $rest $x] + 1}]
        set order [linsert $rest $at {*}$moved]
        set improved 1
      }
    }
  }
  list $order $passes
}

# Keep both chain ends off the flops that may not end a chain
# An end on such a flop swaps with the nearest flop inside the chain that is not one.
proc clear_chain_ends {order unfit} {
  foreach end {0 end} step {1 -1} {
    if {![dict exists $unfit [lindex $order $end]]} continue
    set at [expr {$end eq "end" ? [llength $order] - 1 : 0}]
    for {set other [expr {$at + $step}]} {[dict exists $unfit [lindex $order $other]]} {incr other $step} {}
    set flop [lindex $order $at]
    lset order $at [lindex $order $other]
    lset order $other $flop
  }
  return $order
}

# Start a chain's order leaf by leaf
# Nearly every hold buffer on a scan input sat on a hop between two leaves
# (805 of 807 in the third build of release 1.1), and the placement's order
# changed leaf 1,913 times where the chains' 618 pairs of chain and leaf need
# 610. From the chain's input pin the order takes the leaf nearest its
# centre, with the hold skew against the hop into it costed as in hop_cost,
# and walks that leaf's flops nearest first before the next leaf.
proc leaf_grouped_order {order} {
  global qx qy sx sy leaf_of skew_weight
  set groups {}
  foreach name $order {
    dict lappend groups $leaf_of($name) $name
  }
  set centre {}
  dict for {leaf names} $groups {
    set xs [lmap name $names {set sx($name)}]
    set ys [lmap name $names {set sy($name)}]
    dict set centre $leaf [list [lindex [spread $xs] 0] [lindex [spread $ys] 0]]
  }
  set x $qx(<in>)
  set y $qy(<in>)
  set last {}
  set result {}
  set remaining [dict keys $groups]
  while {[llength $remaining]} {
    set best {}
    set best_cost 0.0
    foreach leaf $remaining {
      lassign [dict get $centre $leaf] cx cy
      set cost [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$last ne ""} {
        set skew [lindex [hop_skew $last [lindex [dict get $groups $leaf] 0]] 1]
        if {$skew ne "" && $skew > 0} {
          set cost [expr {$cost + $skew_weight * $skew}]
        }
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    set left [dict get $groups $best]
    while {[llength $left]} {
      set next {}
      set next_length 0.0
      foreach name $left {
        set length [expr {abs($x - $sx($name)) + abs($y - $sy($name))}]
        if {$next eq "" || $length < $next_length} {
          set next $name
          set next_length $length
        }
      }
      lappend result $next
      set left [lsearch -all -inline -not -exact $left $next]
      set x $qx($next)
      set y $qy($next)
    }
    set last [lindex $result end]
  }
  return $result
}

# Order each chain again
set window 12
set new_orders {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set entry [lindex $chains $chain]
  set order [lindex $orders $chain]

  # Stand the port pins in as the chain's fixed ends
  set head_net [[[lindex [dict get $entry flops] 0] findITerm SI] getNet]
  set driver [$head_net getFirstOutput]
  if {$driver eq "NULL"} {
    flow_error "chain $chain: the net into its first SI has no driver"
  }
  lassign [pin_xy $driver] qx(<in>) qy(<in>)
  set hop_weight(<in>) 1.0
  lassign [pin_xy [dict get $entry tail]] sx(<out>) sy(<out>)

  lassign [improve_order [concat <in> [leaf_grouped_order $order] <out>] $window] ordered passes
  set ordered [clear_chain_ends [lrange $ordered 1 end-1] $unfit_ends]
  if {[lsort $ordered] ne [lsort $order]} {
    flow_error "chain $chain: ordering changed its flops"
  }
  lappend new_orders $ordered
  set old [order_figures [list $order]]
  set new [order_figures [list $ordered]]
  flow_note [format "chain %d: %d flops in %d passes, %.0f to %.0f um, hold skew against hops %.0f to %.0f ps" $chain \
    [llength $ordered] $passes [dict get $old length] [dict get $new length] [dict get $old hold_skew] [dict get $new hold_skew]]
}

# Rewire the scan inputs
# The first SI stays on the net from the scan_in port buffer, and the pin that
# fed scan_out moves to the new last QN. Cells left driving nothing on the old
# links are taken out.
set removed 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set entry [lindex $chains $chain]
  set flops [dict get $entry flops]
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  foreach flop $flops cells [dict get $entry links] {
    [$flop findITerm SI] disconnect
    if {$flop eq [lindex $flops 0]} continue
    foreach inst [lreverse $cells] {
      set output [[$inst getFirstOutput] getNet]
      if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} break
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  set tail [dict get $entry tail]
  $tail disconnect

  set previous $head_net
  foreach name [lindex $new_orders $chain] {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      flow_error "$name has no QN net"
    }
  }
  $tail connect $previous
}
flow_note "scan inputs rewired, $removed cells taken off the old links"

# Check the chains as rewired and write them out
set chains [trace_chains]
if {[require_every_flop_chained $chains] ne $lengths} {
  flow_error "chain lengths changed"
}
set handle [open $report_dir/chains.txt w]
puts $handle "# chain position instance (scan_in feeds position 0, SI from the QN of the one before)"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set traced [lmap flop [dict get [lindex $chains $chain] flops] {$flop getName}]
  if {$traced ne [lindex $new_orders $chain]} {
    flow_error "chain $chain does not trace in the new order"
  }
  set position 0
  foreach name $traced {
    puts $handle "$chain $position $name"
    incr position
  }
}
close $handle
flow_note "chains of [join $lengths {, }] flops in $report_dir/chains.txt"

# Report and save
estimate_parasitics -placement
note_figures "after ordering" [order_figures $new_orders]
report_corner_slack "after ordering"
note_scan_hold "after ordering" $new_orders
save_stage $::env(STAGE_OUTPUT)
