# Clock leaves of the routed design, sourced by eco.tcl once the routed
# wires are read and before any repair. Every edit here is made in the
# database; the nets whose pins change or move are routed again with those
# of the repairs.
#
# Three faults of the tree as routed are mended (run D1, sign-off and the
# leaf table of runs/e2_post_route_eco.rst):
# - leaf buffers that stand 40 to 98 um from the registers that they drive,
#   which gave up to 164 ps of clock slew at their registers;
# - leaves and gated branches whose registers are clocked well before or
#   after the tree's mean, which set the port-register skew, the spread and
#   the worst enable setup of a clock gate (u_fetch1.u_gate_skid: its
#   registers at 470 to 517 ps against a mean of 544 ps);
# - macro leaves whose three macros lie up to 71 um apart, driven by one
#   tree buffer.
#
# ECO_LEAF_DISTANCE: a leaf buffer further than this from the middle of its
#   registers (um) is moved there.
# ECO_LEAF_SPAN: a leaf whose loads reach further than this from their
#   middle (um) gets ECO_LEAF_STRONG.
# ECO_SKEW_MARGIN: a leaf or gated branch whose registers' mean lies further
#   than this from the mean of all registers of clk (ps) is moved a tree
#   level: delayed by a tree buffer when early, tapped one level higher when
#   late.

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_clock_cells {}
set eco_clock_moved {}

proc eco_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "eco: [get_full_name $pin] has no clock arrival" }
  return [expr {[$path arrival] * 1e12}]
}
proc eco_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc eco_is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# A leaf is a tree buffer whose loads are the clock pins of registers or
# macros alone (a repair buffer in front of data pins is none).
proc eco_leaf_loads {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return {} }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return {} }
    if {![$master isSequential] && ![$master isBlock]} { return {} }
    if {[lsearch -exact {CLK clk} [[$iterm getMTerm] getName]] < 0} { return {} }
    lappend loads $iterm
  }
  return $loads
}

proc eco_clock_summary {label} {
  set times {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] { lappend times [eco_arrival $pin] }
  set sorted [lsort -real $times]
  puts [format "eco: clock %s clk registers %d, %.1f to %.1f ps, mean %.1f ps" $label [llength $times] \
    [lindex $sorted 0] [lindex $sorted end] [eco_mean $times]]
  return [eco_mean $times]
}

# cells of the tree made here
set eco_made 0
proc eco_tree_buffer {location} {
  set master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
  set inst [odb::dbInst_create [ord::get_db_block] $master clkbuf_eco_[incr ::eco_made]]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::eco_clock_cells $inst
  return $inst
}
proc eco_tree_net {} {
  set net [odb::dbNet_create [ord::get_db_block] clknet_eco_[incr ::eco_made]]
  $net setSigType CLOCK
  return $net
}
# a tree buffer in front of one clock pin
proc eco_delay {iterm} {
  set net [$iterm getNet]
  set buffer [eco_tree_buffer [[$iterm getInst] getLocation]]
  [$buffer findITerm A] connect $net
  $iterm disconnect
  [$buffer findITerm Y] connect [eco_tree_net]
  $iterm connect [[$buffer findITerm Y] getNet]
}
# one clock pin moved from its net to the input net of that net's driver; a
# tree buffer left driving nothing is listed in eco_idle, and eco.tcl removes
# it once the incremental global route has ended: removed while that route
# was open, such buffers crashed the router (signal 11 in
# GlobalRouter::updateDirtyRoutes, run E3, try 3).
set eco_idle {}
proc eco_retap {iterm} {
  set net [$iterm getNet]
  set driver [eco_driver $net]
  if {$driver eq ""} { return 0 }
  set parent [$driver getInst]
  if {![eco_is_tree_buffer $parent]} { return 0 }
  set upstream [[$parent findITerm A] getNet]
  if {$upstream eq "NULL" || [llength [$upstream getBTerms]]} { return 0 }
  $iterm disconnect
  $iterm connect $upstream
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    lappend ::eco_idle [$parent getName]
  }
  return 1
}

