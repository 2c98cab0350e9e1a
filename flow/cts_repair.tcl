read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl

# constraints on the built tree
# Port delays count from the registers' mean clock arrival, which the SDC
# finds only once the clocks are propagated and the tree has parasitics.
# Clocks are made propagated before the estimate, which leaves the nets of
# ideal clocks without wire parasitics.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
report_slack tree

# clock tree kept as built
# The branches were balanced with these cells as they stand, and one trial's
# repair swapped 41 tree buffers and 5 gates to SLVT, which took the spread
# of clk from 58 to 101 ps. Buffers that placement put on clk count too.
set block [ord::get_db_block]
set tree_cells {}
set pending [list [$block findNet clk] [$block findNet ring_clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell]} {
      lappend tree_cells $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $cell]} {
      lappend tree_cells $inst
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}
# The clock gates are left free, as at global route, since the resizer will
# not buffer a net that ends on a kept cell, and the enable of a split gate
# reaches all its copies. ICG cells are barred, so the gates keep their size.
set kept 0
foreach inst $tree_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  incr kept
}
set_dont_use [get_lib_cells ICG*]
puts "timing: $kept tree buffers kept out of repair"

# setup at the slow corner, hold at the fast one
# Gate cloning is left out: in run C2 it copied the clock gate
# u_fetch6.u_gate_skid, whose copy then drove 256 registers off the balanced tree.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_TNS_PERCENT) -skip_gate_cloning -verbose
report_slack setup_repair

# The fakeram inputs need 50 ps of hold, about five buffers apiece. The kit's
# HB delay cells, barred with every other xp cell, are freed for this repair
# alone so that one cell does the work of several buffers.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT) -verbose
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
report_slack hold_repair

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack repaired
report_design_area

write_db $::env(OUTPUT_DB)
