read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl

# layers
# The chip's own M7 tracks are already held by routing obstructions from the
# floorplan, which the router honours.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)

# The overflow that the router has to work away is reported every five
# iterations, so the hot spots show even when the final route is clean.
pin_access
if {[catch {global_route -congestion_report_file $::env(CONGESTION_REPORT) -congestion_report_iter_step 5 \
    -verbose} message]} {
  write_db $::env(FAILED_DB)
  error "route: global route ended with overflow ($message)"
}

write_db $::env(ROUTED_ONLY_DB)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
report_slack global_route

# repair on global-route parasitics
# Each repair moves cells, and only the nets that it touched are routed again.
# The resizer will not buffer a net that ends on a kept cell, so the clock
# gates are released for their enable nets. Their sizes stay as built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { $inst setDoNotTouch 0 }
}
set_dont_use [get_lib_cells ICG*]
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack design_repair

# Hold is mended with buffers alone here. The HB delay cells take four times
# longer at the slow corner than at the fast one, and a first pass that let
# this repair use them lost 120 ps of setup on paths that shared them.
# Gate cloning is left out: in run C2 it copied the clock gate
# u_fetch6.u_gate_skid, whose copy then drove 256 registers off the balanced tree.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_TNS_PERCENT) -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT) -verbose
global_route -start_incremental
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file [file rootname $::env(CONGESTION_REPORT)]_repair.rpt} \
    message]} {
  write_db $::env(FAILED_DB)
  error "route: global route after repair ended with overflow ($message)"
}
check_placement -verbose

estimate_parasitics -global_routing
report_slack timing_repair
report_design_area

write_db $::env(OUTPUT_DB)
