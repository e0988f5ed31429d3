Clock trees and routing, ENGINES = 7
====================================

The clock tree, the repair after it and the routing start from the placed database 3_place.odb of ENGINES = 7 (placed timing WNS +45.8 ps at SS with ideal clocks).
The stages run from the root Makefile (make cts, route, finish) with the settings in flow/layout.mk on top of flow/config.mk, on 8 threads.
These runs called the same ORFS targets (do-cts, do-route) directly, because a settings change in flow/config.mk had made the stamps ask for a new synthesis.

Clock trees
-----------

flow/scripts/clock_tree.tcl runs before the tree builder:

- core_clk runs from its pin at the middle of the west edge through two BUFx12f feeders along the central channel to a BUFx16f root at the core centre (171.6, 122.6 um). The tree builder starts from the root's net, and skips the feeders (CTS-0105).
- The SRAM gate of each engine (u_gate_sram, now ICGx4) moves to the branch point of its column, on the central channel's centre line and 3 um into the pin channel.
- The 14 SRAM clock pins are taken off their gated nets, so the builder builds no macro tree for them.
- Clock wires are estimated on M5 (set_wire_rc -clock -layer M5).

flow/scripts/post_cts.tcl then gives each SRAM clock pin a BUFx4 beside it, fed from its engine's gated net, reads constraints/flow.sdc again with ::clock_tree_built set, and repairs setup and hold (hold margin 15 ps) with both corners loaded.
ring_clk gets a tree of its own from the north pin. Its registers are placed around the centre of the die, not in the north-west corner, so its tree follows them there.

The builder treats the 72 core_clk gates as a macro tree beside the 225 free registers and balances the two with 67 delay buffers (11 on ring_clk).
After the tree the database holds 944 clock buffers, 78 delay buffers and 633 dummy loads::

    [INFO CTS-0011]  Clock net "core_clk_root17097" for macros has 72 sinks.
    [INFO CTS-0011]  Clock net "core_clk_root17097_regs" for registers has 225 sinks.
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 67 delay buffers

scripts/check_port_skew.tcl reads one corner a session. It takes each register's latency midway between its early and late arrival, as the port budgets of the constraints do, and compares the registers on key, key_ready, result and ring port paths with the mean latency of all registers of their clock (clock gates and SRAMs left out).
The window is 30 ps unless WINDOW_PS says otherwise.

.. list-table:: Clock figures (placement parasitics after the tree, global-route parasitics after global routing)
   :header-rows: 1

   * - stage, corner
     - core_clk latency, mean (min to max)
     - core_clk port registers from the mean
     - ring_clk latency, mean
     - ring_clk port registers from the mean
     - SRAM clock against its read-data registers
   * - tree, SS
     - 475.8 ps (443.7 to 616.9)
     - -9.0 to +31.9 ps, 67 of 137 outside 30 ps
     - 298.0 ps
     - -15.6 to +8.6 ps
     - +80 to +195 ps
   * - tree, FF
     - 271.2 ps (248.5 to 342.1)
     - -6.6 to +31.9 ps, 70 outside
     - 182.5 ps
     - -10.1 to +4.5 ps
     - +37 to +123 ps
   * - global route, SS
     - 491.8 ps (459.0 to 635.3)
     - -7.5 to +30.5 ps, 4 outside
     - 308.9 ps
     - -16.8 to +7.9 ps
     - +74 to +200 ps
   * - global route, FF
     - 279.1 ps (256.8 to 351.2)
     - -6.5 to +32.3 ps, 51 outside
     - 189.7 ps
     - -10.9 to +4.5 ps
     - +33 to +136 ps

The port registers meet 5% of the period (50 ps) but not the 30 ps that we aim for.
The late ones are the S0 key registers of the first hash unit (u_key_stage.g_hash[0].u_hash.key) on the free-register tree, while the gated result registers sit near the mean.

