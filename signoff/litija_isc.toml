include = "signoff/litija_isc.limits.toml"
name = "litija_isc"
design = "design.json"
# About 126,000 cells and 22 macros: every tool of the run gets four times its
# default time-out.
patience = 4

[files]
synth = "build/litija_isc/1_synth.v"
odb = "build/litija_isc/6_final.odb"
gds = "build/litija_isc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/litija_isc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/litija_isc_shift.sdc"]

# Port bars that the specification leaves open. The clock and reset pins take the
# same driver as the data ports. In shift the clusters still abut, so their ports
# keep the functional budgets. Outside shift the scan ports get a nominal
# 100 ps outside, since a zero budget counts as an untimed port.
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cluster*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_req_reg", "u_store_control.ring_ack_reg"]
reason = "request and acknowledge of the four-phase ring handshake, each into a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cmd_op*", "u_ring_node.cmd_cluster*", "u_ring_node.cmd_line*", "u_ring_node.cmd_data*"]
reason = "command registers written only while the handshake is idle and read on clk after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_store_control.reply_refused_reg", "u_store_control.reply_dropped_reg", "u_store_control.reply_count*"]
reason = "reply registers set before the acknowledge rises and read on ring_clk after the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop reset_sync"

# No entry for shift: sign-off searches no crossing in a mode that only shifts
# the scan chains, and an entry that matches nothing fails.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL only declares their ports with the outputs tied low"

[power]
workload = "test=workload"

# code that no input reaches
[[coverage.exclude]]
module = "fetch_unit"
text = ["end else if (command_op == OpLock || command_op == OpUnlock) begin"]
reason = "The else arm needs command op code 3. cmd_valid is raised only for LOCK, UNLOCK and INVALIDATE (codes 0 to 2), and command_op is copied from cmd_op in the idle cycle that sees cmd_valid, so the drain never holds code 3. The same text also matches the elsif arm of that line, which is reached."

[[coverage.exclude]]
module = "fetch_unit"
text = ["default: begin"]
reason = "command_state is reset to CmdIdle and is loaded only from command_state_next, which is always one of the ten named states, and each of those has its own case item."
