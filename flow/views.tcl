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
