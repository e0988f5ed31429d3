ACL slice implementation plan
=============================

The ACL slice classifies one IPv4 5-tuple per core_clk cycle against rules held in SRAM.
A small ternary front table looks at the profile and protocol of the key and picks the group engines to probe.
Each probed engine masks the key with its care mask, hashes the masked key to one of 256 buckets, reads the four 128-bit entries of that bucket from its two SRAMs in one cycle, compares all four in parallel and picks a bucket winner.
A two-level merge picks the winner across engines and drives the result bus.

We harden the slice once, flat, in ASAP7 at 1.0 GHz, and the switch places it 16 times, two slices per ingress pipeline.
At ENGINES = 7, the engine count chosen from the first synthesis (see `Size`_), it holds about 28,600 logic cells and 14 fakeram7_256x256 macros.
Ports, registers, the ring protocol, the hash, the entry layout and the effect of each reset at the ports are given in *ACL slice interface* and are not repeated here.

Function
--------

Rules are grouped by the fields they share, as in *Irregular Reconfigurable CAM Structures for Firewall Applications*, Section 3.
There each group becomes a hardware block of field-level comparators, and the comparators of don't-care fields drop out.
We keep the grouping but hold the groups in SRAM.
The care mask of an engine names the bits that its rules share, the hash of those bits picks the bucket, and the field-level compares run on the four entries of that bucket.

- The front table holds 16 ternary entries in flops over {key_profile, protocol}. The lowest matching entry gives the probe vector, one bit per engine. An engine outside the vector gets neither its gated clock nor ce_in.
- Each group engine has a 104-bit care mask, a hash of the masked key to 8 bits, two SRAMs that together hold one 512-bit bucket of four entries, four field-level compares and a bucket winner. With 256 buckets of four entries an engine holds 1,024 rules, 7,168 at ENGINES = 7.
- Software places an entry whose bucket is full in a sibling group whose care bits are a subset of its own and that is probed only by keys allowed to hit the rule, and lists that group in the front-table entries that select the rule. The hardware only probes and merges this spill.
- The first merge level takes the two engines of a facing pair of columns (see `Floorplan`_), and the second level takes the pairs. Both rank candidates on {hit, priority}.

The slice takes a key in each cycle while the ring is quiet, which gives 1.0 G lookups per second.
A key accepted at edge E0 gives a result that the receiver samples at E8, a latency of 8 cycles against the cap of 10.
We keep the two spare cycles for timing fixes and do not go beyond 10.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 8 50 34

   * - stage
     - edge
     - registers
     - clock
   * - S0
     - E0
     - key_tuple, key_profile and the accept bit, beside the west pins with no logic ahead of them
     - key registers gated on key_valid from the port, or left free-running if that enable cannot meet the setup of the gate
   * - S1
     - E1
     - probe vector from the front table, bucket index of each engine (mask and hash), key. In a ring slot the operation's row, SRAM select, write enable and one-hot engine bit are loaded here instead
     - gate opens on an accepted key or a ring operation. The probe register sits on a leaf clock beside the front table
   * - S2
     - E2
     - SRAM read. Address, ce_in and the gated SRAM clock come straight from S1 registers. Key and bucket indices move on
     - engine registers and SRAM clocks on the S1 probe bit of that engine, shared key registers on the S1 valid bit
   * - S3
     - E3
     - 256 read-data bits per SRAM beside its pins, with no logic between, and the key for the compares
     - per engine, on its S2 probe bit
   * - S4
     - E4
     - two hit flags and two priorities per SRAM, beside the SRAM
     - per engine, on its S3 probe bit
   * - S5
     - E5
     - bucket winner per engine (hit, priority, slot, bucket) in the central channel
     - per engine, on its S4 probe bit
   * - S6
     - E6
     - first merge level, one candidate per facing pair
     - on the S5 valid bit
   * - S7
     - E7
     - final merge into the result registers that drive result_*
     - on the S6 valid bit

