# second session of the ECO stage: detailed routing of the nets that the
# repairs changed (flow/eco.tcl rips them up and leaves their global route),
# the router's violations, antennas, and timing on the extracted result
read_db $::env(INPUT_DB)
if {![grt::have_routes]} { error "eco: the database holds no global route" }
source $::env(FLOW_DIR)/eco_report.tcl
set block [ord::get_db_block]
set build [file dirname $::env(OUTPUT_DB)]

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco: $unrouted nets to route"

# route the changed nets
# The router keeps every net that has wires, but it still redoes pin access
# and works over every tile of the die in its first passes, so this costs
# about as much as the routing stage (run E1: the first tenth of the first
# pass took 9 min and 27 GB at 4 threads). It is left out when the repairs
# changed no net.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
if {$unrouted} {
  set start [clock seconds]
  detailed_route -output_drc $::env(DRC_REPORT) -drc_report_iter_step 1 -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  puts "eco: detailed route took [elapsed $start]"
  set channel [open $::env(DRC_REPORT)]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "eco: $violations violations after detailed route"
  if {![design_is_routed -verbose]} { error "eco: nets are left without a route" }
  if {$violations} {
    write_db $::env(FAILED_DB)
    error "eco: detailed route left $violations violations"
  }
} else {
  puts "eco: no net changed, so the wires are those of the input and detailed route was not run"
}
set antennas [check_antennas -report_file [file rootname $::env(DRC_REPORT)]_antennas.rpt]
puts "eco: $antennas antenna violations"
if {$antennas} { error "eco: $antennas nets break an antenna rule" }

# Extraction rewrites the wires in place, so the database is written first.
write_db $::env(OUTPUT_DB)

# timing on the routed repair
set start [clock seconds]
source $::env(FLOW_DIR)/corners.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_3_eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build/5_3_eco.spef }
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
report_eco routed_repair
puts "eco: extraction took [elapsed $start]"
report_design_area
