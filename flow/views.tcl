# ==============================================================================
# views.tcl    Hand-off views of the final layout
# ==============================================================================

# VIEW is lef, or a corner (slow, fast) for the Liberty timing model. Each
# corner is written in a session of its own, so that no view mixes delays.
# The model is written from the functional constraints on the extracted
# parasitics, as sign-off scales them at that corner.

source flow/open.tcl
source flow/extract.tcl
set view  $::env(VIEW)
set views $build/views
file mkdir $views

if {$view eq "lef"} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # The writer bounds each layer's obstruction by the block's shapes, which
  # leaves strips along the north and south edges open. The SoC must route
  # nothing over the block below TopMetal2, so those obstructions are
  # widened to the die.
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set die_rect [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set file [open $views/$design.lef]
  set lines [split [read $file] \n]
  close $file
  set layer ""
  set in_obs 0
  set widened 0
  set out {}
  foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set layer [lindex $line 1]
    } elseif {$in_obs && $word eq "RECT" && $layer in {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
      set line "     $die_rect"
      incr widened
    }
    lappend out $line
  }
  if {$widened != 6} {
    error "expected one obstruction on each of Metal1 to TopMetal1, widened $widened"
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file [join $out \n]
  close $file
  exit
}

open_corner $build/6_final.odb $view
set spef $build/6_final_$view.spef
if {![file exists $spef]} {
  error "$spef is missing; the final stage writes it"
}
read_spef -corner $view $spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
write_timing_model -scene $view -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
