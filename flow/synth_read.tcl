yosys -import
package require json

set design [json::json2dict [read [open design.json]]]
set top [dict get $design top]
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
  set top $::env(SYNTH_TOP)
}
set out_verilog $::env(SYNTH_VERILOG)
set work [file rootname $out_verilog]_work
file mkdir $work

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
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read rtl
set sources [dict get $design files]
set includes {}
foreach dir [dict get $design inc] {
  lappend includes -I $dir
}
read_slang --top $top {*}$includes {*}$sources
hierarchy -check -top $top

# The cells are read again from Liberty by the synthesis process.
delete =A:liberty_cell
write_rtlil $work/elaborated.il
