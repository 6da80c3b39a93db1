# Vt swaps of the I/O ECO: the base's timing ECO (flow/eco.tcl) at the
# after-ECO budgets. flow/eco.tcl reads only the base constraints, through
# read_timing_mode of flow/tree_timing.tcl, and both are inputs of the base's
# stages, so they stay as they are. Once flow/tree_timing.tcl has been read,
# read_timing_mode is wrapped here so that the functional mode also reads
# eco/budgets.sdc and the ECO's exception, eco/reset_release.sdc.
proc add_eco_budgets {command code result operation} {
  if {[file tail [lindex $command end]] ne "tree_timing.tcl" || [info commands base_read_timing_mode] ne ""} {
    return
  }
  rename read_timing_mode base_read_timing_mode
  proc read_timing_mode {mode parasitics} {
    base_read_timing_mode $mode $parasitics
    if {$mode ne "func"} {
      return
    }
    foreach file {eco/budgets.sdc eco/reset_release.sdc} {
      sta::redirect_string_begin
      read_sdc $file
      set text [sta::redirect_string_end]
      puts -nonewline $text
      if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
        error "check: $file: $line"
      }
    }
    puts "eco_io: func mode at the after-ECO budgets (eco/budgets.sdc, eco/reset_release.sdc)"
  }
}
trace add execution source leave add_eco_budgets

source flow/eco.tcl
if {[info commands base_read_timing_mode] eq ""} {
  error "eco_io: the ECO stage ran without eco/budgets.sdc"
}