The valid bit and the per-engine probe bits of each stage are free-running flops with a synchronous reset.
They load in each cycle and are zero on a bubble, on a ring slot for another engine and on a front-table miss.
Only the wide data registers sit behind clock gates, and a gated register may hold stale data from an earlier lookup.
The merge takes the winner of an engine only when the S5 probe bit of that engine is set, which keeps stale data out of the result.

A ring slot travels down the pipeline as a bubble with the valid bit low.
A row write drives we_in at S2.
A row readback reads at S2 and is captured in the S3 read-data registers of its SRAM, and the core copies it from there into its read-data register.
The edges at which each command takes effect are given in *ACL slice interface*.

Clock gating
------------

The gates are the ICG cell of the kit behind one wrapper module, with SE on scan_en, which opens all of them during shift.

- S1 data registers open on an accepted key or a ring operation.
- The S2 to S5 data registers and the SRAM clocks of an engine open on its probe bit of the stage before.
- Care masks and front-table entries open on their write strobes.
- Ring staging registers open on their ring writes. The core copy of the staged data and the core read-data register open on the command that loads them.
- Merge and result data registers open on valid.
- Valid and probe bits, state machines, synchronizers and the reset copies stay free.

The S1 probe register sits on a leaf clock beside the front table and drives ce_in and the S2 gates directly, which gives the front-table path its full cycle.
The engine gates sit high in the tree, at the branch point of their column.
With their clock at most about 270 ps ahead of the leaf of the probe register, about 570 ps of the 840 ps stage budget remain for the enable wire from the west end to each column.
The S3 to S5 gate enables come from the free probe bits, each flop placed beside its gate on the same clock branch.

At least 95% of the flops must sit behind gates, which the line-card idle budget needs.
The register list gives these counts at ENGINES = 6, before synthesis.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - registers
     - flops
     - clock
   * - S3 read data, 12 x 256
     - 3,072
     - gated
   * - key, S0 to S3
     - about 430
     - gated
   * - bucket indices, compare results and winners, S1 to S5
     - about 520
     - gated
   * - merge and result
     - about 90
     - gated
   * - care masks (6 x 104) and front table (16 x 40)
     - 1,264
     - gated
   * - ring staging, RDATA, ring stage, core copy of the staged data, core read data
     - about 1,100
     - gated
   * - valid and probe bits, state machines, synchronizers, reset copies
     - about 100
     - free
   * - total
     - about 6,600
     -

About 98% of the flops are gated, and 97% if the 112 S0 key flops are left free.
Synthesis gave 6,538 flops and 76 clock gates at ENGINES = 6, and 7,286 flops and 83 clock gates at ENGINES = 7.
With no keys and the ring quiet, power goes only to the free flops, the clock tree up to the gates and the deselected SRAMs (14 x 0.4 = 5.6 mW at ENGINES = 7, estimate).

Memories
--------

Each fakeram7_256x256 is instanced in one wrapper module, which holds ce_in and we_in low while scan_en is high.
Shift then neither writes nor reads a memory, although the gates are open and the address and enables come from shifting flops.
The wrapper is clocked by the gated clock of its engine.

The macro is 33.25 by 84 um, single port, with all signal pins on M4 along one long edge.
In the frame of the macro, rd_out takes the lowest 37 um of that edge, wd_in the next 37 um, and address, we_in, ce_in and clk the top 10 um.
Its supply pins are M4 rails across the whole macro.

The kit gives the macro a typical view only.
Its clock-to-output is 218 ps, and its inputs need 50 ps of setup and 50 ps of hold.
Sign-off derates it by 10% because it has no slow or fast view, and each figure in this note that rests on that view is marked as an estimate.

For power we count 6 mW for an SRAM read in each cycle and 0.4 mW for one that is deselected.
Both are estimates from the specification, and the power check brings the Liberty power of each SRAM up to 6 mW with an added amount.

SRAM contents are not reset and start at random in gate simulation.
Software writes each row that keys can reach, and the bench does the same in each run.