The SRAM clocks come out late, not balanced.
The builder clocks the SRAM gates at 336 to 467 ps (SS), nearly as late as the registers, because it lines up each gate with its own eight S2 registers through balancing buffers, and the gate then drives about 120 um of wire up and down its column to the SRAM buffers.
Engines 3 to 6 are worst. The SRAM buffers of engine 6 found no row in its pin channel and were legalized 48 um away, in the pair channel of engines 4 and 5.
A late SRAM clock costs hold buffers at the SRAM inputs and takes from the read path's setup margin.

A window of 1 ps must fail, and it did (make check-port-skew-fault)::

    PORT SKEW core_clk slow: 137 port registers against the mean latency 475.8 ps, spread -9.0 to +31.9 ps, window 1.0 ps, 137 outside, FAIL
    PORT SKEW CHECK FAIL

Repair after the tree
---------------------

Setup repair stopped at -87.7 ps with 738 endpoints failing, the worst of them on scan_en paths, and hold repair followed::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 5576 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5538 hold buffers.

The scan_en paths that miss are those to ring_clk flops and to the SE pins of the clock gates.
The input delay of scan_en counts from the mean clock arrival (a reference pin after the tree), and the core to ring bound of 1,000 ps ignores clock latency only on the clock side, so the 476 ps of core_clk latency at the reference pin now counts against the bound.
Both sign-off modes hold scan_en constant, so these paths exist only in the flow constraints.

The database holds 7,196 hold buffers after the repair. At the SRAM inputs, counted once each by flow/scripts/sram_hold_buffers.tcl:

.. list-table::
   :header-rows: 1

   * - pins
     - hold buffers
     - most on one pin
   * - wd_in
     - 659
     - 4
   * - addr_in
     - 107
     - 4
   * - ce_in
     - 15
     - 4
   * - we_in
     - 3
     - 3

wd_in stays well under the 1,500 buffers at which the row register would move to the falling edge.

Global routing
--------------

The first global route (platform layer adjustment 0.25 on M2 to M7) still overflowed after 15 extra iterations, and got worse between them (174, 114 and 161 overflowing gcells in congestion-5, -10 and -15, each by one track)::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 15/30

The overflow sat at the mouths of the pair channel of engines 2 and 3 (x 140 to 180 um, y 150 to 180 and 80 to 90 um).
Its nets were the read buses of those SRAMs (ram_data, 575 mentions), the row-write broadcast (write_data, 173) and buffered nets of placement (netN, 970).
The read-data registers of these engines were placed toward the die centre rather than beside their pins, so the read buses cross the channel mouth, which is also where the key stage, the command and the merge sit.

We stopped that run and lowered the reserve on M3 to M7 to 0.15 in flow/scripts/pre_global_route.tcl, keeping 0.25 on M2.
Global routing then ended without overflow (total usage 15.8%, 920 mm of wire)::

    Total          9224153       1461353           15.84%             0 /  0 /  0

The repair that follows in the flow then stopped in legalization::

    [INFO DPL-0035]  wire24682
    [ERROR DPL-0036] Detailed placement failed.

The pin channel of the single column (engine 6, 15 um wide) holds no rows, because tapcell removes row segments under 14 um and the macro halos take 4 um of it.
Buffers that land by engine 6's pins have no site within the legalizer's reach, which is also why that engine's SRAM clock buffers moved 48 um.
The third run skips the repair after global routing (SKIP_INCREMENTAL_REPAIR = 1), so timing is repaired after the tree only.

.. list-table:: Timing, one corner a session (flow/scripts/corner_timing.tcl)
   :header-rows: 1

   * - stage
     - setup WNS SS
     - setup TNS SS
     - hold WNS SS
     - hold WNS FF
     - area
   * - placement (ideal clocks)
     - +45.8 ps
     - 0
     -
     -
     - 44,867 um2, 54%
   * - tree and repair
     - -87.5 ps
     - -43.9 ns
     - -16.9 ps
     - -43.9 ps
     - 45,678 um2, 55%
   * - global route
     - -135.2 ps
     - -69.7 ns
     - -39.7 ps
     - -60.4 ps
     - 45,678 um2, 55%

