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

proc open_stage {database} {
  global platform
  read_db $database
  read_libraries
  source $platform/setRC.tcl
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
}
