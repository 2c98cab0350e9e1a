read_db $::env(INPUT_DB)

# net names apart from cell names
# Yosys cannot read a netlist in which a wire and a cell share a name. The
# restitch stage names its port buffers' nets apart (scan_out_buffer_10_net);
# any other net that shares a cell's name takes the same suffix here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} { error "final: ${name}_net is taken" }
  $net rename ${name}_net
  incr renamed
}
puts "final: $renamed nets renamed apart from cells"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(FINAL_DEF)
write_verilog -remove_cells $::env(PHYSICAL_ONLY_CELLS) $::env(FINAL_VERILOG)

# timing on extracted parasitics
if {![grt::have_detailed_route [ord::get_db_block]]} { error "final: the database holds no detailed route to extract" }
source $::env(FLOW_DIR)/corners.tcl
# extract_parasitics fills the database alone. Timing reads the wires only from
# a SPEF: without it the final report of run B4 timed pin loads and no wire,
# and read setup 210 ps better than sign-off.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file dirname $::env(OUTPUT_DB)]/6_final.spef
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
report_slack final
set report $::env(FINAL_REPORT)
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock -fields {fanout cap slew} >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock -fields {fanout cap slew} >> $report
}
report_design_area
