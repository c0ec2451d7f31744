# ==============================================================================
# clock_network.tcl    Clock network power by branch and level
# ==============================================================================

source scripts/measure_open.tcl
source flow/open.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
  puts "FAIL clock network: $message"
  exit 1
}

set database      [setting POWER_DB ""]
set spef          [setting POWER_SPEF ""]
set activity_file [setting ACTIVITY_TCL ""]
set vcd           [setting ACTIVITY_VCD ""]
set scope         [setting ACTIVITY_SCOPE ""]
set output        [setting POWER_OUT ""]
set limit         [setting POWER_LIMIT_MW ""]
set case          [setting CLOCK_POWER_CASE ""]
set root_pattern  [setting CLOCK_ROOT_GATES *.u_icg]
set clock_ports   {clk cfg_clk}

# Pins of the clock network that must take their activity from the source
set coverage_limit 0.95

if {$output eq ""} {
  fail "no output file given"
}
if {($activity_file eq "") == ($vcd eq "")} {
  fail "give exactly one activity source, ACTIVITY_TCL or ACTIVITY_VCD"
}
if {$vcd ne "" && $scope eq ""} {
  fail "ACTIVITY_VCD needs ACTIVITY_SCOPE"
}
require_file [expr {$vcd eq "" ? $activity_file : $vcd}]
if {$spef ne "" || [file extension $database] ne ".def"} {
  require_file $spef
}
if {$limit ne "" && (![string is double -strict $limit] || $limit <= 0)} {
  fail "limit '$limit' is not a positive number of mW"
}
if {$case ni {"" buf16}} {
  fail "unknown case '$case'"
}

# ------------------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------------------

set block [open_design $database]
tie_open_sram_clocks $block

# The simulation netlist renames the tie cells, and the workload file keeps
# the layout's names
if {$vcd ne ""} {
  rename_tie_cells $block
}

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}

# ------------------------------------------------------------------------------
# Clock network from each port
# ------------------------------------------------------------------------------

proc plain {name} {
  return [string map {\\ {}} $name]
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [plain [get_full_name $pin]] 1
}

# Each cell of the network gets its clock, level, output pin, children, the
# first root gate above or at it, and the sinks on the net it drives.
# Registers are kept with the root gate above them, or free.
set cells {}
set register_branch {}
proc walk {port} {
  global cells register_pins register_branch root_pattern
  set clock [$port getName]
  set free [expr {$clock eq "clk" ? "free" : $clock}]
  set found 0
  set nets [list [list [$port getNet] "" 0 ""]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net parent level gate
    if {$net eq "NULL"} continue
    set sinks {registers 0 gates 0 srams 0}
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict incr sinks srams
        continue
      }
      if {[dict exists $register_pins [plain [$inst getName]]/[[$iterm getMTerm] getName]]} {
        dict incr sinks registers
        dict set register_branch [$inst getName] [expr {$gate eq "" ? $free : $gate}]
        continue
      }
      set below $gate
      if {[string match *lgcp* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        dict incr sinks gates
        if {$gate eq "" && $clock eq "clk" && [string match $root_pattern [plain [$inst getName]]]} {
          set below [plain [$inst getName]]
        }
        set driver [$inst findITerm GCLK]
      } elseif {[master_kind $master] ne "other"} {
        set driver ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
          }
        }
      } else {
        continue
      }
      set next [expr {$driver eq "" ? "NULL" : [$driver getNet]}]
      dict set cells $inst [dict create clock $clock level [expr {$level + 1}] gate $below \
        output $driver children {} sinks {registers 0 gates 0 srams 0}]
      lappend children $inst
      lappend nets [list $next $inst [expr {$level + 1}] $below]
      incr found
    }
    if {$parent ne ""} {
      dict set cells $parent sinks $sinks
      dict set cells $parent children $children
    }
  }
  return $found
}

foreach name $clock_ports {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    fail "no port $name on $database"
  }
  if {![walk $port]} {
    fail "port $name drives no clock network on $database"
  }
}

