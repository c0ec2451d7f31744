# ==============================================================================
# setup.tcl    Kit views, corners and block settings
# ==============================================================================

set design   $::env(DESIGN)
set build    $::env(BUILD)
set threads  $::env(THREADS)
set reports  $build/reports

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set frame_sram  RM_IHPSG13_1P_256x48_c2_bm_bist
set gain_sram   RM_IHPSG13_1P_256x32_c2_bm_bist
set srams       [list $frame_sram $gain_sram]

set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lef  $platform/lef/sg13g2_stdcell.lef
set sram_lefs [lmap sram $srams { string cat $sram_dir/lef/$sram.lef }]

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C
set corners {
  slow {cells slow_1p08V_125C  srams slow_1p08V_125C}
  fast {cells fast_1p32V_m40C  srams fast_1p32V_m55C}
}

proc corner_libs {corner} {
  global corners platform sram_dir srams
  set libs [list $platform/lib/sg13g2_stdcell_[dict get $corners $corner cells].lib]
  foreach sram $srams {
    lappend libs $sram_dir/lib/${sram}_[dict get $corners $corner srams].lib
  }
  return $libs
}

# The kit's own list: clock gates go in only where the flow puts them
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Synthesis and scan
# ------------------------------------------------------------------------------

set clock_period    7.27
set clock_gate      sg13g2_slgcp_1
set gate_min_flops  4
set scan_chains     8

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline was fixed at RTL freeze from 54% start utilization at 2:1, and
# a later RTL change must not move it
set core_size           {2104.32 1054.62}
set macro_halo          10.0
set core_margin         {4.80 3.78}

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

set place_density  0.55
set signal_layers  {Metal2 Metal5}
set clock_layers   {Metal2 Metal5}
