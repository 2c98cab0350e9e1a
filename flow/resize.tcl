read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/open_timing.tcl

# tie cells
# Synthesis leaves one tie cell of each kind for the whole block, and the
# resizer leaves nets from tie cells alone. Pass V1's tie-low net reached 122
# pins in all six fetch units with a 3.5 ns slew, so every load gets a tie
# cell of its own beside it.
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

estimate_parasitics -placement
report_worst_slack -max
# The fanout limit makes repair build a tree for scan_en. Without it the
# 19,000 SE loads were strung on one chain of 60 buffers (4.1 ns).
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $::env(MAX_WIRE_LENGTH)
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns

# setup repair
# Sizing, buffering, cloning and threshold swaps on the failing paths, judged
# on placement wires at the slow corner. SLVT is allowed here only, and the
# flavour check holds its share to the specification's 32%.
repair_timing -setup -repair_tns $::env(REPAIR_TNS_PERCENT) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
