# ==============================================================================
# extract.tcl    Extraction, read as sign-off scales it at each corner
# ==============================================================================

# Sign-off extracts with the flow's rules once and reads the result with the
# capacitance unit scaled by corner_cap_scale (open.tcl). The same is done
# here, so that the flow's extracted slack is the one that sign-off reads.
# Extraction drops the router's patches from the database, so a database that
# is still to be written is extracted in a session of its own
# (extract_stage.tcl).
proc write_extraction {prefix} {
  global platform corner_cap_scale
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $prefix.spef

  set handle [open $prefix.spef]
  set text [read $handle]
  close $handle
  if {[regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT SCALE PF} text] != 1} {
    error "$prefix.spef: no '*C_UNIT 1 PF' line to scale"
  }
  dict for {corner scale} $corner_cap_scale {
    set handle [open ${prefix}_$corner.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT SCALE PF" "*C_UNIT $scale PF"] $text]
    close $handle
  }
}

proc read_scaled_spef {prefix} {
  global corner_cap_scale
  dict for {corner scale} $corner_cap_scale {
    if {![file exists ${prefix}_$corner.spef]} {
      error "${prefix}_$corner.spef is missing"
    }
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

proc read_extracted_parasitics {prefix} {
  write_extraction $prefix
  read_scaled_spef $prefix
}
