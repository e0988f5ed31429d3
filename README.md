# bulwark-acl: ACL classifier slice

The slice classifies one IPv4 5-tuple per cycle at 1.0 GHz against rules held in SRAM.
A 16-entry ternary front table picks the group engines to probe from the key's profile and protocol.
Each probed engine masks and hashes the key to one of 256 buckets, reads the bucket's four 128-bit entries from its two fakeram7_256x256 macros, compares them in parallel and picks a winner, and a two-level merge returns hit, rule and priority eight cycles after the key.
Rules, masks and the front table are written and read over a 32-bit register ring on its own 100 MHz clock.
The block is ASAP7, flat, hardened once and placed 16 times in the switch, with ENGINES = 7 (14 SRAMs).

![Routed ENGINES = 7 slice, release 1.5: 14 SRAMs in rows along the south and north edges, logic between them, routing on M2 to M7](runs/routed_engines7.png)

The block is signed off at release 1.5, commit b8cbc52.
Release 1.5 changes the RTL of the core's handshake toward the ring side. cmd_ack and cmd_not_ready are cleared and set by the core reset synchronizer without a clock, so a ring command sent before core_clk has run ends with an error and never runs (runs/clock_start.rst).
A clean clone made every stage from synthesis to routing from an empty build/ at 0585996, and the ECO and final stages again at 6ebe530, where the ECO mends its one hold miss (-2.4 ps at FF, on a key_tuple input path) by moving 49 key input buffers from LVT to RVT with the routing as it stands.
At b8cbc52 in that clone, `make signoff` passed every own check, `signoff run signoff/acl_slice.toml --record` passed every sign-off check in both modes at SS, TT and FF (SIGNOFF PASS, 30 passed) and renewed runs/signoff.csv, and `signoff run signoff/acl_slice.toml --release` gave SIGNOFF PASS, 31 passed, with no sign-off check open.

Release 1.4, commit cc0534e, has release 1.3's layout and changes the hand-off shift constraints and the own checks (runs/shift_mode.rst).
Release 1.3 keeps the RTL of release 1.2 and changes the layout.
The scan chains follow the clock tree, hold is repaired by endpoint class with the kit's delay cells, and every input but the clocks drives one buffer at its pin, with input setup and hold in the models as tables against the transition at the pin.
Against release 1.2 it has 1,866 hold buffers in place of 9,862, 36,420 placed cells in place of 44,374, and 48.88 mW of virus standard-cell power in place of 51.12 mW (runs/closure_1_3.rst, Release 1.2 against release 1.3).
Release 1.3 is commit d46d507, release 1.2 e350480 and release 1.1 ac9b7a0.

## Targets and results

From the release 1.5 run at b8cbc52 (runs/clock_start.rst): the sign-off command's --record run and the own checks of `make signoff` on the same build.
Power and IR are estimates, because the SRAM model is typical only and its power is partly added by hand.

| target | limit | result |
|---|---|---|
| sustained lookups per cycle | at least 1.0 | 1.0 |
| key-to-result latency | at most 10 cycles | 8 |
| setup, routed, extracted | no violation at SS, TT, FF | +127.2 ps SS, +303.2 ps TT, +354.9 ps FF (func); +733.9 ps SS (shift) |
| hold, routed, extracted | no violation | +28.3 ps SS, +17.9 ps TT, +8.6 ps FF in both modes; our own corner timing reads +0.9 ps at FF on the key_tuple input paths |
| port registers from the mean clock arrival | within 5% of the period (50 ps) | 32.1 ps SS, 25.3 ps TT, 21.7 ps FF (core_clk) |
| slew of data pins | Liberty's 0.32 ns | none over, worst 0.303 ns at SS |
| slew of clock pins | 60 ps at TT | none over, worst 43.9 ps |
| routing | no violation | 0 router violations, no open or short; 924 mm of wire |
| DRC, LVS | no marker beyond a stock block's, every pin on its net | pass, pass |
| static IR drop at the virus power | at most 2.4% (3% at 1.25 times) | 1.35% (9.46 mV) VDD, 1.40% (9.77 mV) VSS at 139.2 mW |
| IR drop at 1.25 times the virus power | at most 3% (21 mV) | 11.82 mV (1.69%) VDD, 12.21 mV (1.74%) VSS (make ir-report) |
| idle standard-cell power | at most 15% of the sustained workload | 8.19% |
| flops behind clock gates | at least 95% | 96.67% |
| SLVT share of cells | at most 35% | 5.58% |
| cells | ceiling 61,000 | 27,903 after synthesis, 36,548 placed in all |
| outline | die area 84,131 to 84,132 um2 | die 343.17 x 245.16 um (84,131.56 um2), 54.6% routed |
| input pin capacitance in the models | at most 5 fF but the clocks (own aim) | every data and scan input at most 3.73 fF; core_clk 10.17 fF, ring_clk 3.21 fF (worst of the four models) |
| bench coverage | 90% of lines and branches | 100% of lines, 100% of branches |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% |

