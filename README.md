# bulwark-acl: ACL classifier slice

The slice classifies one IPv4 5-tuple per cycle at 1.0 GHz against rules held in SRAM.
A 16-entry ternary front table picks the group engines to probe from the key's profile and protocol.
Each probed engine masks and hashes the key to one of 256 buckets, reads the bucket's four 128-bit entries from its two fakeram7_256x256 macros, compares them in parallel and picks a winner, and a two-level merge returns hit, rule and priority eight cycles after the key.
Rules, masks and the front table are written and read over a 32-bit register ring on its own 100 MHz clock.
The block is ASAP7, flat, hardened once and placed 16 times in the switch, with ENGINES = 7 (14 SRAMs).

![Routed ENGINES = 7 slice, releases 1.3 and 1.4: 14 SRAMs in rows along the south and north edges, logic between them, routing on M2 to M7](runs/routed_engines7.png)

The block is signed off at release 1.4, commit cc0534e.
Release 1.4 has release 1.3's layout and timing views, built again from an empty build/, and changes the hand-off shift constraints and the own checks (runs/shift_mode.rst).
A clean clone made every stage to GDS from an empty build/ at 6bd8641 in 3 h 32 min, and was then brought to cc0534e, which changes no input of a layout stage (the stage stamps matched), where `make signoff SIGNOFF_FLAGS=--record` passed every sign-off check in both modes at SS, TT and FF and every own check.
The routing, the ECO's five swaps and every sign-off figure came out as in release 1.3, and views/ and runs/signoff.csv did not change.
At cc0534e, `signoff run signoff/acl_slice.toml --release` passed on that build with no sign-off check open (SIGNOFF PASS, 31 passed).

Release 1.3 keeps the RTL of release 1.2 and changes the layout.
The scan chains follow the clock tree, hold is repaired by endpoint class with the kit's delay cells, and every input but the clocks drives one buffer at its pin, with input setup and hold in the models as tables against the transition at the pin.
Against release 1.2 it has 1,866 hold buffers in place of 9,862, 36,420 placed cells in place of 44,374, and 48.88 mW of virus standard-cell power in place of 51.12 mW (runs/closure_1_3.rst, Release 1.2 against release 1.3).
Release 1.3 is commit d46d507, release 1.2 e350480 and release 1.1 ac9b7a0.

## Targets and results

From the release 1.4 run, `make signoff` at cc0534e (runs/shift_mode.rst), with the own checks in the same make; every figure equals the third release 1.3 run's (runs/closure_1_3.rst).
Power and IR are estimates, because the SRAM model is typical only and its power is partly added by hand.

| target | limit | result |
|---|---|---|
| sustained lookups per cycle | at least 1.0 | 1.0 |
| key-to-result latency | at most 10 cycles | 8 |
| setup, routed, extracted | no violation at SS, TT, FF | +103.9 ps SS, +312.0 ps TT, +373.3 ps FF (func); +678.8 ps SS (shift) |
| hold, routed, extracted | no violation | +36.0 ps SS, +20.3 ps TT, +6.3 ps FF (func); +12.0 ps SS, +9.1 ps TT, +6.2 ps FF (shift) |
| port registers from the mean clock arrival | within 5% of the period (50 ps) | 36.8 ps SS, 28.9 ps TT, 24.1 ps FF (core_clk) |
| slew of data pins | Liberty's 0.32 ns | none over, worst 0.297 ns at SS |
| slew of clock pins | 60 ps at TT | none over, worst 38.4 ps |
| routing | no violation | 0 router violations, no open or short; 921 mm of wire |
| DRC, LVS | no marker beyond a stock block's, every pin on its net | pass, pass |
| static IR drop at the virus power | at most 2.4% (3% at 1.25 times) | 1.29% (9.05 mV) VDD, 1.33% (9.34 mV) VSS at 138.5 mW |
| IR drop at 1.25 times the virus power | at most 3% (21 mV) | 11.32 mV (1.62%) VDD, 11.68 mV (1.67%) VSS (make ir-report) |
| idle standard-cell power | at most 15% of the sustained workload | 8.04% |
| flops behind clock gates | at least 95% | 96.65% |
| SLVT share of cells | at most 35% | 7.03% |
| cells | ceiling 61,000 | 27,862 after synthesis, 36,420 placed in all |
| outline | die area 84,131 to 84,132 um2 | die 343.17 x 245.16 um (84,131.56 um2), 54.6% routed |
| input pin capacitance in the models | at most 5 fF but the clocks (own aim) | every data and scan input at most 3.38 fF; core_clk 9.67 fF, ring_clk 3.26 fF (fast model) |
| bench coverage | 90% of lines and branches | 100% of lines, 100% of branches |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% |

