# ============================================================================
# fortore_hmm_b0.toml -- sign-off configuration of the B0 victim-policy ECO
# ============================================================================

include = "signoff/fortore_hmm.limits.toml"
name    = "fortore_hmm_b0"
design  = "design_b0.json"

# a0 holds A0's routed block, on which the ECO starts
[vars]
a0      = "build/eco_repair/results/asap7/fortore_hmm/base"
results = "build/b0/eco/results/asap7/fortore_hmm/base"
synth   = "build/b0/synth/results/asap7/fortore_hmm/base"

# files.synth is the patched RTL synthesized again, the reference for the
# ECO's equivalence
[files]
synth = "$synth/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against A0
# ----------------------------------------------------------------------------
[frozen]
start  = "$a0/6_final.odb"
keep   = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["*_clone", "u_ring.victim_policy*", "u_core.u_engine.victim_policy_copy*",
          "_38717_", "_38718_", "_38719_", "_38720_", "_38721_", "_38722_",
          "_38723_", "_39457_", "_39458_", "_39459_", "_39460_", "_39461_",
          "_39462_", "_39463_", "_39464_", "_39465_", "_39466_", "_39467_",
          "_39468_", "_39469_", "_39470_", "_39471_", "_40251_", "_40252_"]
reason = "the ECO's two registers and sixteen clones of the priority registers join existing clock leaves; the 24 listed A0 gates fed only logic that the ECO replaced and are removed as dead logic (the ECO's own b0_eco_* cells are additions, which placement does not count)"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400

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
