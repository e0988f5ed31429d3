Runs
====

Every run of the flow that decided something, newest last.
Slacks are setup at SS in ps (ideal clocks before the tree), hold is the worst of SS and FF, and area is the core's utilization.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synthesis, ENGINES = 6
     - working tree before 6a1ae08
     - synthesis
     -
     -
     -
     -
     -
     - 26,657 cells
     - synth_count.rst
   * - synthesis, ENGINES = 7
     - working tree before 6a1ae08
     - synthesis
     -
     -
     -
     -
     -
     - 30,638 cells
     - synth_count.rst
   * - first placement, ENGINES = 7
     - working tree before 08d3a07
     - detailed placement
     - −15.8
     - −29.6
     - not timed
     - 1.65% of tiles (placer estimate)
     -
     - 54.2%
     - place_engines7.rst
   * - floorplan, ENGINES = 6
     - working tree before 6a1ae08
     - floorplan
     -
     -
     -
     -
     -
     - 53.2%
     - synth_count.rst
   * - placement, ENGINES = 7
     - 6a1ae08
     - detailed placement
     - 0 (+25.7)
     - 0
     - not timed
     - 1.31% of tiles (placer estimate)
     -
     - 54%
     - place_engines7.rst
   * - IR estimate on that placement
     - 7e2a000
     - placement
     -
     -
     -
     -
     -
     - 0.92% VDD, 0.94% VSS
     - ir_estimate.rst
   * - tree and global route, runs 1 to 4
     - 3aedb28
     - global route (run 3 also 30 minutes of detailed route)
     - -131.1 (run 4)
     - -68.6 ns
     - -42.6 at FF
     - 0 after the layer reserve change
     - 21,081 after the first detailed pass (run 3)
     - 55%
     - layout_engines7.rst
   * - second placement, ENGINES = 7
     - d5df943
     - detailed placement
     - 0 (+200.3)
     - 0
     - not timed
     - 1.49% of tiles (placer estimate)
     -
     - 54%
     - place_engines7.rst
   * - tree and global route, run 5
     - d5df943
     - global route, then one detailed pass
     - +63.9
     - 0
     - -14.0 at FF (TNS -28.4 ps)
     - 0
     - 22,836 after the first detailed pass
     - 55%
     - layout_engines7.rst
   * - placements at densities 0.30 and 0.40, tree and global route
     - 71fd7ab (0.40); 0.30 from the working tree before it
     - global route (0.30 stopped in the repair after it, DPL-0036)
     - +146.2 (0.40)
     - 0
     - +15.0 at FF (0.40)
     - 0
     -
     - 55%
     - layout_engines7.rst
   * - sixth run, detailed route to GDS
     - 71fd7ab
     - GDS
     - +131.4 (sign-off)
     - 0
     - -2.7 at FF (sign-off)
     - 0
     - 0 router violations
     - 54.9%
     - layout_engines7.rst, signoff_engines7.rst
   * - first full sign-off run
     - 71fd7ab
     - sign-off, both modes: FAIL (24 passed; electrical, clocks, slack and a stale pending row)
     - +131.4
     - 0
     - -2.7 at FF
     -
     - 0 (flow deck, 175 windows)
     - 54.9%
     - signoff_engines7.rst
   * - power and IR over the virus window
     - f16ed7e
     - sign-off power and ir: pass, 139.5 mW, 1.37% VDD, 1.32% VSS
     -
     -
     -
     -
     -
     -
     - signoff_engines7.rst
   * - ECO on the routed database, final stage, timing checks
     - 63cb049 (ECO scripts)
     - GDS; sign-off routing, slack, clocks, electrical, parasitics and corners
     - +68.4
     - 0
     - +8.0 at FF
     -
     - 0 after the ECO's routing
     - 55%
     - signoff_engines7.rst
   * - full sign-off run on the ECO's database
     - 5fe9a7f (make signoff), database of 71fd7ab and 63cb049
     - sign-off, both modes: PASS (28 passed); every own check passes
     - +68.4
     - 0
     - +8.0 at FF
     - 0
     - 0 router violations, DRC pass
     - 55%
     - signoff_engines7.rst
   * - seventh run, first attempt from a clean checkout
     - c8ed9e0
     - clock tree: hold repair at 25 ps stopped with RSZ-0060 after 8,417 buffers
     - +158.8 before repair
     -
     - -79.0 against the 25 ps margin
     -
     -
     -
     - closure_engines7.rst
   * - seventh run, from a clean checkout
     - 05639a8
     - ECO routing, unfinished at the stop (tree, global route, detailed route and ECO repair done)
     - +137.0 (ECO's extraction)
     - 0
     - +2.4 before the ECO's repair
     - 0
     - 0 after detailed routing
     - 55%
     - closure_engines7.rst
   * - eighth run, from a clean checkout
     - 7242f3a
     - global route: DPL-0036, one repair buffer beyond the placer's window
     -
     -
     -
     -
     -
     -
     - closure_clean.rst
   * - ninth run, from a clean checkout
     - 9b68829
     - ECO routing: DRT-1231 after 1 h (detailed route done, 0 violations)
     - +141.0 (ECO's extraction)
     - 0
     - +3.8 (ECO's extraction)
     - 0
     - 0 after detailed routing
     - 55%
     - closure_clean.rst
   * - make signoff on the ninth run's build
     - 62512c9
     - sign-off, both modes: PASS (29 passed); ECO by two SLVT swaps, no routing; five own checks run alone afterwards, pass
     - +141.0
     - 0
     - +3.5 at FF
     - 0
     - 0 router violations, DRC pass
     - 55%
     - closure_clean.rst
   * - release run, signoff --release on the same database
     - 476aca6
     - sign-off, both modes: PASS (31 passed, rebuilt and record included)
     - +141.0
     - 0
     - +3.5 at FF
     - 0
     - 0 router violations, DRC pass
     - 55%
     - closure_clean.rst
   * - tenth run, make signoff in one piece from a clean checkout
     - 46376e8
     - sign-off, both modes: PASS (30 passed, rebuilt and faults included), every own check passing in the same make, 3 h 27 min; ECO by two SLVT and three RVT swaps, no routing
     - +141.0
     - 0
     - +6.6 at FF
     - 0
     - 0 router violations, DRC pass
     - 55%
     - closure_clean.rst
   * - release run, signoff --release on the tenth run's database
     - ac9b7a0
     - sign-off, both modes: PASS (31 passed, rebuilt and record included)
     - +141.0
     - 0
     - +6.6 at FF
     - 0
     - 0 router violations, DRC pass
     - 55%
     - closure_clean.rst
   * - make signoff at the release commit of release 1.2, on the tenth run's database with every stage taken as it stood
     - e350480
     - sign-off, both modes: PASS (31 passed, rebuilt 5 of 5, faults and record included), every own check passing, view check, two-copy check and power table included, 25 min
     - +141.0
     - 0
     - +6.6 at FF
     - 0
     - 0 router violations, DRC pass
     - 55%
     - handoff_1_2.rst
   * - release run, signoff --release on the tenth run's database
     - e350480
     - sign-off, both modes: PASS (31 passed, rebuilt and record included)
     - +141.0
     - 0
     - +6.6 at FF
     - 0
     - 0 router violations, DRC pass
     - 55%
     - handoff_1_2.rst
   * - trials A to D at the tree and global route: scan order by clock branch and leaf, input buffers at the pins, hold repair by class, delay cells
     - 680fa81 to fe1641e, working trees
     - global route
     - +130.1 (trial D, estimate)
     - 0
     - +13.0 (estimate)
     - 0
     -
     - 1,609 hold buffers
     - closure_1_3.rst
   * - first release run toward 1.3, make signoff from a clean checkout
     - fe1641e
     - sign-off FAIL (grid and ir on unpowered input buffers, hold -5.9 ps at FF, rebuilt); every own check passing, two-copy on all three hops
     - +88.1
     - 0
     - -5.9 at FF
     - 0
     - 0 router violations, DRC pass
     - 55%
     - closure_1_3.rst
   * - second release run toward 1.3, make signoff from a clean checkout
     - 9400cfb
     - ECO routing, stopped on DRT-1231
     - +85.6 (extraction before the ECO)
     - 0
     - +3.1 (extraction before the ECO)
     - 0
     - 0 router violations before the ECO
     -
     - closure_1_3.rst
   * - trial E at global route: the second release run's global route with hold repair after global routing under a 150 ps slew limit
     - 5a92de4, working tree
     - global route
     - +153.3 (estimate)
     - 0
     - +13.1 (estimate)
     - 0
     -
     - 1,866 hold buffers
     - closure_1_3.rst
   * - third release run toward 1.3, make signoff from a clean checkout
     - 5a92de4
     - sign-off, both modes: PASS but rebuilt (views not yet committed); every own check passing; ECO by five RVT swaps, no routing
     - +103.9
     - 0
     - +6.2 at FF
     - 0
     - 0 router violations, DRC pass
     - 55%
     - closure_1_3.rst
   * - release 1.3, signoff run --release on the third run's build
     - d46d507
     - sign-off with --release
     - +103.9
     - 0
     - +6.2 at FF
     - 0
     - DRC pass
     - 55%
     - closure_1_3.rst
   * - release run toward 1.4, make finish from an empty build at 6bd8641, make signoff SIGNOFF_FLAGS=--record at cc0534e in the same clone
     - 6bd8641, cc0534e
     - sign-off, both modes: PASS; every own check passing, scan hops under the hand-off shift constraints included; routing and ECO as in release 1.3
     - +103.9
     - 0
     - +6.2 at FF
     - 0
     - 0 router violations, DRC pass
     - 55%
     - shift_mode.rst
   * - release 1.4, signoff run --release on that build
     - cc0534e
     - sign-off with --release
     - +103.9
     - 0
     - +6.2 at FF
     - 0
     - DRC pass
     - 55%
     - shift_mode.rst
   * - release run toward 1.5, make finish from an empty build at 0585996 (mended core handshake levels)
     - 0585996
     - ECO routing of 51 hold buffers and 5 buffers, stopped on DRT-1231 after 70 min; routing again stopped at its first iteration
     - +127.2 (extraction before the ECO)
     - 0
     - -2.4 (extraction before the ECO)
     - 0
     - 0 router violations before the ECO
     - 55%
     - clock_start.rst
   * - the same build, ECO and final stages again at 6ebe530, make signoff at b8cbc52
     - 6ebe530, b8cbc52
     - sign-off, both modes: PASS (--record run); every own check passing; ECO by 49 input buffer swaps, no routing
     - +127.2
     - 0
     - +8.6 at FF
     - 0
     - 0 router violations, DRC pass
     - 55%
     - clock_start.rst