Commands
--------

The ring side and the core exchange a four-phase handshake of levels, each level through a two-flop synchronizer in the receiving domain.

#. The ring side holds the opcode, ADDRESS and WDATA stable while busy is high, and raises the request.
#. The core sees the request through its synchronizer, copies the staged opcode, address and data into its own registers, and takes one lookup slot.
#. The core raises the acknowledge once the operation is done. For a read, the ring side copies the core read data into RDATA when it sees the acknowledge.
#. The ring side drops the request, the core drops the acknowledge when it sees that, and the command ends with done when the ring side sees the acknowledge low.

After each core reset the core holds a not-ready level high until it sees the synchronized request low, and it acts only on a request that it has seen rise after that.
The ring side watches not-ready through a synchronizer and ends the command with an error when it sees it high at any point before it sees the acknowledge low.
The ring side drops the request only after it has seen the acknowledge or not-ready, and the core drops not-ready only after it has seen the request low.
Neither side can therefore miss the level of the other, however short a core reset is.
The request synchronizer in the core has no reset, because one cleared by the reset would show a low request for two cycles after it and let the old command run again.

The staged data crosses from ring_clk to core_clk, and the read data from core_clk to ring_clk, as qualified crossings.
Each is stable by the edge at which its qualifying level rises and stays so until the receiver has taken it.
The receiver takes it at least two of its own edges after that level changed.
We bound each of these paths to one core period (1.0 ns), with the reason written in the constraints, which keeps the data settled well within the delay of the synchronizer.
The core copy of the staged data and the core read data have no reset and stay unchanged while the acknowledge is high.

Resets
------

Each domain has a two-flop reset synchronizer that clears asynchronously when its reset port falls and releases on the clock.
The core synchronizer's output also clears the core's acknowledge level and sets its not-ready level asynchronously, so the ring side sees the core in reset even before core_clk has run.
These six are the only flops with an asynchronous clear or preset, and the only ones left out of scan.
The output of the synchronizer is sampled again by two ordinary flops in the same domain.
The first of these can go metastable when the reset asserts between edges, and the second gives a clean level.

All synchronous resets of the domain come from this clocked copy, and the domain enters and leaves reset at one clock edge.
The accepting ports, key_ready on core_clk and the ring input accept on ring_clk, are gated by the same copy.
An accepting port therefore stops in the cycle in which the logic behind it enters reset, and every output changes only just after a clock edge.

result_valid and ring_out_valid are plain register outputs with no reset gating.
A result or ring word that was registered before the logic entered reset still leaves.
result_hit, result_rule and result_priority hold while result_valid is low, reset included.
Keys accepted before key_ready falls, and lookups that have not reached the result register, are dropped with the rest of the pipeline.

The reset port reaches only the clear pins of its synchronizer.
The edges at which each port stops and starts again, and what each reset clears and keeps, are given in *ACL slice interface*.

Floorplan
---------

Sizes
~~~~~

The outline script derives the outline from the synthesized netlist, and the outline is fixed at RTL freeze.
The figures below are from the current netlist at ENGINES = 7.
Utilization counts standard cells and macros together, and each flop is counted at the size of the SDFH cell that replaces it in the scan swap.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - quantity
     - derivation
     - value
   * - standard-cell area
     - synthesized netlist, after the scan swap
     - 5,121 um2
   * - SRAM footprint
     - 14 x 33.25 x 84 um
     - 39,102 um2
   * - core area at 53%
     - (5,121 + 39,102) / 0.53
     - 83,400 um2
   * - core
     - die at 1.4 to 1 with a 1.08 um margin, height rounded to 8k + 4 rows of 0.27 um, width to the 0.054 um site
     - 341.0 x 243.0 um (900 rows, 53.4%)
   * - die
     - core plus the margin on each side
     - 343.2 x 245.2 um
   * - core at ENGINES = 6
     - the same rule with 12 SRAMs
     - 316.9 x 225.7 um

