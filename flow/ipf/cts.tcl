# Voltri-IPF clock tree

set corners {slow fast}
source flow/ipf/setup.tcl
require_constrained

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $report_dir

# Estimate clock wires on the layer that carries the tree
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]

# Find the root at the centre of the registers
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr registers
}
set root_x [expr {round($sum_x / $registers)}]
set root_y [expr {round($sum_y / $registers)}]
flow_note [format "clock root at %.1f, %.1f um, the centre of %d registers" \
  [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] $registers]

# Find the SRAM clock pins
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    if {[sta::is_clock [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]]} {
      dict lappend sram_pins [[$term getNet] getName] $term
    }
  }
}

# Move the unit gates beside the root
# A gate on the clock net is a unit gate unless a port in CTS_LEAF_GATE_PORTS
# reaches its enable. The fill gates' enable comes from fill_valid with 610 ps
# of the period gone, so they need the whole tree's latency for its setup and
# stay at the leaves beside their port. The miss and register capture gates
# get their enables 450 and 560 ps into the period, which leaves the time to
# reach the root. At the leaves they stretched the ungated net's branches to
# the north and west edges, and the fill registers then came 110 ps after the
# mean at SS.
set clock_net [[$block findBTerm clk] getNet]
set unit_gates {}
set leaf_gates 0
foreach term [$clock_net getITerms] {
  set gate [$term getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set enable_ports [dict get [cone [[$gate findITerm ENA] getNet] backward 8] ports]
  set leaf 0
  foreach port $enable_ports {
    if {$port in $::env(CTS_LEAF_GATE_PORTS)} {
      set leaf 1
    }
  }
  if {$leaf} {
    incr leaf_gates
    continue
  }
  $gate swapMaster [$db findMaster $::env(CTS_UNIT_GATE)]
  $gate setLocation $root_x $root_y
  $gate setPlacementStatus PLACED
  lappend unit_gates $gate
}
detailed_placement
flow_note "[llength $unit_gates] unit clock gates beside the root, $leaf_gates gates stay at the leaves"

# Take the SRAM clock pins off their nets until the register tree is built
dict for {net_name pins} $sram_pins {
  foreach term $pins {
    $term disconnect
  }
}
flow_note "[llength [concat {*}[dict values $sram_pins]]] SRAM clock pins on [dict size $sram_pins] nets held off the tree"

# Bring each synthesized gate to its registers
# The placer leaves some gates beside their enable logic, up to 80 um from
# the registers that they clock, and the gated net then crosses the block.
set gate_reach [expr {$::env(CTS_GATE_REACH) * $dbu}]
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $unit_gates} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks [clock_sinks $gated]
  if {![llength $sinks]} continue
  lassign [terms_box $sinks] left bottom right top
  set middle_x [expr {round(($left + $right) / 2.0 * $dbu)}]
  set middle_y [expr {round(($bottom + $top) / 2.0 * $dbu)}]
  lassign [$inst getLocation] x y
  if {abs($x - $middle_x) + abs($y - $middle_y) <= $gate_reach} continue
  $inst setLocation $middle_x $middle_y
  incr gates_moved
}
detailed_placement
flow_note "$gates_moved synthesized clock gates moved to the middle of their registers"

