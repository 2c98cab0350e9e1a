read_db $::env(INPUT_DB)
if {![grt::have_detailed_route [ord::get_db_block]]} { error "eco: the database holds no detailed route" }
source $::env(FLOW_DIR)/corners.tcl
set block [ord::get_db_block]
set build [file dirname $::env(OUTPUT_DB)]

source $::env(FLOW_DIR)/eco_report.tcl

# timing on the routed wires
# The extractor rewrites the routed wires in place (on B4's database they fell
# from 16.6 to 7.3 million wire entries), so the input is extracted in a
# session of its own and the router later finds the wires as they were routed.
# The corners take the wires from the SPEF, and repair_timing keeps them for
# every net that it leaves alone.
set start [clock seconds]
set ::env(ECO_SPEF) $build/5_3_eco_input.spef
exec openroad -threads $::env(THREADS) -no_init -exit $::env(FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
report_eco routed
puts "eco: extraction took [elapsed $start]"

# cells before the repairs
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_signature $net]
}

# global route of the changed nets
# The incremental route is started before any edit, so that the router
# follows every net that the clock step or the repairs change.
# The resizer routes each net that it changes with the global router, which
# must hold the routed design first: have_routes loads the guides that
# detailed routing followed, and the incremental start builds the grid. The
# end of the incremental route writes back the guides of every net from what
# the router holds, so they are loaded here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
if {![grt::have_routes]} { error "eco: the database holds no global route guides" }
global_route -start_incremental
est::set_parasitics_src detailed_routing

# clock leaves
set eco_clock_moved {}
if {$::env(ECO_CLOCK)} {
  source $::env(FLOW_DIR)/eco_clock.tcl
} else {
  puts "eco: clock leaves left as routed (ECO_CLOCK is 0)"
}

# The resizer will not buffer a net that ends on a kept cell, so the clock
# gates are released for their enable nets, as at global route. Their sizes
# stay as built, and the tree buffers stay kept.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
    lappend gates $inst
    $inst setDoNotTouch 0
  }
}
set_dont_use [get_lib_cells ICG*]

# slew, capacitance and fanout
set start [clock seconds]
# No wire length limit is given here: with placement's limit of 80 um, run
# E3 (try 2) was still in this repair after 20 minutes (the same repair
# without it took 1.5 minutes in run E2), and it was stopped.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
report_eco design_repair
puts "eco: design repair took [elapsed $start]"

# long stretches
# The bus plan holds every stretch of its buses, from a driver's pin to a
# load's pin, to 100 um (Bus plan, check limits), and in run D1 four bank
# read nets had grown to 104.2 um by the routed design. A net whose driver
# lies more than ECO_MAX_STRETCH um from some of its loads gets a buffer
# halfway to those loads, which then drives them. Nets that end on a clock
# pin or a clock gate are left as they are.
set start [clock seconds]
set stretch_limit [expr {$::env(ECO_MAX_STRETCH) * [$block getDbUnitsPerMicron]}]
set stretched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact {POWER GROUND CLOCK} [$net getSigType]] >= 0} continue
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$found} continue
  set far_x 0
  set far_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    # Clock nets are the tree's, and the copies of a split clock gate share
    # one enable by design: a buffer on such an enable net (run E3, try 6)
    # cost the wake_ready enables 20 ps of setup.
    if {[lsearch -exact {CLK clk} [[$iterm getMTerm] getName]] >= 0 ||
        [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set far {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {abs($x - $driver_x) + abs($y - $driver_y) > $stretch_limit} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} { error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
      lappend far $pin
      incr far_x $x
      incr far_y $y
    }
  }
  if {![llength $far]} continue
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {($driver_x + double($far_x) / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($driver_y + double($far_y) / [llength $far]) / 2.0 / $dbu}]
  # Without names of its own, insert_buffer crashed here (signal 11 in
  # dbBlock::makeNewInstName, run E3, try 5).
  incr stretched
  insert_buffer -buffer_cell $::env(ECO_STRETCH_BUFFER) -net [$net getName] -load_pins $far -location [list $x $y] \
    -buffer_name eco_stretch_$stretched -net_name eco_stretch_net_$stretched
}
puts "eco: $stretched nets over $::env(ECO_MAX_STRETCH) um from driver to load given a buffer halfway"
report_eco stretch_repair
puts "eco: stretch repair took [elapsed $start]"

# setup at the slow corner
set start [clock seconds]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_TNS_PERCENT) -skip_gate_cloning \
  -max_iterations $::env(ECO_REPAIR_ITERATIONS) -verbose
report_eco setup_repair
puts "eco: setup repair took [elapsed $start]"

# Hold takes buffers only. The HB delay cells stay barred, because where they
# shared a path with setup they cost 120 ps of it in run B2.
set start [clock seconds]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT) \
  -max_iterations $::env(ECO_REPAIR_ITERATIONS) -verbose
report_eco hold_repair
puts "eco: hold repair took [elapsed $start]"
foreach inst $gates { $inst setDoNotTouch 1 }

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: [llength [$block getInsts]] cells against $cells_before, $added added, $resized resized, [expr {$cells_before + $added - [llength [$block getInsts]]}] removed"

# legalise the new, resized and moved cells only
# Every other cell is made firm for the legaliser, so that macros, taps, tree
# buffers and routed logic keep their places and their wires stay valid.
set moved_cells [dict create]
foreach inst $eco_clock_moved { dict set moved_cells [$inst getName] 1 }
set firm {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $moved_cells $name]} continue
  if {![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus FIRM
  lappend firm $inst
}
detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
global_route -end_incremental
foreach inst $firm { $inst setPlacementStatus PLACED }

# tree buffers that the clock step left driving nothing
set idle_removed 0
if {[info exists eco_idle]} {
  foreach name $eco_idle {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr idle_removed
  }
}
puts "eco: $idle_removed idle tree buffers removed"
check_placement -verbose

# rip up every net whose pins changed
# The router keeps the wires that it finds and routes nets without any, so a
# net that gained, lost or moved a pin is routed again whole. The incremental
# global route has already dropped the wires of the nets that it routed.
set changed 0
set ripped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco: $changed nets changed, $ripped of them still wired and ripped up here, $unrouted nets left to route"

# The routing runs in a session of its own (flow/eco_route.tcl). In run E2
# the detailed router, started in this session on top of the repairs'
# parasitics, timer and global route, was killed for want of memory at
# 49 GB in its first pass at 11 threads.
write_db $::env(OUTPUT_DB)

# the repairs on global-route parasitics
# Every net is timed on its global route here, the routed ones too, so these
# figures judge the repairs before detailed routing, not the routed design.
set start [clock seconds]
estimate_parasitics -global_routing
if {$::env(ECO_CLOCK)} { eco_clock_summary global_route }
report_eco global_route
puts "eco: timing on the global route took [elapsed $start]"
