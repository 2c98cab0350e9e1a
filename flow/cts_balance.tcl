read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The repair before this stage kept the tree's buffers; they are released
# here so that idle ones can be removed, and every buffer of the tree as it
# leaves this stage, its own included, is kept again at the end.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
proc keep_tree {} {
  set block [ord::get_db_block]
  set kept 0
  set pending [list [$block findNet clk] [$block findNet ring_clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match BUF* $cell]} {
        $inst setDoNotTouch 1
        incr kept
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $cell]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $kept
}

# gated branches
# The builder balances the clock gates' tree against the registers' tree only
# coarsely, and one trial spread clk over 245 ps at the slow corner. Each
# branch (the registers behind one gate, or the ungated ones) is brought to
# the median branch arrival: a branch more than a buffer late is tapped
# higher up the tree, and an early one gets tree buffers in front of it.
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "cts: [get_full_name $pin] has no clock arrival" }
  return [expr {[$path arrival] * 1e12}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The branches are timed on global-route parasitics. Balanced on the
# placement estimate, run B4's tree spread from 87 to 210 ps once routed,
# while the global-route estimate put each branch's mean within 8 ps (one
# standard deviation) of its routed mean, 30 ps late on the whole.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
set_propagated_clock [all_clocks]
proc route_and_time {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

route_and_time

# A tree buffer's own delay is taken from the builder's buffers that drive a
# single load, the case of a buffer in front of a gate.
set delays {}
foreach inst [get_cells -quiet -filter "ref_name == $::env(CTS_BUFFER)" *] {
  set output [$inst find_pin Y]
  if {[llength [get_pins -quiet -of_objects [$output net] -filter "direction == input"]] != 1} continue
  lappend delays [expr {[arrival $output] - [arrival [$inst find_pin A]]}]
}
if {[llength $delays] < 10} { error "cts: too few tree buffers to measure a buffer delay" }
set buffer_delay [median $delays]
puts [format "cts: tree buffer delay %.1f ps at the slow corner, median of %d" $buffer_delay [llength $delays]]

# branch arrivals of a clock: gate instance (or "" for the ungated registers)
# to the arrivals of its registers, and the pins where the ungated registers'
# own tree leaves the one that they share with the gates
proc branches {clock} {
  set arrivals {}
  set gated_pins {}
  set ungated_paths {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set steps [lreverse [$path pins]]
    set gate ""
    foreach step $steps {
      if {[string match */GCLK [get_full_name $step]]} { set gate [$step instance] }
    }
    dict lappend arrivals $gate [expr {[$path arrival] * 1e12}]
    if {$gate eq ""} {
      lappend ungated_paths $steps
    } else {
      foreach step $steps { dict set gated_pins $step 1 }
    }
  }
  if {![dict exists $arrivals ""]} { error "cts: $clock has no ungated register" }
  set roots {}
  foreach steps $ungated_paths {
    foreach step $steps {
      if {[$step is_load] && ![dict exists $gated_pins $step]} {
        dict set roots $step 1
        break
      }
    }
  }
  return [list $arrivals [dict keys $roots]]
}

proc branch_target {arrivals} {
  set means {}
  dict for {gate times} $arrivals { lappend means [mean $times] }
  return [median $means]
}

proc report_branches {clock arrivals label} {
  set means {}
  dict for {gate times} $arrivals { lappend means [mean $times] }
  set means [lsort -real $means]
  puts [format "cts: %s %s, %d branch means from %.1f to %.1f ps, median %.1f ps" \
    $clock $label [llength $means] [lindex $means 0] [lindex $means end] [median $means]]
}

# late branches
# A gate that arrives late is moved up the tree: its clock pin leaves its
# net and hangs on a branch of two tree buffers, one beside a tree buffer
# high enough to take out the lateness and one at the gate. Tree buffers
# left driving nothing are removed.
proc retap_plan {gate excess buffer_delay} {
  set clock_pin [$gate find_pin CLK]
  set gate_arrival [arrival $clock_pin]
  set net [$clock_pin net]
  set tap ""
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} break
    set driver [lindex $drivers 0]
    set inst [$driver instance]
    if {![string match BUF* [get_property $inst ref_name]]} break
    set input [$inst find_pin A]
    set net [$input net]
    set tap [list $net $inst]
    if {$gate_arrival - [arrival $input] >= $excess + 2 * $buffer_delay} break
  }
  return $tap
}

# Tree cells and nets are made in the database directly: the resizer's
# insert_buffer loses track of the parasitics once a clock pin has moved
# (EST-0104), and its legaliser fails on a buffer over a macro pin while the
# global route is loaded (SIGFPE in pointOffMacro).
set made 0
proc tree_buffer {prefix location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
  set inst [odb::dbInst_create $block $master ${prefix}_[incr ::made]]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}
proc tree_net {} {
  set net [odb::dbNet_create [ord::get_db_block] clknet_balance_[incr ::made]]
  $net setSigType CLOCK
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc retap {sta_gate sta_net sta_inst} {
  set block [ord::get_db_block]
  set gate [sta::sta_to_db_inst $sta_gate]
  set clock_iterm [$gate findITerm CLK]
  set old [$clock_iterm getNet]
  set tap [sta::sta_to_db_net $sta_net]
  set far [tree_buffer clkbuf_retap [[sta::sta_to_db_inst $sta_inst] getLocation]]
  set near [tree_buffer clkbuf_retap [$gate getLocation]]
  [$far findITerm A] connect $tap
  [$far findITerm Y] connect [tree_net]
  [$near findITerm A] connect [[$far findITerm Y] getNet]
  $clock_iterm disconnect
  [$near findITerm Y] connect [tree_net]
  $clock_iterm connect [[$near findITerm Y] getNet]
  set removed 0
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set driver [net_driver $old]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    incr removed
    set old $upstream
  }
  return $removed
}

