# bulwark-acl: ACL classifier slice

The slice classifies one IPv4 5-tuple per cycle at 1.0 GHz against rules held in SRAM.
A 16-entry ternary front table picks the group engines to probe from the key's profile and protocol.
Each probed engine masks and hashes the key to one of 256 buckets, reads the bucket's four 128-bit entries from its two fakeram7_256x256 macros, compares them in parallel and picks a winner, and a two-level merge returns hit, rule and priority eight cycles after the key.
Rules, masks and the front table are written and read over a 32-bit register ring on its own 100 MHz clock.
The block is ASAP7, flat, hardened once and placed 16 times in the switch, with ENGINES = 7 (14 SRAMs).

![Routed ENGINES = 7 slice, signed off: 14 SRAMs in rows along the south and north edges, logic between them, routing on M2 to M7](runs/routed_engines7.png)

The block is signed off: one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout (empty build/) at 46376e8, the tenth run, gave SIGNOFF PASS in both modes at SS, TT and FF (30 checks passed, rebuilt and faults included), and every own check passed in the same make, in 3 h 27 min (runs/closure_clean.rst).
runs/signoff.csv is that run's record.
Release 1.2 is commit e350480. It adds early timing models, input setup and hold for the driver that the port budgets require, a two-copy timing check, one power table and a test of the ECO's undo branch (runs/handoff_1_2.rst), all on the tenth run's database, whose stages are unchanged.
At e350480 `make signoff` took every stage as it stood and gave SIGNOFF PASS (31 passed, rebuilt 5 of 5 and record included) with every own check passing, and `signoff run signoff/acl_slice.toml --release` then passed (31 passed), with no sign-off check open. After e350480 only this README and runs/ changed until the work toward the next release below.
Release 1.1 is commit ac9b7a0, on the same database.

The flow at the head of this repository is not yet signed off, so release 1.2 stays the signed-off release and its figures below stand.
Since 1.2 the scan chains follow the clock tree, hold is repaired by endpoint class with the kit's delay cells, and every input but the clocks drives one buffer at its pin, with input setup and hold in the models as tables against the transition at the pin (runs/closure_1_3.rst).
The first `make signoff` from a clean checkout with these changes (fe1641e) cut the hold buffers from 9,862 to 1,616, the placed cells from 44,374 to 36,164 and the standard-cell area from 6,425.8 to 5,884.7 um2, brought every input pin to 3.30 fF or less in the models, and passed make check-two-copy with the ring hop wired straight, through a BUFx2 and through a BUFx4.
Sign-off failed there on the input buffers' supply pins and on two SRAM inputs at -5.9 ps of hold at FF, and setup at SS was +88.1 ps. Both failures are mended at 9400cfb, whose clean run stopped in the ECO's routing on DRT-1231 (see Open).

## Targets and results

From the tenth run, `make signoff` at 46376e8 (runs/closure_clean.rst), with the own checks in the same make.
Power and IR are estimates, because the SRAM model is typical only and its power is partly added by hand.

| target | limit | result |
|---|---|---|
| sustained lookups per cycle | at least 1.0 | 1.0 |
| key-to-result latency | at most 10 cycles | 8 |
| setup, routed, extracted | no violation at SS, TT, FF | +141.0 ps SS, +327.5 ps TT, +383.7 ps FF (func); +674.0 ps SS (shift) |
| hold, routed, extracted | no violation | +33.0 ps SS, +15.3 ps TT, +6.6 ps FF |
| port registers from the mean clock arrival | within 5% of the period (50 ps) | 39.4 ps SS, 30.4 ps TT, 25.0 ps FF (core_clk) |
| slew of data pins | Liberty's 0.32 ns | none over, worst 0.307 ns at SS |
| slew of clock pins | 60 ps at TT | none over, worst 34.8 ps |
| routing | no violation | 0 router violations, no open or short; 914 mm of wire |
| DRC, LVS | no marker beyond a stock block's, every pin on its net | pass, pass |
| static IR drop at the virus power | at most 2.4% (3% at 1.25 times) | 1.44% (10.1 mV) VDD, 1.35% (9.43 mV) VSS at 141.0 mW |
| idle standard-cell power | at most 15% of the sustained workload | 7.74% (make signoff at e350480, same database; 7.76% in the tenth run, before the SRAM read-data pins took their activity) |
| flops behind clock gates | at least 95% | 96.65% |
| SLVT share of cells | at most 35% | 5.79% |
| cells | ceiling 61,000 | 27,862 after synthesis, 44,374 placed in all |
| outline | die area 84,131 to 84,132 um2 | die 343.17 x 245.16 um (84,131.56 um2), 55.2% routed |
| bench coverage | 90% of lines and branches | 100% of lines, 100% of branches |
| mutants | 85% of 30, 70% of 20 in control | 100.0%, 100% |
| IR drop at 1.25 times the virus power | at most 3% (21 mV) | 12.62 mV (1.80%) VDD, 11.78 mV (1.68%) VSS, scaled from the same run (make ir-report) |

