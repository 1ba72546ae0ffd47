# Macro placement procedures

# Macro instances of one master, in name order
proc find_macros {master_name} {
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set by_name [$inst getName] $inst
    }
  }
  if {![dict size $by_name]} {
    flow_error "no instance of $master_name"
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

# Round down to a pitch in microns
proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-9) * $pitch}
}

# Stack macros upwards from a corner and fix them, gap microns apart
# Their y stays on the M4 pitch, so that pins on M4 sit on tracks.
proc place_column {insts x y orient {gap 0}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set y [snap $y 0.048]
  foreach inst $insts {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height}]
    if {$gap > 0} {
      set y [expr {ceil(($y + $gap) / 0.048 - 1e-6) * 0.048}]
    }
  }
}
