ACL slice integration notes
===========================

The ACL slice classifies one IPv4 5-tuple per core_clk cycle and returns hit, rule and priority eight cycles after the key.
It is hardened once, flat, in ASAP7 at 1.0 GHz, and the switch places it 16 times, two slices per ingress pipeline.
The hardened block has ENGINES = 7, with 14 fakeram7_256x256 macros.
Ports, registers, the ring protocol and the effect of each reset are specified in *ACL slice interface*.
These notes add what placing, wiring and supplying the copies needs.

The block is placed but not yet routed or signed off.
The figures below come from the current netlist and the runs made so far, and they are marked where they are estimates.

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
     - 343.2 x 245.2 um (343.17 x 245.16 um in the database), origin at (0, 0)
   * - core
     - 341.0 x 243.0 um, 1.08 um inside each die edge
   * - orientation
     - R0 only (see `Placing the copies`_)
   * - signal layers
     - M1 to M7, with the pins on M4 (west and east edges) and M5 (north and south edges)
   * - supply layers
     - M8 and M9, a mesh over the whole die, with the supply pins on M9

Placing the copies
------------------

The supply bumps stand on a 50 um lattice with VDD and VSS in a checkerboard, so each rail repeats every 100 um in x and in y.
The block is built and signed off with a VDD bump at its die origin.
In block coordinates VDD bumps stand at (50i, 50j) with i + j even, and VSS bumps where i + j is odd.

Each copy must be placed in R0 with its die origin on a VDD site of the chip's lattice.
Measured from any VDD site of the chip, the origin may therefore stand at (100m, 100n) or at (100m + 50, 100n + 50).
A 50 um step in x alone or in y alone puts the origin on a VSS site and swaps the rails under all bump pins, which is not allowed.

The die is not a whole number of bump pitches wide or tall.
A mirrored or rotated copy would need another origin rule, and its pin sides would change with it, so the copies are placed in R0 only.
Copies side by side at the same y stand at least 400 um apart, or 350 um apart with a 50 um step in y.
Copies above one another at the same x stand at least 300 um apart.

Bump pins
~~~~~~~~~

A bump is a block pin only where its whole 16 um landing lies on the die.
Sites on the die edge, and sites whose landing crosses it, get no pin.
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

The count stays at 12 per rail for any die from 308 to under 358 um wide and from 208 to under 258 um tall, so a change of the outline within that range moves no bump pin.

Pins
----

Key and result pins stay level with the central channel between the north and the south SRAMs, which runs from y = 85.1 to 160.1 um.
No pin is placed on a stretch of edge that an SRAM touches.
The positions within each stretch come from the pin placer, and the LEF gives them exactly.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - side
     - ports
     - count
     - layer
     - stretch
   * - west
     - core_clk
     - 1
     - M4
     - middle of the edge, y = 122.6 um
   * - west
     - key_valid, key_ready, key_tuple, key_profile, core_rst_n
     - 115
     - M4
     - y = 87.1 to 158.1 um
   * - east
     - result_valid, result_hit, result_rule, result_priority
     - 23
     - M4
     - y = 87.1 to 158.1 um
   * - north
     - ring_clk, ring_rst_n, ring_in_valid, ring_in_first, ring_in_data
     - 36
     - M5
     - west quarter, x = 0 to 85.8 um
   * - north
     - ring_out_valid, ring_out_first, ring_out_data
     - 34
     - M5
     - east quarter, x = 257.4 to 343.2 um
   * - south
     - scan_en, scan_in, scan_out
     - 17
     - M5
     - clear of the south SRAMs
   * - top
     - VDD, VSS
     - 12 each
     - M9
     - the bump sites above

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
The chip must therefore change scan_en only while both clocks are stopped.

core_clk runs from its pin through a feeder to a root at the core centre.
After the latest tree build the mean arrival at the core_clk registers lies about 476 ps (SS) and 271 ps (FF) after the pin, with placement parasitics.
The port budgets below count from that mean arrival, so the chip has to clock the parser and the result receiver with the slice's insertion delay in mind.
The Liberty views will carry the routed figures.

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

