include = "signoff/minicoy_ice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/minicoy_ice/synth.v"
odb = "build/minicoy_ice/final.odb"
gds = "build/minicoy_ice/final.gds"

# Hand-off views committed in views/ by make views
[[rebuilt]]
committed = "views/minicoy_ice.lef"
built = "build/minicoy_ice/handoff/minicoy_ice.lef"

[[rebuilt]]
committed = "views/minicoy_ice_ss.lib"
built = "build/minicoy_ice/handoff/minicoy_ice_ss.lib"

[[rebuilt]]
committed = "views/minicoy_ice_ff.lib"
built = "build/minicoy_ice/handoff/minicoy_ice_ff.lib"

[[mode]]
name = "func"
sdc = ["constraints/minicoy_ice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/minicoy_ice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

# Scan ports are idle in functional mode, where scan_en and test_mode are held
# at 0; the functional SDC gives them half of their clock's period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Structure
# The register file answers in the access cycle, as the APB interface of the
# architecture plans, so PREADY is tied high.
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "zero-wait APB slave: every transfer completes in its access phase"

# The widest register field ends at bit 19 (output_gain, carrier_offset), so
# PWDATA's upper twelve bits have no reader.
[[allow]]
what = "unread_input"
names = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies above bit 19 of the APB write data"

# The clock gates take their test enable from scan_en. test_mode only marks
# shift mode, where the SDC holds it at 1, and no logic reads it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test port with no reader: the clock gates' test enable is scan_en"

# Power and IR drop
# Activity is counted over the second occasion of the workload alone, from
# its first FFT bin (97,362 ns) to the last whitened column (135,022 ns),
# taken a few cycles inside. Most of the rest of the run is APB read-back of
# the banks with the lanes idle, which would average the sustained power
# down. The bounds must be read again when the workload case or the bench's
# APB timing changes. No power sources are listed, so each supply net is fed
# over its M7 pins, as the specification feeds the block.
[power]
workload = "test=workload"
mode = "func"
from_ns = 97400
to_ns = 135000

# Layout rules
# The kit's deck, as the drc check runs it, reads a sample of the die's
# windows and does not find the short-edge spacings of M1 to M3 (design
# rule manual, M1-M3 rules S.2 to S.5). The own deck measures those, and
# W.3 of M4 to M7, over the whole die (items own/metal/RULE).
[decks]
own = ["rules/metal.drc"]

# Clock-domain crossings

# reset pins
# In shift every flop takes its scan input, so the scanned netlist has no
# reset crossing there and this entry is for func alone.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Both reset pins are asynchronous, and each drives only the first stage of its own two-flop synchronizer (u_cdc.u_sync_rst on clk, u_cdc.u_sync_preset on pclk)."

# reset state of each domain
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.clk_running", "u_cdc.pclk_running"]
reason = "Each domain's synchronized reset state is passed to the other through one more mi_sync, so that either reset holds both ends of every handshake idle."

# handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_req", "u_cdc.cfg_ack", "u_cdc.mem_request", "u_cdc.mem_served", "u_cdc.count_req", "u_cdc.count_ack"]
reason = "Request and acknowledge of the configuration, memory read and counter handshakes. These are four-phase levels, each through its own mi_sync."

# held data
[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_hold"]
reason = "The configuration set waits in cfg_hold, which pclk loads only while the handshake is idle. The clk end loads it through the u_gate_cfg clock gate in the cycle in which cfg_req_sync first shows."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.mem_hold"]
reason = "The bank and address of a memory read wait in mem_hold, which does not change while mem_request is up. The clk end copies them only on mem_issue, which follows from mem_request_sync."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.mem_word"]
reason = "The read word waits in mem_word until the handshake ends. The pclk end loads mem_data through the u_gate_mem_data clock gate only in the cycle in which mem_served_sync first shows."

# Synthesis names 128 of the snapshot flops after the count_sent wires that
# read them, so both names are listed.
[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot", "u_cdc.g_changed[*].count_sent", "u_cdc.snapshot_changed"]
reason = "The counter snapshot and its change flags wait in clk registers that change only when a new request is taken. The pclk end loads its copies through the u_gate_copies clock gate only in the cycle in which count_ack_sync first shows."
