# ============================================================================
# fortore_hmm_c0.toml -- sign-off configuration of the C0 derivative
# ============================================================================

include = "signoff/fortore_hmm_c0.limits.toml"
name    = "fortore_hmm_c0"
design  = "design_c0.json"

# The signed-off database is the routed block after C0's repair stage;
# files.synth is C0's own synthesis of the patched RTL.
[vars]
results  = "build/c0/repair/results/asap7/fortore_hmm/base"
synth    = "build/c0/flow/results/asap7/fortore_hmm/base"
database = "6_final"

[files]
synth = "$synth/1_2_yosys.v"
odb   = "$results/$database.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fortore_hmm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fortore_hmm_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location in the layout; the RTL only declares the ports"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Clock-domain crossings (specification, section 8.3)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.mirror_request", "u_core.u_engine.busy", "u_core.u_engine.ack",
          "u_core.u_engine.core_ready", "u_core_link.mirror_ack"]
reason = "handshake levels of the command and mirror exchanges, each a single flop into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage_1"]
reason = "asynchronous reset pin, synchronized on both edges in the core domain"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset.stage_1"]
reason = "asynchronous reset pin, synchronized on both edges in the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.operation", "u_ring.stage_key", "u_ring.stage_fp", "u_ring.stage_meta", "u_ring.victim_policy"]
reason = "staging words and the victim-policy enable held while the request level is high; the core copies them when its synchronized request lets it take the command"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_engine.result"]
reason = "result code held while the acknowledge level is high; the ring copies it when its synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from   = ["u_core_link.snapshot_rules", "u_core_link.snapshot_stash", "u_core_link.snapshot_lookups",
          "u_core_link.snapshot_hits", "u_core_link.snapshot_failed_adds"]
reason = "counter snapshot held while the mirror acknowledge is high; the ring copies it when its synchronized acknowledge rises"

# ----------------------------------------------------------------------------
# Ports that the specification's budgets do not name
# ----------------------------------------------------------------------------
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# scan ports, south edge
[[timing.port]]
name = "scan_en"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
load_ff = 4.0

# functional ports in shift, same budgets against the 10 ns clocks
[[timing.port]]
name = "hdr_in_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_out_*"
modes = ["shift"]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0
