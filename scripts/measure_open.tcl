# ==============================================================================
# measure_open.tcl    Database and DEF loading for measurement scripts
# ==============================================================================

foreach {key value} {DESIGN cuillin_ical BUILD build/flow THREADS 4} {
  if {![info exists ::env($key)]} {
    set ::env($key) $value
  }
}
source flow/setup.tcl
set_thread_count $threads

proc require_file {path} {
  if {$path eq "" || ![file exists $path]} {
    puts "FAIL missing input '$path'"
    exit 1
  }
}

proc lef_files {} {
  global tech_lef cell_lef sram_lefs
  return [list $tech_lef $cell_lef {*}$sram_lefs]
}

# A DEF case file is read with the kit's LEF views
proc open_design {path} {
  require_file $path
  if {[file extension $path] eq ".def"} {
    foreach lef [lef_files] {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
  return [ord::get_db_block]
}

# A second design, in a database of its own beside the session's
proc load_block {path} {
  require_file $path
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    foreach lef [lef_files] {
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  return [[$db getChip] getBlock]
}

proc read_slow_liberty {} {
  foreach lib [corner_libs slow] {
    read_liberty $lib
  }
}

# Buffers, delay cells and inverters by their Liberty function
proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {![info exists master_kinds($name)]} {
    set kind other
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] && [$cell is_buffer]} {
      set kind buffer
    } elseif {[llength $cell] && [$cell is_inverter]} {
      set kind inverter
    }
    set master_kinds($name) $kind
  }
  return $master_kinds($name)
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Fillers, decaps and antenna diodes are not counted as cells
proc logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] eq "CORE"}]
}

# The clock tree stage leaves the SRAM clock pins open until they are
# tapped, so a database from that stage gets them on the clock port's net
proc tie_open_sram_clocks {block} {
  set tied 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm A_CLK]
    if {[[$inst getMaster] isBlock] && $pin ne "NULL" && [$pin getNet] eq "NULL"} {
      $pin connect [[$block findBTerm clk] getNet]
      incr tied
    }
  }
  return $tied
}

# The idle-power check's bad case: the root clock gates, which the RTL
# instantiates by name, get their enables from a tie-high net of the design
proc open_root_gates {block} {
  set high ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
      set high [[$inst findITerm L_HI] getNet]
      break
    }
  }
  set opened 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match u_* [$inst getName]]} {
      set enable [$inst findITerm GATE]
      $enable disconnect
      $enable connect $high
      incr opened
    }
  }
  return $opened
}

# Tie cells share their names with the nets they drive, which the database
# allows and Verilog does not. The simulation netlist and the power run both
# rename them, so that the dumped activity finds its pins.
proc rename_tie_cells {block} {
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename "[$inst getName]_cell"
    }
  }
}
