ACL slice integration notes
===========================

The ACL slice classifies one IPv4 5-tuple per core_clk cycle and returns hit, rule and priority eight cycles after the key.
It is hardened once, flat, in ASAP7 at 1.0 GHz, and the switch places it 16 times, two slices per ingress pipeline.
The hardened block has ENGINES = 7, with 14 fakeram7_256x256 macros.
Ports, registers, the ring protocol and the effect of each reset are specified in *ACL slice interface*.
These notes add what placing, wiring, clocking and supplying the copies needs.

Unless a row says otherwise, the figures come from the full sign-off run of the tenth run, one make signoff from a clean checkout at commit 46376e8, which made release 1.2.
Release 1.3 changes the ports' input side, the models and the figures listed in `Release 1.3`_, and its views are the ones in views/.
Release 1.4 built the same layout and views again from a clean checkout and changes only the hand-off shift constraints (see `Clocks and modes`_ and `Hand-off views`_).
Release 1.5 changes the RTL of the core's handshake toward the ring side and has a new layout, and its views are the ones in views/ (`Release 1.5`_).
In each release run the sign-off command and our own checks read the same routed database.
Figures that rest on the SRAM model are estimates (see `What was not checked`_).

Outline
-------

The outline is derived from the synthesized netlist at 53% utilization and a die aspect of 1.4 to 1.
It is fixed at RTL freeze, commit caa0772 (see *ACL slice implementation plan*, RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 343.17 x 245.16 um (84,132 um2), origin at (0, 0)
   * - core
     - 341.01 x 243.00 um, 1.08 um inside each die edge
   * - orientations
     - R0, MX, MY and R180 (see `Placing the copies`_)
   * - signal layers
     - routing on M2 to M7, pins on M4 (west and east edges) and M5 (north and south edges)
   * - supply layers
     - an M8/M9 mesh over the whole die, with 12 VDD and 12 VSS pins on M9
   * - obstruction
     - the abstract blocks every layer over the die apart from pin access, so no chip wire crosses a copy

Placing the copies
------------------

The supply bumps stand on a 50 um lattice with VDD and VSS in a checkerboard, so each rail repeats every 100 um in x and in y.
The block is built and signed off with a VDD bump at its die origin.
In block coordinates VDD bumps stand at (50i, 50j) with i + j even, and VSS bumps where i + j is odd.

Each copy must be placed with its block origin, the die corner at (0, 0) in block coordinates, on a VDD site of the chip's lattice.
Measured from any VDD site of the chip, the block origin may therefore stand at (100m, 100n) or at (100m + 50, 100n + 50).
A 50 um step in x alone or in y alone puts it on a VSS site and swaps the rails under all bump pins, which is not allowed.

A mirror about x or y maps the checkerboard onto itself, so R0, MX, MY and R180 all keep VDD over VDD when the block origin lies on a VDD site.
A copy placed that way sees the bump sites of the sign-off run in its own coordinates, and its IR figures hold unchanged.
The die is not a whole number of bump pitches wide or tall.
In a mirrored copy the block origin is another corner of the placed box, and the lower-left corner of the copy lies off the lattice.
With (X, Y) a VDD site of the chip:

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - orientation (DEF)
     - block origin at
     - lower-left corner of the copy
     - key, result, ring and scan sides
   * - R0 (N)
     - lower left
     - (X, Y)
     - west, east, north, south
   * - MY (FN)
     - lower right
     - (X - 343.17, Y)
     - east, west, north, south
   * - MX (FS)
     - upper left
     - (X, Y - 245.16)
     - west, east, south, north
   * - R180 (S)
     - upper right
     - (X - 343.17, Y - 245.16)
     - east, west, south, north

Copies are not turned by 90 degrees, because every layer of the block, pins and M8/M9 mesh included, would then run across its preferred direction.

Copies in R0 side by side at the same y stand at least 400 um apart, or 350 um apart with a 50 um step in y.
Copies above one another at the same x stand at least 300 um apart, or 250 um apart with a 50 um step in x.
An R0 copy and an MY copy with their result edges facing can stand with their block origins 700 um apart at the same y, which leaves 13.66 um between the dies.

The signal pins sit on the block's M4 and M5 tracks (48 nm pitch), and 100 um is not a whole number of tracks.
If the chip moves a copy onto its own routing tracks, the shift is at most half a track (24 nm), which is small against the 16 um bump landing and keeps the rule above.

Bump pins
~~~~~~~~~

A bump is a block pin only where its whole 16 um landing lies on the die.
Sites on the die edge, and sites whose landing crosses it, get no pin and feed nothing in the block.
Each pin is made of the pieces of its rail's M9 straps under the landing, three pieces covering 5.2 um of the 16 um width.
At this die that leaves lattice columns 1 to 6 and rows 1 to 4, which gives 24 pins, 12 of each rail.

.. list-table:: Bump pins in block coordinates
   :header-rows: 1
   :widths: 20 40 40

   * - y (um)
     - VDD at x (um)
     - VSS at x (um)
   * - 50
     - 50, 150, 250
     - 100, 200, 300
   * - 100
     - 100, 200, 300
     - 50, 150, 250
   * - 150
     - 50, 150, 250
     - 100, 200, 300
   * - 200
     - 100, 200, 300
     - 50, 150, 250

Sign-off feeds each rail over all 36 pin shapes, the three pieces under each of its 12 landings.
The chip's bump must therefore join its pin over the whole landing.
M9 is thin in ASAP7, and the sign-off tool's closing notes report about twice the drop for a bump fed at one point as for one fed over its landing.

The count stays at 12 per rail for any die from 308 to under 358 um wide and from 208 to under 258 um tall, so a change of the outline within that range moves no bump pin.

Pins
----

Key and result pins stay level with the central channel between the north and the south SRAMs, which runs from y = 85.08 to 160.08 um.
Pins are kept off the stretches of edge along the SRAMs that stand at the edge.
The places below are those of the routed block, taken from its abstract.
A rebuilt block may move pins within their stretches (the last column), and the LEF gives them exactly.
Signal pins are 24 nm wide and 84 nm deep (core_clk 240 nm).

.. list-table::
   :header-rows: 1
   :widths: 8 32 7 7 23 23

   * - side
     - ports
     - count
     - layer
     - placed at (um)
     - allowed stretch (um)
   * - west
     - core_clk
     - 1
     - M4
     - y = 122.604
     - middle of the edge
   * - west
     - key_valid, key_ready, key_tuple, key_profile, core_rst_n
     - 115
     - M4
     - y = 119.72 to 130.76
     - y = 87.08 to 158.08
   * - east
     - result_valid, result_hit, result_rule, result_priority
     - 23
     - M4
     - y = 121.55 to 123.66
     - y = 87.08 to 158.08
   * - north
     - ring_clk, ring_rst_n, ring_in_valid, ring_in_first, ring_in_data
     - 36
     - M5
     - x = 55.98 to 59.34 (ring_clk at 55.98, ring_rst_n at 56.65)
     - west quarter, x = 0 to 85.79
   * - north
     - ring_out_valid, ring_out_first, ring_out_data
     - 34
     - M5
     - x = 275.72 to 278.89
     - east quarter, x = 257.38 to 343.17
   * - south
     - scan_in
     - 8
     - M5
     - x = 0.78 to 1.07 and 34.38 to 34.67
     - clear of the south SRAMs
   * - south
     - scan_out
     - 8
     - M5
     - x = 150.16 to 150.83
     - clear of the south SRAMs
   * - south
     - scan_en
     - 1
     - M5
     - x = 184.14
     - clear of the south SRAMs
   * - top
     - VDD, VSS
     - 12 each
     - M9
     - the bump sites above
     -

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - mode
     - core_clk
     - ring_clk
     - scan_en
   * - func
     - 1.0 ns
     - 10 ns, asynchronous to core_clk
     - held 0
   * - shift
     - 10 ns
     - 10 ns
     - held 1

Setup uncertainty is 30 ps on core_clk and 300 ps on ring_clk, and hold uncertainty is 10 ps on both.
Each mode holds scan_en constant, so sign-off times no path from scan_en.
The chip must therefore change scan_en only while both clocks are stopped, and allow 2.2 ns at SS before the next clock edge, the time that its buffer chain inside the slice takes to reach its last buffer.
Sign-off's timer passes the clock through a clock gate whose SE is held high, so its shift mode times every register, those behind the gates included.
Plain OpenSTA stops the clock at such a gate, so the hand-off shift constraints hold scan_en high on the scan flops' SE pins and the SRAMs' ce_in and we_in instead of the port (see `Hand-off views`_).

core_clk runs from its pin through a feeder to a root at the core centre, and ring_clk has a small tree in the north-west corner.
The port budgets count from the mean arrival of each clock at the slice's registers, so the chip has to clock the parser and the result receiver with the slice's insertion delay in mind.

.. list-table:: Clock arrival at the registers, func mode
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - core_clk, mean arrival after the pin
     - 466.4 ps
     - 338.8 ps
     - 267.9 ps
   * - core_clk port registers, furthest from the mean (at most 50 ps)
     - 39.4 ps
     - 30.4 ps
     - 25.0 ps
   * - ring_clk, mean arrival after the pin
     - 297.7 ps
     - 221.5 ps
     - 178.6 ps
   * - ring_clk port registers, furthest from the mean (at most 500 ps)
     - 29.7 ps
     - 22.6 ps
     - 18.1 ps

Sign-off drives every input, the clocks included, from a BUFx2_ASAP7_75t_R.
That gives core_clk a transition of 68 to 73 ps at its pin at SS, 45 to 47 ps at TT and 32 to 34 ps at FF, and ring_clk 38 to 42 ps at SS and 19 to 20 ps at FF.
These are the clock input slews at which the slack and arrival figures above were measured, and the chip's clock drivers must be no slower.
The timing views take an ideal edge at the clock pins, and the chip's own clock driver and wire come on top in its timing.
Their setup and hold tables at the data inputs assume a BUFx2_ASAP7_75t_R driving each pin (see `Hand-off views`_).

All 16 copies take ring_clk from one source, because each hop of the ring from one slice to the next is a ring_clk path.

Port budgets
------------

Each budget is the time outside the block, counted from the mean arrival of its clock at the slice's registers.
The functional ports keep their budgets in both modes, and the scan ports are timed in shift only.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 10 10 10

   * - ports
     - clock
     - modes
     - outside, max
     - outside, min
     - load
     - driver
   * - key_valid, key_tuple, key_profile
     - core_clk
     - func, shift
     - 450 ps
     - 0
     -
     - BUFx2
   * - key_ready
     - core_clk
     - func, shift
     - 450 ps
     - 0
     - 5 fF
     -
   * - result_valid, result_hit, result_rule, result_priority
     - core_clk
     - func, shift
     - 400 ps
     - 0
     - 5 fF
     -
   * - ring_in_valid, ring_in_first, ring_in_data
     - ring_clk
     - func, shift
     - 5 ns
     - 0
     -
     - BUFx2
   * - ring_out_valid, ring_out_first, ring_out_data
     - ring_clk
     - func, shift
     - 5 ns
     - 0
     - 10 fF
     -
   * - scan_in[6:0], scan_out[6:0]
     - core_clk
     - shift
     - 3 ns
     - 0
     - 10 fF (out)
     - BUFx2 (in)
   * - scan_in[7], scan_out[7]
     - ring_clk
     - shift
     - 3 ns
     - 0
     - 10 fF (out)
     - BUFx2 (in)

A chip driver on any input must be at least as strong as BUFx2_ASAP7_75t_R, and an output must not see more than its listed load.
With a minimum of 0 the chip must hold each input until the mean clock arrival at the slice, and each output can change from that moment on.
The reset ports have no budget and are bounded to 1 ns inside the block (see `Resets`_).

The key budget is the parser's clock-to-output and wire, since the parser sits next to the slice.
Of all the ports the key inputs have the least setup slack, with 221.4 ps at SS from key_tuple[26].
The worst setup path of the whole block is internal, from opcode[0] to a clock gate enable in the key stage, with 141.0 ps at SS.
The outputs have more room, with a worst output setup slack of 276.4 ps at SS (result_priority[5]) and a worst output hold slack of 83.1 ps at FF in the functional mode (key_ready).

Hold margin inside the block
----------------------------

Sign-off times the routed block alone, flat, with its extracted parasitics, 5% early and late derates and the 10 ps hold uncertainty.
Its hold slack in the functional mode is:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - corner
     - hold slack
     - worst path
   * - SS
     - 33.0 ps
     - key_profile[5] (input port) to u_key_stage.profile_s0[5]
   * - TT
     - 15.3 ps
     - the same path as at SS
   * - FF
     - 6.6 ps
     - the same path as at SS; between registers, 7.5 ps from g_engine[6].u_engine.read_data_a[123] to g_engine[6].u_engine.rank_0[3]

The shift mode has the same worst paths and figures.
Flat timing with several copies can read hold inside a block 4 to 6 ps worse than the block alone, so the ECO keeps 6 ps of hold on the extracted database.
Where no new cell is needed, it does so by moving the register that launches a path below 6 ps to a slower flavour of the same layout.
In this run three scan hops inside engine 6 (+3.5 to +4.8 ps) had their launching flops moved from LVT to RVT, which took hold at FF from +3.5 to +6.6 ps.
Sign-off judges no flat timing across copies. Our flat run of two copies read 7.53 ps of hold at FF inside copy A, as for the block alone (see `Two copies at the top`_), but the chip's own flat run with all 16 copies (each copy's SPEF read with read_spef -path) is the check.

