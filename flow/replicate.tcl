# ==============================================================================
# replicate.tcl    Register replication for the fanout target
# ==============================================================================

# The specification allows no flop output more than 16 loads. Synthesis
# decides each register's loads, and the flow's buffering only passes them
# on, so a register over the flow's bar gets copies here: each copy has the
# same master and the same D, clock, reset and scan connections, and takes
# its share of the loads. The bar lies under the target's 16, since scan
# stitching adds one load to each flop and timing repair may clone a gate
# (the fanout script counts the final layout). Sourced by floorplan.tcl once the
# synthesis buffers are gone, so that every load is a direct sink of the
# register's output net or behind an inverter.

set replicate_above 13
set replicate_group 10

# Buffers and inverters by their Liberty function
proc replica_passes {master} {
  global replica_kinds
  set name [$master getName]
  if {![info exists replica_kinds($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set replica_kinds($name) [expr {[llength $cell] && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return $replica_kinds($name)
}

# Loads of a net, through inverters and buffers; any other input pin and
# every output port counts once
proc replica_loads {net} {
  set count [llength [lmap bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set bterm
  }]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![replica_passes [$inst getMaster]]} {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [replica_loads [$output getNet]]
      }
    }
  }
  return $count
}

# The clock of a flop, by walking back to a port (as scan_stitch.tcl does);
# registers of the configuration clock are left alone, so that no crossing's
# source is copied
proc replica_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set replicated {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm CLK] eq "NULL" || [replica_clock $inst] ne "clk"} continue
  if {[string match "u_reg_port.*" [$inst getName]]} continue
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  if {![llength $outputs]} continue
  set loads 0
  foreach output $outputs {
    incr loads [replica_loads [$output getNet]]
  }
  if {$loads <= $replicate_above} continue

  # The loads are shared out, heaviest first, to the lightest of the groups.
  # A single-input sink (an inverter, since the buffers are gone) has its own
  # loads shared out, and a group that takes some of them gets its own copy
  # of it. Output ports stay with the original register.
  set groups [expr {($loads + $replicate_group - 1) / $replicate_group}]
  set items {}
  set ports 0
  foreach output $outputs {
  set pin [[$output getMTerm] getName]
  foreach bterm [[$output getNet] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr ports
    }
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {![replica_passes [$sink getMaster]]} {
      lappend items [list 1 $iterm "" $pin]
      continue
    }
    foreach sink_output [$sink getITerms] {
      if {![$sink_output isOutputSignal] || [$sink_output getNet] eq "NULL"} continue
      foreach load [[$sink_output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set weight 1
        if {[replica_passes [[$load getInst] getMaster]]} {
          set weight 0
          foreach load_output [[$load getInst] getITerms] {
            if {[$load_output isOutputSignal] && [$load_output getNet] ne "NULL"} {
              incr weight [replica_loads [$load_output getNet]]
            }
          }
        }
        lappend items [list $weight $load $sink $pin]
      }
      foreach bterm [[$sink_output getNet] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          error "[$inst getName]: an output port behind [$sink getName]"
        }
      }
    }
  }
  }
  set sums [lrepeat $groups 0]
  lset sums 0 $ports
  set members [lrepeat $groups {}]
  foreach item [lsort -integer -decreasing -index 0 $items] {
    set lightest 0
    for {set group 1} {$group < $groups} {incr group} {
      if {[lindex $sums $group] < [lindex $sums $lightest]} {
        set lightest $group
      }
    }
    lset sums $lightest [expr {[lindex $sums $lightest] + [lindex $item 0]}]
    set list [lindex $members $lightest]
    lappend list $item
    lset members $lightest $list
  }
  if {[::tcl::mathfunc::max {*}$sums] > $replicate_above} {
    error "[$inst getName]: $loads loads split no further than $sums"
  }

  set moved_sinks {}
  for {set group 1} {$group < $groups} {incr group} {
    set name "[$inst getName]_replica$group"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    array unset copy_nets
    foreach output $outputs {
      set pin [[$output getMTerm] getName]
      set copy_nets($pin) [odb::dbNet_create $block "[[$output getNet] getName]_replica$group"]
      [$copy findITerm $pin] connect $copy_nets($pin)
    }
    array unset sink_copies
    foreach item [lindex $members $group] {
      lassign $item weight load sink pin
      set copy_net $copy_nets($pin)
      set target $copy_net
      if {$sink ne ""} {
        set sink_name [$sink getName]
        if {![info exists sink_copies($sink_name)]} {
          set sink_copy [odb::dbInst_create $block [$sink getMaster] "${sink_name}_replica$group"]
          set sink_net [odb::dbNet_create $block "${sink_name}_replica${group}_out"]
          foreach sink_iterm [$sink getITerms] {
            set pin [$sink_copy findITerm [[$sink_iterm getMTerm] getName]]
            if {[$sink_iterm isInputSignal]} {
              $pin connect $copy_net
            } elseif {[$sink_iterm isOutputSignal]} {
              $pin connect $sink_net
            } elseif {[$sink_iterm getNet] ne "NULL"} {
              $pin connect [$sink_iterm getNet]
            }
          }
          set sink_copies($sink_name) $sink_net
          lappend moved_sinks $sink
        }
        set target $sink_copies($sink_name)
      }
      $load disconnect
      $load connect $target
    }
  }

  # An inverter whose loads all moved to copies is removed
  foreach sink [lsort -unique $moved_sinks] {
    set used 0
    foreach sink_output [$sink getITerms] {
      if {[$sink_output isOutputSignal] && [$sink_output getNet] ne "NULL"} {
        incr used [replica_loads [$sink_output getNet]]
      }
    }
    if {!$used} {
      foreach sink_output [$sink getITerms] {
        if {[$sink_output isOutputSignal] && [$sink_output getNet] ne "NULL"} {
          set dead [$sink_output getNet]
          $sink_output disconnect
          odb::dbNet_destroy $dead
        }
      }
      odb::dbInst_destroy $sink
    }
  }
  lappend replicated [list [$inst getName] $loads $sums]
}

puts "Replicated [llength $replicated] registers with more than $replicate_above loads:"
foreach entry $replicated {
  lassign $entry name loads sums
  puts [format "  %-60s %3d loads -> %s" $name $loads [join $sums " + "]]
}
