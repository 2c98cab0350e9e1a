read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
set block [ord::get_db_block]

# macro clock pins off the tree
# The tree builder would give the 22 fakeram clock pins a macro tree of their
# own, balanced apart from the registers. They are taken off clk here and hung
# on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# trees for clk and ring_clk
# The tree's H-structure is centred on its sinks, so clk runs from its south
# pin to the middle of the core and branches from there. Dummy loads are left
# out, since with both corners loaded the builder finds no layout for its
# dummy inverter and stops (CTS-0118).
repair_clock_inverters

# clock gates
# The RTL's gates are ICGx1, which drove the 10 fF of a branch root in 81 ps
# with a 148 ps slew on C2's placement, and run B4's worst clock pin over the
# 60 ps slew limit (u_fetch2.g_entry[0].mask[5]) sits behind such a gate.
# Every gate is given CLOCK_GATE_CELL before its branch is built: an ICGx4
# took 47 ps with a 45 ps slew on the same placement.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} { error "cts: no cell $::env(CLOCK_GATE_CELL)" }
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates made $::env(CLOCK_GATE_CELL)"

# wide clock gates split by location
# A gate that clocks a whole 256-bit line drove 256 to 299 registers on a
# tree of its own, so in run C2 the tree clocked it up to 373 ps before its
# registers, and its enables from the ports (rsp_ready, wake_ready) missed
# setup by up to 131.7 ps after repair at global route. Each such gate gets
# copies, one for every MAX_GATE_SINKS registers, which share its clock,
# enable and test enable; its registers are cut into groups that lie
# together (halved along the longer side of their box, over and over), and
# each copy is placed at the middle of its group. Each gated branch is then a
# level or two deep, and the balance stage below clocks the copies late
# enough to meet their registers.
proc split_sinks {sinks parts} {
  if {$parts <= 1} { return [list $sinks] }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $sinks]) * $first / $parts))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $first}]]]
}
proc place_at_middle {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}
set max_sinks $::env(MAX_GATE_SINKS)
set split_gates 0
set copies 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend sinks [list $iterm $x $y]
  }
  set parts [expr {([llength $sinks] + $max_sinks - 1) / $max_sinks}]
  if {$parts <= 1} continue
  set groups [split_sinks $sinks $parts]
  place_at_middle $inst [lindex $groups 0]
  for {set part 1} {$part < $parts} {incr part} {
    set copy [odb::dbInst_create $block $gate_master [$inst getName]_part$part]
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "cts: [$inst getName]/$pin is on no net" }
      [$copy findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block [$gated getName]_part$part]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink [lindex $groups $part] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_middle $copy [lindex $groups $part]
    incr copies
  }
  incr split_gates
}
detailed_placement
puts "cts: $split_gates clock gates over $max_sinks registers split, $copies copies added"

clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# register leaves of a tree
# Clock gates are sinks of the tree too, but a level above the registers.
# Buffers that placement put on clk are walked through like the tree's own.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# macro clock pins on branches of their own
# The fakeram clock pins lie at the core edge, up to 170 um from the nearest
# register leaf of clk. Each unit's macros get a branch of two tree buffers,
# one beside a tree buffer MACRO_TAP_LEVELS above that leaf and one at the
# macros, so that the long wire between them loads no register leaf. The tap
# is high enough in the tree that the branch, once repeated, arrives before
# the registers, and the balance stage then delays it to them.
set dbu [$block getDbUnitsPerMicron]
set groups {}
foreach {pin root_name} $macro_clocks {
  dict lappend groups [list [lindex [split [[$pin getInst] getName] .] 0] $root_name] $pin
}
dict for {key pins} $groups {
  lassign $key unit root_name
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set best ""
  foreach net [register_leaves [$block findNet $root_name]] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: $root_name has no buffered leaf" }
  set tap [[[$best getInst] findITerm A] getNet]
  for {set level 1} {$level < $::env(MACRO_TAP_LEVELS)} {incr level} {
    set driver [net_driver $tap]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set tap [[[$driver getInst] findITerm A] getNet]
  }
  set driver [net_driver $tap]
  if {$driver eq ""} { error "cts: [$tap getName] has no driving cell" }
  lassign [$driver getAvgXY] found tap_x tap_y

  set loads {}
  foreach pin $pins {
    $pin connect $tap
    lappend loads [get_pins [[$pin getInst] getName]/clk]
  }
  insert_buffer -buffer_cell $::env(CTS_BUFFER) -net [$tap getName] -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro_$unit -net_name clknet_macro_$unit
  set macro_buffer [get_cells clkbuf_macro_$unit*]
  insert_buffer -buffer_cell $::env(CTS_BUFFER) -net [$tap getName] -load_pins [$macro_buffer find_pin A] \
    -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
    -buffer_name clkbuf_macro_tap_$unit -net_name clknet_macro_tap_$unit
  puts [format "cts: %d macro clock pins of %s on a branch from %s, %.1f um long" [llength $pins] $unit \
    [$tap getName] [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]]
}