### Power

One table at TT (0.7 V, 25 C) from `make power-report` in the release make signoff at e350480 on the tenth run's database (doc/integration.rst, Supply and IR drop).
The SRAMs are counted as the specification counts them, 6 mW for a cycle with a read and 0.4 mW for a deselected cycle, so they and the totals are estimates.

| per copy | virus | sustained workload | idle |
|---|---|---|---|
| standard cells, internal | 19.43 mW | 8.42 mW | 0.28 mW |
| standard cells, switching | 24.33 mW | 3.76 mW | 0.00 mW |
| standard cells, leakage | 0.065 mW | 0.071 mW | 0.079 mW |
| clock tree | 7.29 mW | 6.55 mW | 1.09 mW |
| standard cells in all | 51.12 mW | 18.80 mW | 1.45 mW |
| SRAM read-data nets, switching | 5.85 mW | 0.38 mW | 0.00 mW |
| SRAMs (estimate) | 84.00 mW | 73.84 mW | 5.60 mW |
| total | 140.97 mW | 93.01 mW | 7.05 mW |
| power density | 1,676 mW/mm2 | 1,106 mW/mm2 | 84 mW/mm2 |
| energy per lookup | 141.0 pJ | 93.0 pJ | |

Idle standard cells are 7.74% of the workload's (at most 15%), and 96.65% of flops sit behind clock gates (at least 95%).
Sign-off's power check reads 141.0 mW on the virus window.

## Status

RTL freeze: the RTL is frozen at commit caa0772 (doc/plan.rst, RTL freeze). An RTL change after it needs a reason from a report, a review or a failing test, named in its commit.

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst) and review table (doc/design_review.rst).
- Reference model (model/) and the bench's rule and key sets (tests/cases/, generated by model/gen_cases.py).
- RTL (rtl/) and the self-checking testbench (tb/): all nine runs pass, on the RTL and on the synthesized and final netlists.
- Every stage to GDS at ENGINES = 7, with the ECO stage for what the extraction finds.
- SIGNOFF PASS in both modes at SS, TT and FF from one make signoff from a clean checkout at 46376e8, with every own check passing in the same make: floorplan and scan rules, scan shift through all eight chains with no SRAM enabled, the four-state X check, gated flops, SLVT share, idle power with no SRAM clock or ce_in moving, port-register skew, and setup and hold one corner a session. runs/signoff.csv is recorded from that run.
- The hold gap between the flow's estimate and the extraction, measured (flow/scripts/parasitics_gap.tcl, runs/closure_engines7.rst) and closed by a second hold repair after global routing at 25 ps, in a session of its own.
- Router time: detailed routing in 1 h 52 min (ninth run) and 2 h 3 min (tenth run) on 14 threads and 25.4 GB, after the rails' V1 cut pitch went from continuous arrays to 0.432 um (runs/closure_engines7.rst, runs/closure_clean.rst).
- The ECO acts only on the extraction's sign-off misses, and mends small slew misses by threshold voltage without new routing. Where nothing needs new cells it keeps a 6 ps hold margin, the most that flat timing with several copies can take off the block's hold, by moving the launching registers of the paths below it to a slower flavour. In the tenth run two slew misses took two SLVT swaps, and three scan hops three RVT swaps, which took hold at FF from +3.5 to +6.6 ps.
- The row-engine mutant, planted as a fault that the idle SRAM check catches (signoff/acl_slice.toml, FAULTS).
- The IR bar: the block is the design's only level and takes the whole 3% at 1.25 times the virus power (doc/integration.rst).
- Hand-off: views and their check against the flat block, IR maps at 1.25 times the load, the power table and the virus activity (make views, check-views, ir-report, power-report, virus-activity), all from the signed-off database. The views in views/ are held to the ones that make views builds by sign-off's rebuilt check.
- Early timing models (acl_slice_slow_early.lib, acl_slice_fast_early.lib) beside the late ones, read with read_liberty -min, held to the flat block's earliest paths within 0.37 ps at SS and 0.17 ps at FF (make check-views, runs/handoff_1_2.rst).
- Input setup and hold in the models as tables for a BUFx2_ASAP7_75t_R at the pin, the driver that the port budgets require, referred to the pin's lumped port wire.
- Flat timing across copies: a top of two copies with a chip buffer on the ring hop agrees with the models at every port within 1.5 ps at SS and 1.0 ps at FF (make check-two-copy).
- One power table at TT for the virus, the sustained workload and idle (doc/integration.rst, Supply and IR drop). Our virus figure, 140.97 mW, now agrees with sign-off's power check, after the SRAM read-data pins, which OpenSTA's activity pass left without activity, were given theirs.
- The ECO's undo of its hold margin swaps, run on a copy of the routed database with a forced setup loss: the written database equals the read one with its logged slew swaps (make check-eco-undo-fault).

