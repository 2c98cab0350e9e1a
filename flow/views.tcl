read_db $::env(INPUT_DB)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# ASAP7 has one set of extraction rules, so every corner's SPEF comes from it.
if {![grt::have_detailed_route [ord::get_db_block]]} { error "views: the database holds no detailed route to extract" }
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${name}_$corner.spef
# The timing model reads the wires from the SPEF, not from the extraction.
read_spef $views/${name}_$corner.spef

# The timing model would count the clock port's driving cell into every arc,
# so the functional SDC is read with its driving cells dropped.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
puts "views: $corner Liberty and SPEF written"
if {$corner ne "typical"} exit

# abstract, constraints and pin order
write_abstract_lef -bloat_occupied_layers $views/$name.lef
write_sdc $views/$name.sdc

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set pin_name [$bterm getName]
    if {[$box yMax] >= [$die yMax]} {
      lappend pins [list north $x $x $y $layer $pin_name]
    } elseif {[$box yMin] <= [$die yMin]} {
      lappend pins [list south $x $x $y $layer $pin_name]
    } elseif {[$box xMin] <= [$die xMin]} {
      lappend pins [list west $y $x $y $layer $pin_name]
    } elseif {[$box xMax] >= [$die xMax]} {
      lappend pins [list east $y $x $y $layer $pin_name]
    } else {
      error "views: pin $pin_name is on no edge of the die"
    }
  }
}
set channel [open $views/${name}_pins.txt w]
puts $channel [format "%-6s %5s %10s %10s %-5s %s" edge order x_um y_um layer pin]
foreach edge {north east south west} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge_name position x y layer pin_name
    puts $channel [format "%-6s %5d %10.3f %10.3f %-5s %s" $edge [incr order] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $layer $pin_name]
  }
}
close $channel
puts "views: abstract, SDC and [llength $pins] pins in order written"