# Move some sinks of the root net to a net of their own, driven from a buffer beside the root
proc root_branch {root_net sinks name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach term $sinks {
    $term disconnect
    $term connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Buffer the clock pin, and drive the root from there
# The port's driver sees one buffer input. The pin buffer drives the wire
# across to the root buffer, which drives the unit gates beside it, one buffer
# for the gates at the leaves and one for the ungated registers.
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set pin_x [expr {max([$pin_box xMax], [[$block getCoreArea] xMin])}]
set pin_y [$pin_box yMin]
set pin_buffer [buffer_after $clock_net [$db findMaster $::env(CTS_PIN_BUFFER)] clkbuf_pin]
$pin_buffer setLocation $pin_x $pin_y
set root_buffer [buffer_after [[$pin_buffer findITerm Y] getNet] [$db findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_root]
$root_buffer setLocation $root_x $root_y
set root_net [[$root_buffer findITerm Y] getNet]

# Give the gates at the leaves a buffer of their own beside the root
# Among the ungated registers' branches the fill gates sat four and five levels
# down, behind a branch at the north edge, and their registers came 110 to
# 130 ps after the mean at SS.
set edge_sinks {}
set free_sinks {}
foreach term [clock_sinks $root_net $unit_gates] {
  if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
    lappend edge_sinks $term
  } else {
    lappend free_sinks $term
  }
}
set edge_net [root_branch $root_net $edge_sinks edge $root_x $root_y]
set free_net [root_branch $root_net $free_sinks free $root_x $root_y]

# Build each gate's tree, then the ungated tree
# Leaves are sized to a load and span, with buffers sized to their load, and
# branches are added only where a driver would see too many leaves.
set made 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set prefix [string map {\\ {} [ _ ] {} . _ / _} [$inst getName]]
  incr made [build_clock_net $gated [clock_sinks $gated] $prefix]
  incr gates
}
incr made [build_clock_net $edge_net $edge_sinks edge]
incr made [build_clock_net $free_net $free_sinks free]
detailed_placement
flow_note "$made leaf and branch buffers below $gates gates and the edge and ungated buffers"

# Size the drivers to their loads
set drivers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match clkbuf_* [$inst getName]] || [string match ICG* $name]} {
    lappend drivers $inst
  }
}
set resized [size_clock_drivers $drivers]
detailed_placement
estimate_parasitics -placement
lassign [worst_clock_slew] worst_slew worst_pin
flow_note [format "%d clock drivers upsized for a slew within %s ps at SS, worst now %.1f ps at %s" \
  $resized $::env(CTS_SLEW_TARGET) $worst_slew $worst_pin]
if {$worst_slew > 2 * $::env(CTS_SLEW_TARGET)} {
  flow_error "a clock pin sees $worst_slew ps of slew at SS, more than twice the target"
}

# Mean arrival at a set of pins at one corner
proc mean_arrival {terms {corner fast}} {
  set times {}
  foreach term $terms {
    lappend times [dict get [clock_arrival [[$term getInst] getName]/[[$term getMTerm] getName]] $corner]
  }
  lindex [spread $times] 0
}

# Registers that drive the data inputs of the SRAMs whose clock pins are given
proc sram_drivers {terms} {
  set drivers {}
  foreach term $terms {
    foreach input [[$term getInst] getITerms] {
      set net [$input getNet]
      if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" || $input in $terms} continue
      foreach register [dict get [cone $net backward 4] registers] {
        set master [$register getMaster]
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
          dict set drivers [$register getName] 1
        }
      }
    }
  }
  dict keys $drivers
}

# Mean arrival at a set of registers at one corner, or the mean of all if none is timed
proc drivers_mean {names arrivals {corner fast}} {
  set times {}
  foreach name $names {
    if {[dict exists $arrivals $name]} {
      lappend times [dict get $arrivals $name $corner]
    }
  }
  if {![llength $times]} {
    set times [lmap {name corners} $arrivals {dict get $corners $corner}]
  }
  lindex [spread $times] 0
}

