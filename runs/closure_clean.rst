Clean runs of make signoff, ENGINES = 7
========================================

The eighth, ninth and tenth runs are ``make signoff SIGNOFF_FLAGS=--record`` in a new checkout with an empty build folder, on this machine (15 cores, 48 GB), with the thread counts that the Makefile pins (14 for detailed routing and the ECO, 8 for the sign-off command).
Stage wall times and peak memory come from the flow's logs (scripts/stage_times.py).

Eighth run: stopped in global routing
-------------------------------------

Commit 7242f3a, started at 10:26.
Synthesis, floorplan, placement and the clock tree took 2.6, 1.6, 7.7 and 5.1 minutes.
The global-route stage stopped after 4 minutes, in the legalization that follows the flow's repair_design::

    [INFO RSZ-0034] Found 60 slew violations.
    [INFO RSZ-0038] Inserted 98 buffers in 57 nets.
    Diamond Move Failure:              1
    Rip-up and replace Failure:        1
    [INFO DPL-0035]  wire24485
    [ERROR DPL-0036] Detailed placement failed.

Cause: repair_design buffered ring_in_data[18] at its pin, x 83.7 um on the north edge, which lies above the SRAMs of engines 1 and 2 (x 59.3 to 125.9 um, y 160.1 um to the top of the core).
The nearest free site is in the channel to the west, 28 um away, and the detailed placer searches 500 sites (27 um) by default.
The seventh run's repair left no buffer there; its flow differed before global routing in the clock leaf split, which then took only the three ring_clk nets. Which difference moved the repair was not traced.

Fix (9b68829): flow/scripts/dpl_window.tcl gives every detailed_placement of the global-route, hold-repair and ECO sessions a window of 1,500 sites and 300 rows.
Replayed on the stopped run's tree, the buffer went to x 55.7 um, in the channel, and legalization passed.
A cell that the default window places lands where it did before, since the search stops at the nearest free site either way.

Ninth run: make signoff from a clean checkout
---------------------------------------------

Commit 9b68829, started at 11:11.

