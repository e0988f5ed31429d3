Clean runs of make signoff, ENGINES = 7
========================================

The eighth and ninth runs are ``make signoff SIGNOFF_FLAGS=--record`` in a new checkout with an empty build folder, on this machine (15 cores, 48 GB), with the thread counts that the Makefile pins (14 for detailed routing and the ECO, 8 for the sign-off command).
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
It has not yet been run in one piece.

Results
-------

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
   * - hold slack, func
     - +33.0 ps
     - +15.3 ps
     - +3.5 ps
   * - port registers from the mean core_clk arrival (at most 50 ps)
     - 39.4 ps
     - 30.4 ps
     - 25.0 ps

Setup at SS went from +68.4 ps (the sixth run's ECO database) to +141.0 ps, because no ECO cell sits behind a key port.
Hold at FF went from +8.0 to +3.5 ps, because the ECO now repairs hold only below zero and left the extraction's +3.8 ps alone.
Data pins reach at most 0.307 ns at SS (limit 0.32 ns) after the swaps, and clock pins 34.8 ps at TT (limit 60 ps), against 47.7 ps before the clock leaf split.
Virus power is 141.0 mW, and static drop 10.10 mV (1.44%) on VDD and 9.43 mV (1.35%) on VSS, 12.62 and 11.78 mV at 1.25 times the load (runs/ir_virus125_vdd_engines7.png, runs/ir_virus125_vss_engines7.png).
The mutants check killed all 30 and all 20 of its control draw.
There are 44,374 cells placed in all, 3,207 more than on the sixth run's database; the second hold repair after global routing alone added 3,657 buffers.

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

Worst hold path at FF (timing/func/FF/hold.rpt), data part, in ns::

    g_engine[6].u_engine.bucket_s2[2]$_DFF_P_ -> g_engine[6].u_engine.bucket_s3[2]$_DFF_P_/SI
                    0.0069    0.0001    0.2379 ^ g_engine[6].u_engine.bucket_s2[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1    0.4539    0.0098    0.0249    0.2627 v g_engine[6].u_engine.bucket_s2[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.4732    0.0047    0.0128    0.2756 v hold24027/Y (BUFx2_ASAP7_75t_R)
     1    0.5037    0.0047    0.0113    0.2868 v hold19012/Y (BUFx2_ASAP7_75t_R)
     1    0.4795    0.0046    0.0113    0.2981 v hold18709/Y (BUFx2_ASAP7_75t_R)
     2    1.3918    0.0069    0.0125    0.3106 v hold19013/Y (BUFx2_ASAP7_75t_R)
                    0.0069    0.0001    0.3108 v g_engine[6].u_engine.bucket_s3[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.0035   slack (MET)

This is a scan hop inside engine 6, launched from the engine's SRAM clock branch (u_gate_sram) and captured on the register tree, the same pair of branches whose estimate-to-extraction gap the second hold repair covers (runs/closure_engines7.rst).

Open from this run:

- Hold at FF is +3.5 ps, less than the 4 to 6 ps that flat timing with several copies can take off a block's hold. The ECO's 5 ps hold margin applies only once some miss is being repaired, and here none was.
- The guides-tiles iteration of detailed routing ran almost on one thread for 33 minutes, a third of the router's time.
- The routed picture is runs/routed_engines7.png (make routed-image).

Release run
-----------

At 476aca6, which adds the views of this database, the rebuilt entries and this run's record, ``signoff run signoff/acl_slice.toml --release -j 8`` on the same database took 33 minutes (15:21 to 15:54)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 762 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS acl_slice: 31 passed; not applicable: frozen, antenna, levels

The rebuilt check held views/acl_slice.lef and both Liberty models to the ones that make views wrote from this database, and the record check held the run's figures to runs/signoff.csv.
The stage times of the database are those of the ninth run and of make signoff at 62512c9 above.
