set platform /opt/orfs/flow/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set top snipefly_enc
set_thread_count 8

# kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lef $platform/lef/fakeregfile_128x64.lef
set macro_lib $platform/lib/NLDM/fakeregfile_128x64.lib

proc corner_libs {corner} {
  global platform
  set files {}
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2201*.lib* $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib*]
    }
  }
  return $files
}

# modes and corners
set modes {func shift}
set corners {SS FF}

proc read_views {} {
  global tech_lef cell_lefs macro_lef macro_lib corners
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_libraries
}

proc read_libraries {} {
  global macro_lib corners
  suppress_message STA 1212
  suppress_message STA 1111
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  read_liberty $macro_lib
}

# every mode at every corner
proc read_timing {} {
  global modes corners macro_lib platform
  read_libraries
  foreach mode $modes {
    sta::redirect_string_begin
    read_sdc -mode $mode constraints/$mode.sdc
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
      error "check: constraints/$mode.sdc: $line"
    }
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_libs $corner] $macro_lib]
    }
  }
  source $platform/setRC.tcl
}

proc save {stage} {
  global flow_dir
  write_db $flow_dir/$stage.odb
}

# legal placement with a site of padding each side, so that neighbouring
# cells' M1 pins and their M2 access stand apart; the first detailed route
# (run 17) left three quarters of its violations on M2 between packed cells
proc legalize {} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
}

# pins by script, grouped by interface and in bit order, on M4 tracks 0.432 um
# apart and inside the die (DRT-0255 on a pin centred on the edge). West,
# south to north: test, pixel bus with clk_pix at the middle, register port.
# East, from the south-east corner up to below the memories: the stream.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc port_order {edge} {
  if {$edge eq "west"} {
    return [list \
      {*}[bus scan_in 8] scan_en test_mode {*}[bus scan_out 8] {} {} \
      {*}[bus pix_data 32] clk_pix {*}[lrange [bus pix_data 64] 32 end] \
      pix_valid pix_frame_start pix_row_start rst_pix_n {} {} \
      clk_reg rst_reg_n reg_req reg_write reg_ack {*}[bus reg_addr 16] {*}[bus reg_wdata 32] {*}[bus reg_rdata 32]]
  }
  return [list axis_tready axis_tvalid axis_tlast {*}[bus axis_tid 3] {*}[bus axis_tkeep 16] {*}[bus axis_tdata 128]]
}

proc place_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set pitch 0.432

  # clk_pix on the M4 track nearest the middle of the west edge
  set west [port_order west]
  set clock_y [expr {0.012 + 0.048 * round(($height / 2 - 0.012) / 0.048)}]
  set first_y [expr {$clock_y - [lsearch -exact $west clk_pix] * $pitch}]
  set placed 0
  foreach {edge x y} [list west 0 $first_y east $width [expr {0.012 + 0.048 * 21}]] {
    foreach name [port_order $edge] {
      if {$name ne ""} {
        if {[$block findBTerm $name] eq "NULL"} {
          error "place_ports: no port $name"
        }
        place_pin -pin_name $name -layer M4 -location "$x $y" -pin_size {0.048 0.024} -force_to_die_boundary
        incr placed
      }
      set y [expr {$y + $pitch}]
    }
  }
  if {$placed != [llength [$block getBTerms]]} {
    error "place_ports: $placed of [llength [$block getBTerms]] ports placed"
  }
}