Ring
----

The slices form one chain on ring_clk.
ring_out_* of each slice drives ring_in_* of the next, and the last slice returns to the ring controller.
With release 1.2's views each hop needs a chip buffer (BUFx2_ASAP7_75t_R or stronger) at the next copy's ring_in_* pins, because ring_in_* presents up to 25.3 fF, more than the 10 fF that `Port budgets`_ allows on ring_out_*. With release 1.3's views a hop may be wired straight (`Release 1.3`_).
Each slice adds one ring_clk cycle.
With ring_in at the west end and ring_out at the east end of the north edge, a chain that runs from west to east through R0 copies keeps each hop short.
An MY copy has ring_in at the east end, and MX and R180 copies have the ring on their south edge.

A hop from ring_out of one copy to ring_in of the next takes 5 ns at each end of the 10 ns ring_clk period.
The wire between the two copies and their ring_clk skew must fit in what both ends leave of their 5 ns.
In the views of the same run each copy uses under 1 ns of each end at SS, counted from its ring_clk pin, so the hop leaves the wire and the skew more than 8 ns after the 300 ps setup uncertainty.
Both minimum budgets are 0, so hold on a hop rests on the copies' own clock-to-output against the ring_clk skew between them, and the chip times it at FF.

The copies are identical and have no strap, and a frame finds its slice by the hop count in its header.
The slice right after the controller is addressed with hop count 0, the next with 1, and so on up to 15.
A frame that comes back with taken low reached no slice.
A slice entering or leaving reset can leave a lone header on the ring, and the controller must discard a header whose next valid word is another header.