# clock port buffers
# A port pin drives about 100 um of wire to the tree's root, and with the
# chip's weak driver that wire cost 60 ps and a 148 ps slew in run B4. Each
# clock port gets a tree buffer beside its pin.
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  insert_buffer -buffer_cell $::env(CTS_BUFFER) -net $port -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_port_$port -net_name clknet_port_$port
}

# leaf buffers at their registers
# The builder leaves a leaf buffer where its sink cluster's branch point fell,
# and in pass D1 some stood 40 to 54 um from every register that they drive
# (clkbuf_2_0__f_u_crossbar.gen_station[3].station_clk_part5: a 0.15 ns slew
# at FF and 50 ps of wire behind the worst hold paths). A tree buffer that
# drives registers alone, and stands more than LEAF_MOVE_DISTANCE from their
# middle, is moved there; its input wire grows by as much as its output
# wire's longest branch shrinks, and the input is driven by a buffer of the
# level above with a few loads only.
set leaf_limit [expr {$::env(LEAF_MOVE_DISTANCE) * $dbu}]
set leaf_moved 0
set leaf_count 0
set leaf_far {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set out [$inst findITerm Y]
  if {$out eq "NULL"} continue
  set net [$out getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      set registers_only 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend sinks [list $iterm $x $y]
  }
  if {!$registers_only || ![llength $sinks]} continue
  incr leaf_count
  set mx 0
  set my 0
  foreach sink $sinks {
    incr mx [lindex $sink 1]
    incr my [lindex $sink 2]
  }
  set mx [expr {$mx / [llength $sinks]}]
  set my [expr {$my / [llength $sinks]}]
  lassign [[$inst findITerm A] getAvgXY] found bx by
  if {!$found} { lassign [$inst getLocation] bx by }
  set distance [expr {abs($bx - $mx) + abs($by - $my)}]
  if {$distance <= $leaf_limit} continue
  lappend leaf_far [expr {double($distance) / $dbu}]
  place_at_middle $inst $sinks
  incr leaf_moved
}
set leaf_far [lsort -real $leaf_far]
puts [format "cts: %d of %d register leaf buffers moved to their registers' middle (%s um from it before, at most)" \
  $leaf_moved $leaf_count [expr {[llength $leaf_far] ? [format %.1f [lindex $leaf_far end]] : "none over the limit"}]]

# The branches to the far pairs run about 200 um, so they get repeaters. A
# trial that repeated every clock net over 100 um left the branch means as
# far apart on the global route (504 to 835 ps, against 498 to 825 ps) and
# 17 ps later at the median, so the resizer's own length is kept.
repair_clock_nets

# tree cells inside the core
# On cf8a40a's placement the builder put clkbuf_leaf_19_clk, which drives
# four gate copies, above the core's top row, where the legaliser finds no
# site (DPL-0036). Any cell that lies past the core's edge is brought inside
# it first.
set core [$block getCoreArea]
set clamped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set cx [expr {max([$core xMin], min($x, [$core xMax] - [$box getDX]))}]
  set cy [expr {max([$core yMin], min($y, [$core yMax] - [$box getDY]))}]
  if {$cx == $x && $cy == $y} continue
  $inst setLocation $cx $cy
  incr clamped
}
puts "cts: $clamped cells brought inside the core before legalising"

# legalise the tree
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)