The worst setup paths at both stages are the scan_en paths above.
At global route, 952 endpoints miss from scan_en (worst -135.2 ps) and six others, all on the command readback mux from the address register to cmd_rdata (worst -71.1 ps), which the skipped repair would have taken up.
The hold misses at global route are all at the inputs of engine 6's SRAMs (ce_in -60.4 ps, addr_in, a few wd_in at FF), where the SRAM clock is latest.

Detailed routing
----------------

Detailed routing of the third run left 21,081 violations after its first pass (30 minutes on 8 threads, 29.6 GB at its peak), most of them on M2 and M3::

    [INFO DRT-0199]   Number of violations = 21081.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1897     77    842     17    592     40    218      9    122      3     15
    eolKeepOut           0   4722      0   1230      0    931      0    138      0     18      0      0

The second pass had done 10% after 7 minutes, so the router would have needed some hours more.
We stopped it there, and no routed database, fill, GDS or sign-off run exists yet.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS SS
     - setup TNS SS
     - hold WNS SS / FF
     - global route overflow
     - DRC
     - area
   * - 1, platform layer reserve
     - global route, stopped at extra iteration 15
     - -87.5 ps (tree)
     - -43.9 ns
     - -16.9 / -43.9 ps
     - 161 gcells
     -
     - 45,678 um2, 55%
   * - 2, reserve 0.15 on M3 to M7
     - global route, DPL-0036 in the repair after it
     - -87.5 ps (tree)
     - -43.9 ns
     - -16.9 / -43.9 ps
     - 0
     -
     - 45,678 um2, 55%
   * - 3, no repair after global routing
     - detailed route, stopped in its second pass
     - -135.2 ps
     - -69.7 ns
     - -39.7 / -60.4 ps
     - 0
     - 21,081 after the first pass
     - 45,678 um2, 55%
   * - 4, SRAM gate taps and free-register trim
     - global route
     - -131.1 ps
     - -68.6 ns
     - +15.3 / -42.6 ps
     - 0
     -
     - 45,590 um2, 55%

SRAM clock trial
----------------

We tried two changes on the tree database in a scratch session (SS, placement parasitics, nothing written back), measuring the SRAM clock of half A against its read-data registers:

.. list-table::
   :header-rows: 1

   * - change
     - engine 0
     - engine 3
     - engine 4
     - engine 6
   * - as built
     - +80.3 ps
     - +163.1 ps
     - +187.3 ps
     - +169.9 ps
   * - SRAM buffers BUFx12f in place of BUFx4
     - +45.3 ps
     - +129.0 ps
     - +153.6 ps
     - +132.6 ps
   * - and each SRAM gate clocked ahead of its delay buffers
     - -29.5 ps
     - +29.9 ps
     - +125.2 ps
     - +134.8 ps

The builder delays each SRAM gate with 0 to 5 of its balancing buffers, and the tree leaves that feed the gates of engines 4 to 6 are themselves about 100 ps later than those of engines 0 to 3.
Taking the gate clocks of engines 0 to 3 ahead of their delay buffers balances those SRAMs within 30 ps. Engines 4 to 6 need a tap higher in the gate tree, at its first branch toward their columns.

The same scratch session also tried the port registers.
The free registers hang behind a chain of nine balancing buffers (delaybuf_58 to 66 of core_clk, about 22 ps each), which puts them above the mean latency of all registers, most of which are gated.
With the first buffer of that chain removed, the core_clk port registers came within -8.3 to +10.0 ps of the mean at SS, and the check passed::

    PORT SKEW core_clk slow: 137 port registers against the mean latency 475.1 ps, spread -8.3 to +10.0 ps, window 30.0 ps, 0 outside, PASS
    PORT SKEW CHECK PASS