The one surviving mutant holds the row-engine select on ('operation & row_access' stuck at 1 in rtl/acl_key_stage.sv). No port shows it, so the released bench cannot kill it, and the idle SRAM check catches it as the planted fault row_engine_idle (signoff/acl_slice.toml, FAULTS).

### Power

One table at TT (0.7 V, 25 C) from `make power-report` in the same make signoff (doc/integration.rst, Supply and IR drop).
The SRAMs are counted as the specification counts them, 6 mW for a cycle with a read and 0.4 mW for a deselected cycle, so they and the totals are estimates.

| per copy | virus | sustained workload | idle |
|---|---|---|---|
| standard cells, internal | 17.25 mW | 8.00 mW | 0.28 mW |
| standard cells, switching | 23.97 mW | 3.65 mW | 0.00 mW |
| standard cells, leakage | 0.058 mW | 0.063 mW | 0.069 mW |
| clock tree | 7.19 mW | 6.47 mW | 1.14 mW |
| standard cells in all | 48.47 mW | 18.18 mW | 1.49 mW |
| SRAM read-data nets, switching | 6.78 mW | 0.44 mW | 0.00 mW |
| SRAMs (estimate) | 84.00 mW | 73.84 mW | 5.60 mW |
| total | 139.25 mW | 92.46 mW | 7.09 mW |
| power density | 1,655 mW/mm2 | 1,099 mW/mm2 | 84 mW/mm2 |
| energy per lookup | 139.3 pJ | 92.5 pJ | |

Idle standard cells are 8.19% of the workload's (at most 15%), and 96.67% of flops sit behind clock gates (at least 95%).
Sign-off's power check reads 139.2 mW on the virus window.

### Releases 1.2, 1.3 and 1.5

| figure | release 1.2 (tenth run, 46376e8) | release 1.3 (third 1.3 run, 5a92de4) | release 1.5 (b8cbc52) |
|---|---|---|---|
| hold buffers in all | 9,862 | 1,866 | 2,120 |
| scan hops inside a clock branch / across branches | 3,769 / 3,891 | 272 / 50 | 274 / 62 |
| register to register / SRAM inputs / ports | 1,314 / 447 / 441 | 688 / 736 / 120 | 1,046 / 594 / 144 |
| placed cells | 44,374 | 36,420 | 36,548 |
| standard-cell area | 6,425.8 um2 | 5,901.0 um2 | 5,898.4 um2 |
| wire | 914.3 mm | 920.8 mm | 924.4 mm |
| virus standard-cell power (internal / switching / clock tree) | 51.12 mW (19.43 / 24.33 / 7.29) | 48.88 mW (17.31 / 24.12 / 7.39) | 48.47 mW (17.25 / 23.97 / 7.19) |
| sustained workload, idle, idle ratio | 93.01 mW, 7.05 mW, 7.74% | 92.65 mW, 7.08 mW, 8.04% | 92.46 mW, 7.09 mW, 8.19% |
| IR drop at 1.25 times the virus load, VDD / VSS | 12.62 / 11.78 mV | 11.32 / 11.68 mV | 11.82 / 12.21 mV |
| setup at SS, hold at FF | +141.0 ps, +6.6 ps | +103.9 ps, +6.2 ps | +127.2 ps, +8.6 ps |
| port-register skew at SS (core_clk) | 39.4 ps | 36.8 ps | 32.1 ps |
| detailed routing, violations after the first iteration | 2 h 3 min, 19,887 | 2 h 18 min, 19,575 | 2 h 16 min, 19,348 |

Release 1.2's routing time comes from a different machine. The later runs' machine is slower, since the second 1.3 run routed the same kind of layout in 51 min 54 s on the earlier one.

## Status

