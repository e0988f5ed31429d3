Closure of the seventh run, ENGINES = 7
======================================

Three measurements on the sixth run's databases set the changes of the seventh run.
Each was made one corner a session.

Hold: estimate against extraction
---------------------------------

flow/scripts/parasitics_gap.tcl times the globally routed database (5_1_grt, the flow's estimate from its routes) and the routed one before the ECO (5_route_routed, with the ECO's extraction read as SPEF) at FF.
Detailed routing only wires the nets, so both hold the same netlist, and 12,952 endpoints under 100 ps of hold slack appear in both.

.. list-table:: Hold slack at FF, extraction minus estimate
   :header-rows: 1

   * - endpoints
     - worst
     - 1st percentile
     - 5th percentile
     - median
   * - 12,952
     - −25.6 ps
     - −14.2 ps
     - −6.3 ps
     - 0.0 ps

The wire capacitance of all nets agrees within 0.5% (48,178 fF estimated, 48,443 fF extracted), but single nets scatter by ±10 fF both ways (452 nets over by more than 5 fF, 432 under).
The worst endpoints are the bucket_s3 and rank registers of engine 6, launched from flops on the engine's SRAM clock.
That net leaves the ICGx4 gate and runs about 120 um to each SRAM's clock buffer, and the estimate gives it 61.9 fF where the extraction has 35.6 fF (40% to 80% over on all seven engines).
The launching clock therefore arrives 33 ps earlier in extraction than in the estimate, and the capturing one only 11 ps earlier::

    g_engine[6].u_engine.bucket_s2[1] -> g_engine[6].u_engine.bucket_s3[1]/D, FF hold
                          launch clock   arrival   required   slack
    global-route estimate   270.10 ps  351.90 ps  318.46 ps  +33.43 ps
    extraction              236.69 ps  315.27 ps  307.46 ps   +7.81 ps

The flow's extraction and sign-off's agree at FF: both put the worst endpoint (g_engine[6].u_engine.rank_0[7]) at −2.7 ps.
With the repair margin at 15 ps, 8 endpoints fell below zero in extraction; the measured gap predicts one at 25 ps, and 12 under 5 ps.
The seventh run repairs hold with HOLD_SLACK_MARGIN = 25 ps, and the ECO keeps its own 5 ps against the extraction.
Slew and capacitance are repaired 25% inside their limits (SLEW_MARGIN, CAP_MARGIN), since sign-off found data pins up to 23% over the limit that the estimate had met.
The three ring_clk leaf nets that the ECO had split are split ahead of global routing (flow/scripts/pre_global_route.tcl); the placement estimate reads them at 72 to 90 ps at SS and every other clock net at 64 ps or less.

Setup lost in the ECO
---------------------

The ECO took setup at SS from +131.4 to +68.4 ps.
Timed one corner a session with the flow's extraction before and after, the worst endpoints are the key-port registers::

    endpoint                                   before ECO   after ECO
    u_key_stage.g_hash[0].u_hash.key[4]/D       +294.2 ps    +60.5 ps
    u_key_stage.profile_s0[6]/D                 +308.3 ps    +86.2 ps
    u_key_stage.g_hash[0].u_hash.key[5]/D       +291.9 ps    +89.5 ps

On each of them the ECO's hold repair had put an HB4xp67 delay cell behind the port (237 ps and a 311 ps slew at SS)::

     1    9.7   82.6   41.8 1001.6 ^ key_tuple[4] (in)
     1   13.1  311.2  236.7 1238.3 ^ hold24753/Y (HB4xp67_ASAP7_75t_R)
     1    0.6   20.4   63.5 1301.8 ^ input72/Y (BUFx2_ASAP7_75t_L)

The flow bars the *xp* cells, but each ORFS stage sets the dont-use list in its own script, and the ECO's session never did.
eco.tcl now calls set_dont_use with the flow's list.

Detailed routing time
---------------------

The sixth run's detailed routing took 2 h 21 min on 8 threads and 32.9 GB at its peak, and the ECO's another 1 h 45 min for 1,174 nets.
The router's log shows where the time goes::

    iteration               0      1      2      3     4     5     6
    minutes at 8 threads   32     45     26     17     8   0.6   7.7
    violations after   17,852  3,367  2,090     83     4     4     0

The ECO's first iteration took 38 minutes (4 h 13 min of CPU) although only its 1,174 nets had lost their wires, so every pass works over the whole block, and any ECO that touches a net costs the better part of an hour.
The memory grows to 12 GB two minutes into the first iteration and 23 GB at four; with 4 threads it was 10.5 GB a tenth into the first iteration, so it follows the batches of workers more than the threads.

A profile of the first iteration (perf, 4 threads, 60 s of samples, then 20 s with call graphs) split the time as follows:

.. list-table::
   :header-rows: 1

   * - part of FlexDRWorker
     - share of samples
   * - maze routing (route_queue, of which routeNet 52%)
     - 68%
   * - worker set-up (init)
     - 32%
   * - of which fixed shapes marked in the grid (initMazeCost_fixedObj)
     - 23%
   * - design rule checks (FlexGCWorker)
     - 9%