The margin and the row count put the pins of the north and the south SRAMs on M4 tracks.
The outline and floorplan scripts fit both engine counts, and we keep the ENGINES = 6 floorplan as the second case.

The plan assumed 48,000 cells at about 0.14 um2, or 6,720 um2, and a core of 348 by 249 um at ENGINES = 7.
The netlist has fewer and smaller cells (see `Size`_), so the outline now follows the netlist.
The standard cells fill about 12% of the core outside the macros (5,121 of 43,800 um2), and the growth from the clock tree and repair does not move the outline.

Engine columns
~~~~~~~~~~~~~~

Each engine is a column one SRAM wide.
SRAM A is placed flush with the north core edge and SRAM B flush with the south edge.
Between them runs the central horizontal channel, 243.0 - 2 x 84 = 75.0 um high at ENGINES = 7 and 225.7 - 168 = 57.7 um at ENGINES = 6.

Columns stand in facing pairs around a shared logic channel of 25 um.
In R0 the macro has its pins on the west edge, with rd_out at the bottom of that edge.
The SRAMs of the west column of a pair are turned so that their pins face east, those of the east column keep their pins facing west, and SRAM B is flipped about its x axis in both.
The read-data pins of both SRAMs then face the central channel, and the address, enable and clock pins lie at the outer end of each pin edge, next to the die edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - SRAM
     - west column of a pair
     - east column of a pair, or a single column
   * - A (north)
     - MY
     - R0
   * - B (south)
     - R180
     - MX

Engine 2k is the west column of pair k and engine 2k + 1 the east column, and the first merge level takes the two engines of one pair.
Neighbouring pairs stand back to back.
At ENGINES = 7 the columns stand as follows from west to east (x of the west edge of each SRAM in the current floorplan):

- engine 0 (1.1 um, flush with the west core edge), pins east,
- the channel of pair 0,
- engines 1 (59.3 um) and 2 (92.6 um) back to back,
- the channel of pair 1,
- engines 3 (150.9 um) and 4 (184.1 um) back to back,
- the channel of pair 2,
- engine 5 (242.4 um), pins west,
- a 33.2 um channel,
- engine 6 (308.8 um, flush with the east core edge), a single column with its pins facing west into that channel.

A pair is 33.25 + 25 + 33.25 = 91.5 um wide.

- At ENGINES = 6 three pairs take 274.5 um of the 316.9 um core width, and the 42.4 um left give 21.2 um at each end.
- At ENGINES = 7 three pairs and the single column with a 25 um channel take 274.5 + 33.25 + 25 = 332.75 um of 341.0 um.
  The 8.3 um left would make ends under 14 um, where the rows beside a macro get no tap cell, so they widen the single column's channel to 33.2 um and both ends are closed.
  A first floorplan gave that channel 15 um and the spare to the west end. After the 2 um halos the channel then held no row, so the buffers of engine 6's SRAM clocks and the repair after global routing found no site there (runs/layout_engines7.rst).

Each SRAM has a half-engine in the channel beside its pin edge.
Its 256 read-data registers and the two compares of its entries sit beside the rd_out pins, which take the 37 um of the pin edge next to the central channel.
That is about 200 um2 of cells (estimate) in a 12.5 by 37 um share of the channel.
Only the compare results, two hit flags and two priorities (about 20 bits), go on to the bucket winner, which is a short way into the central channel, and no read bus leaves its column.
The address, enable and clock pins at the outer end of the pin edge are driven from the central channel through the pair channel.

The pair channel also carries the row-write bus from the central channel to the wd_in pins of its four SRAMs, and the clock branches.
At 25 um it has 520 vertical tracks on M5 (48 nm pitch) and 390 on M7 (64 nm pitch), enough for the 256-bit bus on M5 with room left for the power straps.
The single column's channel is wider than a pair channel and carries only its own column's wires.

The central channel carries these from west to east:

- the key pipeline,
- the clock feeder and the engine gates at the branch point of each column,
- the row-write bus, buffered from the row register to each pair channel,
- the bucket winners and both merge levels.

The west end holds the key input registers, the front table and the hash units, and the ring node sits in the north-west corner.
At ENGINES = 6 the east end holds the second merge level and the result registers.
At ENGINES = 7 there is no west end, and the key registers, the front table and the hash units sit in the west part of the central channel.
The second merge level and the result registers then sit in the east part of the central channel.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - side
     - pins
     - count
   * - west
     - key_valid, key_ready, key_tuple, key_profile, core_rst_n, and core_clk at the middle of the edge
     - 116
   * - east
     - result_valid, result_hit, result_rule, result_priority
     - 23
   * - north
     - ring_clk, ring_rst_n and ring_in_* at the west end above the ring node, ring_out_* at the east end
     - 70
   * - south
     - scan_en, scan_in, scan_out
     - 17

Key and result pins stay level with the central channel, where the key pipeline and the merge sit, and no pin is placed on an edge stretch that an SRAM touches.
At ENGINES = 7 that leaves the key pins 71 um of the west edge (the channel height less 2 um at each side), about 0.6 um a pin.
The ring pins take the parts of their quarters of the north edge that no north SRAM covers.
The output register of the ring node drives ring_out_* along the north edge, well within the 5 ns output budget.

Bump lattice
~~~~~~~~~~~~

The supply bumps form a 50 um lattice over the whole block, with VDD and VSS alternating in a checkerboard.
Each rail has a bump every 70.7 um on the diagonal, and the pattern repeats every 100 um in x and in y.

The die origin is a VDD bump site.
In block coordinates VDD bumps stand at (50i, 50j) with i + j even, and VSS bumps where i + j is odd.
We sign off with the bumps at this phase, and each copy in the switch must have its origin on a VDD site of the chip lattice.
Copies are placed on the 100 um period (or offset by 50 um in x and y together), and at a die width of 343.2 um copies in one row stand 400 um apart.
The integration notes state the same rule.

A bump is a block pin only where its whole 16 um landing lies on the die, and the pin is the part of its own rail's M9 straps under the landing.
Sites on the die edge get no pin.
At ENGINES = 7 (and at 6) that gives lattice columns 1 to 6 and rows 1 to 4, 24 pins, 12 of each rail.

Clocks and timing
-----------------

Clock trees
~~~~~~~~~~~

core_clk enters at the middle of the west edge and runs through a feeder to a root at the core centre, from which the tree is built.
The key registers at the west edge and the result registers at the east edge are then balanced within the port-register window of sign-off, 5% of the period or 30 ps from their mean arrival.
We check port-register skew after each tree build.

The gates of an engine sit at the branch point of its column in the central channel, which also spreads them along the channel.
The SRAM clock pins are taken off the macro tree and hung on the gated branch of their engine, balanced with the read-data registers of that engine.
ring_clk has a small tree in the north-west corner.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - target
   * - core_clk
     - 1.0 ns, setup uncertainty 30 ps, hold uncertainty 10 ps
   * - ring_clk
     - 10 ns, asynchronous to core_clk, setup uncertainty 300 ps, hold uncertainty 10 ps
   * - shift mode
     - both clocks at 10 ns, scan_en high
   * - setup
     - SS, 0.63 V, 100 C, 5% derate early and late on cells and nets
   * - hold
     - SS and FF
   * - SRAM (typical view only)
     - 10% derate
   * - qualified crossings
     - 1.0 ns maximum delay
   * - latency
     - 8 cycles, cap 10
   * - throughput
     - one lookup per cycle

Stage budget
~~~~~~~~~~~~

At SS a core_clk stage has 1,000 - 30 = 970 ps after uncertainty.
With each delay derated by 5% the path may add up to 970 / 1.05 = 924 ps.
An SDFH flop takes about 60 ps from clock to output and about 25 ps of setup through its scan mux, which leaves about 840 ps for logic and wire.

