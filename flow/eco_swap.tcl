read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_report.tcl
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "eco: $unrouted nets have no routed wire" }

# A swap marks the cell's nets for the global router, which must hold its
# grid by then (signal 11 in addDirtyNet without it). The incremental route
# is opened on the routed design's guides and never closed, so no net is
# routed again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
if {![grt::have_routes]} { error "eco: the database holds no global route guides" }
global_route -start_incremental
set build [file dirname $::env(OUTPUT_DB)]

# timing on the routed wires
# The extractor rewrites the routed wires in place, so the input is
# extracted in a session of its own. The swaps below change no wire, so the
# SPEF holds for the whole stage.
set start [clock seconds]
set ::env(ECO_SPEF) $build/5_3_swap_input.spef
exec openroad -threads $::env(THREADS) -no_init -exit $::env(FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
# A swap leaves the wires as they are, but the timer drops the parasitics of
# the nets on a swapped cell, so the SPEF is read again after each step.
proc restore_parasitics {} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
}
restore_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
report_eco routed
puts "eco: extraction took [elapsed $start]"

# cells as routed
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# threshold twins
# The kit's R, L and SL cells (regular, low and super-low threshold, slowest
# to fastest) of one function share their outline, pins and metal and differ
# only in the implant layers, so a swap between them leaves
# every routed wire valid. The ECO is limited to such swaps.
proc vt_of {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} { return "" }
  return [list $base $vt]
}
proc vt_twin {master vt} {
  lassign [vt_of $master] base
  if {$base eq ""} { return "" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# The tree was balanced with its cells as they stand.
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
      $inst setDoNotTouch 1
      incr kept
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "eco: $kept tree cells kept as built"

proc pin_slack {pin side} {
  set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e30 : $slack}]
}
proc cell_slack {inst side} {
  set worst 1e30
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    set worst [expr {min($worst, [pin_slack $output $side])}]
  }
  return $worst
}

# setup
# Only threshold swaps: every move that changes a cell's outline, its
# connections or the netlist is left out. A faster twin also shortens the
# hold paths through the cell, so cells within ECO_SWAP_HOLD_KEEP of a hold
# miss are kept for this step. So are the cells of the barred families (the
# hold buffers among them), whose own twins are barred too: the resizer then
# takes an equal cell of another family as their faster twin, and once made
# a hold buffer a BUFx4 of another outline.
set barred [concat $::env(DONT_USE_CELLS) $::env(HOLD_CELLS)]
proc is_barred {master patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}
set hold_kept {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} continue
  if {[is_barred [[$db_inst getMaster] getName] $barred] || [cell_slack $inst min] < $::env(ECO_SWAP_HOLD_KEEP)} {
    $db_inst setDoNotTouch 1
    lappend hold_kept $db_inst
  }
}
puts "eco: [llength $hold_kept] cells of barred families or within $::env(ECO_SWAP_HOLD_KEEP) ps of a hold miss kept for the setup swaps"
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SWAP_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
restore_parasitics
report_eco setup_swap
foreach inst $hold_kept { $inst setDoNotTouch 0 }

# hold
# A failing hold path gets slower twins of its data cells, two at a time from
# its end backwards, where every path through the cell keeps
# ECO_SWAP_SETUP_KEEP of setup slack, and the design is timed again after
# each round.
report_checks -path_delay min -corner fast -format end -group_path_count 20
set slower {SL L L R}
set hold_swaps 0
for {set round 1} {$round <= $::env(ECO_SWAP_HOLD_ROUNDS)} {incr round} {
  set swaps {}
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)]
  foreach path_end $paths {
    set taken 0
    foreach pin [[$path_end path] pins] {
      if {$taken == 2} break
      if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $swaps [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      lassign [vt_of $master] base vt
      if {$base eq "" || $vt eq "R"} continue
      set twin [vt_twin $master [dict get $slower $vt]]
      if {$twin eq "" || [cell_slack [$pin instance] max] < $::env(ECO_SWAP_SETUP_KEEP)} continue
      dict set swaps [$inst getName] [list [$pin instance] $twin]
      incr taken
    }
  }
  if {![dict size $swaps]} break
  dict for {name swap} $swaps {
    lassign $swap inst twin
    replace_cell $inst [lindex [get_lib_cells */[$twin getName]] 0]
  }
  incr hold_swaps [dict size $swaps]
  restore_parasitics
  puts "eco: hold round $round, [llength $paths] endpoints within $::env(HOLD_MARGIN) ps, [dict size $swaps] cells made slower"
  report_eco hold_round_$round
}
report_eco hold_swap

# every change is a swap between twins
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} { error "eco: $name was added" }
  lassign [dict get $cells_before $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { error "eco: $name moved" }
  set now [[$inst getMaster] getName]
  if {$now eq $master} continue
  if {[lindex [vt_of $now] 0] eq "" || [lindex [vt_of $now] 0] ne [lindex [vt_of $master] 0]} {
    error "eco: $name went from $master to $now, which is no threshold twin"
  }
  incr swapped
}
if {[dict size $cells_before] != [llength [$block getInsts]]} { error "eco: cells were removed" }
puts "eco: $swapped cells swapped to a threshold twin, no cell moved, added or removed"

write_db $::env(OUTPUT_DB)
