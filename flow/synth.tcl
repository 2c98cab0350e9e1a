yosys -import
package require json

set design [json::json2dict [read [open design.json]]]
set top [dict get $design top]
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
  set top $::env(SYNTH_TOP)
}
set out_verilog [file normalize $::env(SYNTH_VERILOG)]
set out_stat [file normalize $::env(SYNTH_STAT)]
# The netlist depended on the length of the build folder's path: the same
# elaborated RTLIL gave one netlist for every path of one length and another
# for each other length. So this process works inside its work folder and
# names every file that it reads or hands to abc by a relative name; only the
# two outputs, written last, keep their full paths.
file mkdir [file rootname $out_verilog]_work
cd [file rootname $out_verilog]_work
set work .

# liberty
# The kit's Liberty is unpacked into the work folder, so that abc and dfflibmap
# read plain files.
set cell_libs {}
foreach lib $::env(SYNTH_LIBS) {
  set plain $work/[file tail [string map {.gz {}} $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $plain
  } else {
    file copy -force $lib $plain
  }
  lappend cell_libs $plain
}
foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set macro_args {}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend macro_args -liberty $lib
}

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# read rtl
# The RTL is elaborated by flow/synth_read.tcl in a Yosys process of its own,
# and this one runs on a single thread. Elaborated in the same process, or with
# the threads of abc and opt, identical inputs gave differently named merged
# nets from run to run, so that placement and everything after it differed.
read_rtlil $work/elaborated.il
hierarchy -check -top $top

# generic synthesis
synth -top $top -flatten -noabc -run :fine
synth -top $top -flatten -noabc -run fine:check
chformal -remove
delete t:\$print

# register names
# Flops are named after the RTL register bit they drive, so that timing
# exceptions and the equivalence check can name them in the flat netlist.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# flops
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# logic
# Adders are left to abc, with the core period as its delay target, rather than
# mapped onto the kit's full and half adder cells, which build ripple chains.
setundef -zero
set constraints $work/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file
set script $work/abc.script
set file [open $script w]
puts $file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $file
set period [expr {round([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]
abc -script $script -constr $constraints -D $period {*}$lib_args {*}$dont_use_args

# cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
opt_clean -purge

# checks and outputs
# check -mapped takes any black box as mapped, so a module that only the RTL
# declares must also fail here.
tee -o $work/check.txt check -assert -mapped
select -assert-none =A:blackbox =A:liberty_cell %d
tee -o $out_stat stat {*}$lib_args {*}$macro_args
write_verilog -noattr -noexpr -nohex -nodec $out_verilog
