# ---------------------------------------------------------------------------
# cls_slice.toml : sign-off configuration of the slice
# ---------------------------------------------------------------------------

include = "signoff/cls_slice.limits.toml"
design  = "design.json"

[vars]
results = "build/flow/orfs/results/asap7/cls_slice/base"

[files]
synth = "$results/1_2_yosys.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cls_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cls_slice_shift.sdc"]

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

# ===========================================================================
# Structure
# ===========================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike and IDLE and BUSY alike, so the slave decodes ahb_htrans[1] alone (interface specification, section 5.1)"

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ===========================================================================
# Clock-domain crossings
# ===========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request_q", "u_ahb.seen_down_q",
          "u_update.u_cmd_core.ack_q", "u_update.u_cmd_core.ready_q", "u_update.u_cmd_core.busy_q"]
reason = "four-phase command handshake and core_ready, each flag through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.cmd_opcode_q", "u_ahb.cmd_target_q", "u_ahb.addr_index_q", "u_ahb.addr_slot_q",
          "u_ahb.action_q", "u_ahb.node_q", "u_ahb.rule_q",
          "u_ahb.bubble_limit_taken_q", "u_ahb.pacing_taken_q"]
reason = "operands are held from the request until the acknowledge, and the core copies them on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_update.code_q", "u_update.detail_q", "u_update.count_q", "u_update.rdata_q"]
reason = "the core result is held from the acknowledge to the next command, and the slave copies it on its synchronized acknowledge"

# One entry serves both modes. Once the chains are stitched the shift mode
# is not searched, and the reset synchronizers keep their scan flops' data
# input for the raw reset alone, so no bypass needs an entry of its own.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
reason = "asynchronous resets, each into its own domain's two-flop reset synchronizer"

# ===========================================================================
# Power
# ===========================================================================

[power]
workload = "test=workload"

# ===========================================================================
# Goals
# ===========================================================================

# Power outside the SRAMs on the workload at SS, at least 10% under release
# 1.2's 19.942 mW (run power-1a).
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 17.94

# Aims of the slice's second layout, against release 1.4.1's figures of
# +1.6 ps setup at SS, 15.80 mW outside the SRAMs and 1,693.8 mm of wire.
# The power ceiling is release 1.3's figure plus 5%.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "logic_power_ceiling_mw"
value  = "power_mw - macro_power_mw"
max    = 16.6

[[goal]]
figure = "wire_length_um"
max    = 1693801.655