All inputs, the clocks and resets included, are driven by BUFx2_ASAP7_75t_R in the constraints, and a chip driver must be at least that strong.
An output must not see more than its listed load.
With a minimum of 0 the chip must hold each input until the mean clock arrival at the slice, and each output can change from that moment on.

The key budget is the parser's clock-to-output and wire, since the parser sits next to the slice.
ring_out of one slice and ring_in of the next take 5 ns each of the 10 ns ring_clk period.
The wire between the two copies and their ring_clk skew must fit in the slack that the two slices leave, which the Liberty views show.

Resets
------

core_rst_n and ring_rst_n are asynchronous and active low, one for each clock domain.
Each reaches only the clear pins of its two-flop synchronizer, and the path from the pin is bounded to 1 ns inside the block.
The chip can assert and release either reset at any time, without synchronizing it and without regard to the other.
A core reset leaves the ring running, and a ring reset leaves the lookups running.
The edges at which each port stops and starts accepting, and what each reset clears and keeps, are given in *ACL slice interface*, section Resets.

Ring
----

The slices form one chain on ring_clk.
ring_out_* of each slice drives ring_in_* of the next, and the last slice returns to the ring controller.
Each slice adds one ring_clk cycle.
With ring_in at the west end and ring_out at the east end of the north edge, a chain that runs from west to east through the copies keeps each hop short.

The copies are identical and have no strap, and a frame finds its slice by the hop count in its header.
The slice right after the controller is addressed with hop count 0, the next with 1, and so on up to 15.
A frame that comes back with taken low reached no slice.
A slice entering or leaving reset can leave a lone header on the ring, and the controller must discard a header whose next valid word is another header.

Scan
----

The design has full scan in eight chains, stitched by placement.
scan_in[k] feeds chain k and scan_out[k] ends it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - chains
     - clock
     - flops each, current placement
   * - 0 to 6
     - core_clk
     - 958 or 959
   * - 7
     - ring_clk
     - 574

No chain mixes the two clocks.
Only the four flops of the two reset synchronizers stay out of the chains.
The SDFH scan flop has only an inverted output, so a chain inverts once per flop, and a chain with an odd number of flops inverts from scan_in to scan_out.
The lengths follow the placement, and pattern generation must take them from the hand-off netlist.
While scan_en is high all clock gates are open and no SRAM is read or written.
Our shift simulation holds both resets inactive, and the chip's test mode should do the same.

Supply and IR drop
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - virus power
     - 134 mW (estimate, 14 SRAMs at 6 mW and about 50 mW of standard cells)
   * - current per rail
     - 191 mA (estimate)
   * - mean current per bump pin
     - 16 mA (estimate)
   * - IR limit of the block, at the virus power
     - 2.4% of 0.7 V, or 16.8 mV
   * - early IR estimate on the placed grid
     - 0.92% on VDD, 0.94% on VSS (estimate)

The block is flat and is the only level of this design, so the specification's 3% at 1.25 times the virus power belongs to it whole.
Static drop is linear in the load current, which makes that bar 2.4% of 0.7 V (16.8 mV) at the virus power, the figure that sign-off holds the block to.
The block's VDD and VSS pins on M9 are where the chip's bumps land, so no chip-level metal stands between a bump and the block, and there is no chip grid whose drop would add to the block's.
Sign-off feeds each rail at its bump pins, so the resistance of the bumps and the package lies outside the block's figure.

Hand-off views
--------------

The Makefile is to build these views from the routed database.
None of them exists yet, because the block is not routed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the block layout
   * - LEF
     - outline, signal pins on M4 and M5, bump pins on M9, and obstructions
   * - Liberty
     - a timing model at each corner, SS and FF
   * - netlist
     - the routed netlist, with the scan chains
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the functional and shift constraints

Each Liberty view is written in a session with only its corner loaded, because a session with both gives every view the slow clock-to-output.
The views are written from constraints without the driving cell on the clock ports, because the model writer adds its delay to each arc.
