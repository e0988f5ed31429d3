include = "signoff/acl_slice.limits.toml"
design = "design.json"
# The mutants check's analysis of survivors that only move an SRAM's pins while
# idle did not finish within its own time-out beside the layout checks.
patience = 3

# The flow names its run folder after ENGINES (signoff run ... -D engines=7).
[vars]
engines = "7"

[files]
synth = "build/flow/results/asap7/acl_slice/engines$engines/1_2_yosys.v"
odb = "build/flow/results/asap7/acl_slice/engines$engines/6_final.odb"
gds = "build/flow/results/asap7/acl_slice/engines$engines/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The functional ports keep their budgets in shift too, where both clocks run
# at 10 ns.
[[timing.port]]
name = ["key_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["result_*"]
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# MACROS
[[macro]]
name = "fakeram7_256x256"

# POWER
# The virus run's window, from the first result of the virus keys to the last
# key, gives the power; before it the bench loads the rules over the ring.
# The specification counts each SRAM at 6 mW when it is read every cycle. The
# kit's Liberty gives 2.82 mW for that (2.69 mW on the clock pin, 0.13 mW
# leakage), so the rest is added here. This is an estimate.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
macro_mw.fakeram7_256x256 = 3.18

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset ports, each cleared into its own two-flop synchronizer, which shift neither bypasses nor muxes because those flops stay out of scan"

[[crossing]]
scheme = "synchroniser"
from = ["cmd_req"]
to = ["u_command.u_req_sync.stage_q"]
reason = "the command request is a level that the ring side holds until it sees the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["cmd_ack"]
to = ["u_ring.u_ack_sync.stage_q"]
reason = "the acknowledge is a level that the core holds until it sees the request fall"

[[crossing]]
scheme = "synchroniser"
from = ["cmd_not_ready"]
to = ["u_ring.u_not_ready_sync.stage_q"]
reason = "not-ready is a level that the core holds from its reset until it sees the request low"

[[crossing]]
scheme = "qualified"
from = ["cmd_opcode", "cmd_address", "cmd_wdata"]
gated_by = ["u_command.request"]
reason = "the staged command is held while the request is high and copied through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["cmd_rdata"]
gated_by = ["u_ring.ack"]
reason = "the read data is held while the acknowledge is high and sampled through a clock gate that the synchronized acknowledge opens"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by placement after synthesis; the RTL leaves scan_in unread and scan_out low"

# FAULTS
# Holding the row select on opens one engine's SRAM clock gate and chip enable
# while idle. No port shows it, so the bench cannot, and the idle check's SRAM
# clock and ce_in rule must.
[[fault]]
name = "row_engine_idle"
patch = "tests/cases/row_engine_idle.patch"
build = "make synth"
command = "make check-idle-power"
says = "IDLE SRAM CHECK FAIL"

# The shift mode must time the scan hops behind clock gates: a hold miss
# planted on one, between two registers behind gates, must fail its hold check
# at FF. The build swaps the hop's launching flop and delay cells to SLVT in
# the final database, which keeps the routing.
[[fault]]
name = "gated_hop_hold"
build = "make gated-hop-hold-fault"
fails = "slack:hold/shift/FF"
needs = ["build/flow/results/asap7/acl_slice/engines$engines/6_final.odb",
         "build/flow/results/asap7/acl_slice/engines$engines/6_final.sdc"]

# VIEWS
# The abstract and the timing models in views/ are written by make views from
# the final database.
[[rebuilt]]
committed = "views/acl_slice.lef"
built = "build/views/engines$engines/acl_slice.lef"

[[rebuilt]]
committed = "views/acl_slice_*.lib"
built = "build/views/engines$engines/acl_slice_*.lib"