Resets
------

core_rst_n and ring_rst_n are asynchronous and active low, one for each clock domain.
Each reaches only the clear pins of its two-flop synchronizer, and the path from the pin is bounded to 1 ns inside the block.
The chip can assert and release either reset at any time, without synchronizing it and without regard to the other.
Both edges take effect through clocked copies of the synchronizer output, so the domain's clock must run for the ports to stop and start again.
A core reset leaves the ring running, and a ring reset leaves the lookups running.
Either clock may start after the other, with its reset held low until its clock has run for three edges.
The running domain works alone meanwhile and takes no command from the stopped one.
A ring command sent before core_clk runs ends at once with an error, because the core's not-ready level is set by its reset port without a clock.

Counting from the first rising edge of the domain's clock after the reset port changes:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - event
     - core_rst_n alone (core_clk edges)
     - ring_rst_n alone (ring_clk edges)
   * - port falls
     - key_ready low after the 2nd or 3rd edge, result_valid low after the 3rd or 4th
     - last ring word accepted at the 2nd or 3rd edge, ring_out_valid low after the 3rd or 4th
   * - port rises
     - key_ready high after the 4th or 5th edge, first key accepted at the 5th or 6th edge, its result 8 edges later
     - first ring word accepted at the 5th or 6th edge, leaving on ring_out one edge later

Which of the two edges applies follows the synchronizer and cannot be predicted.
A ring command to a copy whose core is in reset, or whose core is reset while the command runs, ends with an error status and never runs later, unless its operation had completed before the reset, in which case it ends with done or an error.
Software repeats a command that ends with an error.
What each reset clears and keeps is given in *ACL slice interface*, Resets.

Scan
----

The design has full scan in eight chains, stitched by placement.
scan_in[k] feeds chain k and scan_out[k] ends it.
Both clocks shift at 10 ns (100 MHz) with scan_en held high, and the scan ports take the 3 ns budgets above.

.. list-table:: Chains of the routed block
   :header-rows: 1
   :widths: 16 16 16 52

   * - chain
     - clock
     - flops
     - scan_in to scan_out
   * - 0 to 6
     - core_clk
     - 961
     - inverted
   * - 7
     - ring_clk
     - 574
     - not inverted

No chain mixes the two clocks.
Only the four flops of the two reset synchronizers and the core's acknowledge and not-ready flops stay out of the chains.
The SDFH scan flop has only an inverted output, so a chain inverts once per flop.
The lengths follow the placement, and pattern generation must take them from the hand-off netlist.
While scan_en is high all clock gates are open and no SRAM is read or written.
Our shift simulation on the routed block (every chain, 7,301 flops) holds both resets inactive, and the chip's test mode should do the same.

