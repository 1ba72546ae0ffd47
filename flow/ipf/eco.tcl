# Voltri-IPF ECO on the routed database
#
# Times the routed wires from their extracted parasitics, repairs what is left
# of slew, setup and hold, places only the new and resized cells, and routes
# the design again in detail from its global routes.

set corners {slow fast}
set clock_tree_built 1
source flow/ipf/setup.tcl
require_constrained
set block [ord::get_db_block]
set report_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $report_dir

foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_corner_slack "routed"

# Record every cell's place and master, and every net's pins
proc layout_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach term [$net getITerms] {
      lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    foreach term [$net getBTerms] {
      lappend pins [$term getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  list $cells $nets
}
lassign [layout_state] cells_before nets_before

# Repair
# The global router tracks each change from here on.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental

# Twin leaf buffers for late port registers
# A port register whose clock at SS comes more than port_skew_limit (ps)
# after the registers' mean, where sign-off allows 5% of the period
# (55.6 ps), sits at the end of a long leaf wire. Its leaf buffer gets a
# twin, fed from the same net and placed among the late registers, one for
# each group within 30 um. A twin adds a buffer and a longer wire on the net
# above: with the bar at 35 ps and twins for far registers too, 31 port
# registers came out over 55.6 ps, where at 45 ps none did.
set port_skew_limit 45
set far_sink [expr {30 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set group_distance [expr {30 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set arrivals [register_arrivals]
set mean [lindex [spread [lmap {name times} $arrivals {dict get $times slow}]] 0]

# The leaf buffer that drives a register's clock pin, or NULL
proc leaf_buffer {clock_pin} {
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

set late_pins {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [string match scan_* [$term getName]] || [sta::is_clock [sta::find_pin [$term getName]]]} continue
  set direction [expr {[$term getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach inst [dict get [cone $net $direction 6] registers] {
    set name [$inst getName]
    if {![dict exists $arrivals $name] || [dict get $arrivals $name slow] - $mean <= $port_skew_limit} continue
    set clock_pin [$inst findITerm CLK]
    if {[leaf_buffer $clock_pin] ne "NULL"} {
      dict set late_pins $name $clock_pin
    }
  }
}
set groups {}
dict for {name pin} $late_pins {
  lassign [[$pin getInst] getLocation] x y
  set net_name [[$pin getNet] getName]
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_net group_x group_y members
    if {$group_net eq $net_name && abs($x - $group_x) + abs($y - $group_y) <= $group_distance} {
      lappend members $pin
      lset groups $index [list $group_net $group_x $group_y $members]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $net_name $x $y [list $pin]]
  }
}
set twins 0
foreach group $groups {
  lassign $group net_name - - members
  set leaf [[[$block findNet $net_name] getFirstOutput] getInst]
  set xs {}
  set ys {}
  set names {}
  foreach pin $members {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend names [[$pin getInst] getName]
  }
  set twin [odb::dbInst_create $block [$leaf getMaster] eco_twin_$twins]
  set twin_net [odb::dbNet_create $block eco_twin_$twins]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach pin $members {
    $pin disconnect
    $pin connect $twin_net
  }
  $twin setLocation [expr {round([lindex [spread $xs] 0])}] [expr {round([lindex [spread $ys] 0])}]
  $twin setPlacementStatus PLACED
  flow_note "twin of [$leaf getName] on $net_name drives [join $names {, }]"
  incr twins
}
flow_note [format "%d leaf twins; the registers' mean clock arrival at SS is %.1f ps" $twins $mean]

# Strong leaf buffers for far registers
# A register more than far_sink (um) from its leaf buffer sees a slow clock
# edge at the end of the long wire: two such, 40 um across a log bank, read
# 61.6 ps at TT against the limit of 60. Their leaf buffer becomes the
# strongest clock buffer, which leaves the tree as it is. Twins for them put
# a buffer and a longer wire on the net above and made those registers late.
set strong_leaf [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set strengthened {}
dict for {name -} $arrivals {
  set inst [$block findInst $name]
  set leaf [leaf_buffer [$inst findITerm CLK]]
  if {$leaf eq "NULL" || [$leaf getMaster] eq $strong_leaf} continue
  lassign [$inst getLocation] x y
  lassign [$leaf getLocation] leaf_x leaf_y
  if {abs($x - $leaf_x) + abs($y - $leaf_y) > $far_sink} {
    dict set strengthened [$leaf getName] [[$leaf getMaster] getName]
  }
}
dict for {name master} $strengthened {
  [$block findInst $name] swapMaster $strong_leaf
}
flow_note "[dict size $strengthened] leaf buffers with a register over 30 um away made BUFx16f: [join [dict keys $strengthened] {, }]"
if {[dict size $late_pins]} {
  set offsets [lmap name [dict keys $late_pins] {
    expr {[dict get [clock_arrival $name/CLK] slow] - $mean}
  }]
  flow_note [format "those registers now lie %.1f to %.1f ps after the mean, wires of the new nets not yet estimated" \
    {*}[lrange [spread $offsets] 1 2]]
}

# Slew and capacitance, setup at SS and hold at FF, with margins for what
# this extraction and sign-off's differ by.
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_hold $::env(ECO_HOLD_MARGIN)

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

# Count the nets whose pins changed or moved
lassign [layout_state] cells_after nets_after
set touched 0
dict for {name pins} $nets_after {
  set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach pin $pins {
    if {$moved} break
    if {[string first / $pin] < 0} continue
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [dict get $cells_after $cell]} {
      set moved 1
    }
  }
  incr touched $moved
}
flow_note "$touched nets with pins changed or moved"

# In a fresh session the global router rebuilds the old routes from their
# guides and counts them against reduced capacity, so it reports congestion
# that the routed wires don't have. The detailed router's markers are judged.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion.rpt

# Route every net again in detail, from its guide
# With the old wires kept, the router stopped in its second pass on a pin
# that it had given no access point (DRT-1231), on a net the repair had not
# touched. Every wire is taken up instead; untouched nets keep their guides.
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr wires
}
flow_note "$wires wires taken up"
detailed_route -output_drc $report_dir/drc.txt -verbose 1 -droute_end_iter $::env(ROUTE_END_ITERATION)
global_connect
require_supplies_connected
save_stage $::env(STAGE_OUTPUT)
set violations 0
if {[file exists $report_dir/drc.txt]} {
  set handle [open $report_dir/drc.txt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
flow_note "$violations routing violations"
