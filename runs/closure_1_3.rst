Release 1.3: scan order, hold repair by class, input buffers at the pins
========================================================================

Release 1.2 (tenth run) carried 9,862 hold buffers among its 44,374 placed cells.
The tree's repair added 5,894 of them at 15 ps, the global-route stage 311 and the repair after global routing 3,657 at 25 ps.
make hold-buffers sorts them by the endpoints that each one serves:

.. list-table:: Hold buffers of release 1.2 by class (make hold-buffers STAGE=6_final on the tenth run's database)
   :header-rows: 1

   * - class
     - after the tree
     - final
   * - scan hops inside a clock branch
     - 2,060
     - 3,769
   * - scan hops across branches
     - 2,565
     - 3,891
   * - register to register, functional
     - 770
     - 1,314
   * - SRAM inputs
     - 98
     - 447
   * - ports
     - 401
     - 441
   * - all
     - 5,894
     - 9,862

Four fifths were on scan hops, on Q-to-SI nets that also toggle in the functional mode.
The chains had been stitched at global placement as serpentines over vertical bands, so 2,017 of the 7,295 hops crossed between clock branches (the flops behind one clock gate, or the free tree) and 4,045 between leaf nets.

Cause
-----

Two things made those buffers.

- Skew between branches and between leaves. A hop inside one leaf net has 12 to 21 ps of hold at FF with no buffer (clock to QN of an LVT SDFH, 27.7 ps, less 5.5 ps of hold time and the 10 ps uncertainty), while a hop between branches sees the skew of two gated subtrees.
- The margins. make gap-report sets the hold slack of the global-route estimate beside the extraction's, endpoint by endpoint at FF. The estimate puts register clocks 7 to 32 ps later than the extraction, by different amounts on different branches, so the gap is mostly clock skew and depends on the class of the endpoint, not on the length of its data wire.

.. list-table:: Hold gap of the global-route estimate over the extraction at FF, release 1.2 (make gap-report), ps
   :header-rows: 1

   * - endpoint class
     - endpoints
     - median
     - 99th percentile
     - largest
   * - scan hops inside a leaf
     - 3,250
     - 0.7
     - 4.8
     - 12.3
   * - scan hops between leaves of a branch
     - 2,028
     - 0.5
     - 6.2
     - 9.6
   * - scan hops across branches
     - 2,025
     - 0.3
     - 11.0
     - 23.6
   * - register inputs, functional
     - 3,192
     - 0.5
     - 17.8
     - 24.4
   * - SRAM inputs
     - 2,255
     - -11.5
     - 9.4
     - 19.2
   * - output ports
     - 4
     - 8.9
     - 15.1
     - 15.1

The blanket 25 ps after global routing covered the largest gap of all, 24.4 ps at a functional register, and so gave a scan hop inside a branch 12 ps more than its class ever lost.

Changes
-------

- Scan order from the clock tree (flow/scripts/scan_stitch.tcl, flow/scripts/scan_reorder.tcl). At global placement each chain takes whole branches, dealt from west to east in equal counts. After the tree each chain is walked again leaf by leaf inside every part of a branch, keeping its flops, its parts and its end flops. The chains hold 961 or 962 core_clk flops each and 574 ring_clk flops, as before.
- Hold repair by class (flow/scripts/grt_hold.tcl). After global routing each class is repaired at 0.6 ps over its largest gap, from the largest margin down: 25 ps in general, 20 ps at the SRAM inputs, 13 ps on scan hops inside a branch. A class waits with its checks disabled (set_disable_timing from CLK to SI, or from clk to the SRAM inputs) until its own repair. The tree and the global-route stage repair at 13 ps, the smallest class margin.
- Delay cells for hold. The platform's don't-use list bars every cell of the 0.67 drive, the kit's delay cells HB1xp67 to HB4xp67 among them. The tree's repair and the repair by class may take them, and keep 110 ps of setup (SETUP_SLACK_MARGIN).
- Inputs buffered at the pins (flow/scripts/port_buffers.tcl, flow/scripts/pins.tcl). Every input but the two clocks drives one BUFx2 placed at its pin, and the buffer and the port net are kept from repair. The pin placer had put pins into the nanometre gaps between abutting SRAMs, where no row lies within reach: scan_en, for one, sat at x = 184.128 um between engines 3 and 4, and its buffer was legalized 37.5 um away. Spans closer than 5 um are now merged before they are excluded, and the scan pins share the south channel nearest the middle of the die. The floorplan check holds every input buffer within 10 um of its pin (worst 6.3 um on the trial placement).

Trials at the tree and after global routing
--------------------------------------------

Each idea was judged on a trial of its own through the tree and the repair after global routing, before any detailed routing.
The figures are from make hold-buffers and the flow's logs, on the global-route estimate.

.. list-table:: Trials, ENGINES = 7 (setup at SS and hold in ps, global-route estimate)
   :header-rows: 1

   * - trial
     - hold buffers after the tree
     - hold buffers after global routing
     - inside a branch / across / functional / SRAM / ports
     - setup
     - hold
     - overflow
   * - release 1.2 (tenth run)
     - 5,894
     - 9,862
     - 3,769 / 3,891 / 1,314 / 447 / 441
     - +145.6
     - +24.2
     - 0
   * - A: scan order by branch and leaf, input buffers at the pins, repair by class
     - 3,976
     - 7,790
     - 4,676 / 96 / 1,448 / 977 / 593
     - +130.7
     - +15.6
     - 0
   * - B: A with the class names fixed, tree and global-route stage at 13 ps
     - 1,994
     - 3,243
     - 303 / 93 / 1,317 / 963 / 567
     - +125.3
     - +13.0
     - 0
   * - C: B with delay cells
     - 1,077
     - 1,675
     - 267 / 51 / 682 / 489 / 186
     - +65.8
     - +13.0
     - 0
   * - D: C with 110 ps of setup kept by the repairs
     - 1,077
     - 1,609
     - 267 / 51 / 682 / 489 / 120
     - +130.1
     - +13.0
     - 0
   * - E: the second release run's flow (150 ps of setup kept, clock nets split from 45 ps before global routing), hold repair after global routing under a 150 ps slew limit
     - 1,077
     - 1,866
     - 272 / 50 / 688 / 736 / 120
     - +153.3
     - +13.1
     - 0

- A. The chains crossed branches 83 times in place of 2,017, and the leaf walk after the tree took the hops between leaves from 2,566 to 832. But the repair after global routing still buffered the hops inside a branch at 25 ps: the scan flops were handed to the timer by their escaped database names, which matched 27 of 7,212 cells, so the hops stayed in the general class. The repair now looks the cells up by the timer's names and stops unless it finds all of them.
- B. The tree's repair at 15 ps had put one buffer on about a third of the hops inside a leaf, whose hold lies at 12 to 21 ps. At 13 ps, the smallest class margin, the tree took 1,994 buffers in place of 3,976.
- C. A delay cell gives the delay of several BUFx2 on less area, and the buffers fell to 1,675. Two HB4xp67 on each of several key_tuple inputs, though, took 317 ps at SS and left setup at +65.8 ps, under the aim of 100 ps.
- D. With 110 ps of setup kept by every repair, the key inputs took faster cells and setup came back to +130.1 ps, with 1,609 hold buffers.

D went on to routing in the first release run below, and E, made after the second release run, to the third.

First release run: stopped by sign-off
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at fe1641e (trial D) routed in 51 min 15 s on 14 threads (25.8 GB), with 18,480 violations after the first iteration and none at the end.
Its ECO found one clock sink over the slew limit and split that net, which needed new routing::

    [INFO FLW-0986] ECO misses on the extracted database: setup 0 hold 0 slew 0 capacitance 0 clock_pin_slew 1
    [INFO FLW-0983] Clock net delaynet_73_core_clk: 2 sinks in 2 groups, a buffer for each

Sign-off then failed on three things besides the views, which had not yet been committed (rebuilt)::

    FAIL  grid         6 of 7 items passed
            fail pins: 316 supply pins are on no net of their kind (global_connect ties cells that were added late): input164/VDD, input164/VSS, ...
    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.005887 ns (at least 0), g_engine[0].u_engine.u_half_a.u_sram.write_data[54]$_DFF_P_/QN to g_engine[3].u_engine.u_half_a.u_sram.u_ram/wd_in[54]; 2 of 17856 endpoints miss
    ERROR ir           0 of 1 items passed
            error run: the current of input164, input163, input160 and 155 more cannot be counted, since their supply pins are on no supply net

- The 158 input buffers were do-not-touch, and global_connect skips such cells, so none of them had a supply. flow/scripts/port_buffers.tcl now joins their supply pins itself.
- The split net fed the clock pin of engine 3's SRAM gate, which ends a long wire from its tap up the tree. The placement estimate read 45.5 ps there and the extraction over 60 ps. The ECO's buffers came after every hold repair and delayed that engine's SRAM clock, which left two wd_in pins at -5.9 ps at FF. Clock nets are now split before global routing from 45 ps (flow/scripts/pre_global_route.tcl), which on this placement takes that net and no other new one.
- Setup at SS came out at +88.1 ps against +130.1 ps on the global-route estimate, on the readback mux from the address register (address[1] to cmd_rdata[15]), whose nets fan out to 34 to 51 loads. Every cell on the path was 5 to 8 ps slower with the extracted wires. The repairs now keep and restore 150 ps of setup on the estimate (SETUP_SLACK_MARGIN). On a trial global route that took the path to +231.2 ps and the worst to +154.9 ps, with the hold buffers unchanged.

Against release 1.2 that run had 1,616 hold buffers in place of 9,862 (267 on scan hops inside a branch, 51 across, 688 functional, 489 at the SRAM inputs, 121 at ports), 36,164 placed cells in place of 44,374, 5,884.7 um2 of standard cells in place of 6,425.8, and 918.0 mm of wire in place of 914.3 mm.
At TT its virus run took 48.82 mW in the standard cells in place of 51.12 (internal 17.29, switching 24.07, clock tree 7.39 mW), the sustained workload 92.64 mW in all and idle 7.08 mW, an idle ratio of 8.04% (make power-report).
Everything else passed in that run, DRC (3 of 3, with the delay cells) and LVS among the sign-off checks, and every own check: scan shift, X, gating 96.65%, SLVT 7.08%, idle 8.04%, port-register skew (37.1 ps at SS), the views with every input pin at 3.30 fF or less, and the two-copy timing with the ring hop wired straight, through a BUFx2 and through a BUFx4.
The run was not used further.

Second release run: stopped in the ECO
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at 9400cfb, with the three fixes above.
The pre-route split took engine 3's SRAM gate net, the global-route estimate read +151.0 ps of setup and +13.1 ps of hold, and routing took 51 min 54 s on 14 threads (25.7 GB) to no violation.
The extraction then read::

    worst slack max 85.6
    worst slack min 3.1
    [INFO FLW-0986] ECO misses on the extracted database: setup 0 hold 0 slew 2 capacitance 0 clock_pin_slew 0

No slower or faster flavour mended the two slew misses, so the ECO placed 12 cells and routed 22 nets again, and detailed routing stopped at once::

    [ERROR DRT-1231] Pin g_engine\[0\].u_engine.u_half_a.u_sram.write_data\[108\]$_DFF_P_/SE does not have access point

That pin's net was not among those the ECO touched. The known way out is to destroy the wires of such nets as well and route again, which the ECO does not do yet.
The routed database before the ECO had 1,866 hold buffers (272 inside a branch, 50 across, 688 functional, 736 at the SRAM inputs, 120 at ports).

The worst setup path at SS was the row-write broadcast into engine 6's SRAM B::

    g_engine[0].u_engine.u_half_a.u_sram.write_data[150]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   73.0
    hold19085/Y (HB4xp67_ASAP7_75t_R)                                                     132.7
    _42763_/Y (INVx4_ASAP7_75t_R)                                                          42.8
    hold20544/Y (HB4xp67_ASAP7_75t_R)      11.8 fF, 285.1 ps edge                         239.4
    ...
    g_engine[6].u_engine.u_half_b.u_sram.u_ram/wd_in[150]                                 85.6 ps slack

A delay cell of the 0.67 drive that the hold repair put on a net with long wire costs far more at SS on the extraction than the estimate gave it, so the 150 ps of setup kept on the estimate did not reach the aim of 100 ps.
A load limit on the delay cells in hold repair is the next change.

Third release run
-----------------

Two changes came after the second run.

- The ECO keeps its legalized database with the new guides (5_4_eco_placed.odb). Where its detailed routing stops, flow/scripts/eco_route_again.sh routes again from that database in sessions of their own (flow/scripts/eco_route.tcl). The first two attempts also destroy the wires of the nets whose pins the router named in DRT-1231, and the third destroys every signal wire and keeps the guides. A stop for any other reason still fails the stage.
- Delay cells on short nets (trial E). The flow is repeatable at a fixed thread count, and the second run's global route came out again with the same 1,866 hold buffers and +151.0 ps of setup at SS. Its two worst setup paths at SS ran through an HB4xp67 into engine 6's SRAM B, and on the worst the delay cell drove 10.2 fF of the row-write broadcast with a 244 ps edge. The 15 worst paths through a delay cell lay between +151.0 and +180.8 ps, 13 of them into that SRAM's wd_in pins. The hold repair resizes a buffer that it has just inserted once its edge passes 80% of the slew limit, so flow/scripts/grt_hold.tcl now sets a limit of 150 ps in its own session (GRT_HOLD_MAX_SLEW). The written constraints keep sign-off's limit.

The ECO's slew swaps also take the SLVT flavour of a delay cell now, as its hold margin swaps take the flavour of a barred cell. Before, the don't-use list refused it, and a slew miss behind a delay cell went to the repair with new cells.

.. list-table:: Trial E on the second run's global route (global-route estimate at SS)
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup
     - +151.0 ps
     - +153.3 ps
   * - worst setup through a delay cell
     - +151.0 ps
     - +169.0 ps
   * - worst setup into an SRAM wd_in pin
     - +151.0 ps
     - +185.6 ps
   * - hold buffers with an edge over 150 ps
     - 79
     - 20
   * - hold buffers (HB4xp67 / BUFx2)
     - 1,866 (1,430 / 436)
     - 1,866 (1,333 / 533)
   * - worst hold
     - +13.1 ps
     - +13.1 ps

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at 5a92de4 took 4 h 16 min on a slower machine than the first two runs (2.0 GHz, 15 cores).
The global route was trial E's, with no overflow.
Detailed routing took 2 h 18 min 10 s on 14 threads (25.7 GB), with 19,575 violations after the first iteration and none at the end.
The ECO's extraction read::

    worst slack max 103.9
    worst slack min 2.8
    [INFO FLW-0986] ECO misses on the extracted database: setup 0 hold 0 slew 0 capacitance 0 clock_pin_slew 0
    [INFO FLW-0973] ECO hold margin of 6 ps: 5 swaps, setup 103.9 to 103.9 ps, hold 2.8 to 6.3 ps

So the ECO moved five launching registers in engine 6 from LVT to RVT and routed nothing, and the routing-again path was not needed.
Sign-off then passed every check but rebuilt, since the views in the repository were still release 1.2's (29 passed)::

    SIGNOFF FAIL acl_slice (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

Every own check passed in the same make: floorplan (input buffers at most 6.3 um from their pins), scan shift, X, gating 96.65%, SLVT 7.03%, idle 8.04%, port-register skew (36.8 ps at SS), the views (every data and scan input at most 3.38 fF), the two-copy timing on all three hops (worst 3.32 ps) and the IR report (11.32 mV on VDD, 11.68 mV on VSS at 1.25 times the virus load).
The views and runs/signoff.csv of that run were committed at d46d507, where ``signoff run signoff/acl_slice.toml --release`` passed (SIGNOFF PASS, 31 passed, faults and record included).

The worst setup path at SS is still the row-write broadcast into engine 6's SRAM B (write_data[90] to wd_in[90], +103.9 ps), and the worst hold at FF is +6.2 ps in the shift mode (scan_in[1] to the key stage's profile register) and +6.3 ps in the functional mode (key_tuple[40]).
The mutants check drew the row-engine mutant this time and counted it as the one survivor (29 of 30). The idle SRAM check catches it as the planted fault row_engine_idle.

Release 1.2 against release 1.3
-------------------------------

.. list-table:: Release 1.2 (tenth run, 46376e8) against release 1.3 (third 1.3 run, 5a92de4)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - hold buffers in all
     - 9,862
     - 1,866
   * - scan hops inside a branch / across branches
     - 3,769 / 3,891
     - 272 / 50
   * - register to register / SRAM inputs / ports
     - 1,314 / 447 / 441
     - 688 / 736 / 120
   * - placed cells
     - 44,374
     - 36,420
   * - standard-cell area
     - 6,425.8 um2
     - 5,901.0 um2
   * - wire
     - 914.3 mm
     - 920.8 mm
   * - virus standard-cell power at TT (internal / switching / clock tree)
     - 51.12 mW (19.43 / 24.33 / 7.29)
     - 48.88 mW (17.31 / 24.12 / 7.39)
   * - sustained workload and idle, in all
     - 93.01 mW, 7.05 mW
     - 92.65 mW, 7.08 mW
   * - idle ratio
     - 7.74%
     - 8.04%
   * - IR drop at 1.25 times the virus load, VDD / VSS
     - 12.62 / 11.78 mV
     - 11.32 / 11.68 mV
   * - setup at SS
     - +141.0 ps
     - +103.9 ps
   * - hold at FF
     - +6.6 ps
     - +6.2 ps
   * - port-register skew at SS (core_clk)
     - 39.4 ps
     - 36.8 ps
   * - detailed routing, violations after the first iteration
     - 2 h 3 min, 19,887
     - 2 h 18 min 10 s, 19,575

The routing times come from different machines. The second 1.3 run routed on the earlier machine in 51 min 54 s.
The idle ratio rose because the workload's standard-cell power fell more than idle's.

Open
----

- Port-register skew is 36.8 ps at SS, within the review's 50 ps but over our own aim of 30 ps.
- The hold buffers at the SRAM inputs rose from 489 to 736 between the first and the second runs, after the clock nets were split from 45 ps before global routing. They serve the row-write broadcast, whose buffers reach every SRAM, so the count by SRAM does not single out engine 3. The cause was not traced.
- The comment above the slew limit in flow/scripts/grt_hold.tcl, and the commit that added it, say that the 15 worst setup paths at the estimate ran through delay cells. Only the two worst did. The comment stays as released.
- The tree's own hold repair runs without the slew limit, and 9 of its hold buffers still have edges over 150 ps at SS on the global-route estimate.
- The ECO's routing again after DRT-1231 has run only with a stand-in for the router on the floorplan database (pin lookup, wires destroyed, the stop and its message), not on a stopped ECO.

Also tried and left out
-----------------------

Moving the launching flop of each hold path below the margin from LVT to RVT before any buffer was placed, as the ECO already does for its last few ps.
On single flops of the trial tree it gave 8 ps of hold at FF for 25 to 50 ps of setup at SS.
Done for all 3,411 launching flops below 25 ps in one session with both corners loaded, the timer then read setup at -5,559 ps and hold at -38 ps on paths that were met before, with no path below zero in report_checks, so its state after thousands of cell swaps was not trusted, and the idea was not used.
