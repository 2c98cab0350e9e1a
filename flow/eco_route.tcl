# second session of the ECO stage: detailed routing of the nets that the
# repairs changed (flow/eco.tcl rips them up and leaves their global route),
# the router's violations, antennas, and timing on the extracted result
read_db $::env(INPUT_DB)
if {![grt::have_routes]} { error "eco: the database holds no global route" }
source $::env(FLOW_DIR)/eco_report.tcl
set block [ord::get_db_block]
set build [file dirname $::env(OUTPUT_DB)]

# The wires of the nets named in ECO_ROUTE_PRE_RIP (pins, as the router names
# them) are destroyed before the route starts: pins that an earlier route of
# the same repaired database found without an access point (DRT-1231). The
# router repeats exactly at a pinned thread count, so without this it would
# stop at the same pin again, hours in. Names are written as the router
# prints them, with the backslashes that the database keeps.
proc net_of_pin {block pin} {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} { error "eco: the pin $pin is not in the design" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: the pin $pin has no net" }
  return [$iterm getNet]
}
set pre_rip [expr {[info exists ::env(ECO_ROUTE_PRE_RIP)] ? $::env(ECO_ROUTE_PRE_RIP) : ""}]
foreach pin [split [string trim $pre_rip]] {
  if {$pin eq ""} { continue }
  set net [net_of_pin $block $pin]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "eco: the wires of [$net getName] destroyed before the route, for $pin"
}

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
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the repairs did not touch: run E3 stopped so in its third pass, after
# two hours, on u_fetch6.skid_line[244]_reg/SI, whose net kept its wires. As
# the kit's notes advise, the wires of the net named are then destroyed and
# the route is run again, at most ECO_ROUTE_RETRIES times. The pin is read
# from this stage's own log (ECO_ROUTE_LOG), which the router writes to.
proc access_failure {} {
  flush stdout
  if {![file exists $::env(ECO_ROUTE_LOG)]} { error "eco: no log $::env(ECO_ROUTE_LOG) to read the router's error from" }
  set channel [open $::env(ECO_ROUTE_LOG)]
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} { return "" }
  return [lindex $pins end]
}
if {$unrouted} {
  set start [clock seconds]
  set retries 0
  set ripped_for_access {}
  while {[catch {detailed_route -output_drc $::env(DRC_REPORT) -drc_report_iter_step 1 \
      -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1} message]} {
    set pin [access_failure]
    if {$pin eq "" || [lsearch -exact $ripped_for_access $pin] >= 0 || $retries >= $::env(ECO_ROUTE_RETRIES)} {
      error "eco: detailed route stopped: $message"
    }
    lappend ripped_for_access $pin
    incr retries
    set net [net_of_pin $block $pin]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco: the router found no access point on $pin; the wires of [$net getName] destroyed, route $retries run again"
  }
  puts "eco: detailed route took [elapsed $start], $retries runs again for pins without access"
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