Supply and IR drop
------------------

The block is flat and is the only level of this design, so the specification's 3% at 1.25 times the virus power belongs to it whole.
Static drop is linear in the load current, which makes that bar 2.4% of 0.7 V (16.8 mV) at the virus power, the figure that sign-off holds the block to.
The block's VDD and VSS pins on M9 are where the chip's bumps land, so no chip-level metal stands between a bump and the block, and there is no chip grid whose drop would add to the block's.
Sign-off feeds each rail at its bump pins, so the resistance of the bumps and the package lies outside the block's figure.

.. list-table:: Power of one copy at TT (0.7 V, 25 C)
   :header-rows: 1
   :stub-columns: 1
   :widths: 40 20 20 20

   * - activity
     - virus
     - sustained workload
     - idle
   * - window of the bench run (ns)
     - 13,271.5 to 17,358.5
     - 19,751.5 to 23,838.5
     - 12,092.5 to 15,090.5
   * - lookups per cycle
     - 1.00
     - 1.00
     - 0
   * - SRAM cycles with a read
     - 100.0%
     - 87.0%
     - 0.0%
   * - logic and flops, internal
     - 19.43 mW
     - 8.42 mW
     - 0.28 mW
   * - logic and flops, switching
     - 24.33 mW
     - 3.76 mW
     - 0.00 mW
   * - logic and flops, leakage
     - 0.065 mW
     - 0.071 mW
     - 0.079 mW
   * - clock tree
     - 7.29 mW
     - 6.55 mW
     - 1.09 mW
   * - standard cells
     - 51.12 mW
     - 18.80 mW
     - 1.45 mW
   * - SRAM read-data nets, switching
     - 5.85 mW
     - 0.38 mW
     - 0.00 mW
   * - SRAMs (estimate)
     - 84.00 mW
     - 73.84 mW
     - 5.60 mW
   * - total
     - 140.97 mW
     - 93.01 mW
     - 7.05 mW
   * - power density
     - 1,676 mW/mm2
     - 1,106 mW/mm2
     - 84 mW/mm2
   * - energy per lookup
     - 141.0 pJ
     - 93.0 pJ
     - no lookups
   * - idle standard cells over the workload's (at most 15%)
     -
     -
     - 7.74%
   * - flops behind clock gates (at least 95%)
     -
     -
     - 96.65% (7,062 of 7,307)

The table comes from make power-report on the tenth run's database (6_final.odb with its 6_final.spef, propagated clocks, TT Liberty), which also writes it as rst and csv to build/handoff/power.
Every pin takes its activity from a zero-delay simulation of the bench run on the final netlist, over the window that the bench prints.
The clock tree row holds the buffers, inverters and clock gates on clock nets, and the four rows above standard cells add up to it.
The SRAMs count as the specification counts them, 6 mW for each cycle in which an SRAM is read and 0.4 mW for each cycle in which it is deselected, so that row and the totals are estimates.
The read-data nets (the rd_out wires and the read-data registers' D pins) are driven by the SRAMs, and their switching comes on top of the 6 mW.
The share of gated flops is taken by scripts/check_gating.py on 6_final.odb.
Energy per lookup is the total over 1 G lookups/s, and the power density is taken over the die of 84,131.56 um2.

Sign-off's power check on the same virus window gives 141.0 mW, with the same 51.12 mW of standard cells and 5.85 mW on the read-data nets.
It counts each SRAM at its Liberty power plus 3.18 mW, which is 6.0 mW for an SRAM read every cycle.

The kit's fakeram7_256x256 Liberty gives rd_out a clock-to-output arc only.
OpenSTA propagates activity across no such arc, so with that view it applies no VCD or SAIF activity to rd_out or to the pins on the same nets, although report_activity_annotation counts them as annotated.
A chip-level power run on the virus activity (make virus-activity) should therefore read the SRAM view with that arc made combinational, as our scripts do, or the read-data nets will count as idle.

At the virus power a copy draws about 200 mA on each rail, 16.8 mA per bump pin on average, and the 16 copies draw 2.26 W (estimate).

.. list-table:: Static IR drop, fed at the bump pins
   :header-rows: 1
   :widths: 12 22 22 44

   * - rail
     - at the virus power
     - at 1.25 times (linear)
     - worst node
   * - VDD
     - 10.1 mV, 1.44%
     - 12.6 mV, 1.80%
     - g_engine[4].u_engine.read_data_a[116] at (220.2, 176.3) um
   * - VSS
     - 9.43 mV, 1.35%
     - 11.8 mV, 1.68%
     - g_engine[4].u_engine.read_data_b[187] at (220.2, 58.9) um

The limits are 2.4% at the virus power and 3% at 1.25 times it.
Both worst nodes lie in the pair channel between engines 4 and 5, beside the read-data pins of its SRAMs, where *ACL slice implementation plan* expected the hot spots.

Hand-off views
--------------

make views builds the views from the routed database, with one openroad session for each corner.
A session with both corners loaded would give the fast model the slow clock-to-output of the SRAMs and hide hold misses at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - view
     - corners
     - content and how it is made
   * - GDS
     -
     - the block layout from the flow's final stage
   * - LEF
     -
     - the abstract (outline, signal pins on M4 and M5, bump pins on M9, obstructions), written in the SS session
   * - Liberty, late
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C)
     - acl_slice_slow.lib and acl_slice_fast.lib, a timing model of each corner with the latest clock-to-output and output slew, for max paths, and setup and hold for a BUFx2_ASAP7_75t_R at each data input, with propagated clocks and the extracted parasitics
   * - Liberty, early
     - SS, FF
     - acl_slice_slow_early.lib and acl_slice_fast_early.lib, the same model with the earliest clock-to-output and output slew, for min paths, written in the same session
   * - netlist
     -
     - the routed netlist with the scan chains, clock tree and repair buffers, without physical-only cells such as fill and taps
   * - SPEF
     - SS, FF
     - parasitics extracted from the routed database in each session, equal at both corners because the kit has one set of extraction rules
   * - SDC
     - SS, FF
     - the constraints of each mode (func, shift) and corner, with the port budgets as plain delays against the clock ports

