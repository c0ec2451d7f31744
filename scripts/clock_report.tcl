# ==============================================================================
# clock_report.tcl    Register clock arrival and skew by branch
# ==============================================================================

source scripts/measure_open.tcl
source flow/open.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
  puts "FAIL clock report: $message"
  exit 1
}

set database [setting CLOCK_DB ""]
set spef     [setting CLOCK_SPEF ""]
set estimate [setting CLOCK_ESTIMATE ""]
set corner   [setting CLOCK_CORNER ""]
set output   [setting CLOCK_OUT ""]

# Sign-off bounds only the port registers' distance from the mean arrival.
# The specification's limit on the spread over all registers applies to the
# clocks named with it.
set skew_limit  [setting CLOCK_SKEW_LIMIT ""]
set skew_clocks [setting CLOCK_SKEW_CLOCKS "clk cfg_clk"]

# Instances of the clock gate wrapper. Synthesis names its own leaf gates
# _N_, so this pattern finds only the gates that the RTL places at the root.
set root_pattern [setting CLOCK_ROOT_GATES *.u_icg]

if {![dict exists $corners $corner]} {
  fail "corner '$corner' is none of [dict keys $corners]"
}
if {$output eq ""} {
  fail "no output file given"
}

# A DEF case has no extraction and is timed without wire parasitics
# A database before routing may be timed with wires estimated from placement
if {$estimate ni {"" placement}} {
  fail "unknown estimate '$estimate'"
}
if {$estimate eq "" && ($spef ne "" || [file extension $database] ne ".def")} {
  require_file $spef
}
if {$skew_limit ne "" && (![string is double -strict $skew_limit] || $skew_limit <= 0)} {
  fail "skew limit '$skew_limit' is not a positive number of ns"
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

set block [open_design $database]
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
if {$spef ne ""} {
  read_spef -corner $corner $spef
} elseif {$estimate eq "placement"} {
  source $platform/setRC.tcl
}

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
if {$estimate eq "placement"} {
  estimate_parasitics -placement
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} {
  fail "no clock in constraints/func.sdc on $database"
}

# ------------------------------------------------------------------------------
# Sinks of each clock
# ------------------------------------------------------------------------------

set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

proc pin_name {iterm} {
  # Database names escape brackets; timing names do not
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# {pin {branch kind}} below a port, through buffers, inverters and clock
# gates. The first root gate met names the branch; registers reached
# without one are free.
proc clock_sinks {port} {
  global register_pins root_pattern
  set sinks {}
  set nets [list [list [$port getNet] free]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net branch
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [pin_name $iterm]
      if {[$master isBlock]} {
        dict set sinks $name [list $branch sram]
      } elseif {[dict exists $register_pins $name]} {
        dict set sinks $name [list $branch register]
      } elseif {[string match *lgcp* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set gate [string map {\\ {}} [$inst getName]]
        set next $branch
        if {$branch eq "free" && [string match $root_pattern $gate]} {
          set next $gate
        }
        lappend nets [list [[$inst findITerm GCLK] getNet] $next]
      } elseif {[master_kind $master] ne "other"} {
        lappend nets [list [output_net $inst] $branch]
      }
    }
  }
  return $sinks
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Each register's arrival is its active edge midway between early and late,
# as the port budgets of sign-off take it
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]

proc sram_arrival {name clock} {
  global corner
  set vertex [lindex [[get_pins $name] vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set times [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Arrivals in ns by clock and group, where a group is all, sram or a branch
array set arrival_ns {}
foreach clock $clocks {
  if {![[sta::find_clock $clock] is_propagated]} {
    fail "$clock is not propagated"
  }
  set sources [get_property [get_clocks $clock] sources]
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {[llength $sources] != 1 || $port eq "NULL"} {
    fail "$clock has no single port as its source"
  }
  set sinks [clock_sinks $port]

  set timed {}
  if {[dict exists $arrivals $clock]} {
    dict for {pin times} [dict get $arrivals $clock] {
      dict set timed [get_full_name $pin] [sta::time_sta_ui [dict get $times $corner]]
    }
  }
  dict for {name entry} $sinks {
    lassign $entry branch kind
    if {$kind eq "sram"} {
      set time [sram_arrival $name $clock]
    } elseif {[dict exists $timed $name]} {
      set time [dict get $timed $name]
      dict unset timed $name
    } else {
      set time ""
    }
    if {$time eq ""} {
      fail "$name, a sink of $clock, has no propagated arrival at $corner"
    }
    if {$kind eq "sram"} {
      lappend arrival_ns($clock,sram) [list $time $name]
    } else {
      lappend arrival_ns($clock,all) [list $time $name]
      lappend arrival_ns($clock,$branch) [list $time $name]
    }
  }

  # Every register that the timer clocks must lie on the traced tree
  if {[dict size $timed]} {
    fail "[dict size $timed] registers of $clock (first [lindex [dict keys $timed] 0]) are off its traced tree"
  }
  if {![info exists arrival_ns($clock,all)]} {
    fail "$clock reaches no register on $database"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Count, earliest, mean, latest and skew in ns, then the earliest and latest pins
proc spread {sinks} {
  set sinks [lsort -real -index 0 $sinks]
  set times [lmap sink $sinks { lindex $sink 0 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lassign [lindex $sinks 0] early first
  lassign [lindex $sinks end] late last
  return [list [llength $times] $early $mean $late [expr {$late - $early}] $first $last]
}

set table {}
set extremes {}
set lines {}
lappend table "Register clock arrival at $corner, functional mode, $database"
lappend table ""
lappend table [format "%-8s %-30s %6s %9s %9s %9s %9s" clock branch sinks earliest mean latest skew]
set over {}
set verdicts {}
foreach clock $clocks {
  set branches [lmap key [lsort [array names arrival_ns $clock,*]] { lindex [split $key ,] 1 }]
  set order [list all {*}[lsearch -all -inline -not -regexp $branches {^(all|free|sram)$}]]
  foreach group {free sram} {
    if {$group in $branches} {
      lappend order $group
    }
  }
  foreach group $order {
    lassign [spread $arrival_ns($clock,$group)] count early mean late skew first last
    set labels {all "all registers" free "free registers" sram "SRAM clock pins"}
    set label [expr {[dict exists $labels $group] ? [dict get $labels $group] : $group}]
    lappend table [format "%-8s %-30s %6d %9.3f %9.3f %9.3f %9.3f" $clock $label \
      $count $early $mean $late $skew]
    lappend extremes [format "%-8s %-30s %s" $clock $label "$first to $last"]
    lappend lines [format "CLOCK corner=%s clock=%s branch=%s sinks=%d earliest_ns=%.3f mean_ns=%.3f latest_ns=%.3f skew_ns=%.3f earliest_pin=%s latest_pin=%s" \
      $corner $clock $group $count $early $mean $late $skew $first $last]
    if {$group eq "all"} {
      lappend verdicts [format "%s %.3f ns" $clock $skew]
      if {$skew_limit ne "" && $clock in $skew_clocks && $skew > $skew_limit} {
        lappend over $clock
      }
    }
  }
}
if {[llength [array names arrival_ns *,sram]]} {
  lappend table "" "SRAM clock pins are tapped ahead of their registers and are left out of the skew."
}
lappend table ""
lappend table [format "%-8s %-30s %s" clock branch "earliest and latest pin"] {*}$extremes

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join [list {*}$table "" {*}$lines] \n]
close $handle
puts [join $table \n]
puts [join $lines \n]

set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "%s clock report: register skew at %s %s, limit %s (%s)" \
  $verdict $corner [join $verdicts ", "] [expr {$skew_limit eq "" ? "none" : "$skew_limit ns"}] $database]
exit [expr {[llength $over] ? 1 : 0}]