Fourth run: SRAM gate taps and free-register trim
-------------------------------------------------

We stopped the detailed routing of the third run, which could not end within the session, and put the two trials into flow/scripts/post_cts.tcl:

- The SRAM buffers are BUFx12f.
- Each SRAM gate moves up its branch of the gate tree to the buffer output whose latency best puts its SRAM clock on the mean of its read-data registers.
- Balancing buffers ahead of the free-register tree are removed while the port registers lean more than 20 ps late. This run removed one.

::

    [INFO FLW-0959] Engine 4 SRAM gate on delaynet_24_core_clk, SRAM clock 495.0 ps, read-data registers 368.5 ps
    [INFO FLW-0961] Balancing buffers removed ahead of the free registers: 1, port registers -8.3 to +13.0 ps from the mean

Both corners are loaded in that session, so these latencies mix the slow and fast corners. The check reads each corner alone:

.. list-table:: Fourth run, after the tree (placement parasitics)
   :header-rows: 1

   * - corner
     - core_clk latency, mean
     - core_clk port registers
     - ring_clk port registers
     - SRAM clocks against read-data registers
   * - SS
     - 476.2 ps (443.7 to 572.0)
     - -9.4 to +8.9 ps, PASS
     - -15.6 to +8.6 ps, PASS
     - +0.3 to +26.0 ps, engine 5 half A +44.6, engine 6 +91.8 and +94.4 ps
   * - FF
     - 271.4 ps (248.5 to 327.9)
     - -6.8 to +18.4 ps, PASS
     - -10.1 to +4.5 ps, PASS
     - -1.4 to +19.5 ps, engine 5 half A +32.5, engine 6 +89.1 and +90.6 ps

Hold repair now needs one buffer at the SRAM inputs instead of 784, and 5,912 in all:

.. list-table::
   :header-rows: 1

   * - pins
     - third run
     - fourth run
   * - wd_in
     - 659
     - 1
   * - addr_in
     - 107
     - 0
   * - ce_in
     - 15
     - 0
   * - we_in
     - 3
     - 0

After the tree, setup at SS is -89.1 ps (TNS -45.9 ns, scan_en paths again), hold at SS is met (+25.7 ps) and hold at FF misses by 24.2 ps, at the ce_in pins of engine 6 and at three S2 registers of that engine.
Engine 6 stays late because its SRAM buffers still have no row by their pins.

Global routing of the fourth run (reserve 0.15 on M3 to M7, no repair after it) ended without overflow after 4 extra iterations, with 15.4% usage and 890 mm of wire.
There, one corner a session:

.. list-table:: Fourth run, global-route parasitics
   :header-rows: 1

   * - corner
     - setup WNS, TNS
     - hold WNS, TNS
     - core_clk port registers
     - SRAM clocks against read-data registers
   * - SS
     - -131.1 ps, -68.6 ns
     - +15.3 ps, 0
     - -9.8 to +7.9 ps, PASS
     - -1.6 to +28.1 ps, engine 5 half A +47.4, engine 6 +108.3 and +109.4 ps
   * - FF
     - +176.3 ps, 0
     - -42.6 ps, -0.98 ns
     - -6.3 to +19.0 ps, PASS
     - -3.9 to +21.9 ps, engine 5 half A +35.8, engine 6 +106.0 and +106.2 ps

Setup at SS misses on 1,023 scan_en endpoints (worst -131.1 ps) and on five paths of the command readback mux from the address register to cmd_rdata (worst -55.6 ps).
The hold misses at FF are the ce_in and wd_in pins of engine 6. We stopped before detailed routing, which could not have ended within the session.

Next run
--------

These fixes are known and not yet made:

- The pin channel of the single column needs rows, either a wider channel or a tap rule that keeps its short segments, so that buffers by engine 6's pins can be legalized and the repair after global routing can run again.
- The scan_en input delay in the flow constraints should not count from the mean clock arrival on its core to ring bound, so that the repair stops working on paths that both sign-off modes hold constant.
- The read-data registers of engines 2 and 3 should stay beside their SRAM pins (a region or soft blockages over the channel mouths at placement), which takes the read buses out of the crowded centre and should ease both global and detailed routing.
- Detailed routing needs to be run to the end, on a database without the hold buffers at the SRAM inputs, before its violation count can be judged. It is also the stage that needs the most memory (29.6 GB in the first pass).

Unchecked
---------

No routed database exists, so neither fill, GDS nor a sign-off run was made, and setup and hold are judged on estimated parasitics only.
An early sign-off run on the fourth run's globally routed database passed lock, taps, sdc, constrained and exceptions (SIGNOFF PARTIAL).
The clock figures above do not yet include the clock-pin slew limit of sign-off.

Fifth run, on the second placement
----------------------------------

The second placement (``place_engines7.rst``, commit d5df943) went through the same tree and repair, and global routing, with ``make cts`` and the flow's global route on 8 threads.
It carries the three fixes that the runs above called for: no setup bound on scan_en in the flow constraints, the readback select from one-hot flops, and a 33.2 um channel for engine 6.

::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 4049 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5732 hold buffers.
    [INFO FLW-0958] wd_in        0 hold buffers, at most 0 on one pin, 14 SRAMs
    [INFO FLW-0958] ce_in        0 hold buffers, at most 0 on one pin, 14 SRAMs
    Total          9204812       1561954           16.97%             0 /  0 /  0

.. list-table:: Global route, one corner a session
   :header-rows: 1

   * - figure
     - fourth run
     - fifth run
   * - setup WNS / TNS, SS
     - -131.1 ps / -68.6 ns
     - +63.9 ps / 0
   * - hold WNS, SS
     - +15.3 ps
     - +19.5 ps
   * - hold WNS / TNS, FF
     - -42.6 ps
     - -14.0 ps / -28.4 ps
   * - core_clk port registers from the mean, SS and FF
     - -9.8 to +7.9 ps, -6.3 to +19.0 ps
     - -24.2 to +17.0 ps, -5.0 to +11.8 ps
   * - ring_clk port registers from the mean, SS
     - within 17 ps
     - -14.7 to +16.4 ps
   * - SRAM clock against its read-data registers, FF
     - -4 to +107 ps
     - +12.1 to +32.4 ps
   * - overflow, usage
     - 0, 15.4%
     - 0, 17.0%
   * - design area
     - 45,590 um2, 55%
     - 45,389 um2, 55%

The two hold misses left at FF are the ce_in pins of engine 2's SRAMs, whose clock arrives 66 ps after the S1 chip-enable flop's.
The repair after global routing, which the third run had to skip because engine 6's channel had no rows, would take them up, and it can run again now that the channel holds rows.
Detailed routing of this placement has not been run.

The first pass of detailed routing on the fifth run's database took 34.5 minutes on 8 threads (29.0 GB at its peak) and left more violations than the third run's, so widening engine 6's channel and the new placement did not ease M2 and M3::

    [INFO DRT-0199]   Number of violations = 22836.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1   2066    139   1048     23    695     35    344     13    125      4     22
    eolKeepOut           0      0   4209      0   1504      0   1196      0    267      0     15      0      0

We stopped it after that pass.
Most markers are end-of-line and short violations on M2 and M3, in the densest part of the central channel, where the density map shows 80% to 100% of the bins filled around the key stage and the merge.
The next run is to be judged at global route with lower local density there (cell padding or a lower placement density in the central channel) before another detailed route.

Sixth run: lower placement density
----------------------------------