The model writer runs without drivers on the ports, because it adds the clock port's driver to every arc and would make hold at the chip level look better than flat timing.
The model writer's own setup and hold values set the derates aside and were up to 35 ps optimistic at SS, and its clock-to-output lumped the output wire's capacitance and missed its resistance (up to 30 ps off).
The models therefore keep the writer's structure and take their values from the flat routed block.

The setup and hold tables of every data input assume a BUFx2_ASAP7_75t_R driving the pin, the driver that `Port budgets`_ require and that sign-off puts on every input.
A model pin carries its port wire and first gate as one lumped capacitance (up to 25.3 fF on ring_in_data[13], behind about 2 kohm of wire).
The chip's timer drives that whole capacitance, while in the flat block the wire's resistance shields the driver from part of it.
In the two-copy top at SS (see `Two copies at the top`_) the buffer on ring_in_data[5] falling takes 72.1 ps into the model pin and 55.0 ps into the flat block, and tables taken with an ideal edge at the pin read hop hold there up to 13.2 ps optimistic.
The tables are therefore referred to the arrival that the timer gives the buffer at the model pin:

- The session measures setup and hold on the flat block with the block's 5% derates and set_driving_cell BUFx2_ASAP7_75t_R on every data input, at 5, 10, 20, 40, 80, 160 and 320 ps at the buffer's input A (the kit's transition axis).
- OpenSTA puts the driver's delay into the port wire, less its delay into no load, on the flat arrival. Each entry is moved by the difference between the buffer's delay into the model pin's capacitance and its delay into no load, both read from the buffer's Liberty tables, derated as the constraints derate cells (1.05 for setup, 0.95 for hold), taken off setup and added to hold.
- Each entry is indexed by the edge that the buffer gives into the model pin's capacitance, so each table carries its own index_1.

A timer that puts the same buffer at the pin and derates it as we do then reproduces the flat setup and hold.
Into a large capacitance the buffer's edge hardly moves with its input transition (143.5 to 147.4 ps on ring_in_data[5] rising at SS).
The index must rise, so a point whose edge is less than 0.5 ps beyond the one before is left out, and each table has 3 to 5 points.
OpenSTA reads the tables linearly between index points and extrapolates beyond them.
The early model carries the same tables as the late one.
Only the setup arcs of core_rst_n and ring_rst_n keep the writer's scalar values, because their paths end on the 1 ns bound (see `Resets`_).

The tables are exact for BUFx2_ASAP7_75t_R alone.
A stronger driver gives a faster edge, below each table's index, and a weaker one a slower edge, above it, and OpenSTA extrapolates there along the slope of the buffer's own input transitions, which is not the slope of the driver's strength.
We ran the two-copy top of `Two copies at the top`_ with the chip buffers swapped, outside make.
With BUFx4_ASAP7_75t_R the models read hop hold up to 17.1 ps too low at SS and 7.4 ps at FF, which is safe, but hop setup up to 17.8 ps and 10.4 ps too high.
With the weaker HB1xp67_ASAP7_75t_R, which breaks the port budgets, they read hop hold up to 42.7 ps too high at SS.
A chip that drives an input with another cell must time that pin flat or keep that margin.

Clock-to-output and output slew are measured with the derates switched off, at each table load, along the latest path to each output for the late model and along the earliest for the early model.
The output pins carry no capacitance of their own, since the tables are indexed by the load that the chip puts on the pin.
An input pin keeps the capacitance that the writer gives it, which lumps the port wire and the first gate together (up to 25.3 fF on ring_in_data[13]).
The hand-off SDC files (one for each mode and corner) carry the port budgets as plain delays against the clock ports, shifted by the mean register arrival that the session measured without port drivers, and the exceptions with their reasons; they need no helper file.
The shift files hold scan_en's case on the scan flops' SE pins and the SRAMs' enable pins of the hand-off netlist, not on the port, so that OpenSTA times the registers behind the clock gates in flat timing of the block, and our view check reads every file on that netlist.
scan_en itself is left unconstrained there.
The timing models hold no clock gate, so a chip that reads them can hold scan_en at the slice's pin instead.
make scan-hop-timing times setup and hold at every scan flop's SI pin under these files at SS and FF.

Reading the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip reads both models of a corner in the session or scene of that corner, the late one for max paths and the early one for min paths.
At SS, for example::

   read_liberty -max acl_slice_slow.lib
   read_liberty -min acl_slice_slow_early.lib

With define_scene the same pair goes to -liberty_max and -liberty_min, named by file, because the models of both corners share their library names.
OpenROAD 26Q2 and OpenSTA 3.1.0 honour both forms, and setup paths then take the late model's clock-to-output, slew and setup, while hold paths take the early model's clock-to-output, slew and hold.
Each file must be read with its flag, because OpenSTA uses the model read last for both sides when neither flag is given.
The late model read for both sides would leave hold at key_ready 66.0 ps optimistic at SS, as make check-views-fault shows on the tenth run's database.
The early library is named acl_slice_early, so that the pair loads without a warning about a library that already exists, and its cell keeps the name acl_slice.

Clock-to-output in both models is nominal, so the chip's derates scale it like any cell arc.
With our derates (0.95 early, 1.05 late) the early arc on a min path and the late arc on a max path then carry the same derates as the block's own cells and wires in flat timing.
Setup and hold already include the block's derates, so the chip must not derate them again with -cell_check.
This holds for a chip that derates cells and wires, clock and data alike.
A chip that derates clock paths apart from data paths would apply its data derate to the block's clock tree, because the tree lies inside the model's arc.

.. list-table:: Clock-to-output of the models at SS and FF, derated, from make check-views on the tenth run's database
   :header-rows: 1
   :widths: 28 12 18 18 12 12

   * - ports
     - load
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
   * - key_ready
     - 5 fF
     - 552.7 ps
     - 683.8 ps
     - 331.8 ps
     - 393.0 ps
   * - result_*
     - 5 fF
     - 559.8 ps
     - 752.1 ps
     - 343.9 ps
     - 429.5 ps
   * - ring_out_*
     - 10 fF
     - 459.9 ps
     - 834.3 ps
     - 272.1 ps
     - 484.1 ps
   * - scan_out
     - 10 fF
     - 449.2 ps
     - 704.7 ps
     - 284.3 ps
     - 421.7 ps

The times count from an ideal clock edge at the slice's clock pin, and each is the earliest or latest over the rising and falling output and over the bits of the port.

Checks of the views
~~~~~~~~~~~~~~~~~~~

Two checks hold the views.
Our view check (make check-views) times the flat routed block at each corner and compares every port arc of the Liberty models with it, within 5 ps or 2%.
It reads each pair as the chip does, so the late model's clock-to-output and setup are held to the flat block's latest paths and the early model's clock-to-output and hold to its earliest.
Setup and hold are compared with set_driving_cell BUFx2_ASAP7_75t_R on every data input of the flat block and of the model, at the transitions at its input that the tables were measured at and at 30, 120 and 240 ps between them.
An input arc that the flat block has must be a table against the input transition in the model.
It also requires the early model to match the late one in everything but clock-to-output and output slew, and its clock-to-output to be no later than the late one at any table load.
Further, it checks the abstract's pins and obstructions against the database and that the hand-off SDC reads without the sign-off helper.
On the tenth run's database the worst difference between a model and the flat block was 0.42 ps at SS and 0.20 ps at FF for the latest paths, and 0.37 ps at SS and 0.17 ps at FF for the earliest, all on setup and hold at key inputs.
Between the measured transitions setup and hold were within 0.42 ps at SS (setup at key_tuple[4], 30 ps) and 0.20 ps at FF (setup at key_profile[2], 240 ps).
At the measured transitions the flat figures come from the same measurement as the model's.
There the check tests the driver's delay and edge into the model pin, which the model session computes with OpenSTA's own delay calculation and the views session from the buffer's tables.
Between them it also tests the interpolation, and the clock-to-output comparison uses another session and interpolated loads.
make check-views-fault also gives the check slow models whose tables are indexed by the transition at the buffer's input, at which they were measured, in place of the edge at the pin, and the check fails on them, for example with "FAIL slow hold ring_in_data[13] fall against ring_clk at 30 ps: model 92.8 ps, flat 104.9 ps".
Sign-off's rebuilt check holds the committed views, the early models included, to the ones that make views builds afresh, with Liberty figures within 1% or 0.5 ps.
Our view check lets a model differ from flat timing by 5 ps or 2%, whichever is larger.
At FF that is 5.0 ps on the hold arcs and up to 8.4 ps on the earliest clock-to-output, and chip-level hold at the slice's ports should keep that margin beyond what the views show, although the models came far closer.

Two copies at the top
---------------------

We time a small top with two copies of the slice as the chip will, once flat and once with the timing models, and compare the two at every port that joins them.
make check-two-copy runs both at SS and at FF, each corner in an sta session of its own, and fails where setup or hold differs by more than 5 ps or 2% of the flat slack, and on a missing path or an unreadable line.
make check-two-copy-fault reads the late model in place of the early one and must fail on hold at key_ready.
The figures below come from the tenth run's database and its views, with the early models (acl_slice_slow_early.lib, acl_slice_fast_early.lib) read with -min beside the late ones.

scripts/two_copy_netlist.py writes the top netlist and its top wires from the abstract into build/ at every run.
The top contains:

- copy A, whose ring_out_* each drive one BUFx2_ASAP7_75t_R,
- the 34 BUFx2_ASAP7_75t_R, which drive ring_in_* of copy B (the ring hop, as `Ring`_ requires it),
- copy B,
- 48 DFFHQNx1_ASAP7_75t_R registers that capture key_ready and result_* of both copies,
- one BUFx4_ASAP7_75t_R that clocks these registers from core_clk.

Both copies take core_clk and ring_clk straight from the top's ports, which have ideal edges.
The constraints are those of the functional mode: core_clk at 1,000 ps and ring_clk at 10,000 ps, propagated, with 30 and 300 ps of setup uncertainty, 10 ps of hold uncertainty, the chip's derates of 0.95 and 1.05, the SRAM derates of 0.90 and 1.10 and the copies' own bounds on their clock crossings.
The top's own ports take no delay, so only the hop and the top registers are timed between the copies.

The port budgets count from the mean clock arrival at the slice's registers, so the top registers must be clocked at that moment too.
The buffer in front of them has its delay annotated from an SDF file with the mean arrival of core_clk that make views measured (430.4 ps at SS, 255.6 ps at FF).
OpenSTA times an annotated arc like any cell arc in both runs, derates included, so at SS the top registers are clocked at 408.9 ps early and 451.9 ps late, against 401.3 and 459.3 ps on average at copy A's registers.
A set_clock_latency on the register pins would instead replace the propagated arrival there and would not be derated.

The flat run reads the hand-off netlist for both copies and each copy's SPEF with read_spef -path.
Two behaviours of OpenSTA had to be handled:

- A net that crosses a copy's edge keeps only the parasitics of the copy that drives it unless the top net has parasitics of its own. The receiving copy's port wire is then lost (12.9 fF and 2.2 kohm on ring_in_data[3]), and so are both copies' clock port wires. The run therefore reads ideal top wires first (no capacitance and 0.001 ohm, written with the netlist), and the copies' parasitics join them. Read after the copies, the top wires would replace them.
- A coupling capacitor at a port node is dropped, because the port becomes a pin of the top's net. scripts/two_copy_spef.py grounds each such capacitor at its own port node in a run-time copy of the SPEF, which is what OpenSTA does when it reads the block alone (272 capacitors, 96.1 fF in all, up to 15.2 fF on result_priority[5]). In a trial without it, the flat run read setup on result_* up to 64 ps better than the models.

Shift mode adds nothing here and is not run.
The hop and the captures launch and capture on the same edges, so hold is unchanged, and the 10 ns core_clk period only adds setup room.

.. list-table:: Worst slack per port group, make check-two-copy on the tenth run's database (ps)
   :header-rows: 1
   :widths: 7 22 7 11 11 28 14

   * - corner
     - ports
     - check
     - flat
     - model
     - largest difference, model less flat
     - over the limit
   * - SS
     - ring_in_* of B (34)
     - setup
     - 8,707.8
     - 8,706.5
     - -1.5 (ring_in_data[3])
     - 0
   * - SS
     - ring_in_* of B (34)
     - hold
     - 325.2
     - 325.3
     - +1.5 (ring_in_data[3])
     - 0
   * - SS
     - key_ready (2)
     - setup
     - 709.7
     - 709.6
     - -0.1
     - 0
   * - SS
     - key_ready (2)
     - hold
     - 47.3
     - 47.5
     - +0.2
     - 0
   * - SS
     - result_* (46)
     - setup
     - 614.5
     - 614.5
     - -0.8 (result_rule[1])
     - 0
   * - SS
     - result_* (46)
     - hold
     - 56.1
     - 56.3
     - +0.3 (result_hit)
     - 0
   * - FF
     - ring_in_* of B (34)
     - setup
     - 9,149.3
     - 9,149.1
     - -1.0 (ring_in_data[0])
     - 0
   * - FF
     - ring_in_* of B (34)
     - hold
     - 180.1
     - 180.1
     - +0.9 (ring_in_data[0])
     - 0
   * - FF
     - key_ready (2)
     - setup
     - 822.0
     - 821.9
     - -0.1
     - 0
   * - FF
     - key_ready (2)
     - hold
     - 35.6
     - 35.6
     - 0.0
     - 0
   * - FF
     - result_* (46)
     - setup
     - 780.2
     - 780.2
     - -0.1 (result_priority[6])
     - 0
   * - FF
     - result_* (46)
     - hold
     - 44.4
     - 44.4
     - 0.0 (result_rule[4])
     - 0

Every port agrees within 1.6 ps at both corners, for setup and for hold, and make check-two-copy passes.
On the ring hop 29 of the 34 bits agree within 0.3 ps at SS and 0.12 ps at FF.
The other five, ring_in_data[0] to ring_in_data[4], differ by 1.0 to 1.5 ps at SS and 0.1 to 1.0 ps at FF, with setup and hold moved by about the same amount in opposite directions, so the arrival at B's pin differs.
Their drivers in A are repair buffers rather than output buffers, and the residue was not traced further.
Read as the early model, the late one reads hold at key_ready 66.2 ps too high at SS, and make check-two-copy-fault fails on it.

The hop loads and edges below are printed by make check-two-copy for each corner and not judged, since slew and load are sign-off's checks.

.. list-table:: Ring hop loads and edges, make check-two-copy and make check-two-copy-direct on the tenth run's database
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - buffered SS
     - buffered FF
     - direct SS
     - direct FF
   * - slowest edge at a first gate in B, flat
     - 216.6 ps
     - 112.9 ps
     - 350.6 ps
     - 292.7 ps
   * - slowest edge at B's model pin
     - 184.0 ps
     - 78.1 ps
     - 291.8 ps
     - 226.9 ps
   * - largest load on A's ring_out driver
     - 9.89 fF
     - 9.96 fF
     - 29.64 fF
     - 29.71 fF
   * - of which outside A
     - 0.51 fF
     - 0.58 fF
     - 20.25 fF
     - 20.33 fF

The largest load is on ring_in_data[25] in every case, and 9.39 fF of it is A's own port wire.
The slowest edges are at input133/A behind ring_in_data[13] with the buffers and at input146/A behind ring_in_data[25] without them.
With the buffers every ring_out_* of A drives only a buffer's input, well within the 10 fF of `Port budgets`_, and each pin of B is driven as sign-off drives it and as its tables assume.

Inside each copy the flat run reads what sign-off read for the block alone.
The worst checks in copy A are 141.0 ps of setup at SS and 7.53 ps of hold at FF, the figures of `Port budgets`_ and `Hold margin inside the block`_, so two copies with ideal clock edges took nothing off the hold inside the block.

The check covers two copies of the routed block with their extracted parasitics, one ring hop and the capture of key_ready and result_* at the top, at SS and FF in the functional mode.
It does not cover:

- the switch's 16 copies and the ring's return to its controller,
- the chip's wires between copies, since the top wires are ideal,
- the chip's clock tree, since the clock ports have ideal edges and the top registers' clock is one annotated buffer, so the hop sees no skew between the copies beyond their own trees,
- TT, for which no view is written,
- the scan ports, which are not joined between the copies, and the key inputs and the ring's two ends, which take no delay at the top,
- the shift mode, for the reasons above.

Each target takes about 2 minutes on two threads, about 40 s and 1.2 GB for each flat session.

The direct hop
~~~~~~~~~~~~~~

make check-two-copy-direct times the same top with A's ring_out_* wired straight to B's ring_in_*.
That breaks the port budgets.
B's pins alone present up to 25.3 fF (ring_in_data[13]), and A's drivers see up to 29.7 fF, against the 10 fF allowed on ring_out_*.
The first gate behind ring_in_data[25] in B sees a 350.6 ps edge at SS, over the kit's 320 ps limit.
The check stays as a known miss and fails on 8 hop hold checks, 3 at SS and 5 at FF.

.. list-table:: Ring hop slack, make check-two-copy-direct on the tenth run's database (ps)
   :header-rows: 1
   :widths: 7 22 7 11 11 28 14

   * - corner
     - ports
     - check
     - flat
     - model
     - largest difference, model less flat
     - over the limit
   * - SS
     - ring_in_* of B (34)
     - setup
     - 8,773.3
     - 8,778.4
     - -21.0 (ring_in_data[25])
     - 0
   * - SS
     - ring_in_* of B (34)
     - hold
     - 298.4
     - 296.2
     - -19.1 (ring_in_data[1])
     - 3
   * - FF
     - ring_in_* of B (34)
     - setup
     - 9,171.0
     - 9,178.8
     - -17.9 (ring_in_data[25])
     - 0
   * - FF
     - ring_in_* of B (34)
     - hold
     - 171.1
     - 167.1
     - +24.7 (ring_in_data[25])
     - 5

key_ready and result_* give the same figures as in the buffered top.
B's tables hold for a BUFx2_ASAP7_75t_R at the pin, while here A's output driver charges B's pin through A's own port wire.
On ring_in_data[25] the edge at B's model pin (291.8 ps at SS, 226.9 ps at FF) lies far above the tables' index (148.2 to 152.1 ps rising at SS, 63.0 to 65.6 ps at FF), and the extrapolated hold reads 17.4 ps too high at SS and 24.7 ps at FF, which is optimistic.
The other misses, on ring_in_data[0], [1], [3] and [28], read hold 5.1 to 19.1 ps too low, which is safe.

What was not checked
--------------------

- Electromigration. The ASAP7 technology LEF has no current-density limits, so sign-off's IR run reports branch currents (at most 1.76 mA in a VDD grid resistor and 2.35 mA in a VSS one) and judges none. Signal wires were not checked either.
- Dynamic drop. Sign-off computes static drop only, with ideal supplies at the bump pins and no package model. Decap, the step in current when all 16 copies start a virus load together, and supply noise were not analysed.
- The SRAMs. The fakeram7_256x256 model has a typical view only. Timing at SS and FF uses it with a 10% derate, and its power is its Liberty figure plus the added 3.18 mW. Every timing path through an SRAM and every power and IR figure is therefore an estimate. The GDS holds the SRAMs as empty cells, and DRC and LVS took them as their LEF pins, so the memory layout must be merged in and checked at the chip level.
- Antennas. The kit defines no antenna rules and no diode cell, so neither the router's antenna check nor sign-off judged anything, and OpenROAD's abstract carries no antenna figures for the chip's router.
- DRC and LVS. DRC ran the flow's deck on 175 of the die's 875 windows and does not judge 136,817 markers in 16 rules that stock blocks break as well. ASAP7 has no LVS deck, so LVS traced the metal and vias to the cells' pins and extracted no devices.
- Power. Activity comes from zero-delay simulation, so glitch power is left out.
- Timing. No TT view is written, although sign-off timed TT. Flat timing across copies was run for two copies (see `Two copies at the top`_), not for all 16.
- Equivalence. The final netlist was compared with scan_en low only, and scan_out was not compared. The shift simulation covers the chains.

Release 1.3
-----------

The third release 1.3 run (make signoff at 5a92de4, runs/closure_1_3.rst) passed sign-off.
The sections above give release 1.2's figures where this section does not replace them. The RTL, the outline, the pin order and the port budgets are unchanged.

- Every data and scan input drives one BUFx2_ASAP7_75t_R placed within 10 um of its pin, so an input pin is a short stub and one buffer input. Every such input reads 3.38 fF or less in the models (ring_in_first the largest), against 25.39 fF in release 1.2. core_clk reads 9.67 fF and ring_clk 3.26 fF in the fast model. make check-views holds the inputs to 5 fF.
- The models' input setup and hold are plain tables against the transition at the pin, measured with set_input_transition at 5 to 320 ps with the block's derates. They hold for any driver, read at its own edge. make check-views-fault gives the check tables indexed by eight times the edge they were measured at, and the check must fail on ring_in_* hold and setup.
- make check-two-copy times the ring hop wired straight, through a BUFx2_ASAP7_75t_R and through a BUFx4_ASAP7_75t_R. All three pass at SS and FF, with the worst difference 3.32 ps (hold at SS, ring_in_valid, BUFx2 hop) and A's ring_out_* seeing at most 10.39 fF on the straight hop at SS. The chip therefore needs no buffer at each ring hop.
- The scan pins share the south channel between the SRAMs of engines 2 and 3, and the chains follow the clock tree (runs/scan.rst).
- Timing inside the block: setup +103.9 ps at SS, hold +6.2 ps at FF (shift) and +6.3 ps (func), port registers within 36.8 ps of the mean core_clk arrival at SS.
- Power at TT per copy: 138.51 mW on the virus window (48.88 mW in the standard cells), 92.65 mW on the sustained workload and 7.08 mW idle. Static drop at 1.25 times the virus load is 11.32 mV on VDD and 11.68 mV on VSS, against 21 mV.

Release 1.5
-----------

The views in views/ are release 1.5's, from make finish in a clean checkout and make signoff at b8cbc52 (runs/clock_start.rst).
The outline, the pin order, the port budgets and the input buffers at the pins are those of release 1.3.

- The core's acknowledge and not-ready levels are cleared and set by the core reset synchronizer without a clock, so the ring side reads core not ready while core_rst_n is low even before core_clk has run. These two flops stay out of scan, and each core chain holds 961 flops.
- The ECO swapped the BUFx2 at 49 key_tuple and key_profile pins from LVT to RVT, which has the same footprint, to mend a hold miss of 2.4 ps at FF. Every data and scan input reads 3.73 fF or less in the models (ring_in_valid the largest), core_clk 10.17 fF and ring_clk 3.21 fF, worst of the four models.
- make check-two-copy passes with the ring hop wired straight, through a BUFx2_ASAP7_75t_R and through a BUFx4_ASAP7_75t_R, with the worst difference 4.17 ps (SS, ring_in_data[0], BUFx2 hop).
- Timing inside the block: setup +127.2 ps at SS, hold +8.6 ps at FF in both modes, port registers within 32.1 ps of the mean core_clk arrival at SS.
- Power at TT per copy: 139.25 mW on the virus window (48.47 mW in the standard cells), 92.46 mW on the sustained workload and 7.09 mW idle. Static drop at 1.25 times the virus load is 11.82 mV on VDD and 12.21 mV on VSS, against 21 mV.