In the read stage the macro takes 218 x 1.1 = 240 ps from clock to output (estimate).
With 25 ps of register setup, (970 - 240 - 25) / 1.05 = 670 ps are left for the read-data wire into the registers beside the pins.
The deepest logic is expected in S1 (front table and hash from the west end) and in S7 (two comparison levels of the final merge across the east part of the channel).

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - pins
     - hold needed
     - how it is met
   * - addr_in, we_in
     - about 50 ps
     - about five hold buffers a pin at the macro edge
   * - ce_in
     - about 95 ps at FF
     - the enable wire from the probe register at the west end, then buffers at the pin
   * - wd_in
     - about 50 ps
     - the delay of the buffered broadcast from the row register

The ce_in figure is higher because the SRAM clock passes the engine gate and its branch and arrives after the leaf clock of the S1 probe register.
Address and enable pins have room for several buffers each, about 14 x (9 x 5 + 10) = 770 hold buffers over the fourteen SRAMs.
wd_in keeps its hold check, and the delay of the broadcast gives most of the margin.
If the first tree build needs more than 1,500 hold buffers on wd_in, the row register moves to the falling edge, which gives each wd_in pin half a period of hold.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - ports
     - budget outside
     - left inside at SS, before derate
   * - key_* inputs
     - 450 ps
     - 970 - 450 = 520 ps for the pin buffer, wire and S0 setup
   * - key_ready
     - 450 ps
     - 520 ps for the flop, the gate with the reset copy and the output buffer
   * - result_*
     - 400 ps
     - 570 ps from the result registers to the pins
   * - ring_in_*
     - 5 ns
     - 10,000 - 300 - 5,000 = 4,700 ps for decode, hop decrement and read-data insert
   * - ring_out_*
     - 5 ns
     - 4,700 ps from the ring output register to the east end of the north edge
   * - scan_* (shift)
     - 3 ns
     - at least 6,700 ps

key_ready is the output of a flop gated by the clocked reset copy, and timing treats it as an ordinary flop output.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops, the clock tree and most logic use LVT.
RVT goes on paths where slack allows it, to save leakage.
SLVT goes only on critical paths, and at most 35% of the cells may be SLVT.

Power grid and IR drop
----------------------

The grid has M1 rails with M2 followpins, M5 and M6 straps, M7 straps, and an M8 and M9 mesh under the bumps.
Signals use M1 to M7.
The M4 supply rails of the SRAMs are joined by M5 straps over each macro.

The limit is 3% on each rail at 1.25 times the virus power.
Static drop is linear in load current, which makes this 3 / 1.25 = 2.4% at the virus power, or 16.8 mV at 0.7 V (typical corner).
The 3% is the share of the block, counted from the bump, and the drop above the bumps belongs to the chip.

Each SRAM counts at 6 mW when it is read in every cycle (estimate).
The kit's Liberty view gives an SRAM read in every cycle 2.82 mW: 1.345 pJ on each edge of the clock pin at 1 GHz, 2.69 mW, and 0.13 mW of leakage.
The sign-off run adds the rest to each instance, 6.0 - 2.82 = 3.18 mW, through [power] macro_mw in signoff/acl_slice.toml, and takes the power over the virus run's window (from its FIGURE virus_start_ns to virus_end_ns), in which every SRAM is read in every cycle.
Power and drop that include the SRAMs are therefore estimates.

.. list-table:: Virus power and current, as planned
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - SRAMs, 14 x 6 mW
     - 84 mW (estimate)
   * - standard cells
     - about 50 mW (estimate, planned for 48,000 cells and kept)
   * - total
     - about 134 mW (estimate), 1.6 W/mm2 over the 84,100 um2 die
   * - current per rail
     - 134 mW / 0.7 V = 191 mA (estimate)
   * - current per bump pin, average
     - 191 mA / 12 = 16 mA (estimate)

.. list-table:: Drop budget per rail at the virus power
   :header-rows: 1
   :widths: 60 40

   * - part
     - budget
   * - bumps into M9, M9 and M8 mesh
     - 10 mV
   * - M7 to M5 straps and their vias
     - 5 mV
   * - M2 followpins, M1 rails and the vias up to M5
     - 1.8 mV
   * - total
     - 16.8 mV

The upper mesh takes the largest share because each bump pin of a rail serves about 7,000 um2 of the die.
A comparable ASAP7 grid at about 5.7 mA a bump drops 1.3% in its upper mesh alone, and a mesh of the same strength would take 2.5 to 3.2% here.
The M8 and M9 straps were sized for 14 mA a bump within 10 mV, when the plan counted 15 bumps of each rail, and each bump feeds M9 over its whole landing area.
The block now has 12 pins a rail at about 16 mA each, so the IR estimate on the floorplan's grid must show whether the mesh still meets its 10 mV.
That estimate is run before the outline is frozen.

The expected hot spots lie where the pair channels meet the central channel.
There the read-data registers and compares of four SRAMs sit beside their rd_out pins, with the engine gates in the central channel between them.
They are cleared with local M5 to M7 straps over the SRAM bodies beside the rd_out pins, via arrays, and spread clock buffers.
Activity is not lowered to clear them, and timing stays met after each change.

Scan
----

The design has full scan in eight chains.
Chains 0 to 6 hold core_clk flops and chain 7 holds ring_clk flops, and no chain mixes the two clocks, which avoids lockup latches.
Only the six flops with an asynchronous clear or preset are left out, because ASAP7 has no scan flop with either.
At ENGINES = 7 the chains hold 6,727 core_clk flops, 961 in each core chain, and 574 ring_clk flops.

Synthesis maps flops to DFFHQN cells, and our script swaps them to SDFH after the floorplan and stitches the chains after global placement.
SDFH has only an inverted output, and a chain may invert the data that passes through it.

The chain order follows the clock tree, because a scan hop between flops on different clock branches sees their skew at every corner and needs hold buffers on a net that toggles in the functional mode.

- At global placement the clock gates are known from the netlist. Each chain takes whole branches (the flops behind one clock gate, or the free tree of its clock), dealt from west to east in equal counts, and a branch that straddles two chains is split by x.
- A chain visits its parts of branches along a serpentine of their centroids, so that both ends lie at its south, and walks each part by nearest neighbour.
- After the tree is built, each chain is walked again inside every part of a branch, one leaf net after another, so that most hops join two flops on the same leaf net. The chains keep their flops, their parts of branches and their end flops.
- The scan pins share the south channel between SRAMs that lies nearest to the middle of the die, and each scan input drives a buffer at its pin.

The stages of each data synchronizer are stitched in order, so that a first stage feeds only its second stage and no chain ends on a first stage.
Shift runs both clocks at 10 ns.

Power virus
-----------

The virus is the bench run +test=virus, and its activity drives the power and IR sign-off.

- Every front-table entry enables all engines, and each key matches an entry, which makes each key probe all engines.
- Keys arrive in each cycle and alternate between K = 104'h55555555555555555555555555 and its complement.
- Each bucket that these keys reach is full of valid entries that match in all fields but the protocol, with the protocol don't-care bit clear, and all four compares of each engine miss on the protocol alone.
- The ring is quiet.

The key pipeline, the SRAM addresses and most read-data bits then toggle in each cycle, with all engine gates open.

Verification
------------