Open:
- The flow at 9400cfb is not signed off. Its `make signoff` from a clean checkout routed in 51 min 54 s with no violation, but the ECO had two slew misses to mend with new cells, and its detailed routing stopped on `DRT-1231 Pin g_engine[0].u_engine.u_half_a.u_sram.write_data[108]$_DFF_P_/SE does not have access point`, a pin on a net that the ECO had not touched. The wires of such nets must be destroyed and routed again in the ECO, which it does not do yet.
- Setup at SS on the extraction is +85.6 ps at 9400cfb (worst path the row-write broadcast to engine 6's SRAM wd_in, where an HB4xp67 hold cell drives 11.8 fF with a 285 ps edge) and was +88.1 ps at fe1641e, against our aim of 100 ps and release 1.2's +141.0 ps. The delay cells need a load limit in hold repair.
- The straight ring hop's own row has left signoff/pending, because make check-two-copy passes on all three hops with the buffered input pins (first run at fe1641e). The signed-off views of release 1.2 still have long port wires, so for release 1.2 the integration notes' requirement of a chip buffer at each hop stands.
- Port-register skew meets the review's 5% window (39.4 ps at SS against 50 ps, 37.1 ps in the run at fe1641e) but not our own aim of 30 ps.
- Detailed routing spends a third of its time (33 and 38 minutes in the ninth and tenth runs) in one guides-tiles iteration that runs almost on one thread.
- Only the setup trigger of the ECO's undo branch has run, and after an undo the block keeps only the hold that routing left.

## Use

The sign-off command `signoff` (version 1.6d) is the project's sign-off and is needed on the path, as are OpenROAD-flow-scripts in /opt/orfs/flow (FLOW_HOME), Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3 with pytest.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model self-test, bench, coverage and mutants, synthesis through placement, the early sign-off run and the own checks on the placed database |
| `make signoff` | every stage to GDS, then `signoff run signoff/acl_slice.toml` in both modes, the own checks on the routed database, the timing and skew reports one corner a session, the hand-off views with their check, the two-copy timing, the power table and the IR report; only SIGNOFF PASS signs the block off |
| `make bench` | `signoff run signoff/acl_slice.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow stages; a stage runs again only when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make finish` | the clock trees and repair, routing, the ECO on the routed database, and the final stage with GDS (settings in flow/layout.mk) |
| `make views`, `make check-views` | the hand-off views (late and early timing models of each corner in a session of their own, abstract, netlist, parasitics, constraints of each mode and corner, GDS), and their check against the flat routed block |
| `make check-two-copy` | a top of two copies timed at SS and FF flat and with the timing models, compared port by port, with the ring hop wired straight, through a BUFx2_ASAP7_75t_R and through a BUFx4_ASAP7_75t_R (`make check-two-copy-direct`, `-bufx2`, `-bufx4` run one) |
| `make hold-buffers STAGE=...` | the hold buffers of a stage's database by the class of endpoint they serve, and the scan hops inside a leaf, between leaves and across clock branches |
| `make gap-report` | the hold slack of the global-route estimate beside the extraction's at FF, by endpoint class, from which the hold margins after global routing are taken |
| `make ir-report`, `make power-report`, `make virus-activity` | drop maps and hot spots at 1.25 times the virus load from the sign-off run, the power table at TT, and the virus window's VCD and SAIF for the chip's own IR tools |
| `make checks` | the project's own checks: floorplan and scan rules, scan shift, four-state X, gated flops, SLVT share, idle power; `CHECK_STAGE=6_final` runs them on the routed database |
| `make check-faults` | each own check on its bad input, where it must fail, the two reports' bad inputs, and the ECO's undo of its hold margin swaps on a copy of the routed database |
| `make corner-timing STAGE=...`, `make check-port-skew STAGE=...` | setup and hold, and port-register skew, one corner a session |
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