RTL freeze: the RTL is frozen at commit caa0772 (doc/plan.rst, RTL freeze). An RTL change after it needs a reason from a report, a review or a failing test, named in its commit.

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst) and review table (doc/design_review.rst).
- Reference model (model/) and the bench's rule and key sets (tests/cases/, generated by model/gen_cases.py).
- RTL (rtl/) and the self-checking testbench (tb/): all nine runs pass, on the RTL and on the synthesized and final netlists.
- Every stage to GDS at ENGINES = 7, with the ECO stage for what the extraction finds.
- Release 1.5: SIGNOFF PASS in both modes at SS, TT and FF with `--release`, on the database built from an empty build/ in a clean clone and signed off there at b8cbc52, with every own check passing in make signoff: floorplan and scan rules, scan shift through all eight chains with no SRAM enabled, the four-state X check, commands before core_clk runs, gated flops, SLVT share, idle power with no SRAM clock or ce_in moving, port-register skew, setup and hold one corner a session, and setup and hold at every SI pin under the hand-off shift constraints.
- Scan order from the clock tree: at placement each chain takes whole clock branches, and after the tree it is walked leaf by leaf. Hops across branches fell from 2,017 to 83 (runs/scan.rst).
- Hold repair by endpoint class after global routing, with margins taken from the measured gap between the estimate and the extraction (make gap-report), with the kit's delay cells kept on short nets by a 150 ps slew limit in that repair, and counted by class (make hold-buffers): 2,120 hold buffers in release 1.5 and 1,866 in release 1.3, in place of 9,862.
- Inputs buffered at the pins: one BUFx2 at every data and scan input, within 10 um of its pin (floorplan check). Every such input reads at most 3.73 fF in the models, and make check-two-copy passes with the ring hop wired straight, through a BUFx2_ASAP7_75t_R and through a BUFx4_ASAP7_75t_R (worst difference 4.17 ps). With these views the chip needs no buffer at each ring hop.
- The ECO acts only on the extraction's sign-off misses, and mends small slew misses by threshold voltage without new routing, delay cells included. Where nothing needs new cells it keeps a 6 ps hold margin by moving the launching cells of the paths below it, registers and input buffers, to a slower flavour (five swaps in the release 1.3 run, +2.8 to +6.3 ps). A hold miss within that margin, with no other miss, goes to the same swaps first (49 key input buffers in the release 1.5 run, -2.4 to +0.1 ps in the ECO's session). Where its detailed routing stops on DRT-1231, it routes again in sessions of its own with the named pins' nets destroyed too (flow/scripts/eco_route_again.sh). In the first release 1.5 run its routing of 56 new cells stopped on DRT-1231 after 70 minutes, and the routing again was stopped at its first iteration, so that path has not yet finished in a run.
- The row-engine mutant, planted as a fault that the idle SRAM check catches (signoff/acl_slice.toml, FAULTS).
- The IR bar: the block is the design's only level and takes the whole 3% at 1.25 times the virus power (doc/integration.rst).
- Hand-off: views and their check against the flat block, IR maps at 1.25 times the load, the power table and the virus activity (make views, check-views, ir-report, power-report, virus-activity), all from the signed-off database. The views in views/ are held to the ones that make views builds by sign-off's rebuilt check.
- Early timing models beside the late ones, and input setup and hold as tables against the transition at the pin, measured with set_input_transition at 5 to 320 ps.
- The ECO's undo of its hold margin swaps, run on a copy of release 1.4's routed database with a forced setup loss (make check-eco-undo-fault).
- Shift timing behind the clock gates. Sign-off's timer passes the clock through a clock gate whose SE is held high, so its shift mode times every register (17,836 hold endpoints per corner, the same with scan_en's case on the port and on the pins), and the planted fault gated_hop_hold, a hold miss on a scan hop between two gated flops, fails its hold/shift/FF item. Plain OpenSTA stops the clock there, so the hand-off shift constraints and the views' mean clock arrival hold the case on the scan flops' SE pins and the SRAM enables instead (constraints/shift_case.sdc), and make scan-hop-timing times every SI pin under the hand-off shift constraints at SS and FF (runs/shift_mode.rst).
- make corner-timing fails on a negative setup or hold slack or on no path, and make corner-timing-fault shows it failing.
- Commands before core_clk runs. The core's acknowledge and not-ready levels are cleared and set by the core reset synchronizer without a clock, so a ring command sent while core_clk has not yet run ends with an error and never runs. make check-clock-start shows it in Icarus and in 100 two-state Verilator runs from random power-up states, and fails on the RTL of release 1.4 (42 of 100 starts, and unknown STATUS bits in Icarus) and on its bad input (runs/clock_start.rst).

