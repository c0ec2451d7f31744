# ==============================================================================
# pdn.tcl    Power grid with SRAM straps
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Metal5 runs parallel to the rails, so a Metal5 stripe over the cells would
# cut the rails beneath it off from every TopMetal1 stripe. Metal5 is used
# only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Upright SRAMs
# ------------------------------------------------------------------------------

# Their supply bars run upright on Metal4 in two bands, VDD! near the pins and
# VDDARRAY! beyond, so a strap pitch of 20 um crosses both bands several times
define_pdn_grid -name sram_upright -macro -cells $srams -orient {R0 MX} \
  -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.00 -spacing 2.00 -pitch 20.00 -offset 5.00
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Turned SRAMs
# ------------------------------------------------------------------------------

# Turned, the supply bars run along the strip, so no strap can cross them.
# Each bar gets a Metal5 stripe of its own width laid over it, joined by Via4
# along its length and by TopVia1 where TopMetal1 crosses.
proc supply_bars {inst} {
  set width [[$inst getMaster] getWidth]
  set bars {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [[$iterm getNet] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} continue
        switch [$inst getOrient] {
          R90  { lassign [list [$shape xMin] [$shape xMax]] low high }
          R270 { lassign [list [expr {$width - [$shape xMax]}] [expr {$width - [$shape xMin]}]] low high }
          default { error "[$inst getName] is not turned" }
        }
        dict set bars "$low $high" $net
      }
    }
  }
  return $bars
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270}} continue
  set grid "sram_turned_[$inst getId]"
  define_pdn_grid -name $grid -macro -instances [$inst getName] -grid_over_boundary \
    -halo $macro_halo -voltage_domains CORE
  dict for {span net} [supply_bars $inst] {
    lassign $span low high
    add_pdn_stripe -grid $grid -layer Metal5 -nets $net -number_of_straps 1 -pitch 1000.0 \
      -width [expr {double($high - $low) / $dbu}] -offset [expr {($low + $high) / 2.0 / $dbu}]
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen
