Scan chains on the first placement, ENGINES = 7
===============================================

The scan swap after the floorplan turns every flop except the four reset synchronizer flops into an SDFH, with SE on scan_en and SI tied low.
flow/scripts/scan_stitch.tcl then builds the eight chains from the placed cells:

- Each SDFH is given to core_clk or ring_clk by tracing its clock pin back through the clock gates, buffers and inverters to the port.
- The 6,708 core_clk flops are cut into seven vertical bands of equal count, one chain each, and the 574 ring_clk flops form chain 7.
- Each band is walked as a serpentine with an even number of columns, so both ends of a chain are at its south end, near the scan pins.
- The first stage of each acl_sync (u_req_sync, u_ack_sync, u_not_ready_sync) is followed on its chain by its own second stage. It then feeds only that flop and never ends a chain.
- scan_in[k] drives the first SI, and the last QN drives scan_out[k] in place of the tie cell that held it low. The 456 SI tie cells of the swap and the 8 scan_out tie cells are removed. Ports that the flow left unbuffered get a BUFx2 beside the end flop.
- The script stops if any clock gate or scan flop has SE off scan_en, or if a flop reaches neither clock as a rising edge.

scripts/scan_shift_sim.sh checks the result on the netlist. It traces every chain back from scan_out through SI pins on its own, and fails unless every SDFH is on exactly one chain.
It then writes the netlist, maps every cell onto the kit's RVT models, replaces the sequential models with our own zero-delay ones (tests/scan/scan_cells.v), and runs Verilator.
The testbench holds scan_en high, runs both clocks at 10 ns, pulses both resets once and holds them inactive, and shifts a different 32-bit LFSR sequence into each chain for twice the longest chain plus 64 edges.
Each bit must leave scan_out[k] exactly chain-length edges later, inverted once for each SDFH, and ce_in and we_in of every SRAM must be low at every clock edge.

Hook
----

We first stitched in POST_GLOBAL_PLACE_SKIP_IO_TCL. In this flow the floorplan already places every pin, so ORFS skips that placement and the hook sees unplaced cells::

    All pins are placed. Skipping global placement without IOs
    [INFO FLW-0940] Chain 0: scan_in[0] -> 958 flops (core_clk) -> scan_out[0], 0 um, ...

The chains were then built from cells that all sat at the origin.
The stitch now runs in POST_GLOBAL_PLACE_TCL, after timing-driven global placement and before repair_design and detailed placement, which also buffer and legalize the new scan nets::

    export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

A scratch run of global placement, resize and detailed placement with this hook (engines7, 4 threads) passed, and the shift simulation on its 3_place.odb passed without a further stitch.
There repair_design inserted 38 buffers on 19 nets with slew violations, and detailed placement moved cells by 0.2 um on average (35.5 um at most).

Chains
------

The figures are from the stitch of a copy of the placed database 3_place.odb of ENGINES = 7 (42,304 instances, 7,344 of them tap cells).
Wire is the sum of the Manhattan distances between successive flops of a chain, without the port connections.
Gate changes count the successive flops that hang on different clock gates (or on none).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - wire (um)
     - same flops in name order (um)
     - gate changes
   * - 0
     - core_clk
     - 958
     - 1,824
     - 5,614
     - 18
   * - 1
     - core_clk
     - 958
     - 1,752
     - 6,804
     - 570
   * - 2
     - core_clk
     - 958
     - 1,649
     - 6,472
     - 475
   * - 3
     - core_clk
     - 959
     - 1,595
     - 4,748
     - 197
   * - 4
     - core_clk
     - 958
     - 1,743
     - 7,200
     - 272
   * - 5
     - core_clk
     - 958
     - 2,324
     - 6,681
     - 136
   * - 6
     - core_clk
     - 959
     - 1,381
     - 5,752
     - 162
   * - 7
     - ring_clk
     - 574
     - 1,044
     - 5,085
     - 169
   * - total
     -
     - 7,282
     - 13,312
     - 48,356
     - 1,999

::

    [INFO FLW-0931] Clock gates 83, with SE off scan_en 0
    [INFO FLW-0931] Scan flops 7282, with SE off scan_en 0
    [INFO FLW-0938] Synchronizer first stages followed by their second stage: 3
    [INFO FLW-0941] Tie cells removed 464, port buffers added 16

Shift simulation
----------------

The simulation passed on all eight chains::

    chain 0 length 958 inversions 958 bits compared 1025 mismatches 0
    ...
    chain 7 length 574 inversions 574 bits compared 1409 mismatches 0
    SRAMs 14, enable checks 7964, faults 0
    SCAN SHIFT PASS

The whole script took 64 s on a quiet machine and 85 to 155 s while other runs loaded it (load average about 9).
About 5 s of that is the stitch, trace and netlist, 59 to 78 s the Verilator build on 4 jobs, and 0.15 s the 20 us of shift.

Two edited netlists must fail, and both did.
tests/cases/scan_broken_chain.sed ties the first flop-driven SI pin to 0, which broke chain 3 in the middle::

    >     .SI(1'b0));
    ERROR 9710 ns chain 3 edge 963: scan_out 1, expected 0
    chain 3 length 959 inversions 959 bits compared 1024 mismatches 479
    SCAN SHIFT FAIL

tests/cases/scan_sram_enabled.sed ties the ce_in of the first SRAM high, as if its wrapper did not hold it low in shift::

    ERROR 0 ns core_clk: ce_in 00000000000001 we_in 00000000000000
    SRAMs 14, enable checks 7964, faults 7964
    SCAN SHIFT FAIL

Verilator 5.046 stopped with an internal error (V3Gate, "Consumer doesn't match lhs of assign") on a netlist in which scan_out was assigned from a flop's net.
The build therefore runs with -fno-gate, which costs about 25 s of build time.

Chains by clock branch and leaf
-------------------------------

The first chains crossed between clock branches 1,999 times at placement, and after the tree 2,017 of the 7,295 hops crossed branches and 4,045 crossed leaf nets.
Each such hop sees the skew of two subtrees at every corner, and the tenth run carried 7,660 hold buffers on scan hops (runs/closure_1_3.rst).
The stitch now deals whole branches to the chains, from west to east in equal counts, and walks each part of a branch by nearest neighbour (flow/scripts/scan_stitch.tcl).
On the release 1.3 placement::

    [INFO FLW-0942] Chains by clock branch: 7 6 12 13 17 20 4 12 parts of branches
    [INFO FLW-0940] Chain 0: scan_in[0] -> 961 flops (core_clk) -> scan_out[0], 3096 um, 6 steps between clock gates, ...
    [INFO FLW-0940] Chain 6: scan_in[6] -> 962 flops (core_clk) -> scan_out[6], 1458 um, 3 steps between clock gates, ...
    [INFO FLW-0940] Chain 7: scan_in[7] -> 574 flops (ring_clk) -> scan_out[7], 1382 um, 11 steps between clock gates, ...

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - wire (um)
     - steps between clock gates
   * - 0
     - core_clk
     - 961
     - 3,096
     - 6
   * - 1
     - core_clk
     - 961
     - 2,605
     - 5
   * - 2
     - core_clk
     - 961
     - 2,566
     - 11
   * - 3
     - core_clk
     - 962
     - 2,194
     - 12
   * - 4
     - core_clk
     - 961
     - 1,808
     - 16
   * - 5
     - core_clk
     - 961
     - 1,528
     - 19
   * - 6
     - core_clk
     - 962
     - 1,458
     - 3
   * - 7
     - ring_clk
     - 574
     - 1,382
     - 11
   * - total
     -
     - 7,303
     - 16,637
     - 83

The chain wire grew from 13,312 to 16,637 um, because a chain now follows its branches rather than a band.
After the tree each chain is walked again inside every part of a branch, one leaf net after another, with its flops, parts and end flops kept (flow/scripts/scan_reorder.tcl)::

    [INFO FLW-0945] Scan order by leaf: hops between leaves 2566 before, 832 after, 5230 scan inputs reconnected, 3 buffers removed

make hold-buffers on the tree's database then counts 6,460 hops inside a leaf, 752 between leaves of a branch and 83 across branches.
The scan pins now share the south channel between the SRAMs of engines 2 and 3, and each scan input drives a buffer at its pin (flow/scripts/pins.tcl, flow/scripts/port_buffers.tcl).

Open
----

- Hold on the shift paths is not checked here. 83 chain steps cross between clock gates of one domain, and 752 between leaf nets of one gate, and their skew is left to hold repair, with scan_en free in the flow constraints.
- The simulation has zero delay, so it proves connectivity, order and the SRAM enables, not shift timing.
- Verilator is two-state, so an unknown ce_in or we_in would not be seen.
- The scan pins are placed before the chains exist and sit together in one south channel, up to about 170 um from the chain ends. Chain 7 ends at the south of the ring logic in the north-west.
- Only ENGINES = 7 has been placed so far. ENGINES = 6 and the databases after the clock tree and hold repair, whose buffers the trace already follows, are still to be run.