# ------------------------------------------------------------------------------
# Branch of each cell
# ------------------------------------------------------------------------------

# Destinations below a cell that is not behind a root gate: the root gates
# it feeds, free for registers clocked without one, and sram for SRAM pins.
# A cell that feeds one root gate alone is still trunk, since no gate stops
# its clock.
proc destinations {inst} {
  global cells
  set gate [dict get $cells $inst gate]
  if {$gate ne ""} {
    return [list $gate]
  }
  set found {}
  if {[dict get $cells $inst sinks registers]} {
    lappend found free
  }
  if {[dict get $cells $inst sinks srams]} {
    lappend found sram
  }
  foreach child [dict get $cells $inst children] {
    lappend found {*}[destinations $child]
  }
  return [lsort -unique $found]
}

dict for {inst cell} $cells {
  if {[dict get $cell clock] ne "clk"} {
    set branch [dict get $cell clock]
  } elseif {[dict get $cell gate] ne ""} {
    set branch [dict get $cell gate]
  } else {
    set reached [destinations $inst]
    set branches [lsearch -all -inline -not -exact $reached sram]
    if {![llength $branches]} {
      set branch [expr {"sram" in $reached ? "sram taps" : "free"}]
    } elseif {$branches eq "free"} {
      set branch free
    } else {
      set branch trunk
    }
  }
  dict set cells $inst branch $branch
}

# ------------------------------------------------------------------------------
# Bad input case
# ------------------------------------------------------------------------------

# Every clock buffer at the largest drive, resized before anything is timed
if {$case eq "buf16"} {
  set resized 0
  dict for {inst cell} $cells {
    set master [[$inst getMaster] getName]
    if {[master_kind [$inst getMaster]] eq "buffer" && $master ne "sg13g2_buf_16"} {
      if {![replace_cell [sta::find_instance [$inst getName]] sg13g2_buf_16]} {
        fail "[$inst getName] ($master) cannot take sg13g2_buf_16"
      }
      incr resized
    }
  }
  puts "case buf16: $resized clock buffers resized to sg13g2_buf_16"
}

# ------------------------------------------------------------------------------
# Parasitics, constraints and activity
# ------------------------------------------------------------------------------

if {$spef ne ""} {
  read_spef $spef
}

# With clocks defined, the timer gives every pin of a clock's ungated
# network that clock's own rate, whatever was annotated there. The workload
# file has that rate on those pins, so it is read with the propagated clocks
# that sign-off times with. A simulated window may stop a clock, so it is
# read as the idle-power check reads it, without constraints and with a
# virtual clock, which read_vcd needs.
if {$vcd eq ""} {
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
  set_propagated_clock [all_clocks]
  set source_origin user

  set handle [open $activity_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}} $line -> name rate duty]} {
      set given([subst -nocommands -novariables $name]) [list $rate $duty]
    }
  }
  close $handle

  # The file joins instance and pin with a dot
  set annotated 0
  foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity \
                                 [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
      set name [string map {\\ {} / .} [get_full_name $object]]
      if {[info exists given($name)]} {
        $setter $object {*}$given($name)
        incr annotated
      }
    }
  }
  if {!$annotated} {
    fail "$activity_file annotates no pin of $database"
  }
  set source "activity file $activity_file, $annotated pins and ports"
} else {
  create_clock -name activity -period $clock_period
  set source_origin vcd
  read_vcd -scope $scope $vcd
  set source "VCD $vcd, scope $scope"
}

set scene [sta::cmd_scene]

# Pins whose activity came from the source. A clock's own rate counts where
# the file gave that pin the same rate.
proc from_source {pin} {
  global source_origin given
  lassign [get_property $pin activity] rate duty origin
  if {$origin eq $source_origin} {
    return 1
  }
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {$origin ne "clock" || ![info exists given($name)]} {
    return 0
  }
  set expected [lindex $given($name) 0]
  return [expr {abs($rate - $expected) <= 0.01 * $expected}]
}

# ------------------------------------------------------------------------------
# Power, capacitance and sinks of each group
# ------------------------------------------------------------------------------

