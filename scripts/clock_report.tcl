read_db $::env(INPUT_DB)
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_sdc $::env(SDC_FLOW)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
switch $::env(CLOCK_PARASITICS) {
  placement { estimate_parasitics -placement }
  extracted {
    # Timing reads extracted wires only from a SPEF.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(INPUT_DB)]_clock_$::env(CLOCK_CORNER).spef
    write_spef $spef
    read_spef $spef
  }
  default { error "clock: no parasitics named $::env(CLOCK_PARASITICS)" }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set corner $::env(CLOCK_CORNER)

# clocks and the ports timed against them
set port_groups {
  clk {cluster*}
  ring_clk {ring_in* ring_out*}
}
if {[info exists ::env(CLOCK_PORTS)]} { set port_groups $::env(CLOCK_PORTS) }

proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "clock: [get_full_name $pin] has no clock arrival" }
  return [expr {[$path arrival] * 1e12}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list $low $mean $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}

set misses {}
puts [format "clock: %-8s %-6s %-15s %6s %8s %8s %8s %8s %8s" clock corner registers count min mean max spread off_mean]
dict for {clock patterns} $port_groups {
  if {![llength [get_clocks -quiet $clock]]} { error "clock: $clock is not defined" }
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {![llength $inputs] && ![llength $outputs]} { error "clock: no port matches $patterns" }

  set on_ports {}
  if {[llength $inputs]} {
    foreach inst [get_fanout -from $inputs -endpoints_only -flat -only_cells] {
      dict set on_ports [get_full_name $inst] 1
    }
  }
  if {[llength $outputs]} {
    foreach inst [get_fanin -to $outputs -startpoints_only -flat -only_cells] {
      dict set on_ports [get_full_name $inst] 1
    }
  }

  set all {}
  set port {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set time [arrival $pin]
    lappend all $time
    if {[dict exists $on_ports [get_full_name [$pin instance]]]} { lappend port $time }
  }
  if {![llength $port]} { error "clock: no register of $clock is on a path to or from $patterns" }
  foreach {name values} [list port $port all $all] {
    puts [format "clock: %-8s %-6s %-15s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $corner $name [llength $values] {*}[summary $values]]
  }

  # budgets as a share of the clock's period
  set period [get_property [get_clocks $clock] period]
  lassign [summary $all] low mean high spread
  set spread_limit [expr {$period * $::env(CLOCK_MAX_SPREAD_PCT) / 100.0}]
  set insertion_limit [expr {$period * $::env(CLOCK_MAX_INSERTION_PCT) / 100.0}]
  if {$spread > $spread_limit} {
    lappend misses [format "%s spread %.1f ps over the limit of %.1f ps at %s" $clock $spread $spread_limit $corner]
  }
  if {$high > $insertion_limit} {
    lappend misses [format "%s insertion %.1f ps over the limit of %.1f ps at %s" $clock $high $insertion_limit $corner]
  }
}

foreach miss $misses { puts "clock: FAIL $miss" }
if {[llength $misses]} { error "clock: [llength $misses] budgets missed" }
puts "clock: $corner within budget"