# Hang the SRAM clock pins on branches of their own
# Pins of one column within CTS_SRAM_PAIR_DISTANCE share a leaf buffer, and a
# head buffer drives each column's leaves. A gated group gets a copy of its
# gate, with the same enables, above its heads, so that only the SRAM clock
# is taken early.
set leaf_master [$db findMaster $::env(CTS_SRAM_LEAF_BUFFER)]
set head_master [$db findMaster $::env(CTS_SRAM_HEAD_BUFFER)]
set gate_master [$db findMaster $::env(CTS_SRAM_GATE)]
set pair_distance [expr {$::env(CTS_SRAM_PAIR_DISTANCE) * $dbu}]
set branches {}
foreach {net_name pins} $sram_pins {
  set group [string map {\\ {} [ _ ] {} . _} $net_name]
  set columns {}
  foreach term $pins {
    lassign [$term getAvgXY] - x y
    dict lappend columns [expr {round($x / double($dbu))}] $term
  }
  set group_net [odb::dbNet_create $block ${group}_sram_net]
  $group_net setSigType CLOCK
  set heads {}
  set column_index 0
  dict for {column column_pins} $columns {
    set head_net [odb::dbNet_create $block ${group}_sram_head_${column_index}_net]
    $head_net setSigType CLOCK
    set leaves {}
    foreach term [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 2] < [lindex [$b getAvgXY] 2] ? -1 : 1}}}} $column_pins] {
      lassign [$term getAvgXY] - x y
      if {[llength $leaves] && abs($y - [lindex $leaves end 1]) <= $pair_distance && [llength [lindex $leaves end 2]] < 2} {
        lset leaves end 2 [concat [lindex $leaves end 2] [list $term]]
      } else {
        lappend leaves [list $x $y [list $term]]
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    set index 0
    foreach leaf $leaves {
      set members [lindex $leaf 2]
      set buffer [drive_group $members $head_net [$leaf_master getName] ${group}_sram_leaf_${column_index}_$index]
      lassign [$buffer getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr index
    }
    set head [odb::dbInst_create $block $head_master clkbuf_${group}_sram_head_$column_index]
    [$head findITerm Y] connect $head_net
    [$head findITerm A] connect $group_net
    $head setLocation [expr {round($sum_x / $index)}] [expr {round($sum_y / $index)}]
    $head setPlacementStatus PLACED
    lappend heads $head
    incr column_index
  }

  # Put a copy of the group's gate above the heads, or join them at their input net
  set original [$block findNet $net_name]
  set root_pin [$original getFirstOutput]
  set head_box [terms_box [lmap head $heads {$head findITerm A}]]
  set top_x [expr {round(([lindex $head_box 0] + [lindex $head_box 2]) / 2.0 * $dbu)}]
  set top_y [expr {round(([lindex $head_box 1] + [lindex $head_box 3]) / 2.0 * $dbu)}]
  if {$root_pin ne "NULL" && [string match ICG* [[[$root_pin getInst] getMaster] getName]]} {
    set gate [$root_pin getInst]
    set clone [odb::dbInst_create $block $gate_master ${group}_sram_gate]
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $group_net
    $clone setLocation $top_x $top_y
    $clone setPlacementStatus PLACED
    set attach [$clone findITerm CLK]
    set top $clone
  } elseif {[llength $heads] == 1} {
    set top [lindex $heads 0]
    set attach [$top findITerm A]
    $attach disconnect
    odb::dbNet_destroy $group_net
  } else {
    set top [odb::dbInst_create $block $head_master clkbuf_${group}_sram_top]
    [$top findITerm Y] connect $group_net
    $top setLocation $top_x $top_y
    $top setPlacementStatus PLACED
    set attach [$top findITerm A]
  }
  dict set branches $net_name [list $top $attach $pins]
}
detailed_placement

# Feed each SRAM branch
# Groups named in CTS_SRAM_PIN_FEED lie far from the root, and take a feed of
# their own from a buffer beside the clock pin, with a repeater every
# CTS_SRAM_FEED_STEP (um) on the way. The others take a buffer half way
# from the root, so that the root sees one pin and half the branch's wire.
# Beside the root, the feed of the first index bank drove its gate over the
# whole way on M2 and M3, and the gate's clock pin read 62.7 ps of slew at TT
# in the third build of release 1.1. Delay
# buffers make up the rest of their lead. The branches hang on the tree before
# the registers are balanced, which then allows for their load.
set arrivals [register_arrivals]
set delay_master [$db findMaster $::env(CTS_SRAM_DELAY_BUFFER)]
set repeater_master [$db findMaster $::env(CTS_PIN_BUFFER)]
set feed_step [expr {$::env(CTS_SRAM_FEED_STEP) * $dbu}]
dict for {net_name entry} $branches {
  lassign $entry top attach pins
  set drivers [sram_drivers $pins]
  set target [expr {[drivers_mean $drivers $arrivals] - $::env(CTS_SRAM_LEAD)}]
  lassign [$top getLocation] top_x top_y
  set feed_name tree
  if {[string match $::env(CTS_SRAM_PIN_FEED) $net_name]} {
    set group [string map {\\ {} [ _ ] {} . _} $net_name]
    set feed [odb::dbInst_create $block $repeater_master clkbuf_${group}_sram_feed]
    [$feed findITerm A] connect $clock_net
    $feed setLocation $pin_x [expr {$pin_y + 2 * [[$pin_buffer getMaster] getHeight]}]
    $feed setPlacementStatus PLACED
    set distance [expr {abs($top_x - $pin_x) + abs($top_y - $pin_y)}]
    set repeaters [expr {int($distance / $feed_step)}]
    set previous $feed
    for {set index 1} {$index <= $repeaters} {incr index} {
      set net [odb::dbNet_create $block clknet_${group}_sram_feed_$index]
      $net setSigType CLOCK
      [$previous findITerm Y] connect $net
      set repeater [odb::dbInst_create $block $repeater_master clkbuf_${group}_sram_feed_$index]
      [$repeater findITerm A] connect $net
      set fraction [expr {double($index) / ($repeaters + 1)}]
      $repeater setLocation [expr {round($pin_x + ($top_x - $pin_x) * $fraction)}] [expr {round($pin_y + ($top_y - $pin_y) * $fraction)}]
      $repeater setPlacementStatus PLACED
      set previous $repeater
    }
    set net [odb::dbNet_create $block clknet_${group}_sram_feed_end]
    $net setSigType CLOCK
    [$previous findITerm Y] connect $net
    $attach connect $net
    set feed_name "the pin, $repeaters repeaters"
    estimate_parasitics -placement
  } else {
    set group [string map {\\ {} [ _ ] {} . _} $net_name]
    set feed [odb::dbInst_create $block $repeater_master clkbuf_${group}_sram_feed]
    [$feed findITerm A] connect $root_net
    set net [odb::dbNet_create $block clknet_${group}_sram_feed]
    $net setSigType CLOCK
    [$feed findITerm Y] connect $net
    $attach connect $net
    $feed setLocation [expr {round(($root_x + $top_x) / 2.0)}] [expr {round(($root_y + $top_y) / 2.0)}]
    $feed setPlacementStatus PLACED
    set feed_name "a buffer half way from the root"
    estimate_parasitics -placement
  }

  # Pad with delay buffers while the gap is over half the last one's delay
  set delays 0
  set arrival [mean_arrival $pins]
  set step $::env(CTS_SRAM_DELAY_STEP)
  while {$target - $arrival > $step / 2 && $delays < 12} {
    set input [$attach getNet]
    set buffer [odb::dbInst_create $block $delay_master delaybuf_[$top getName]_$delays]
    set net [odb::dbNet_create $block delaynet_[$top getName]_$delays]
    $net setSigType CLOCK
    $attach disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $attach connect $net
    $buffer setLocation $top_x $top_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set padded [mean_arrival $pins]
    set step [expr {max($padded - $arrival, 1.0)}]
    set arrival $padded
    incr delays
  }
  flow_note [format "SRAMs on %s: fed from %s with %d delay buffers, %.0f ps at FF against a target of %.0f" \
    $net_name $feed_name $delays $arrival $target]
}
detailed_placement
estimate_parasitics -placement

# Pad the branches that come early
# The target is a high percentile of the register arrivals at SS, so that
# the branches with fewer gates are brought up to the deepest ones rather
# than the deep ones left late. Each round measures the tree again.
estimate_parasitics -placement
set arrivals [register_arrivals]
set times [lsort -real [lmap {name times} $arrivals {dict get $times slow}]]
set target [lindex $times [expr {int([llength $times] * $::env(CTS_BALANCE_PERCENTILE) / 100.0)}]]
lassign [spread $times] mean least latest
flow_note [format "register arrivals at SS before padding: mean %.1f ps, %.1f to %.1f, target %.1f" $mean $least $latest $target]
set bins {}
foreach time $times {
  dict incr bins [expr {int($time / 20) * 20}]
}
flow_note "registers by arrival at SS in 20 ps bins: $bins"
set delay_master [$db findMaster $::env(CTS_DELAY_BUFFER)]
set delay_count 0
set padding 0
for {set round 0} {$round < 4} {incr round} {
  set added [pad_early_branches $root_net $arrivals $target $::env(CTS_BALANCE_TOLERANCE) \
    $::env(CTS_DELAY_STEP) $delay_master delay_count]
  if {!$added} break
  incr padding $added
  detailed_placement
  estimate_parasitics -placement
  set arrivals [register_arrivals]
}
lassign [spread [lmap {name times} $arrivals {dict get $times slow}]] mean least latest
flow_note [format "%d delay buffers in %d rounds, register arrivals at SS now mean %.1f ps, %.1f to %.1f" \
  $padding $round $mean $least $latest]

# Give SRAM drivers a later leaf where their lead is short
# The drivers of a group whose clock leads them by less than CTS_SRAM_LEAD_MIN
# at FF move, leaf by leaf, to a copy of their leaf buffer behind delay
# buffers. Port registers stay, since their skew is bounded.
set arrivals [register_arrivals]
set port_registers [port_registers]
dict for {net_name entry} $branches {
  lassign $entry top attach pins
  set drivers [sram_drivers $pins]
  set lead [expr {[drivers_mean $drivers $arrivals] - [mean_arrival $pins]}]
  if {$lead >= $::env(CTS_SRAM_LEAD_MIN)} continue
  set count [expr {int(ceil(($::env(CTS_SRAM_LEAD_MIN) + $::env(CTS_BALANCE_TOLERANCE) - $lead) / $::env(CTS_SRAM_DELAY_STEP)))}]
  set by_leaf {}
  foreach name $drivers {
    if {[dict exists $port_registers $name]} continue
    set clock_pin [[$block findInst $name] findITerm CLK]
    set leaf [leaf_buffer $clock_pin]
    if {$leaf eq "NULL"} continue
    dict lappend by_leaf [$leaf getName] $clock_pin
  }
  set group [string map {\\ {} [ _ ] {} . _} $net_name]
  set index 0
  set copies {}
  dict for {leaf_name clock_pins} $by_leaf {
    set leaf [$block findInst $leaf_name]
    set copy [copy_leaf $leaf $clock_pins clkbuf_${group}_late_$index clknet_${group}_late_$index]
    dict lappend copies [[[$copy findITerm A] getNet] getName] [$copy findITerm A]
    incr index
  }

  # Share the delay chains between copies on one net within a leaf's span
  set chains 0
  dict for {input_name pins} $copies {
    foreach pin_group [split_terms $pins $::env(CTS_LEAF_LOAD) $::env(CTS_LEAF_SPAN)] {
      delay_chain [$block findNet $input_name] $pin_group $count $delay_master ${group}_late_$chains
      incr chains
    }
  }
  flow_note [format "SRAMs on %s lead their drivers by %.1f ps at FF: %d leaves of drivers copied behind %d chains of %d delay buffers" \
    $net_name $lead $index $chains $count]
}
detailed_placement
estimate_parasitics -placement

# Check the slew of every clock pin once more
lassign [worst_clock_slew] worst_slew worst_pin
flow_note [format "worst clock pin slew at SS %.1f ps, at %s" $worst_slew $worst_pin]
if {$worst_slew > 2 * $::env(CTS_SLEW_TARGET)} {
  flow_error "a clock pin sees $worst_slew ps of slew at SS, more than twice the target"
}

# Report each SRAM's lead over its drivers
set arrivals [register_arrivals]
set handle [open $report_dir/sram_lead.txt w]
puts $handle [format "%-44s %9s %9s %9s %9s" "SRAM clock pin" "pin FF" "drv FF" "lead FF" "lead SS"]
set least_lead 1e9
dict for {net_name entry} $branches {
  lassign $entry top attach pins
  foreach term $pins {
    set name [[$term getInst] getName]/[[$term getMTerm] getName]
    set times [clock_arrival $name]
    set drivers [sram_drivers [list $term]]
    set fast_mean [drivers_mean $drivers $arrivals]
    set lead [expr {$fast_mean - [dict get $times fast]}]
    set least_lead [expr {min($least_lead, $lead)}]
    puts $handle [format "%-44s %9.1f %9.1f %9.1f %9.1f" [string map {\\ {}} $name] [dict get $times fast] $fast_mean $lead \
      [expr {[drivers_mean $drivers $arrivals slow] - [dict get $times slow]}]]
  }
}
close $handle
flow_note [format "least SRAM lead over its drivers at FF: %.1f ps, table in %s" $least_lead $report_dir/sram_lead.txt]
report_corner_slack "with the SRAM branches"

# Save the tree for timing repair, which reads the constraints afresh
# Port budgets then count from the registers' mean arrival on the built tree.
save_stage $::env(STAGE_OUTPUT)
