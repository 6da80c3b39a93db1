yosys -import
package require json

set top snipefly_enc
set out $::env(FLOW_DIR)
set lib_dir $::env(LIB_DIR)

# sources from the design description
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set sources [dict get $design files]
set includes {}
foreach dir [dict get $design inc] {
  lappend includes -I$dir
}
set parameters {}
if {[info exists ::env(PREDICTORS)] && $::env(PREDICTORS) ne ""} {
  lappend parameters -G PREDICTORS=$::env(PREDICTORS)
}

# cells of the slow corner; the memory is a black box from its own view
set liberty {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_*.lib]
  }
}
set memory_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
foreach file [concat $liberty [list $memory_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# register arrays stay flip-flops; every memory of the design is a macro
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --no-implicit-memories \
  --top $top {*}$includes {*}$parameters {*}$sources
setattr -unset init
hierarchy -check -top $top

# coarse synthesis, then keep the units and wrappers as modules
synth -top $top -run :fine
foreach pattern {enc_* engine_* merger_* regs_* sram_1r1w_128x64* clock_gate* sync_cell* reset_sync*} {
  setattr -mod -set keep_hierarchy 1 $pattern
}
synth -top $top -flatten -run coarse:fine -noabc
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops keep the register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# engine_front's one-bit carried fields are arrays declared [1:LAST] (LAST =
# 17). Yosys numbers an ascending array's bits from its right end, so the
# flop of stage s takes the name of bit 17 - s. The odd stages' flops go by
# their alias without _held (epoch[17 - s]), as in the RTL when other tools
# read it; the even stages' flops go by the _held array, which the RTL reads
# as a memory whose words are numbered by stage (epoch_held[s]). Those are
# renamed to their stage.
set carried {stripe_held row_first_held frame_first_held epoch_held}
tee -q -o $out/synth_flops.txt select -list engine_front*/t:*DFF*
set file [open $out/synth_flops.txt]
set lines [split [read $file] "\n"]
close $file
set renames {}
foreach line $lines {
  if {[regexp {^(\S+)/\\?(\w+)\[(\d+)\]_reg$} $line -> module base index] && $base in $carried} {
    if {$index > 16 || $index % 2 == 0} {
      error "synth: $module: $base\[$index\]_reg is not an even stage of 1 to 17"
    }
    dict lappend renames $module [list $base $index]
  }
}
if {[dict size $renames] != 4} {
  error "synth: carried flops found in [dict size $renames] modules, 4 engines expected"
}
dict for {module flops} $renames {
  yosys cd $module
  foreach flop $flops {
    lassign $flop base index
    yosys rename "\\$base\[$index\]_reg" "\\${base}\[[expr {17 - $index}]\]_reg"
  }
  yosys cd ..
}

# flops in LVT; DFFHQx4 has no scan twin
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}
dfflibmap -liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib] {*}$dont_use
opt

# logic mapped for delay at the pixel clock in LVT; timing repair moves
# critical cells to SLVT later, within the specification's share
setundef -zero
set abc_libs {}
foreach file $liberty {
  if {[string match *_LVT_* $file]} {
    lappend abc_libs -liberty $file
  }
}
set stat_libs {}
foreach file $liberty {
  lappend stat_libs -liberty $file
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$dont_use \
  -constr $out/abc.constr -D 1111
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
tee -o $out/synth_check.rpt check -assert -mapped
tee -o $out/synth_stat.rpt stat -top $top {*}$stat_libs -liberty $memory_lib
tee -q -o $out/synth_stat.json stat -top $top -hierarchy -json {*}$stat_libs -liberty $memory_lib
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v

# cells by unit against the plan, without buffers and macros
proc count_cells {types} {
  set counts {cells 0 buffers 0 flops 0}
  dict for {type count} $types {
    set count [dict get $count count]
    if {[string match BUF* $type]} {
      dict incr counts buffers $count
    } elseif {[string match *_ASAP7_* $type]} {
      dict incr counts cells $count
      if {[string match *DFF* $type] || [string match SDF* $type]} {
        dict incr counts flops $count
      }
    }
  }
  return $counts
}
set stats [dict get [json::json2dict [read [open $out/synth_stat.json]]] modules]
set report [open $out/synth_units.rpt w]
set line "%-32s %8s %8s %8s %8s"
puts $report [format $line unit cells buffers flops planned]
set vt {L 0 R 0 SL 0}
set units {enc_engine 0 enc_merger 0}
dict for {module stat} $stats {
  set types [dict get $stat num_cells_by_type]
  if {[regexp {^\\?snipefly_enc$} $module]} {
    set total [count_cells $types]
    dict for {type count} $types {
      if {[regexp {_ASAP7_75t_(L|R|SL)$} $type -> flavour]} {
        dict incr vt $flavour [dict get $count count]
      }
    }
  }
  if {![regexp {^\\?(enc_\w+)\$snipefly_enc\.(\S+)$} $module -> unit instance]} continue
  set counts [count_cells $types]
  dict incr units $unit [dict get $counts cells]
  set plan ""
  if {[dict exists {enc_engine 9000 enc_merger 8000} $unit]} {
    set plan [dict get {enc_engine 9000 enc_merger 8000} $unit]
  }
  puts $report [format $line $instance {*}[dict values $counts] $plan]
}
set rest [expr {[dict get $total cells] - [dict get $units enc_engine] - [dict get $units enc_merger]}]
puts $report [format $line "rest (distributor, registers, top)" $rest "" "" 6000]
puts $report [format $line "snipefly_enc" {*}[dict values $total] 50000]
set all [expr {[dict get $vt L] + [dict get $vt R] + [dict get $vt SL]}]
puts $report [format "threshold voltage: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of %d cells" \
  [expr {100.0 * [dict get $vt L] / $all}] [expr {100.0 * [dict get $vt R] / $all}] \
  [expr {100.0 * [dict get $vt SL] / $all}] $all]
close $report