set retaps {}
foreach clock {clk ring_clk} {
  lassign [branches $clock] arrivals roots
  report_branches $clock $arrivals "as built"
  set target [branch_target $arrivals]
  dict for {gate times} $arrivals {
    if {$gate eq ""} continue
    set excess [expr {[mean $times] - $target}]
    if {$excess <= $buffer_delay} continue
    set tap [retap_plan $gate $excess $buffer_delay]
    if {$tap eq ""} continue
    lappend retaps $gate {*}$tap
    puts [format "cts: %s %.1f ps late, tapped from %s" [get_full_name $gate] $excess [get_full_name [lindex $tap 0]]]
  }
}
if {[llength $retaps]} {
  set removed 0
  foreach {gate tap_net tap_inst} $retaps { incr removed [retap $gate $tap_net $tap_inst] }
  puts "cts: [expr {[llength $retaps] / 3}] late gates tapped higher, $removed tree buffers left idle removed"

  # A new branch can run 200 um between its two buffers. Unrepeated, the
  # branch of u_fetch5.g_entry[4] in run C2 came 145 ps later at the next
  # global route than at this one.
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement
  route_and_time
}

# early branches
# A chain of tree buffers goes in front of each early branch: at the gate's
# clock pin, at a unit's macro buffer, at each early leaf of the ungated tree
# of clk, or at the ungated tree's roots of ring_clk.
set chains {}
proc insert_chains {chains} {
  foreach {pin count} $chains {
    set iterm [sta::sta_to_db_pin $pin]
    set location [[$iterm getInst] getLocation]
    for {set index 0} {$index < $count} {incr index} {
      set net [$iterm getNet]
      set buffer [tree_buffer clkbuf_skew $location]
      [$buffer findITerm A] connect $net
      $iterm disconnect
      [$buffer findITerm Y] connect [tree_net]
      $iterm connect [[$buffer findITerm Y] getNet]
    }
  }
}

foreach clock {clk ring_clk} {
  lassign [branches $clock] arrivals roots
  report_branches $clock $arrivals "after tapping"
  set target [branch_target $arrivals]
  set inserted 0

  # Each unit's macros hang on a buffer of their own (clkbuf_macro_UNIT),
  # which is delayed to the same target so that reads and writes see no skew
  # against the registers.
  foreach buffer [expr {$clock eq "clk" ? [get_cells -quiet clkbuf_macro_u_*] : {}}] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [$buffer find_pin Y]] -filter "direction == input"]
    set times {}
    foreach pin $loads { lappend times [arrival $pin] }
    if {![llength $times]} { error "cts: [get_full_name $buffer] drives no macro" }
    set count [expr {int(round(($target - [mean $times]) / $buffer_delay))}]
    puts [format "cts: %s macros at %.1f ps, %d buffers" [get_full_name $buffer] [mean $times] [expr {max($count, 0)}]]
    if {$count > 0} {
      lappend chains [$buffer find_pin A] $count
      incr inserted $count
    }
  }

  set late 0
  dict for {gate times} $arrivals {
    set count [expr {int(round(($target - [mean $times]) / $buffer_delay))}]
    if {$count < 0} { incr late }
    if {$count <= 0 || ($gate eq "" && $clock eq "clk")} continue
    if {$gate eq ""} {
      foreach pin $roots { lappend chains $pin $count }
      incr inserted [expr {$count * [llength $roots]}]
    } else {
      lappend chains [$gate find_pin CLK] $count
      incr inserted $count
    }
  }
  puts [format "cts: %s target %.1f ps, ungated mean %.1f ps from %d tree roots, %d buffers to add, %d branches still late" \
    $clock $target [mean [dict get $arrivals ""]] [llength $roots] $inserted $late]

  # ungated leaves of clk
  # The leaf buffers were moved to their registers after the builder had
  # balanced the tree, and a last-level buffer drives 5 to 22 of them, so on
  # this global route the ungated leaves spread over about 60 ps, later the
  # more leaves their parent drives. Each leaf is brought to the branch
  # target on its own, with tree buffers in front of an early one.
  if {$clock ne "clk"} continue
  set leaf_times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set net [$pin net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set leaf [[lindex $drivers 0] instance]
    if {![string match clkbuf_leaf_* [get_full_name $leaf]]} continue
    dict lappend leaf_times [get_full_name $leaf] [arrival $pin]
  }
  set leaf_means {}
  set leaf_buffers 0
  set leaf_late 0
  dict for {leaf times} $leaf_times {
    lappend leaf_means [mean $times]
    set count [expr {int(round(($target - [mean $times]) / $buffer_delay))}]
    if {$count < 0} { incr leaf_late }
    if {$count <= 0} continue
    lappend chains [[get_cells $leaf] find_pin A] $count
    incr leaf_buffers $count
  }
  set leaf_means [lsort -real $leaf_means]
  puts [format "cts: %s %d ungated leaves from %.1f to %.1f ps, %d buffers to add, %d leaves still late" \
    $clock [llength $leaf_means] [lindex $leaf_means 0] [lindex $leaf_means end] $leaf_buffers $leaf_late]
}

insert_chains $chains
detailed_placement
check_placement -verbose
puts "cts: [keep_tree] tree buffers kept"

write_db $::env(OUTPUT_DB)
