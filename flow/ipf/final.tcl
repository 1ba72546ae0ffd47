# Voltri-IPF final database

set corners {slow fast}
set clock_tree_built 1
source flow/ipf/setup.tcl
set report_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $report_dir

# Rename cells that share a name with a net
# The clock tree names some buffers after the nets they drive, and Verilator
# can't build a netlist in which an instance and a net share a name.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
  }
}

# Fill every gap in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
require_supplies_connected

# Save the database, its DEF and the netlist without taps and fill
# Extraction comes after, because it drops the router's patches.
save_stage $::env(STAGE_OUTPUT)
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] [file rootname $::env(STAGE_OUTPUT)].v
flow_note "wrote [file rootname $::env(STAGE_OUTPUT)].v"

# Trace the scan chains through the final netlist
# Each link runs from a QN through buffers, hold delay cells (HB) and
# inverters to the next SI or to a scan_out port. Names are written as in the
# netlist, without escapes.
proc chain_link {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName] $inverted]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|INV|HB)} $master kind]} {
        lappend nets [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ ($kind eq "INV")}]]
      }
    }
  }
  return $found
}
set handle [open $report_dir/chains.txt w]
puts $handle "# chain position instance inverters (from scan_in to each SI; QN feeds the next link)"
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set link [chain_link [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set position 0
  while {1} {
    if {[llength $link] != 1} {
      flow_error "chain $chain breaks after $position flops: [llength $link] loads on the link"
    }
    lassign [lindex $link 0] kind target inverted
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        flow_error "chain $chain ends on $target"
      }
      break
    }
    puts $handle "$chain $position [string map {\\ {}} [$target getName]] $inverted"
    incr position
    set link [chain_link [[$target findITerm QN] getNet]]
  }
  lappend lengths $position
}
close $handle
flow_note "chains of [join $lengths {, }] flops traced into $report_dir/chains.txt"

# Report the cells
# Timing is judged by sign-off on this database. The timing report that stood
# here, on parasitics extracted in this session, read setup 140 to 190 ps
# better and hold 20 to 50 ps worse than sign-off on the same database; its
# cause was not found, so it is gone.
report_utilization
report_vt_share