The one surviving mutant holds the row-engine select on ('operation & row_access' stuck at 1 in rtl/acl_key_stage.sv). No port shows it, so the released bench cannot kill it, and the idle SRAM check catches it as the planted fault row_engine_idle (signoff/acl_slice.toml, FAULTS).

### Power

One table at TT (0.7 V, 25 C) from `make power-report` in the same make signoff (doc/integration.rst, Supply and IR drop).
The SRAMs are counted as the specification counts them, 6 mW for a cycle with a read and 0.4 mW for a deselected cycle, so they and the totals are estimates.

| per copy | virus | sustained workload | idle |
|---|---|---|---|
| standard cells, internal | 17.31 mW | 8.02 mW | 0.28 mW |
| standard cells, switching | 24.12 mW | 3.72 mW | 0.00 mW |
| standard cells, leakage | 0.064 mW | 0.070 mW | 0.078 mW |
| clock tree | 7.39 mW | 6.64 mW | 1.12 mW |
| standard cells in all | 48.88 mW | 18.45 mW | 1.48 mW |
| SRAM read-data nets, switching | 5.62 mW | 0.36 mW | 0.00 mW |
| SRAMs (estimate) | 84.00 mW | 73.84 mW | 5.60 mW |
| total | 138.51 mW | 92.65 mW | 7.08 mW |
| power density | 1,646 mW/mm2 | 1,101 mW/mm2 | 84 mW/mm2 |
| energy per lookup | 138.5 pJ | 92.6 pJ | |

Idle standard cells are 8.04% of the workload's (at most 15%), and 96.65% of flops sit behind clock gates (at least 95%).
Sign-off's power check reads 138.5 mW on the virus window.

### Release 1.2 against release 1.3

| figure | release 1.2 (tenth run, 46376e8) | release 1.3 (third 1.3 run, 5a92de4) |
|---|---|---|
| hold buffers in all | 9,862 | 1,866 |
| scan hops inside a clock branch / across branches | 3,769 / 3,891 | 272 / 50 |
| register to register / SRAM inputs / ports | 1,314 / 447 / 441 | 688 / 736 / 120 |
| placed cells | 44,374 | 36,420 |
| standard-cell area | 6,425.8 um2 | 5,901.0 um2 |
| wire | 914.3 mm | 920.8 mm |
| virus standard-cell power (internal / switching / clock tree) | 51.12 mW (19.43 / 24.33 / 7.29) | 48.88 mW (17.31 / 24.12 / 7.39) |
| sustained workload, idle, idle ratio | 93.01 mW, 7.05 mW, 7.74% | 92.65 mW, 7.08 mW, 8.04% |
| IR drop at 1.25 times the virus load, VDD / VSS | 12.62 / 11.78 mV | 11.32 / 11.68 mV |
| setup at SS, hold at FF | +141.0 ps, +6.6 ps | +103.9 ps, +6.2 ps |
| port-register skew at SS (core_clk) | 39.4 ps | 36.8 ps |
| detailed routing, violations after the first iteration | 2 h 3 min, 19,887 | 2 h 18 min, 19,575 |

The two runs' routing times come from different machines. The 1.3 run's machine is slower, since the second 1.3 run routed the same kind of layout in 51 min 54 s on the earlier one.

## Status

