# ============================================================================
# eco_route.tcl : detailed route of the ECO's changes (after flow/eco.tcl)
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]

read_db [need_file [stage_path 7_eco_edit]]
set block [ord::get_db_block]
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_TREE_LAYERS]

# ----------------------------------------------------------------------------
# Pins without an access point
# ----------------------------------------------------------------------------

# On a routed block the router can stop with DRT-1231 ("Pin ... does not
# have access point") on a net that still has its old wire. Run H2 stopped
# so twice, on scan-enable pins of nets that its repair had not touched.
# Pin access is run first, and every standard-cell pin that it leaves
# without a preferred access point has its net's wire destroyed, so that
# the route connects it afresh. (R6 had no such pin, its macros apart,
# whose pins have none stored; nor had H3's changed database, whose route
# stopped at H2's first pin all the same, so this finds only the plain
# case.)
proc pins_without_access {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock]} continue
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc clear_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

pin_access
set cleared {}
set lacking [pins_without_access $block]
foreach iterm $lacking {
  set net [$iterm getNet]
  if {[clear_net $net]} {
    lappend cleared [$net getName]
  }
}
puts [format "figure %-20s %d" pins_without_access [llength $lacking]]
puts "eco_route: [llength $lacking] standard-cell pins without a preferred access point;\
  [llength $cleared] of their nets lose their wires"
foreach iterm [lrange $lacking 0 19] {
  puts "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[$iterm getNet] getName])"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco_route: $unrouted nets without wires"
if {$unrouted == 0} {
  puts "eco_route: nothing to route, the database is kept"
  save_stage 7_eco
  exit
}

set route_options [list -droute_end_iter [setting ECO_DRT_ITERATIONS] \
  -output_drc [file join [setting PNR_DIR] reports 7_eco_drc.rpt] -verbose 1]

# When the router still stops with DRT-1231, the pins that it names lose
# their nets' wires and the route runs again, three times at most. A stop
# in the first round costs about 12 minutes on 10 threads (H3). The error
# returns only its code, and the log file is not yet written when it
# returns (H2's second start), so the router's messages are copied into a
# string as well.
proc access_stop_pins {text} {
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc find_pin_net {block pin} {
  set cut [string last / $pin]
  set inst_name [string range $pin 0 [expr {$cut - 1}]]
  set pin_name  [string range $pin [expr {$cut + 1}] end]
  foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set handled {}
for {set round 0} {1} {incr round} {
  utl::teeStringBegin
  set stopped [catch {detailed_route {*}$route_options} message]
  set route_text [utl::teeStringEnd]
  if {!$stopped} break
  if {![string match "*1231*" $message] || $round == 3} {
    save_stage 7_eco_failed
    fail "ECO route stopped: $message"
  }
  set count 0
  foreach pin [access_stop_pins "$route_text\n$message"] {
    if {$pin in $handled} continue
    lappend handled $pin
    set net [find_pin_net $block $pin]
    if {$net eq "NULL"} continue
    clear_net $net
    incr count
    puts "eco_route: route stopped at $pin without an access point; net [$net getName] is routed again"
  }
  if {$count == 0} {
    save_stage 7_eco_failed
    fail "ECO route stopped ($message) and the log names no new pin with a net"
  }
}
set markers [drt::detailed_route_num_drvs]
puts [format "figure %-20s %s" drc_markers $markers]
puts [format "figure %-20s %s" route_starts [expr {$round + 1}]]
if {![design_is_routed]} {
  save_stage 7_eco_failed
  fail "some nets are not routed after the ECO route"
}
# As after the detailed route: markers stop the flow unless DRT_ALLOW_MARKERS
# hands them to sign-off's DRC, which lists them.
if {$markers > 0} {
  if {[setting DRT_ALLOW_MARKERS] ne "1"} {
    save_stage 7_eco_failed
    fail "$markers routing markers left after the ECO route"
  }
  puts "eco_route: $markers routing markers left for sign-off's DRC to list"
}
save_stage 7_eco
