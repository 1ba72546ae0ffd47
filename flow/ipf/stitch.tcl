# Voltri-IPF scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set scan_enable [$block findNet scan_en]

# Find the scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  flow_error "only $flop_count scan flops for $chain_count chains"
}

# Find the first stage of the reset synchroniser, which no chain may end on
set reset_first [reset_first_stage]

# Order one band of flops as a snake: east along its lower half, back west along its upper half
# Columns are a few sites wide and alternate in direction, so each link is short.
proc snake_order {band column_width} {
  set ys [lsort -integer [lmap flop $band {lindex $flop 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set lower {}
  set upper {}
  foreach flop $band {
    if {[lindex $flop 2] < $middle} {lappend lower $flop} else {lappend upper $flop}
  }
  set ordered {}
  foreach half [list $lower $upper] direction {1 -1} {
    set columns {}
    foreach flop $half {
      dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set upward [expr {$direction > 0}]
    foreach key $keys {
      set column [lsort -integer -index 2 [dict get $columns $key]]
      if {!$upward} {
        set column [lreverse $column]
      }
      lappend ordered {*}$column
      set upward [expr {!$upward}]
    }
  }
  return $ordered
}

# Cut the flops into bands of equal count from south to north, one chain a band
set flops [lsort -integer -index 2 $flops]
set column_width [expr {round(3.0 * $dbu)}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set order [lmap flop [snake_order [lrange $flops $start [expr {$end - 1}]] $column_width] {lindex $flop 0}]
  set start $end

  # Move a reset first stage away from the chain end
  if {[[lindex $order end] getName] in $reset_first} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# Collect the buffer tree of scan_en
set tree {}
set nets [list $scan_enable]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    lappend tree $inst
    lappend nets [[$inst getFirstOutput] getNet]
  }
}

# Detach every scan input from scan_en and its buffers
foreach flop $flops {
  [[lindex $flop 0] findITerm SI] disconnect
}

# Remove scan_en buffers that now drive nothing, leaves first
set removed 0
foreach inst [lreverse $tree] {
  set net [[$inst getFirstOutput] getNet]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
flow_note "$removed of [llength $tree] scan_en buffers removed"

# Create a port buffer beside a scan port
proc port_buffer {port_name input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set name [string map {[ _ ] {}} $port_name]_buffer
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  $buffer setLocation [[$block getCoreArea] xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain from scan_in to scan_out
# QN drives the next SI, so every link inverts. The shift simulation reads the order and counts the inversions.
file mkdir [file dirname $::env(STAGE_OUTPUT)]
set chain_file [file join [file dirname $::env(STAGE_OUTPUT)] chains.txt]
set handle [open $chain_file w]
puts $handle "# chain position instance (scan_in feeds position 0, SI from the QN of the one before)"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  # Buffer the chain input
  set in_net [[$block findBTerm $in_port] getNet]
  set head_net [odb::dbNet_create $block "scan_head_$chain"]
  port_buffer $in_port $in_net $head_net
  set previous $head_net

  # Link each flop to the one before
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[string map {[ _ ] _ . _ $ _} [$inst getName]]"]
      $output connect $previous
    }
    puts $handle "$chain $position [$inst getName]"
    incr position
  }

  # Free scan_out from its tie cell and buffer the chain end onto it
  set out_term [$block findBTerm $out_port]
  set tie_net [$out_term getNet]
  set tie [[$tie_net getFirstOutput] getInst]
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    flow_error "$out_port is not tied low"
  }
  $out_term disconnect
  if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_term connect $out_net
  port_buffer $out_port $previous $out_net
  lappend lengths [llength $order]
}
close $handle
flow_note "[llength $chains] chains of [join $lengths {, }] flops in $chain_file"

# Check that every scan flop sits on a chain
foreach flop $flops {
  if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
    flow_error "[[lindex $flop 0] getName] is on no chain"
  }
}
