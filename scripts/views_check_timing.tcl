# ============================================================================
# views_check_timing.tcl : read-back of netlist, SPEF, SDC and Liberty
# ============================================================================

set part  $env(CHECK_PART)
set views $env(VIEWS_DIR)
set top   $env(TOP)
set work  $env(CHECK_DIR)

proc result {ok item text} {
  puts [format "%s %-22s %s" [expr {$ok ? "pass" : "fail"}] $item $text]
}

# Runs a read command with its messages captured: any warning or error
# fails the item, so no line of a view goes unread.
proc read_view {item path args} {
  if {![file readable $path]} {
    result 0 $item "missing $path"
    return 0
  }
  sta::redirect_string_begin
  set status [catch {{*}$args $path} message]
  set log [sta::redirect_string_end]
  set problems [regexp -all -inline -line {^.*(Warning|Error|WARNING|ERROR).*$} $log]
  if {$status} {
    lappend problems $message
  }
  if {[llength $problems] > 0} {
    result 0 $item "[llength $problems] messages reading [file tail $path], first: [lindex $problems 0]"
    return 0
  }
  result 1 $item "[file tail $path] read"
  return 1
}

proc read_kit {corner} {
  suppress_msg 1212
  uplevel #0 [list source [file join $::env(KIT_DIR) libs.tcl]]
  foreach lib [concat [set ::kit_libs_$corner] [set ::kit_macro_libs_$corner]] {
    read_liberty $lib
  }
}

proc read_block {corner spef_corner} {
  read_kit $corner
  if {![read_view netlist_read [file join $::views $::top.v] read_verilog]} {
    return 0
  }
  link_design $::top

  set spef [file join $::views ${::top}_$spef_corner.spef]
  read_view spef_${spef_corner}_read $spef read_spef

  # A driver without a load (an unread input, an unused register-file
  # output) has no wire to annotate. Any other driver must be annotated whole.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  set section ""
  set dangling 0
  set partial_count 0
  set missing {}
  set partial {}
  foreach line [split $log \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section missing
    } elseif {[regexp {^Found (\d+) partially} $line -> partial_count]} {
      set section partial
    } elseif {[string trim $line] ne "" && $section ne ""} {
      set name [string trim $line]
      if {$section eq "partial"} {
        lappend partial $name
        continue
      }
      if {[string first / $name] >= 0} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      } else {
        set net [get_nets -quiet $name]
      }
      set loads 0
      if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]]
      }
      if {$loads == 0} {
        incr dangling
      } else {
        lappend missing $name
      }
    }
  }
  set text "[llength [get_nets -hierarchical *]] nets, [llength $missing] loaded drivers unannotated,\
    $partial_count partially, $dangling drivers without load"
  if {[llength $missing] + $partial_count > 0} {
    append text ", first: [lindex [concat $missing $partial] 0]"
  }
  result [expr {[llength $missing] + $partial_count == 0}] spef_${spef_corner}_annotation $text
  return 1
}

# ----------------------------------------------------------------------------
# Port slack for the comparison
# ----------------------------------------------------------------------------

# Clocks at their pins with source latency 0 and propagated (the model
# takes its clock tree delay off an ideal clock), every data port at delay
# 0 of its clock, no uncertainty and no driving cell. Both sides get the
# func mode's 5% derate, as the parent will apply it to the model; the
# register files' 10% applies inside the flat block only.
proc compare_constraints {flat} {
  create_clock -name clk -period 909 [get_ports clk]
  create_clock -name axi_clk -period 1818 [get_ports axi_clk]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set clock [expr {[string match s_axi_* $name] || $name eq "axi_rst_n" ? "axi_clk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  set_load 5 [all_outputs]
  set_case_analysis 0 [get_ports scan_en]
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  if {$flat} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]
  }
}

# Worst setup and hold slack of the paths from each data input and to each
# output, in ps, empty where none is timed. The reset pins are left out,
# since their bounds are exceptions of the func mode (a maximum delay and no
# hold check), and scan_en is held at 0.
proc port_slacks {{scene ""}} {
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {rst_n axi_rst_n scan_en}} continue
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set values {}
    foreach delay {max min} {
      set paths [find_timing_paths $side $port -path_delay $delay {*}$scenes -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        lappend values {}
      } else {
        lappend values [format %.2f [get_property [lindex $paths 0] slack]]
      }
    }
    dict set slacks $name $values
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------