Stage wall times and peak memory (scripts/stage_times.py on the run's logs; the hold repair runs through the flow's run target, which has no timer, so its time comes from the logs' write times and its memory is not recorded):

.. list-table::
   :header-rows: 1

   * - stage
     - step
     - wall time
     - peak memory
   * - synth
     - 1_1_yosys_canonicalize
     - 0:00:05
     - 0.1 GB
   * - synth
     - 1_2_yosys
     - 0:01:30
     - 0.7 GB
   * - synth
     - 1_synth
     - 0:00:15
     - 0.7 GB
   * - floorplan
     - 2_1_floorplan
     - 0:00:26
     - 0.8 GB
   * - floorplan
     - 2_2_floorplan_macro
     - 0:00:14
     - 0.7 GB
   * - floorplan
     - 2_3_floorplan_tapcell
     - 0:00:12
     - 0.7 GB
   * - floorplan
     - 2_4_floorplan_pdn
     - 0:00:15
     - 0.8 GB
   * - place
     - 3_1_place_gp_skip_io
     - 0:00:14
     - 0.7 GB
   * - place
     - 3_2_place_iop
     - 0:00:13
     - 0.7 GB
   * - place
     - 3_3_place_gp
     - 0:04:19
     - 1.5 GB
   * - place
     - 3_4_place_resized
     - 0:01:17
     - 0.9 GB
   * - place
     - 3_5_place_dp
     - 0:01:46
     - 1.1 GB
   * - cts
     - 4_1_cts
     - 0:05:36
     - 1.4 GB
   * - route
     - 5_1_grt
     - 0:08:19
     - 2.5 GB
   * - route
     - 5_1_grt_hold (from log times)
     - 0:05:25
     - not recorded
   * - route
     - 5_2_route
     - 1:51:33
     - 25.4 GB
   * - route
     - 5_3_fillcell
     - 0:00:26
     - 1.1 GB
   * - finish
     - 6_1_fill
     - 0:00:13
     - 0.8 GB
   * - finish
     - 6_report
     - 0:04:56
     - 2.6 GB
   * - finish
     - 6_1_merge
     - 0:00:09
     - 0.7 GB

The stages to routing took 2 h 24 min of wall time in all (11:11 to 13:35). The three finish steps ran in the make at 62512c9 below.

Global routing put 98 buffers on 57 nets for slew and 311 hold buffers on 256 endpoints, and the hold repair in its own session another 3,657 buffers on 3,987 endpoints at the 25 ps margin, which left setup at +145.6 ps and hold at +24.2 ps on the global-route estimate.
The four clock leaf nets that the placement estimate read over 60 ps were split ahead of global routing.

Detailed routing took 1 h 52 min on 14 threads and 25.4 GB at its peak::

    iteration            violations   wall     CPU
    0                        19,887   16:34    3:34:07
    1                         3,592   29:41    5:25:31
    2                         2,912   16:53    3:24:12
    3                            70    8:50    1:55:16
    4 (guides tiles)              9   33:23    0:39:36
    5, 6 (guides tiles)           7    0:52    0:01:13
    7 (stubborn tiles)            0    2:24    0:30:30

Iteration 0 took 16.6 minutes, against 21 in the seventh run.
Iteration 4 ran almost on one thread (39.6 minutes of CPU in 33.4 of wall time) over its nine violations, and it is a third of the router's time.

The ECO's extraction found one class of miss, two data pins just over the 320 ps slew limit at SS, with setup at +141.0 ps and hold at +3.8 ps::

    place18010/A                          320.00  322.08   -2.08 (VIOLATED)
    _44840_/D                             320.00  321.02   -1.02 (VIOLATED)
    [INFO FLW-0986] ECO misses on the extracted database: setup 0 hold 0 slew 2 capacitance 0 clock_pin_slew 0

The repair then took 12 cells (8 slew and, at the ECO's 5 ps hold margin, 4 hold buffers) and 22 nets lost their wires.
Routing them again passed over the whole block: 699 violations after iteration 0 (19.5 minutes), and 40 minutes into iteration 1, with 545 left, the router stopped::

    [ERROR DRT-1231] Pin g_engine\[0\].u_engine.u_half_a.u_sram.write_data\[69\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 154 DRT-1231

The make signoff ended there, after 3 h 8 min, with routing done and no database for the final stage.

Fix (62512c9): a driver's SLVT flavour has the same layout as its RVT or LVT one, so a small slew miss can be mended without touching the routing.
The ECO now swaps the driver of each slew violator to SLVT when slew is its only class of miss, counts the misses again on the same extraction, and writes the routed database without detailed routing when none is left.
Anything left still goes to the full repair.
On the ninth run's extraction the two drivers (place18011, BUFx6f_ASAP7_75t_L, and _44839_, OAI22x1_ASAP7_75t_R) went to SLVT, both misses cleared, and setup and hold stayed at +141.0 and +3.8 ps.

The build of the ninth run was kept, and make signoff at 62512c9 went on from it: the stages up to routing have the same inputs at both commits, so make took their results as they stood and ran the ECO, the final stage and the sign-off.

make signoff at 62512c9 on the ninth run's build
------------------------------------------------

Started at 14:26 and ended at 15:17 (52 minutes):

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - ECO extraction (from log times)
     - 0:51
   * - ECO: two threshold voltage swaps, no routing (from log times)
     - 0:59
   * - final stage, fill, report and GDS merge
     - 6:16
   * - views (both corners, a session each), then sign-off with 8 cores beside the view check and the power table
     - 9:36, then 33:53
   * - own checks, timing and skew one corner a session, beside the above; IR report after sign-off
     - within the same time

Sign-off gave SIGNOFF PASS with 29 checks passed (not applicable: frozen, antenna, rebuilt, levels, record), with --record, so runs/signoff.csv is this run's record::

    PASS  electrical   13 of 13 items passed, 172 s
    PASS  slack        42 of 42 items passed, 178 s
    PASS  clocks       16 of 16 items passed, 387 s
    PASS  ir           2 of 2 items passed, 802 s
    PASS  mutants      2 of 2 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 1213 s
    SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The make itself failed: the own-check make and the views make stamped the stages' inputs at the same moment, and one lost its temporary file::

    mv: cannot stat 'build/stamps/engines7/place.inputs.new': No such file or directory
    make[1]: Target 'check-floorplan' not remade because of errors.

check-floorplan, check-scan, check-gating, check-vt and check-idle-power-final were therefore not made; check-xprop, corner-timing and check-port-skew ran and passed, as did the views, the view check, the power table and the IR report.
The five were then run alone on the same database with NO_REBUILD=1 and pass: floorplan and scan rules, scan shift through all eight chains with no mismatch, 96.65% of flops gated, 5.79% SLVT, idle standard-cell power 7.76% of the workload's with no SRAM clock or ce_in moving.
Fix (476aca6): the makes inside the signoff recipe run with NO_REBUILD=1, since the recipe's prerequisite has already brought the stages up to date, and scripts/stamp.sh writes a temporary file of its own.

Measured this way, one make signoff from an empty build at 476aca6 would take about 3 h 16 min: 2 h 24 min to routing, then 52 minutes as above.
The tenth run below is that make in one piece, at 46376e8, and took 3 h 27 min.

Release run of release 1.0
--------------------------

At 476aca6, which adds the views of that make's database, the rebuilt entries and its record, ``signoff run signoff/acl_slice.toml --release -j 8`` on the same database took 33 minutes (15:21 to 15:54)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 762 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS acl_slice: 31 passed; not applicable: frozen, antenna, levels

The rebuilt check held views/acl_slice.lef and both Liberty models to the ones that make views wrote from this database, and the record check held the run's figures to runs/signoff.csv.
The stage times of the database are those of the ninth run and of make signoff at 62512c9 above.

Hold margin by threshold voltage
--------------------------------

The make at 62512c9 left hold at FF at +3.5 ps, on three scan hops inside engine 6 (bucket_s2 to the scan inputs of bucket_s3, +3.5 to +4.8 ps), because the ECO kept its hold margin only while repairing a miss.
Flat timing of the chip with several copies can take 4 to 6 ps off a block's hold, so the block should keep 6 ps.
Each of the three paths runs through four RVT hold buffers, which have no slower flavour, but each starts at an LVT scan flop whose RVT flavour has the same layout.

Fix (46376e8): where nothing needs new cells, the ECO keeps ECO_HOLD_MARGIN, now 6 ps, by threshold voltage.
A register that launches a hold path below the margin goes one flavour slower (SLVT to LVT, LVT to RVT) with the routing as it stands, and all swaps are undone if setup fails, hold gets worse or a sign-off miss appears.
Replayed on the ninth run's routed database, three flops went to RVT, and hold at FF in a session of its own went from +3.5 to +7.5 ps with setup at SS unchanged at +141.0 ps.
At a margin of 400 ps, as a load test on the same database, the ECO swapped 3,036 registers and setup at SS fell only to +139.9 ps.
The undo branch has not been exercised on any database.

Tenth run: make signoff in one piece
------------------------------------

Commit 46376e8, ``/usr/bin/time -v make signoff SIGNOFF_FLAGS=--record`` started at 16:48 and ended at 20:15, with exit status 0.
It took 3 h 26 min 44 s of wall time, inside the 4.5 hours allowed, and 26.6 GB of peak resident memory, in the detailed router.

Stage wall times and peak memory (scripts/stage_times.py on the flow's logs of this run, as above):

.. list-table::
   :header-rows: 1

   * - stage
     - step
     - wall time
     - peak memory
   * - synth
     - 1_1_yosys_canonicalize
     - 0:00:05
     - 0.1 GB
   * - synth
     - 1_2_yosys
     - 0:01:31
     - 0.7 GB
   * - synth
     - 1_synth
     - 0:00:20
     - 0.7 GB
   * - floorplan
     - 2_1_floorplan
     - 0:00:41
     - 0.8 GB
   * - floorplan
     - 2_2_floorplan_macro
     - 0:00:20
     - 0.7 GB
   * - floorplan
     - 2_3_floorplan_tapcell
     - 0:00:19
     - 0.7 GB
   * - floorplan
     - 2_4_floorplan_pdn
     - 0:00:21
     - 0.8 GB
   * - place
     - 3_1_place_gp_skip_io
     - 0:00:16
     - 0.7 GB
   * - place
     - 3_2_place_iop
     - 0:00:14
     - 0.7 GB
   * - place
     - 3_3_place_gp
     - 0:04:29
     - 1.5 GB
   * - place
     - 3_4_place_resized
     - 0:01:30
     - 0.9 GB
   * - place
     - 3_5_place_dp
     - 0:02:02
     - 1.1 GB
   * - cts
     - 4_1_cts
     - 0:05:17
     - 1.4 GB
   * - route
     - 5_1_grt
     - 0:10:05
     - 2.5 GB
   * - route
     - 5_1_grt_hold (from log times)
     - 0:06:48
     - not recorded
   * - route
     - 5_2_route
     - 2:03:10
     - 25.4 GB
   * - route
     - 5_3_fillcell
     - 0:00:23
     - 1.1 GB
   * - eco
     - 5_4_eco_extract (from log times)
     - 0:00:56
     - not recorded
   * - eco
     - 5_4_eco (from log times)
     - 0:00:50
     - not recorded
   * - finish
     - 6_1_fill
     - 0:00:22
     - 0.8 GB
   * - finish
     - 6_report
     - 0:04:20
     - 2.6 GB
   * - finish
     - 6_1_merge
     - 0:00:09
     - 0.7 GB

The stages to routing took 2 h 41 min (16:48 to 19:29), the ECO 2 minutes, the final stage 6 minutes, the views 9.5 minutes (19:37 to 19:46), and the sign-off run 28.7 minutes (19:46 to 20:15) beside the view check, the power table and the own checks.

Every step up to routing gave the ninth run's result, and detailed routing had the same violation counts in every iteration::

    iteration            violations   wall     CPU
    0                        19,887   23:59    4:40:27
    1                         3,592   27:20    5:56:32
    2                         2,912   15:08    3:17:40
    3                            70   11:28    2:16:43
    4 (guides tiles)              9   38:07    0:46:16
    5, 6 (guides tiles)           7    1:08    0:01:32
    7 (stubborn tiles)            0    3:07    0:40:37

It took 2 h 3 min against 1 h 52 min in the ninth run.
Iteration 0 used 4.7 CPU hours for the same work that took 3.6 in the ninth run, which points at the machine's speed in that hour rather than at the design.

The ECO found the ninth run's two slew misses, mended them by SLVT swaps, and then kept the hold margin with three RVT swaps::

    [INFO FLW-0986] ECO misses on the extracted database: setup 0 hold 0 slew 2 capacitance 0 clock_pin_slew 0
    [INFO FLW-0978] ECO misses after 2 threshold voltage swaps: setup 0 hold 0 slew 0 capacitance 0 clock_pin_slew 0
    [INFO FLW-0976] ECO hold margin: g_engine\[6\].u_engine.bucket_s2\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, for g_engine[6].u_engine.bucket_s3[2]$_DFF_P_/SI at 3.8 ps
    [INFO FLW-0973] ECO hold margin of 6 ps: 3 swaps, setup 141.0 to 141.0 ps, hold 3.8 to 6.1 ps
    [INFO FLW-0977] ECO mended the misses by threshold voltage alone, with the routing as it stands.

Sign-off gave SIGNOFF PASS with 30 checks passed, the rebuilt and faults checks included, and wrote this run's figures to runs/signoff.csv::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 158 s
    PASS  clocks       16 of 16 items passed, 337 s
    PASS  ir           2 of 2 items passed, 697 s
    PASS  mutants      2 of 2 items passed, 940 s
    PASS  drc          3 of 3 items passed, 1006 s
    PASS  faults       1 of 1 items passed, 714 s
    SIGNOFF PASS acl_slice: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed in the same make::

    FLOORPLAN CHECK PASS
    SCAN SHIFT PASS
    X CHECK PASS: no unknown control output after reset
    GATING CHECK PASS: 96.65% of flops behind clock gates (at least 95%)
    VT CHECK PASS: SLVT 5.79% of standard cells (at most 35%)
    IDLE SRAM CHECK PASS: clk and ce_in low without a transition at 14 SRAMs in the idle window
    IDLE POWER CHECK PASS: idle standard-cell power 7.76% of the workload's (at most 15%)
    PORT SKEW core_clk slow: 137 port registers against the mean latency 466.4 ps, spread -24.8 to +39.4 ps, window 50.0 ps, 0 outside, PASS
    VIEWS CHECK PASS: liberty abstract constraints at slow fast
    POWER TABLE PASS: virus 134.19 mW, workload 92.56 mW, idle 7.05 mW; idle 7.76% of the workload's standard-cell power, 96.65% of flops gated
    IR REPORT PASS: VDD 12.62 mV, VSS 11.78 mV at 1.25 times the virus load (at most 21 mV)

The abstract and both timing models that this run wrote are byte for byte those in views/, and the routed picture (make routed-image) is the committed runs/routed_engines7.png, since the swaps change no shape that either shows.

Results
-------

From the tenth run's sign-off, in both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +141.0 ps
     - +327.5 ps
     - +383.7 ps
   * - setup slack, shift
     - +674.0 ps
     - +781.1 ps
     - +840.6 ps
   * - hold slack, func and shift
     - +33.0 ps
     - +15.3 ps
     - +6.6 ps
   * - port registers from the mean core_clk arrival (at most 50 ps)
     - 39.4 ps
     - 30.4 ps
     - 25.0 ps

Hold at FF went from +3.5 ps (make at 62512c9) to +6.6 ps, and every other figure is that make's.
The worst hold at FF is now an input port, key_profile[5], and the worst register-to-register hold is +7.5 ps.
Setup at SS is +141.0 ps, against +68.4 ps on the sixth run's ECO database, because no ECO cell sits behind a key port.
Data pins reach at most 0.307 ns at SS (limit 0.32 ns), and clock pins 34.8 ps at TT (limit 60 ps).
Virus power is 141.0 mW, and static drop 10.10 mV (1.44%) on VDD and 9.43 mV (1.35%) on VSS, 12.62 and 11.78 mV at 1.25 times the load (runs/ir_virus125_vdd_engines7.png, runs/ir_virus125_vss_engines7.png).
The mutants check killed all 30 and all 20 of its control draw.
There are 44,374 cells placed in all, of which the second hold repair after global routing added 3,657 buffers.

Worst setup path at SS (timing/func/SS/setup.rpt), data part, in ns::

    opcode[0]$_DFF_P_ -> u_key_stage.g_hash[6].u_gate_mask.u_cell/ENA (clock gating check)
                    0.0218    0.0008    0.5032 ^ opcode[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8   10.7926    0.1119    0.1139    0.6171 v opcode[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    16   11.3518    0.1833    0.1267    0.7438 ^ _25891_/Y (INVx1_ASAP7_75t_R)
    29   23.2711    0.1521    0.1018    0.8456 ^ place15102/Y (BUFx2_ASAP7_75t_L)
     4   10.2155    0.1678    0.1537    0.9993 ^ _41865_/Y (AND5x1_ASAP7_75t_R)
     1    6.3016    0.1019    0.0907    1.0900 ^ _41883_/Y (AO21x1_ASAP7_75t_R)
                    0.1022    0.0034    1.0933 ^ u_key_stage.g_hash[6].u_gate_mask.u_cell/ENA (ICGx1_ASAP7_75t_L)
                                        0.1410   slack (MET)

The opcode register sits on the ring's command clock gate (u_command.copy_clk), 503 ps after the pin, and its decode fans out to the mask gates of all seven hash units.

Worst hold paths at FF (timing/func/FF/hold.rpt), data part, in ns::

    key_profile[5] -> u_key_stage.profile_s0[5]$_DFF_P_
                    0.0140    0.0025    0.2501 ^ mask[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0000    0.2501 v input external delay
     1   15.2178    0.0470    0.0282    0.2783 v key_profile[5] (in)
     1    0.8976    0.0078    0.0210    0.2993 v input21/Y (BUFx2_ASAP7_75t_L)
                    0.0078    0.0001    0.2994 v u_key_stage.profile_s0[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        0.0066   slack (MET)

    g_engine[6].u_engine.read_data_a[123]$_DFF_P_ -> g_engine[6].u_engine.rank_0[3]$_DFF_P_
                    0.0098    0.0006    0.2179 ^ g_engine[6].u_engine.read_data_a[123]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    8.3698    0.0555    0.0458    0.2637 ^ g_engine[6].u_engine.read_data_a[123]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2   12.8954    0.0421    0.0317    0.2954 ^ place15746/Y (BUFx2_ASAP7_75t_L)
     1    0.6733    0.0118    0.0131    0.3085 v _27603_/Y (INVx1_ASAP7_75t_R)
                    0.0118    0.0000    0.3085 v g_engine[6].u_engine.rank_0[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        0.0075   slack (MET)

The input is launched at the mean core_clk arrival (the reference register mask[11], 250 ps) with the 0 ps minimum budget, and its register is clocked 26 ps later.
The second path starts on engine 6's read clock branch (u_half_a.u_gate_read) and is met through one repair buffer.

Open from this run:

- The guides-tiles iteration of detailed routing ran almost on one thread, 38 minutes this time, a third of the router's time.
- The ECO's undo branch for hold margin swaps is untested.

Release run of release 1.1
--------------------------

At ac9b7a0, which adds this run's record and figures, ``signoff run signoff/acl_slice.toml --release -j 8`` on the tenth run's database took 27 minutes (20:18 to 20:45)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 546 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS acl_slice: 31 passed; not applicable: frozen, antenna, levels

From 46376e8 to ac9b7a0 only README.md, doc/ and runs/ changed, so the database is the one that the tenth run built.