Open:
- The integration notes (doc/integration.rst) still give release 1.2's figures in most sections, with release 1.3's changes in a section of their own.
- Port-register skew meets the review's 5% window (32.1 ps for core_clk and 34.1 ps for ring_clk at SS, against 50 ps) but not our own aim of 30 ps.
- Hold at FF on the key_tuple input paths reads +0.9 ps in make corner-timing, whose input delays are the flow's (minimum 0 at the mean clock arrival), and sign-off's worst hold is +8.6 ps on a register path. The 6 ps margin that the ECO keeps for flat timing is not met on those port paths, since their input buffers already take the slowest flavour that the swaps allow. Why the two readings differ was not traced.
- make check-eco-undo-fault was not run on the release 1.5 database. Its copy of the routed database holds the hold miss that the ECO now mends by swaps, so the check may no longer reach the undo branch and must be looked at again.
- The hold buffers at the SRAM inputs rose from 489 to 736 between the first and the second 1.3 runs, after clock nets were split from 45 ps before global routing. That was not traced.
- The comment above the slew limit in flow/scripts/grt_hold.tcl, and the commit that added it, say that the 15 worst setup paths at the estimate ran through delay cells. Only the two worst did (runs/closure_1_3.rst, Third release run). The comment stays as released.
- Detailed routing spends a third of its time in one guides-tiles iteration that runs almost on one thread.
- Only the setup trigger of the ECO's undo branch has run, and after an undo the block keeps only the hold that routing left.
- make check-clock-start covers only core_clk stopped with ring_clk running. The opposite order, key traffic during the start, and the exact four ring_clk cycles after which STATUS core not ready reads 1 are not run. Its Verilator runs need --x-initial-edge, so that a flop whose asynchronous clear is held from power-up takes it. Without that option 7 of 100 starts of the mended RTL failed, because Verilator applies the clear only on an edge.
- In release 1.4 scan_en reached its loads through a chain of 19 buffers from the placer's repair, 2.2 ns long at SS. The chain was not measured on release 1.5. No mode times it, since each holds it constant, and the integration notes ask the chip to change it only with both clocks stopped and to allow that time.

## Use

The sign-off command `signoff` (version 1.6d) is the project's sign-off and is needed on the path, as are OpenROAD-flow-scripts in /opt/orfs/flow (FLOW_HOME), Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3 with pytest.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model self-test, bench, coverage and mutants, synthesis through placement, the early sign-off run and the own checks on the placed database |
| `make signoff` | every stage to GDS, then `signoff run signoff/acl_slice.toml` in both modes, the own checks on the routed database, the timing and skew reports one corner a session, the hand-off views with their check, the two-copy timing, the power table and the IR report; only SIGNOFF PASS signs the block off |
| `make bench` | `signoff run signoff/acl_slice.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow stages; a stage runs again only when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make finish` | the clock trees and repair, routing, the ECO on the routed database (routed again in sessions of its own where it stops on DRT-1231), and the final stage with GDS (settings in flow/layout.mk) |
| `make views`, `make check-views` | the hand-off views (late and early timing models of each corner in a session of their own, abstract, netlist, parasitics, constraints of each mode and corner, GDS), and their check against the flat routed block |
| `make check-two-copy` | a top of two copies timed at SS and FF flat and with the timing models, compared port by port, with the ring hop wired straight, through a BUFx2_ASAP7_75t_R and through a BUFx4_ASAP7_75t_R (`make check-two-copy-direct`, `-bufx2`, `-bufx4` run one) |
| `make hold-buffers STAGE=...` | the hold buffers of a stage's database by the class of endpoint they serve, and the scan hops inside a leaf, between leaves and across clock branches |
| `make gap-report` | the hold slack of the global-route estimate beside the extraction's at FF, by endpoint class, from which the hold margins after global routing are taken |
| `make ir-report`, `make power-report`, `make virus-activity` | drop maps and hot spots at 1.25 times the virus load from the sign-off run, the power table at TT, and the virus window's VCD and SAIF for the chip's own IR tools |
| `make checks` | the project's own checks: floorplan and scan rules, scan shift, four-state X, commands before core_clk runs, gated flops, SLVT share, idle power; `CHECK_STAGE=6_final` runs them on the routed database |
| `make check-clock-start` | ring commands sent while core_clk has not yet run and core_rst_n is low, in Icarus and in 100 two-state Verilator runs from random power-up states; each must end with an error and never run |
| `make check-faults` | each own check on its bad input, where it must fail, the two reports' bad inputs, the timing verdict and the scan hop check on theirs, and the ECO's undo of its hold margin swaps on a copy of the routed database |
| `make corner-timing STAGE=...`, `make check-port-skew STAGE=...` | setup and hold, and port-register skew, one corner a session; each fails on a negative slack or a window missed |
| `make scan-hop-timing` | setup and hold at every scan flop's SI pin of the final database under the shift constraints, at SS and FF, with the count behind clock gates and free |
| `make density-report STAGE=...` | cell density in 5 um bins, to judge a placement by |
| `make routed-image` | the routed layout picture of the final database (runs/routed_engines7.png) |
| `make ir-estimate` | the early IR estimate on the placed grid |
| `make cases` | regenerates tests/cases from the model |

build/ holds every result and can be removed at any time.
`NO_REBUILD=1` runs a check, report or view on the databases as they stand, without first bringing the stages up to date.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench |
| model/ | the Python reference model and the case generator |
| tests/ | generated bench cases, the own checks' testbenches and bad inputs |
| constraints/ | SDC by mode: func, shift, and the flow's copy |
| flow/ | ORFS configuration and the hook scripts |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | interface, plan, review and integration notes |
| runs/ | the runs table, run records and pictures |
| views/ | the abstract and the late and early timing models handed to chip integration, generated by make views |