switch $part {
  flat {
    # Netlist, SS parasitics and the flat block's port slack
    if {[read_block slow ss]} {
      compare_constraints 1
      set slacks [port_slacks]
      set channel [open [file join $work flat_ss.txt] w]
      dict for {name values} $slacks {
        puts $channel "$name $values"
      }
      close $channel
      result 1 flat_port_slack "[dict size $slacks] data ports timed flat at SS"
    }
  }

  func - shift {
    # Netlist with TT parasitics and the func constraints, or FF and shift
    set spef_corner [dict get {func tt shift ff} $part]
    if {[read_block [dict get {tt typical ff fast} $spef_corner] $spef_corner]} {
      if {[read_view sdc_${part}_read [file join $views ${top}_$part.sdc] read_sdc]} {
        set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
        set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
        result 1 sdc_${part}_timing [format "worst setup %.1f ps, worst hold %.1f ps at %s (for information)" \
          $setup $hold [string toupper $spef_corner]]
      }
    }
  }

  model {
    # The three models, each in a corner of its own so that it is timed
    # with its own arcs, and the SS model against the flat block.
    set corners {}
    foreach corner {ss tt ff} {
      if {[file readable [file join $views ${top}_$corner.lib]]} {
        lappend corners $corner
      } else {
        result 0 liberty_${corner}_read "missing [file join $views ${top}_$corner.lib]"
      }
    }
    if {"ss" ni $corners} {
      puts done
      exit
    }
    define_corners {*}$corners
    set cells {}
    foreach corner $corners {
      set path [file join $views ${top}_$corner.lib]
      if {![read_view liberty_${corner}_read $path read_liberty -corner $corner]} continue
      set library [sta::find_liberty ${top}_$corner]
      set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $top]}]
      if {$cell eq "NULL"} {
        result 0 liberty_${corner}_cell "no cell $top in library ${top}_$corner"
        continue
      }
      set pins 0
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {![$port is_bus]} {
          incr pins
          continue
        }
        set members [$port member_iterator]
        while {[$members has_next]} {
          $members next
          incr pins
        }
        $members finish
      }
      $ports finish
      set arcs 0
      foreach arc_set [$cell timing_arc_sets] {
        incr arcs
      }
      result [expr {$pins == 565 && [$cell find_liberty_port VDD] ne "NULL" && [$cell find_liberty_port VSS] ne "NULL"}] liberty_${corner}_cell \
        "$pins pins (563 signals, VDD and VSS expected), $arcs arc sets"
      dict set cells $corner $cell
    }
    if {![dict exists $cells ss]} {
      puts done
      exit
    }

    # A one-instance top around the SS model.
    set wrapper [file join $work ${top}_model.v]
    set channel [open $wrapper w]
    set names {}
    set declarations {}
    set connections {}
    set ports [[dict get $cells ss] liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set name [$port name]
      set width 1
      if {[$port is_bus]} {
        set width 0
        set members [$port member_iterator]
        while {[$members has_next]} {
          $members next
          incr width
        }
        $members finish
      }
      set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
      lappend names $name
      lappend declarations "  [get_property $port direction] $range$name;"
      lappend connections "    .$name\($name\)"
    }
    $ports finish
    puts $channel "module ${top}_model ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $top block ("
    puts $channel [join $connections ",\n"]
    puts $channel "  );"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${top}_model
    set linked [get_full_name [get_lib_cells -of_objects [get_cells block]]]
    if {$linked ne "${top}_ss/$top"} {
      result 0 liberty_link "the wrapper linked $linked, not ${top}_ss/$top"
      puts done
      exit
    }
    compare_constraints 0
    set model [port_slacks ss]

    # Comparison with the flat block at SS.
    set flat_file [file join $work flat_ss.txt]
    if {![file readable $flat_file]} {
      result 0 liberty_vs_flat "missing $flat_file from the flat part"
      puts done
      exit
    }
    set flat {}
    set channel [open $flat_file]
    while {[gets $channel line] >= 0} {
      dict set flat [lindex $line 0] [lrange $line 1 end]
    }
    close $channel

    # Slack of the model less slack of the flat block, by direction and check.
    set table [open [file join $work liberty_vs_flat.txt] w]
    set header [format "%-18s %10s %10s %8s %10s %10s %8s" port setup_flat setup_lib diff hold_flat hold_lib diff]
    puts $table $header
    puts "figure $header"
    set differences {}
    set untimed {}
    dict for {name values} $flat {
      if {![dict exists $model $name]} {
        lappend untimed "$name missing from the model"
        continue
      }
      set direction [get_property [get_ports $name] direction]
      set line [format "%-18s" $name]
      foreach index {0 1} check {setup hold} {
        set flat_value  [lindex $values $index]
        set model_value [lindex [dict get $model $name] $index]
        if {$flat_value eq "" && $model_value eq ""} {
          append line [format " %10s %10s %8s" - - -]
          continue
        }
        if {$flat_value eq "" || $model_value eq ""} {
          lappend untimed "$name $check timed in one view only"
          append line [format " %10s %10s %8s" [expr {$flat_value eq "" ? "-" : $flat_value}] \
            [expr {$model_value eq "" ? "-" : $model_value}] ?]
          continue
        }
        set difference [expr {$model_value - $flat_value}]
        append line [format " %10.2f %10.2f %8.2f" $flat_value $model_value $difference]
        dict lappend differences "$direction $check" [list $difference $name]
      }
      puts $table $line
      if {$name in {lmw0_ready lmr1_word[40] enq0_valid deq1_queue[3] s_axi_wdata[0] lmw0_valid lmr1_addr[7]
                    enq0_ready deq1_rsp_ptr[3] s_axi_rdata[5]}} {
        puts "figure [string trim $line]"
      }
    }
    close $table
    dict for {key list} $differences {
      set sorted [lsort -real -index 0 $list]
      set median [lindex $sorted [expr {[llength $sorted] / 2}] 0]
      puts [format "figure %-6s %-5s model less flat: %.1f (%s) to %.1f (%s), median %.1f ps, %d ports" \
        {*}$key [lindex $sorted 0 0] [lindex $sorted 0 1] [lindex $sorted end 0] [lindex $sorted end 1] \
        $median [llength $sorted]]
    }
    result [expr {[llength $untimed] == 0}] liberty_vs_flat \
      "[dict size $flat] ports compared at SS, [llength $untimed] timed in one view only[expr {[llength $untimed] ? ", first: [lindex $untimed 0]" : ""}]"
  }

  default {
    result 0 part "CHECK_PART $part is none of flat, model, func, shift"
  }
}

puts done
