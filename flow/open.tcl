# ==============================================================================
# open.tcl    OpenROAD session with views and corners
# ==============================================================================

source flow/setup.tcl
set_thread_count $threads
file mkdir $reports

proc read_libraries {} {
  global corners
  define_corners {*}[dict keys $corners]
  foreach corner [dict keys $corners] {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Sign-off extracts the routed layout once and reads it with the capacitance
# scaled per corner: by 1.12 at slow and by 0.88 at fast. The platform's wire
# estimates are set at each corner with the same scale, so that repair before
# routing sees the wire delays that sign-off will.
set corner_cap_scale {slow 1.12 fast 0.88}

proc scale_capacitance {command args} {
  global corner_cap_scale
  dict for {corner scale} $corner_cap_scale {
    set scaled {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      lappend scaled $word
      if {$word eq "-capacitance"} {
        incr i
        lappend scaled [expr {[lindex $args $i] * $scale}]
      }
    }
    $command -corner $corner {*}$scaled
  }
}

proc read_wire_rc {file} {
  rename ::set_layer_rc ::kit_set_layer_rc
  rename ::set_wire_rc ::kit_set_wire_rc
  proc ::set_layer_rc {args} { scale_capacitance ::kit_set_layer_rc {*}$args }
  proc ::set_wire_rc {args} { scale_capacitance ::kit_set_wire_rc {*}$args }
  set failed [catch {source $file} message]
  rename ::set_layer_rc {}
  rename ::set_wire_rc {}
  rename ::kit_set_layer_rc ::set_layer_rc
  rename ::kit_set_wire_rc ::set_wire_rc
  if {$failed} {
    error "$file: $message"
  }
}

# The kit's layer values come from other designs. Under this block's grid,
# the flow's extraction of the routed run-006 layout gives Metal5 more than
# twice the kit's capacitance, which hid 2.3 ns of setup at global routing.
# These values are a least-squares fit over its 20,571 nets longer than
# 20 um, before the corner scale.
proc read_extracted_rc {} {
  foreach {layer resistance capacitance} {
    Metal2 4.4E-04 1.405E-04
    Metal3 4.4E-04 1.704E-04
    Metal4 4.4E-04 1.701E-04
    Metal5 4.4E-04 1.921E-04
  } {
    scale_capacitance ::set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach via {Via1 Via2 Via3 Via4} {
    scale_capacitance ::set_layer_rc -via $via -resistance 2.0E-02
  }
}

proc open_stage {database} {
  global platform
  read_db $database
  read_libraries
  read_wire_rc $platform/setRC.tcl
  read_extracted_rc
}

proc placed_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Every name in a constraint file must match, so that a typing error stops
# the flow instead of leaving a path unconstrained. Each pattern of a query
# is tried on its own.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      while {[llength $args]} {
        set args [lassign $args word]
        if {$word in {-filter -of_objects -hierarchical_separator}} {
          set args [lassign $args value]
          lappend options $word $value
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options} {
        foreach pattern $patterns {
          if {![llength [::flow_QUERY {*}$options $pattern]]} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      if {[llength $patterns]} {
        return [::flow_QUERY {*}$options $patterns]
      }
      return [::flow_QUERY {*}$options]
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }

  # Repair takes no fanout limit from the kit's Liberty default of 8, so the
  # limit is set here for every net
  set_max_fanout 8 [current_design]
}

# One corner alone, for the hand-off timing views: with several corners
# loaded, a written view can mix their delays
proc open_corner {database corner} {
  global corners platform corner_cap_scale
  read_db $database
  define_corners $corner
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  set corner_cap_scale [dict create $corner [dict get $corner_cap_scale $corner]]
  read_wire_rc $platform/setRC.tcl
  read_extracted_rc
}
