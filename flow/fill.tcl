read_db $::env(INPUT_DB)

filler_placement $::env(FILL_CELLS)

# Tree buffers and clock gates are kept (dont_touch) from the tree on, and
# global_connect leaves a kept cell alone: in run B4 the supply pins of 2,707
# kept buffers were on no net. They are released for the connection only.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }
check_placement -verbose

# every row filled
source $::env(FLOW_DIR)/rows_filled.tcl

write_db $::env(OUTPUT_DB)