RTL freeze: the RTL is frozen at commit caa0772 (doc/plan.rst, RTL freeze). An RTL change after it needs a reason from a report, a review or a failing test, named in its commit.

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst) and review table (doc/design_review.rst).
- Reference model (model/) and the bench's rule and key sets (tests/cases/, generated by model/gen_cases.py).
- RTL (rtl/) and the self-checking testbench (tb/): all nine runs pass, on the RTL and on the synthesized and final netlists.
- Every stage to GDS at ENGINES = 7, with the ECO stage for what the extraction finds.
- Release 1.4: SIGNOFF PASS in both modes at SS, TT and FF with `--release`, on the database built from an empty build/ in a clean clone and signed off there at cc0534e, with every own check passing in the same make: floorplan and scan rules, scan shift through all eight chains with no SRAM enabled, the four-state X check, gated flops, SLVT share, idle power with no SRAM clock or ce_in moving, port-register skew, setup and hold one corner a session, and setup and hold at every SI pin under the hand-off shift constraints.
- Scan order from the clock tree: at placement each chain takes whole clock branches, and after the tree it is walked leaf by leaf. Hops across branches fell from 2,017 to 83 (runs/scan.rst).
- Hold repair by endpoint class after global routing, with margins taken from the measured gap between the estimate and the extraction (make gap-report), with the kit's delay cells kept on short nets by a 150 ps slew limit in that repair, and counted by class (make hold-buffers): 1,866 hold buffers in place of 9,862.
- Inputs buffered at the pins: one BUFx2 at every data and scan input, within 10 um of its pin (floorplan check). Every such input reads at most 3.38 fF in the models, and make check-two-copy passes with the ring hop wired straight, through a BUFx2_ASAP7_75t_R and through a BUFx4_ASAP7_75t_R (worst difference 3.32 ps). With these views the chip needs no buffer at each ring hop.
- The ECO acts only on the extraction's sign-off misses, and mends small slew misses by threshold voltage without new routing, delay cells included. Where nothing needs new cells it keeps a 6 ps hold margin by moving the launching registers of the paths below it to a slower flavour (five swaps in the release run, +2.8 to +6.3 ps). Where its detailed routing stops on DRT-1231, it routes again in sessions of its own with the named pins' nets destroyed too (flow/scripts/eco_route_again.sh). That path has not yet been needed in a run.
- The row-engine mutant, planted as a fault that the idle SRAM check catches (signoff/acl_slice.toml, FAULTS).
- The IR bar: the block is the design's only level and takes the whole 3% at 1.25 times the virus power (doc/integration.rst).
- Hand-off: views and their check against the flat block, IR maps at 1.25 times the load, the power table and the virus activity (make views, check-views, ir-report, power-report, virus-activity), all from the signed-off database. The views in views/ are held to the ones that make views builds by sign-off's rebuilt check.
- Early timing models beside the late ones, and input setup and hold as tables against the transition at the pin, measured with set_input_transition at 5 to 320 ps.
- The ECO's undo of its hold margin swaps, run on a copy of the routed database with a forced setup loss (make check-eco-undo-fault).
- Shift timing behind the clock gates. Sign-off's timer passes the clock through a clock gate whose SE is held high, so its shift mode times every register (17,836 hold endpoints per corner, the same with scan_en's case on the port and on the pins), and the planted fault gated_hop_hold, a hold miss on a scan hop between two gated flops, fails its hold/shift/FF item. Plain OpenSTA stops the clock there, so the hand-off shift constraints and the views' mean clock arrival hold the case on the scan flops' SE pins and the SRAM enables instead (constraints/shift_case.sdc), and make scan-hop-timing times every SI pin under the hand-off shift constraints at SS and FF (runs/shift_mode.rst).
- make corner-timing fails on a negative setup or hold slack or on no path, and make corner-timing-fault shows it failing.

Open:
- The integration notes (doc/integration.rst) still give release 1.2's figures in most sections, with release 1.3's changes in a section of their own.
- Port-register skew meets the review's 5% window (36.8 ps at SS against 50 ps) but not our own aim of 30 ps.
- The hold buffers at the SRAM inputs rose from 489 to 736 between the first and the second 1.3 runs, after clock nets were split from 45 ps before global routing. That was not traced.
- The comment above the slew limit in flow/scripts/grt_hold.tcl, and the commit that added it, say that the 15 worst setup paths at the estimate ran through delay cells. Only the two worst did (runs/closure_1_3.rst, Third release run). The comment stays as released.
- Detailed routing spends a third of its time in one guides-tiles iteration that runs almost on one thread.
- Only the setup trigger of the ECO's undo branch has run, and after an undo the block keeps only the hold that routing left.
- scan_en reaches its loads through a chain of 19 buffers from the placer's repair, 2.2 ns long at SS. No mode times it, since each holds it constant, and the integration notes ask the chip to change it only with both clocks stopped and to allow that time.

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
| `make checks` | the project's own checks: floorplan and scan rules, scan shift, four-state X, gated flops, SLVT share, idle power; `CHECK_STAGE=6_final` runs them on the routed database |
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