proc add {name group key value} {
  upvar #0 $name sums
  if {![dict exists $sums $group $key]} {
    dict set sums $group $key 0
  }
  dict set sums $group $key [expr {[dict get $sums $group $key] + $value}]
}

set totals {}
set pins 0
set covered 0
set uncovered {}
dict for {inst cell} $cells {
  set timed [sta::find_instance [$inst getName]]
  lassign [sta::instance_power $timed $scene] internal switching leakage total
  set driver [dict get $cell output]
  set pin_cap 0.0
  set wire_cap 0.0
  set net NULL
  if {$driver ne ""} {
    set net [[sta::find_pin [$inst getName]/[[$driver getMTerm] getName]] net]
  }
  if {$net ne "NULL"} {
    set pin_cap [$net pin_capacitance $scene max]
    set wire_cap [expr {[$net capacitance $scene max] - $pin_cap}]
  }
  set clock [dict get $cell clock]
  set branch [dict get $cell branch]
  set master [[$inst getMaster] getName]
  foreach group [list [list $clock $branch [dict get $cell level]] [list $clock $branch all] [list all all all]] {
    add totals $group cells 1
    add totals $group "master $master" 1
    foreach kind {registers gates srams} {
      add totals $group $kind [dict get $cell sinks $kind]
    }
    foreach key {pin_cap wire_cap internal switching leakage total} {
      add totals $group $key [set $key]
    }
  }

  foreach pin [get_pins -of_objects $timed] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[from_source $pin]} {
      incr covered
    } elseif {[llength $uncovered] < 5} {
      lappend uncovered "[get_full_name $pin] ([lindex [get_property $pin activity] 2])"
    }
  }
}

# Registers' own power, by the branch above them
set register_power {}
foreach name [dict keys $register_branch] {
  set branch [dict get $register_branch $name]
  lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage total
  foreach group [list $branch all] {
    add register_power $group registers 1
    foreach key {internal switching leakage total} {
      add register_power $group $key [set $key]
    }
  }
}

