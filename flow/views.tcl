source flow/setup.tcl
source flow/views_checks.tcl
set_thread_count 2
set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  error "views: VIEW_CORNER is '$corner', not SS, TT or FF"
}
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
if {$mode ni {"" func shift}} {
  error "views: VIEW_MODE is '$mode', not func or shift"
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

# each mode's constraints in reading order; the ECO revision adds its budgets to func
set sdc_files [dict create func constraints/func.sdc shift constraints/shift.sdc]
if {[info exists ::env(VIEW_FUNC_SDC)] && [string trim $::env(VIEW_FUNC_SDC)] ne ""} {
  dict set sdc_files func $::env(VIEW_FUNC_SDC)
}

# arrival of the clock's rising edge at a register, from the clock edge: the
# latest late arrival for -max, the earliest early one for -min
proc reference_arrival {clock pin side} {
  set vertex [lindex [$pin vertices] 0]
  set edge [[sta::find_clock $clock] time rise]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "views: no propagated rising edge of $clock at [sta::get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

if {$mode eq ""} {
  # Functional constraints without the port drivers. write_timing_model would
  # count an input's driving cell into every arc from it, the clock ports' too.
  # scan_en is left free, so that the model carries the setup and hold arcs
  # that the chip's shift mode times it by.
  set constraints $flow_dir/views_[string tolower $corner].sdc
  set text ""
  set dropped 0
  set freed 0
  foreach file [dict get $sdc_files func] {
    set stream [open $file]
    set part [read $stream]
    close $stream
    if {[regexp -line {^\s*set_driving_cell\M.*\\$} $part line]} {
      error "views: $file continues a set_driving_cell line: $line"
    }
    incr dropped [regsub -all -line {^\s*set_driving_cell\M.*$} $part {} part]
    incr freed [regsub -all -line {^\s*set_case_analysis\s+0\s+\[get_ports scan_en\]\s*$} $part {} part]
    append text $part
  }
  if {$freed != 1} {
    error "views: [join [dict get $sdc_files func] { and }] hold scan_en at 0 in $freed lines, 1 expected"
  }
  set stream [open $constraints w]
  puts -nonewline $stream $text
  close $stream
  puts "views: $constraints, [join [dict get $sdc_files func] { and }] without their $dropped set_driving_cell lines and with scan_en free"
  read_constraints $constraints
  report_worst_slack -max
  report_worst_slack -min

  # timing model
  set library snipefly_enc_[string tolower $corner]
  set model $views_dir/$library.lib
  file delete $model
  write_timing_model -library_name $library -cell_name $top $model

  # Supplies as pg_pins at the kit's voltages of the corner, where
  # write_timing_model gives plain input pins.
  set voltages [kit_voltages [corner_libs $corner]]
  set stream [open $model]
  set text [read $stream]
  close $stream
  set power {}
  set ground {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    switch [$bterm getSigType] {
      POWER { lappend power [$bterm getName] }
      GROUND { lappend ground [$bterm getName] }
    }
  }
  if {[llength $power] != 1 || [llength $ground] != 1} {
    error "views: the block has the supplies $power and $ground, one of each expected"
  }
  set maps ""
  foreach {name type kit_name} [list $power primary_power VDD $ground primary_ground VSS] {
    if {![dict exists $voltages $kit_name]} {
      error "views: the kit's $corner Liberty maps no $kit_name"
    }
    set group "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
    if {[regsub "pin\\(\"$name\"\\)\\s*\\{\[^{}\]*\\}" $text $group text] != 1} {
      error "views: $model has no plain pin $name"
    }
    append maps "  voltage_map ($name, [dict get $voltages $kit_name]);\n"
  }
  if {![regsub {\n\s*voltage_unit\s*:[^;\n]*;\n} $text "&$maps" text]} {
    error "views: $model has no voltage_unit"
  }
  regsub -all {\n([ \t]*)pin\("[^"]+"\)\s*\{\n} $text "&\\1  related_power_pin : $power;\n\\1  related_ground_pin : $ground;\n" text
  set stream [open $model w]
  puts -nonewline $stream $text
  close $stream
  check_liberty_ports $model $voltages
  check_liberty_arcs $model scan_en {setup_rising hold_rising}
  check_liberty_read $model $library
} else {
  # the mode's constraints as sign-off reads them, and the port slacks they give
  set files [dict get $sdc_files $mode]
  foreach file $files {
    read_constraints $file
  }
  set reference {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [get_ports [$bterm getName]]
    dict set reference [$bterm getName] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  report_worst_slack -max
  report_worst_slack -min

  # Copy with every port delay that counts from a register's clock arrival
  # turned into a number from the clock edge, at this corner.
  set copy $views_dir/snipefly_enc_${mode}_[string tolower $corner].sdc
  set references {}
  set body ""
  # output ports by the clock of their -max delay, and the maximum delays
  # from input ports that ignore clock latency (see below)
  set output_clock [dict create]
  set port_limits {}
  foreach file $files {
    set stream [open $file]
    set lines [split [string trimright [read $stream]] "\n"]
    close $stream
    set clocks {}
    foreach line $lines {
      if {[regexp {\\$} $line]} {
        error "views: $file continues a line: $line"
      }
      if {[regexp {^\s*source\s+(\S+)\s*$} $line -> library] && [file tail $library] eq "sdc.tcl"} {
        continue
      }
      if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        dict set clocks $variable $clock
        if {![dict exists $references $clock]} {
          lassign [at_mean_arrival $clock] - name - pin
          if {$pin eq ""} {
            error "views: $clock has no reference register at $corner"
          }
          dict set references $clock [list [sta::get_full_name $pin] \
            [reference_arrival $clock $pin max] [reference_arrival $clock $pin min]]
        }
        continue
      }
      if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
            -> indent command variable side delay rest]} {
        if {![dict exists $clocks $variable] || ![string is double -strict $delay]} {
          error "views: $file: no clock or delay in: $line"
        }
        set clock [dict get $clocks $variable]
        lassign [dict get $references $clock] pin late early
        if {$command eq "set_output_delay" && $side eq "max"} {
          if {![regexp {\[get_ports\s+(\{[^\}]*\}|\S+)\]} $rest -> patterns]} {
            error "views: $file: no ports in: $line"
          }
          foreach port [get_ports [string trim $patterns "{}"]] {
            set name [get_full_name $port]
            if {[dict exists $output_clock $name] && [dict get $output_clock $name] ne $clock} {
              error "views: $name has output delays on two clocks"
            }
            dict set output_clock $name $clock
          }
        }
        set latency [expr {$side eq "max" ? $late : $early}]
        set delay [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
        append body "$indent$command -clock $clock -$side [format %.3f $delay] $rest\n"
        continue
      }
      # A maximum delay that ignores clock latency, from input ports: at an
      # output port it also ignores the reference register's arrival that
      # the original output delay counts from, which the copy's numeric
      # delay includes. Each pair of such an input and an output with a
      # delay gets its own limit, less that arrival, at the end of the copy;
      # a line with -to ports is replaced by them.
      if {[regexp {^\s*set_max_delay\s+-ignore_clock_latency\s+(\S+)\s+-from\s+\[get_ports\s+(\{[^\}]*\}|\S+)\](?:\s+-to\s+\[get_ports\s+(\{[^\}]*\}|\S+)\])?\s*$} \
            $line -> limit from to]} {
        if {![string is double -strict $limit]} {
          error "views: $file: no limit in: $line"
        }
        set from_ports {}
        foreach port [get_ports [string trim $from "{}"]] {
          lappend from_ports [get_full_name $port]
        }
        set to_ports {}
        if {$to ne ""} {
          foreach port [get_ports [string trim $to "{}"]] {
            lappend to_ports [get_full_name $port]
          }
        }
        lappend port_limits [list $limit $from_ports $to_ports]
        if {$to eq ""} {
          append body "$line\n"
        }
        continue
      }
      if {[regexp {\$|at_mean_arrival|mean_clock_arrival} $line]} {
        error "views: $file: cannot resolve: $line"
      }
      append body "$line\n"
    }
    append body "\n"
  }
  # the limit of each input and output pair: one given with -to before one
  # without; two different limits of the same kind stop the view
  set pairs [dict create]
  foreach output [dict keys $output_clock] {
    set inputs [dict create]
    foreach item $port_limits {
      lassign $item limit from_ports to_ports
      if {[llength $to_ports] && $output ni $to_ports} {
        continue
      }
      set kind [expr {[llength $to_ports] ? "to" : "any"}]
      foreach input $from_ports {
        if {[dict exists $inputs $input $kind] && [dict get $inputs $input $kind] != $limit} {
          error "views: limits [dict get $inputs $input $kind] and $limit from $input to $output"
        }
        dict set inputs $input $kind $limit
      }
    }
    set clock [dict get $output_clock $output]
    set late [lindex [dict get $references $clock] 1]
    dict for {input kinds} $inputs {
      set limit [expr {[dict exists $kinds to] ? [dict get $kinds to] : [dict get $kinds any]}]
      dict lappend pairs [list [format %.3f [expr {$limit - $late}]] $input] $output
    }
  }
  if {[dict size $pairs]} {
    append body "# maximum delays from the inputs above to outputs, less the reference arrival\n"
  }
  dict for {key outputs} $pairs {
    lassign $key limit input
    append body "set_max_delay -ignore_clock_latency $limit -from \[get_ports {$input}\] -to \[get_ports {[lsort $outputs]}\]\n"
  }
  regsub {^\n+} $body {} body
  set stream [open $copy w]
  puts $stream "# [join $files { and }] at $corner, written by flow/views.tcl on $flow_dir/final.odb"
  puts $stream "#"
  puts $stream "# Port delays count from the clock edge. Each is the budget plus (input) or"
  puts $stream "# minus (output) the clock's derated arrival at a reference register, the"
  puts $stream "# late one for -max and the early one for -min:"
  dict for {clock values} $references {
    lassign $values pin late early
    puts $stream "#   $clock at $pin: late [format %.3f $late] ps, early [format %.3f $early] ps"
  }
  puts $stream ""
  puts -nonewline $stream $body
  puts $stream "# the clock tree is built, and the port delays above include its latency"
  puts $stream "set_propagated_clock \[all_clocks\]"
  close $stream
  dict for {clock values} $references {
    lassign $values pin late early
    puts "views: $mode $corner: $clock at $pin, late [format %.3f $late] ps, early [format %.3f $early] ps"
  }
  check_sdc_commands $copy
  check_sdc_budgets $copy $corner $reference
}
