# ==============================================================================
# scan.tcl    Scan flop replacement ahead of the power grid
# ==============================================================================

source flow/open.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $design

# ------------------------------------------------------------------------------
# Clock gate test enable
# ------------------------------------------------------------------------------

# Synthesis tied the test pin of its own gates low. Join them to the net that
# drives the root gates' test pin, so that every gate passes the shift clock.
set block [ord::get_db_block]
set root_nets {}
set tied_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} continue
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
    lappend tied_pins $pin
  } else {
    lappend root_nets [$net getName]
  }
}
set root_nets [lsort -unique $root_nets]
if {[llength $root_nets] != 1} {
  error "root clock gates use [llength $root_nets] test enable nets: $root_nets"
}
set test_net [$block findNet [lindex $root_nets 0]]
foreach pin $tied_pins {
  $pin disconnect
  $pin connect $test_net
}
puts "Joined [llength $tied_pins] synthesized clock gates to [$test_net getName]"

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Chains are stitched by placement later, in scan_stitch.tcl
scan_replace

# Every scan flop shifts while scan_en is high
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_enable
  }
}

write_db $build/2_scan.odb