set coverage [expr {double($covered) / $pins}]
if {$coverage < $coverage_limit} {
  fail [format "%d of %d clock network pins (%.1f %%) have activity from %s, below %.0f %%, first %s" \
    $covered $pins [expr {100 * $coverage}] $source [expr {100 * $coverage_limit}] [join $uncovered ", "]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc mw {watts} {
  return [expr {$watts * 1e3}]
}

proc pf {farads} {
  return [expr {$farads * 1e12}]
}

proc masters {values} {
  set counts {}
  dict for {key count} $values {
    if {[string match "master *" $key]} {
      lappend counts [list [lindex $key 1] $count]
    }
  }
  return [join [lmap entry [lsort -integer -decreasing -index 1 $counts] { join $entry " x " }] ", "]
}

# Branches in tree order: trunk, root gates, free, SRAM taps, then cfg_clk
proc branch_order {clock} {
  global totals
  set branches {}
  foreach group [dict keys $totals] {
    lassign $group group_clock branch level
    if {$group_clock eq $clock && $level eq "all"} {
      lappend branches $branch
    }
  }
  set gates [lsort [lsearch -all -inline -not -regexp $branches {^(trunk|free|sram taps)$}]]
  set order {}
  foreach branch [list trunk {*}$gates free "sram taps"] {
    if {$branch in $branches} {
      lappend order $branch
    }
  }
  return $order
}

proc levels {clock branch} {
  global totals
  set found {}
  foreach group [dict keys $totals] {
    lassign $group group_clock group_branch level
    if {$group_clock eq $clock && $group_branch eq $branch && $level ne "all"} {
      lappend found $level
    }
  }
  return [lsort -integer $found]
}

proc group_row {clock branch level} {
  global totals
  set values [dict get $totals [list $clock $branch $level]]
  return [format "%-8s %-28s %5s %6d %6d %6d %6d %8.3f %8.3f %9.4f %9.4f %9.5f %9.4f  %s" \
    $clock $branch $level [dict get $values cells] [dict get $values registers] \
    [dict get $values gates] [dict get $values srams] \
    [pf [dict get $values pin_cap]] [pf [dict get $values wire_cap]] \
    [mw [dict get $values internal]] [mw [dict get $values switching]] \
    [mw [dict get $values leakage]] [mw [dict get $values total]] [masters $values]]
}

set header [format "%-8s %-28s %5s %6s %6s %6s %6s %8s %8s %9s %9s %9s %9s  %s" \
  clock branch level cells regs gates srams "pin pF" "wire pF" "int mW" "sw mW" "leak mW" "total mW" masters]

set table {}
lappend table "Clock network power at the typical corner, $database"
lappend table "Activity from $source"
lappend table [format "Activity from the source on %d of %d clock network pins (%.1f %%)" \
  $covered $pins [expr {100 * $coverage}]]
if {$case ne ""} {
  lappend table "Case $case: every clock buffer resized to sg13g2_buf_16"
}
lappend table "Sinks and capacitance are those of the nets that each group drives."

lappend table "" "Branch totals" "" $header
foreach clock $clock_ports {
  foreach branch [branch_order $clock] {
    lappend table [group_row $clock $branch all]
  }
}
lappend table [group_row all all all]

lappend table "" "By branch and level" "" $header
foreach clock $clock_ports {
  foreach branch [branch_order $clock] {
    foreach level [levels $clock $branch] {
      lappend table [group_row $clock $branch $level]
    }
  }
}

set register_row "%-28s %9s %9s %9s %9s %9s"
lappend table "" "Registers clocked by each branch" ""
lappend table [format $register_row branch registers "int mW" "sw mW" "leak mW" "total mW"]
foreach branch [lsort [dict keys $register_power]] {
  if {$branch eq "all"} continue
  set values [dict get $register_power $branch]
  lappend table [format "%-28s %9d %9.4f %9.4f %9.4f %9.4f" $branch [dict get $values registers] \
    [mw [dict get $values internal]] [mw [dict get $values switching]] \
    [mw [dict get $values leakage]] [mw [dict get $values total]]]
}
set values [dict get $register_power all]
lappend table [format "%-28s %9d %9.4f %9.4f %9.4f %9.4f" all [dict get $values registers] \
  [mw [dict get $values internal]] [mw [dict get $values switching]] \
  [mw [dict get $values leakage]] [mw [dict get $values total]]]

# One line per branch, with the power of the registers below it
set lines {}
foreach clock [list {*}$clock_ports all] {
  set branches [expr {$clock eq "all" ? "all" : [branch_order $clock]}]
  foreach branch $branches {
    set values [dict get $totals [list $clock $branch all]]
    set registers [expr {[dict exists $register_power $branch] ? [dict get $register_power $branch total] : 0.0}]
    lappend lines [format "CLOCK_POWER clock=%s branch=%s cells=%d registers=%d gates=%d srams=%d pin_pf=%.4f wire_pf=%.4f internal_mw=%.4f switching_mw=%.4f leakage_mw=%.5f total_mw=%.4f register_mw=%.4f" \
      $clock [string map {" " _} $branch] [dict get $values cells] [dict get $values registers] \
      [dict get $values gates] [dict get $values srams] \
      [pf [dict get $values pin_cap]] [pf [dict get $values wire_cap]] \
      [mw [dict get $values internal]] [mw [dict get $values switching]] \
      [mw [dict get $values leakage]] [mw [dict get $values total]] [mw $registers]]
  }
}

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join [list {*}$table "" {*}$lines] \n]
close $handle

# The OpenROAD console garbles one long write, so lines go out singly
foreach line [list {*}$table {*}$lines] {
  puts $line
}

set power [mw [dict get $totals {all all all} total]]
if {$limit eq ""} {
  exit 0
}
set verdict [expr {$power > $limit ? "FAIL" : "PASS"}]
puts [format "%s clock network: %.3f mW (limit %s mW)" $verdict $power $limit]
exit [expr {$verdict eq "FAIL"}]
