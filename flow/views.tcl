source flow/setup.tcl
source flow/views_checks.tcl
set_thread_count 2
set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  error "views: VIEW_CORNER is '$corner', not SS, TT or FF"
}
set ::clock_tree_built 1
read_db $flow_dir/final.odb

# this corner alone, so that no other corner's delays enter its view
suppress_message STA 1212
suppress_message STA 1111
define_corners $corner
foreach lib [concat [corner_libs $corner] $macro_lib] {
  read_liberty -corner $corner $lib
}

# parasitics of the abstract session, which runs first
set views_dir $flow_dir/views
set spef $views_dir/snipefly_enc.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $flow_dir/final.odb]} {
  error "views: $spef is missing or older than $flow_dir/final.odb; run flow/views_abstract.tcl first"
}
read_spef $spef
check_annotation

# Functional constraints without the port drivers. write_timing_model would
# count an input's driving cell into every arc from it, the clock ports' too.
set constraints $flow_dir/views_[string tolower $corner].sdc
set stream [open constraints/func.sdc]
set text [read $stream]
close $stream
if {[regexp -line {^\s*set_driving_cell\M.*\\$} $text line]} {
  error "views: constraints/func.sdc continues a set_driving_cell line: $line"
}
set dropped [regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text]
set stream [open $constraints w]
puts -nonewline $stream $text
close $stream
puts "views: $constraints, constraints/func.sdc without its $dropped set_driving_cell lines"
sta::redirect_string_begin
read_sdc $constraints
set text [sta::redirect_string_end]
puts -nonewline $text
if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
  error "views: $constraints: $line"
}
report_worst_slack -max
report_worst_slack -min

# timing model
set model $views_dir/snipefly_enc_[string tolower $corner].lib
file delete $model
write_timing_model -library_name snipefly_enc_[string tolower $corner] -cell_name $top $model
check_liberty_ports $model
