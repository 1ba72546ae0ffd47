# Voltri-IPF ECO on the routed database

set corners {slow fast}
set clock_tree_built 1
source flow/ipf/setup.tcl
source flow/ipf/eco_nets.tcl
require_constrained
set block [ord::get_db_block]
rename_cells_like_nets
set report_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $report_dir

# Choose the pass
# The first repairs slew, setup and hold on the routed wires. The second,
# ECO_PASS=hold, repairs only hold, on the wires of the first one's route.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "repair"}]
if {$pass ni {repair hold}} {
  flow_error "unknown ECO_PASS $pass"
}

time_on_spef $::env(ECO_SPEF)
report_corner_slack "$pass pass, extracted"
write_corner_slack $report_dir/slack_$pass.txt
set state_before [layout_state]
set cells_before [lindex $state_before 0]

# Repair
# The global router tracks each change from here on.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental

if {$pass eq "repair"} {
  # Split the leaves with slow clock edges on their extracted wires
  # The leaf wires run on M2 and M3, whose resistance the tree stage's
  # estimate on M5 leaves out: in the third build of release 1.1 a leaf of 35
  # registers in 22.5 x 7.8 um read 29 ps of slew at TT in the estimate and
  # 61.8 ps on its routed wires. A leaf whose worst register clock pin reads
  # more than ECO_LEAF_SLEW (ps, the worst corner loaded) is cut across the
  # longer side of its registers' box at the middle register: a copy of its
  # buffer, fed from the same net, takes the far half, and the buffer moves to
  # the middle of the half it keeps.
  set slow_leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set registers {}
    set worst 0.0
    foreach term [$output getITerms] {
      if {![$term isInputSignal]} continue
      set master [[$term getInst] getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
      lappend registers $term
      set slew [get_property [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $::env(ECO_LEAF_SLEW) || [llength $registers] < 2} continue
    lappend slow_leaves [list $inst $registers $worst]
  }
  set index 0
  foreach entry $slow_leaves {
    lassign $entry leaf registers worst
    lassign [terms_box $registers] left bottom right top
    set axis [expr {$right - $left >= $top - $bottom ? 1 : 2}]
    set sorted [lsort -command [list apply {{axis a b} {
      expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}
    }} $axis] $registers]
    set half [expr {[llength $sorted] / 2}]
    set far [lrange $sorted $half end]
    copy_leaf $leaf $far eco_leaf_$index eco_leaf_net_$index
    set xs {}
    set ys {}
    foreach term [[[$leaf getFirstOutput] getNet] getITerms] {
      if {![$term isInputSignal]} continue
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $leaf setLocation [expr {round([lindex [spread $xs] 0])}] [expr {round([lindex [spread $ys] 0])}]
    flow_note [format "eco_leaf_%d takes %d of the %d registers of %s (%.1f ps of clock pin slew)" \
      $index [llength $far] [llength $registers] [$leaf getName] $worst]
    incr index
  }
  flow_note "$index leaves split for clock pin slew over $::env(ECO_LEAF_SLEW) ps"

  # Repair slew and capacitance, and setup at SS
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}

# Repair hold at FF, with a margin for what this extraction and sign-off's differ by
set cells_before_hold [llength [$block getInsts]]
repair_hold $::env(ECO_HOLD_MARGIN)
set cells_after [llength [$block getInsts]]
flow_note "[expr {$cells_after - $cells_before_hold}] hold cells added, [expr {$cells_after - [dict size $cells_before]}] cells added by the $pass pass"

# Place the new and resized cells, and only those
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend changed_cells $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
flow_note "[llength $changed_cells] cells new, resized or moved by the repair"
report_corner_slack "$pass pass, repaired and placed"

# Take up the wires of the nets whose pins changed or moved
# In a fresh session the global router rebuilds the old routes from their
# guides and counts them against reduced capacity, so it reports congestion
# that the routed wires don't have. The detailed router's markers are judged.
take_up_wires [changed_nets $state_before [layout_state]] [file rootname $::env(STAGE_OUTPUT)]_nets.txt
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_$pass.rpt
save_stage $::env(STAGE_OUTPUT)