The fixed shapes are mostly the supply grid.
The router's region query held 4,230,644 V1 cuts (the M1 and M2 rails joined by a via array along their whole length), 963,437 M1 shapes, 1,272,348 V8 cuts and 385,476 V7 cuts.
The seventh run joins the rails with one V1 cut every 0.432 um, which leaves 344,940 V1 cuts (flow/scripts/pdn.tcl), and routes on 14 threads, since the memory does not follow the threads.
Sign-off's grid, macros, power and ir checks judge the lighter via pattern again.

First attempt of the seventh run
--------------------------------

make signoff from a clean checkout at c8ed9e0 repaired hold at 25 ps from the tree on.
The repair after the tree stopped the run after 25 minutes::

    final |       0 |    8417 |            0 |    +1.4% | -19.477 | -79.250 | g_engine[0].u_engine.bucket_s3[4]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

For its last few thousand buffers the repair gained nothing on one scan input, which the placement estimate held at 5.5 ps.
On the sixth run's estimate the same endpoint read +24.1 ps after global routing.
The tree and the global-route repair now keep 15 ps, and flow/scripts/post_global_route.tcl repairs hold once more with 25 ps after the flow's own repair.
On the sixth run's globally routed database that step added 3,687 hold buffers (9,856 in all) in 7 minutes, and left hold at +23.1 ps and setup at +127.1 ps by the estimate, with 65 hold buffers at SRAM wd_in pins, at most one a pin.

Seventh run, from a clean checkout
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 05639a8, in a fresh checkout with an empty build folder, on this machine (15 cores, 48 GB), started at 05:44.

.. list-table:: Wall time and peak memory of each stage
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 1 min 31 s
     - 0.8 GB
   * - floorplan, grid
     - 2 min 11 s
     - 0.9 GB
   * - placement
     - 8 min 14 s
     - 1.6 GB
   * - clock trees and repair
     - 3 min 12 s
     - 1.5 GB
   * - global route and repair
     - 55 min 54 s
     - 2.7 GB
   * - detailed route, 14 threads
     - 1 h 46 min
     - 26.3 GB
   * - fill
     - 20 s
     - 1.1 GB
   * - ECO extraction
     - 5 min
     -
   * - ECO repair and routing of 40 nets, 14 threads
     - over 75 min, unfinished at the stop
     - 27.0 GB

Global routing took 56 minutes, 46 of them in the second hold repair of post_global_route.tcl: inside the stage, with the global router's full state loaded, it placed 3,687 buffers at about 90 a minute, where the same repair in a session of its own on the saved database had placed them in 7 minutes.
Tree and global route gave no overflow, setup +129.9 ps and hold +24.4 ps by the estimate, and 9,874 hold buffers in all (63 at SRAM wd_in pins, at most one a pin).

Detailed routing on 14 threads took 1 h 46 min, against 2 h 21 min on 8 threads in the sixth run, with a peak of 26.3 GB against 32.9 GB::

    iteration                   0      1      2     3     4     5     6     7
    minutes at 14 threads      21     35     15     9    13     1     1    10
    violations after       18,556  3,304  2,469    87    18     8     8     0

The first iteration used 4 h 19 min of CPU, as the sixth run's did with 6,169 hold buffers instead of 9,874, so the lighter V1 pattern saved memory but little work; the threads gave the time.
Iteration 1 ran for about 25 minutes beside an unplanned sign-off run on the old database (started by a dry run of make, whose recipe line holds a recursive make), which slowed it.

The ECO then found, on the extracted database, hold at +2.4 ps at worst and setup at +137.0 ps, and repaired one read_clk leaf net of engine 1 (4 buffers), 10 slew violations (13 buffers) and 6 hold endpoints (6 buffers): 23 cells, with 40 nets routed again.

Its routing of 40 nets went over the whole block again: the first iteration took 18.5 minutes and left 847 violations, the second 20 minutes and 534, and the third was still running after 30 minutes when the session ended.
So the seventh run reached neither the final stage nor the sign-off command, and its wall time from the clean checkout was over 3 h 45 min at that point.

None of the ECO's 23 cells mended a sign-off miss.
Timed on the extracted database, setup and hold were met (+137.0 ps, +2.4 ps), no slew or capacitance was over its limit, and only the read_clk leaf net of engine 1 had a clock pin over 60 ps at SS; the rest came from the ECO's margins (10% on slew, 5 ps on hold).
Three changes follow, for the next run:

- eco.tcl first counts the misses of the extracted database against the sign-off limits (setup, hold, slew, capacitance, clock pins over 60 ps at SS) and hands the routed database on untouched when there are none; on this database it counts only that clock net.
- The clock leaf nets are split ahead of global routing from 60 ps of the placement estimate, which takes that read_clk net (63.5 ps on the sixth run's tree) as well as the three ring_clk nets.

- The second hold repair leaves the global-route stage for a session of its own on the saved global route (flow/scripts/grt_hold.tcl, between the flow's global route and detailed route). On the sixth run's global route it placed the same 3,687 buffers in 7 minutes, left hold at +23.1 ps and setup at +127.1 ps by the estimate, and every net with two pins or more kept a guide (47,347 of 47,353 nets guided, and the reloaded database reports its routes).

With those, the next clean run should need about 15 min to placement, 20 min to global route, 1 h 35 min of detailed routing, 15 min for the extraction, the ECO's count and the final stage, and 45 min of sign-off, about 3 h in all.
