read_db $::env(INPUT_DB)
if {![grt::have_routes]} { error "route: the database holds no global route" }

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
# A report after every pass shows where the violations sit while it runs.
detailed_route -output_drc $::env(DRC_REPORT) -drc_report_iter_step 1 -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1

# violations left by the router
set channel [open $::env(DRC_REPORT)]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route: $violations violations after detailed route"

# antennas
# The kit's technology LEF states no antenna rule and its library has no
# diode, so the check can only confirm that nothing is found.
set antennas [check_antennas -report_file [file rootname $::env(DRC_REPORT)]_antennas.rpt]
puts "route: $antennas antenna violations"
if {$antennas} { error "route: $antennas nets break an antenna rule" }

write_db $::env(OUTPUT_DB)