The cells fill only about 13% of the area outside the SRAMs (the placer's minimum feasible density is 0.13), but at the platform's density of 0.60 the placer packed them into the middle of the central channel.
flow/scripts/density_report.tcl measures the cell area in 5 um bins over each bin's free area (SRAMs and halos left out) on a stage's database (make density-report STAGE=...).
On the fifth run the placement was moderate, and the tree and hold repair then filled the middle:

.. list-table:: 5 um bins of the fifth run
   :header-rows: 1

   * - stage
     - cells
     - bins over 60%
     - bins over 70%
     - densest bin
   * - placement
     - 32,061
     - 87
     - 3
     - 71.5%
   * - tree and repair
     - 39,457
     - 169
     - 77
     - 94.7% at (123.6, 113.6) um

Two placements at lower densities started from the same floorplan, each on 7 threads, and went through the tree and global routing with the repair after global routing switched on again:

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.40
     - density 0.30
   * - placed setup at SS (ideal clocks)
     - +178.8 ps
     - +127.9 ps
   * - densest bin, placement
     - 52.4%
     - 46.5%
   * - hold buffers after the tree
     - 5,894 (20 at wd_in, 0 at ce_in)
     - 6,588 (27 at wd_in, 0 at ce_in)
   * - bins over 60% / 70% after the tree
     - 5 / 2
     - 0 / 0
   * - densest bin after the tree
     - 74.6%
     - 57.8%
   * - global route
     - no overflow (usage 17.3%); the repair added 275 hold buffers, 6,169 in all (33 at wd_in, at most one a pin; 2 at ce_in)
     - stopped: three buffers that repair_design put on long nets could not be legalized (DPL-0036)

The run at 0.30 stopped where the second run had: the buffers that repair_design adds along a long net can land over an SRAM, 42 um from the nearest row, beyond the legalizer's reach of 100 rows.
The run at 0.40 passed that step, and is the sixth run.
flow/config.mk now places at 0.40.
Global placement gave the same database on 7 and on 8 threads (the same checksum of 3_3_place_gp.odb), so the committed 8 threads repeat it.

.. list-table:: Sixth run, global route, one corner a session
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS / TNS
     - +146.2 ps / 0
     - +365.7 ps / 0
   * - hold WNS / TNS
     - +22.5 ps / 0
     - +15.0 ps / 0
   * - core_clk port registers from the mean
     - -40.0 to +35.4 ps, 35 outside 30 ps, all within 50 ps
     - -15.7 to +23.2 ps
   * - ring_clk port registers from the mean
     - -12.5 to +18.7 ps
     - -8.2 to +17.2 ps
   * - SRAM clock against its read-data registers
     - -19.2 to +39.6 ps
     - -4.1 to +26.3 ps

The placement also passes the floorplan and scan rules, the scan shift simulation, the gated share (96.65%), the SLVT share (7.38%) and the early sign-off run.
The spread placement costs port-register skew at SS: the window of 5% of the period (50 ps) holds, our own aim of 30 ps does not.

A trial with less global-routing capacity on the lower layers (reserve 0.60 on M2, 0.45 on M3, 0.30 on M4), meant to leave M2 and M3 to pin access, overflowed by one track in 31 gcells after five extra iterations and was stopped.
The overflow sat at the read-data pins of engine 3's SRAMs, where the rd_out pins stand every 0.144 um on M4 and every wire leaves horizontally.

Detailed routing of the sixth run took 2 h 18 min on 8 threads (32.1 GB at its peak) and ended clean::

    iteration        0       1      2     3    4    5    6 (stubborn tiles)
    violations   17,852   3,367  2,090   83    4    4    0

The first pass still left 17,852 markers, mostly end-of-line and shorts on M2 and M3, so the lower density eased routing without removing the cause of the first pass's markers; the later passes cleared them.
The four markers of the fifth iteration were three M3 spacings to the supply (the via stacks of the M2 rails to the M5 straps) and one M2 short.
Fill, the final stage and the GDS followed, and the first full sign-off run was made on that database (signoff_engines7.rst).

The router's memory comes largely from the supply grid: the region query held 4.2 million V1 shapes (the M1 and M2 rails joined along their length), 1.3 million V8 cuts and 0.4 million V7 cuts of the M7 to M9 mesh.