set eco_mean_before [eco_clock_summary routed]

# The tree's cells are kept; they are released for these edits and kept
# again at the end of the stage.
set eco_kept {}
foreach inst [$eco_block getInsts] {
  if {[$inst isDoNotTouch] && [eco_is_tree_buffer $inst]} {
    $inst setDoNotTouch 0
    lappend eco_kept [$inst getName]
  }
}

# branches of clk: each register's leaf buffer, and the clock gate above it
# if it is gated
set leaf_times [dict create]
set gate_times [dict create]
set leaf_gate [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set time [eco_arrival $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set driver [eco_driver [$iterm getNet]]
  if {$driver eq "" || ![eco_is_tree_buffer [$driver getInst]]} continue
  set leaf [$driver getInst]
  dict lappend leaf_times $leaf $time
  set net [[$leaf findITerm A] getNet]
  set gate ""
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    set up [eco_driver $net]
    if {$up eq ""} break
    set inst [$up getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
      break
    }
    if {![eco_is_tree_buffer $inst]} break
    set net [[$inst findITerm A] getNet]
  }
  if {$gate ne ""} {
    dict lappend gate_times $gate $time
    dict set leaf_gate $leaf $gate
  }
}
set margin $::env(ECO_SKEW_MARGIN)

# early gated branches: a buffer in front of the gate
set gates_delayed 0
set delayed_gates [dict create]
dict for {gate times} $gate_times {
  if {[eco_mean $times] < $eco_mean_before - $margin} {
    $gate setDoNotTouch 0
    eco_delay [$gate findITerm CLK]
    $gate setDoNotTouch 1
    dict set delayed_gates $gate 1
    incr gates_delayed
  }
}

# leaves: early ones delayed, late ones tapped a level higher; a leaf under
# a gate that was delayed is left as it is
set leaves_delayed 0
set leaves_retapped 0
dict for {leaf times} $leaf_times {
  if {[dict exists $leaf_gate $leaf] && [dict exists $delayed_gates [dict get $leaf_gate $leaf]]} continue
  set mean [eco_mean $times]
  if {$mean < $eco_mean_before - $margin} {
    eco_delay [$leaf findITerm A]
    incr leaves_delayed
  } elseif {$mean > $eco_mean_before + $margin} {
    incr leaves_retapped [eco_retap [$leaf findITerm A]]
  }
}
puts "eco: clock $gates_delayed early gated branches and $leaves_delayed early leaves delayed by a tree buffer, $leaves_retapped late leaves tapped a level higher, [llength $eco_idle] tree buffers left idle"

# leaf buffers moved to their loads, and strong ones for wide leaves
set strong [[ord::get_db] findMaster $::env(ECO_LEAF_STRONG)]
if {$strong eq "NULL"} { error "eco: no cell $::env(ECO_LEAF_STRONG)" }
set moved 0
set strengthened 0
foreach inst [$eco_block getInsts] {
  if {![eco_is_tree_buffer $inst]} continue
  set loads [eco_leaf_loads $inst]
  if {![llength $loads]} continue
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    if {!$found} { lassign [[$iterm getInst] getLocation] load_x load_y }
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set span 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    if {!$found} { lassign [[$iterm getInst] getLocation] load_x load_y }
    set span [expr {max($span, abs($load_x - $x) + abs($load_y - $y))}]
  }
  lassign [$inst getLocation] inst_x inst_y
  if {abs($inst_x - $x) + abs($inst_y - $y) > $::env(ECO_LEAF_DISTANCE) * $eco_dbu} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend eco_clock_moved $inst
    incr moved
  }
  if {$span > $::env(ECO_LEAF_SPAN) * $eco_dbu && [$inst getMaster] ne $strong} {
    $inst swapMaster $strong
    incr strengthened
  }
}
puts "eco: clock $moved leaf buffers moved to the middle of their loads, $strengthened made $::env(ECO_LEAF_STRONG)"

foreach name $eco_kept {
  set inst [$eco_block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
foreach inst $eco_clock_cells { $inst setDoNotTouch 1 }