The specification and a Python reference model come first.
The SystemVerilog bench is self-checking, with a scoreboard written from the specification by someone other than the author of the RTL.
Each run is selected with +test=NAME, and all runs together stay under 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - run
     - what it does
   * - workload
     - sustained traffic over rules in all engines, a key in each cycle with the ring quiet, giving the sustained-workload activity for power
   * - virus
     - the power virus above
   * - idle
     - one key that probes all engines, then no keys and the ring quiet
   * - ring
     - mask, front-table and row writes and readbacks under traffic, directly after keys to other buckets and engines, and frames for other slices
   * - core_reset
     - core reset alone in mid-traffic, during a row write and a readback, a 1 ns pulse during a command, key_valid held high across the assertion, and an access in the first cycle after the reset ends
   * - ring_reset
     - ring reset alone in mid-traffic, splitting a frame, and a word in the first cycle after the reset ends
   * - random1, random2
     - random rules, masks, front tables and keys, two seeds
   * - review
     - the directed cases of the design review

Runs that offer a key in each cycle with the ring quiet print FIGURE sustained_lookups_per_cycle, which must be at least 1.0.
Runs that return results print FIGURE latency_cycles, the largest key-to-result latency seen, which must be at most 10.

Sign-off runs the bench on the RTL and the netlists and checks coverage, mutants, equivalence, crossings, timing at both corners, power and IR on the virus run, DRC and LVS.
Our scripts cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - check
     - make target
   * - scan shift simulation through each chain, with ce_in and we_in of every SRAM low at every shift edge
     - check-scan
   * - four-state simulation in Icarus, in which no control output is unknown after reset
     - check-xprop
   * - floorplan and scan rules on the placed design and the flow settings (utilization, keep-outs, pin sides, macro orientation, chains, routing layers), at ENGINES = 6 or 7
     - check-floorplan
   * - SLVT share, at most 35%
     - check-vt
   * - idle standard-cell power from the idle run, at most 15% of the sustained-workload figure
     - check-idle-power
   * - share of flops behind clock gates, at least 95%
     - check-gating
   * - port-register skew after each tree build, one corner a session
     - check-port-skew

Each script written so far has a bad input in tests/cases on which it must fail, and make check-faults runs them.
The idle-power script also checks that no SRAM chip enable or gated SRAM clock toggles while idle.

The cell, flop and gate counts, the outline and the column positions in this note come from the first synthesis and floorplan, and the chain counts from the first placement.
The scan shift simulation has passed on that placement at ENGINES = 7 and failed on both of its bad inputs.
The other scripts have no run record yet, and every other figure here is planned or estimated.

Size
----

The first synthesis gave 24,952 logic cells at ENGINES = 6 and 28,643 at ENGINES = 7, counting neither buffers nor tie cells.
ENGINES = 7 comes nearest the planned 48,000 cells and is the chosen size.
It is still about 40% below the plan, so the planned size is corrected to the synthesized netlist:

- about 28,600 logic cells, or about 30,600 cells with buffers,
- 7,286 flops and 83 clock gates,
- 14 SRAMs.

The design is not padded and no function is cut.
The outline follows from this netlist (see `Sizes`_) and is fixed at RTL freeze (see `RTL freeze`_).

RTL freeze
----------

The RTL is frozen at commit caa0772, "Decode the readback source when the command is copied".
That was the last change that the layout runs called for: global routing had left the command readback select 55.6 ps short at SS, and the copy of a command now also registers a one-hot source, so the select is an AND-OR from flops.
No RTL file has changed since.
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and its commit names that reason.

At the freeze, the bench passes all nine runs, coverage over all runs is 100% of lines (262 of 262) and branches (104 of 104) against the 90% bar, and 30 of 30 mutants and 20 of 20 control mutants are caught (signoff run --only lock,design,bench,coverage,mutants at commit 71fd7ab, the same RTL; make test runs it in CI).

The outline follows from the frozen netlist by flow/scripts/outline.tcl, at 53% starting utilization and a die aspect of 1.4 to 1:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 343.17 x 245.16 um, 84,131 um2, aspect 1.40 to 1
   * - core
     - 341.01 x 243.00 um, 1.08 um inside each die edge
   * - starting utilization
     - 53.4%, standard cells after the scan swap and SRAMs together
   * - origin
     - (0, 0), on a VDD bump of the 50 um lattice (see *ACL slice integration notes*)
