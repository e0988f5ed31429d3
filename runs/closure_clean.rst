Clean runs of make signoff, ENGINES = 7
========================================

Each run here is one ``make signoff SIGNOFF_FLAGS=--record`` in a new checkout with an empty build folder, on this machine (15 cores, 48 GB), with the thread counts that the Makefile pins (14 for detailed routing and the ECO, 8 for the sign-off command).
Stage wall times and peak memory come from the flow's logs (scripts/stage_times.py).

Eighth run: stopped in global routing
-------------------------------------

Commit 7242f3a, started at 10:26.
Synthesis, floorplan, placement and the clock tree took 2.6, 1.5, 7.5 and 5.1 minutes, as in the seventh run.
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

Stage wall times and peak memory (scripts/stage_times.py on the run's logs; the hold repair and the ECO's extraction run through the flow's run target, which has no timer, so their times come from the logs' write times and their memory is not recorded):

STAGE_TABLE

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
