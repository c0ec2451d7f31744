# ==============================================================================
# gen_lef_case.tcl    Abstract with in_valid moved to Metal4
# ==============================================================================

# Written at run time from the built abstract, so that no kit-derived view is
# kept in the repository

lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

set pin_start [string first "  PIN in_valid\n" $text]
set pin_end   [string first "  END in_valid\n" $text]
if {$pin_start < 0 || $pin_end < 0} {
  puts stderr "$source: no pin in_valid"
  exit 1
}

set pin [string range $text $pin_start $pin_end]
if {[regsub -all {LAYER Metal3 ;} $pin {LAYER Metal4 ;} moved] == 0} {
  puts stderr "$source: in_valid has no Metal3 shape"
  exit 1
}

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle [string replace $text $pin_start $pin_end $moved]
close $handle
