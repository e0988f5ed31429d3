Commands before core_clk runs
=============================

With core_clk stopped from power-up and core_rst_n low, the ring logic can leave reset and take commands.
The integration notes allow this order of clock starts, and the interface says that a command started while core_rst_n is low ends with an error and never runs.
In release 1.4 such a command could end with done without running.

Cause
-----

cmd_ack and cmd_not_ready in acl_command had only a synchronous reset, from the clocked copy of the core reset synchronizer.
Until core_clk had run, they kept their power-up values.
With the acknowledge at 1 and not-ready at 0, acl_ring started the command, took the acknowledge at once, dropped the request and waited for the acknowledge to fall, and a read copied the core's power-up read data into RDATA.
When core_clk started, the core reset drove the acknowledge low and not-ready high.
The request was already low, so not-ready fell again one cycle after the core left reset, 8 ns later, between two ring_clk edges.
The ring side never saw it, saw the acknowledge low, and ended the command with done.
Every opcode from 1 to 6 failed in this way, at ENGINES = 7 and 4.

Fix
---

Both levels now sit in flops whose asynchronous clear (cmd_ack) and preset (cmd_not_ready) come from the second stage of the core reset synchronizer (core_released), which is low from the moment core_rst_n falls and rises at a core_clk edge.
The synchronous reset from the clocked copy stays, so nothing changes once core_clk runs.
While core_rst_n is low, the ring side reads core not ready high whether core_clk runs or not, so a command sent then is refused at its start and ends with an error.

The two flops join the four reset synchronizer flops outside scan, because no ASAP7 scan flop has an asynchronous clear or preset.
The scan swap now leaves out every DFFASRHQN and expects six, and the floorplan check counts them in the same way.
Synthesis puts each of the two flops behind a clock gate of its own, so the block has 85 clock gates in place of 83 and 7,301 scan flops in place of 7,303.

Test
----

make check-clock-start holds core_clk stopped, lets the ring out of reset at 60 ns, and sends opcodes 1, 2, 4, 5 and 6 and a front-table write of entry 4.
It then starts core_clk and releases core_rst_n, and checks that no slot is taken, that entry 4 does not hold what was sent, and that later commands end with done.
It runs in Icarus and in 100 two-state Verilator runs from random power-up states.

.. list-table::
   :header-rows: 1

   * - RTL
     - Icarus
     - Verilator, 100 random starts
   * - release 1.4 (5ba6b0b)
     - fail, STATUS reads 0x000 with unknown bits after the ring reset
     - 42 fail, core not ready reads 0
   * - bad input (tests/cases/clock_start_no_preset.patch on the mended RTL)
     - fail, as release 1.4
     - 42 fail
   * - mended (0585996)
     - pass
     - 0 fail

Verilator applies an asynchronous clear only on an edge, so the runs take --x-initial-edge, which gives the edge from the unknown start that a four-state simulator sees.
Without it, 7 of 100 starts of the mended RTL kept a random not-ready level, because core_released started at 0 and never fell.
The locked testbench passed all nine runs on the mended RTL, and coverage and mutants passed in make test.

Not run: the opposite order (core_clk running while ring_clk is stopped), key traffic during the start, and the exact count of four ring_clk cycles after which core not ready reads 1.

Layout
------

The mended RTL went through every stage again in a clean clone, from an empty build/ at 0585996.
Global routing ended with setup +149.8 ps and hold +12.5 ps on the estimate and 2,120 hold buffers, and detailed routing took 2 h 16 min, with 19,348 violations after the first iteration and none at the end.
The ECO's extraction then found one sign-off miss::

    ECO before repair:
    worst slack max 127.2
    worst slack min -2.4
    [INFO FLW-0986] ECO misses on the extracted database: setup 0 hold 1 slew 0 capacitance 0 clock_pin_slew 0

The endpoint was u_key_stage.g_hash[0].u_hash.key[69], fed from its key_tuple pin through the pin's BUFx2.
The ECO as it stood repaired with new cells, 51 hold buffers and 5 other buffers on 109 nets.
Their detailed routing passes over the whole block, and it stopped after 70 minutes::

    [ERROR DRT-1231] Pin u_merge.g_pair\[0\].g_double.upper_q$_DFF_P_/D does not have access point
    [ERROR FLW-0989] ECO detailed routing stopped: DRT-1231

flow/scripts/eco_route_again.sh then routed again with that net's wire destroyed, and after 26 minutes its first iteration stood at 642 violations, so the run was stopped there.
A miss of 2.4 ps needs no new cells.
The ECO now sends a hold miss within its 6 ps margin, with no other miss, to the threshold voltage swaps that keep the margin, and the input buffers at the pins take part, since their RVT flavour has the same footprint and pins.
At 6ebe530 the ECO and final stages ran again on the same routed database in 9 minutes::

    [INFO FLW-0973] ECO hold margin of 6 ps: 49 swaps, setup 127.2 to 127.2 ps, hold -2.4 to 0.1 ps
    [INFO FLW-0984] ECO mended hold by threshold voltage alone.

All 49 swaps are key_tuple and key_profile input buffers, from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R.
The paths that stay below 6 ps are key input paths whose buffers are already RVT.

Sign-off
--------

make signoff was given SIGNOFF_FLAGS="--release --record", and the sign-off command refused the pair at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks, views and hand-off reports of that make passed.
The two sign-off runs were then made by hand on the same build at b8cbc52, `signoff run signoff/acl_slice.toml -j 8 --record` (SIGNOFF PASS, 30 passed, record not applicable) and then `--release` (SIGNOFF PASS, 31 passed), followed by make ir-report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (cc0534e)
     - release 1.5 (b8cbc52)
   * - scan flops, clock gates
     - 7,303, 83
     - 7,301, 85
   * - cells after synthesis, placed
     - 27,862, 36,420
     - 27,903, 36,548
   * - hold buffers
     - 1,866
     - 2,120
   * - ECO
     - five register swaps
     - 49 input buffer swaps
   * - setup at SS (func), hold at FF (func, shift)
     - +103.9 ps, +6.3 ps, +6.2 ps
     - +127.2 ps, +8.6 ps, +8.6 ps
   * - hold at FF in make corner-timing
     - +7.3 ps
     - +0.9 ps, key_tuple input paths
   * - port registers from the mean core_clk arrival at SS
     - 36.8 ps
     - 32.1 ps
   * - virus power, standard cells
     - 138.5 mW, 48.88 mW
     - 139.2 mW, 48.47 mW
   * - IR drop at 1.25 times the virus load, VDD / VSS
     - 11.32 / 11.68 mV
     - 11.82 / 12.21 mV

Not run on this database: make check-eco-undo-fault, whose copy of the routed database now holds the hold miss that the swaps mend, and a measure of the scan_en buffer chain.
