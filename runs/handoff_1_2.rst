Hand-off work for release 1.2
=============================

Release 1.1 left three items open that stand in the way of chip integration: timing models with only the late clock-to-output, two power tables that disagreed, and an ECO branch that had never run.
All work below ran on the tenth run's database (make signoff at 46376e8), whose stages are unchanged, so every figure here comes from that database unless a section says otherwise.

Early timing models
-------------------

The late models gave the chip no early clock-to-output, so hold at a receiver of key_ready, result_*, ring_out_* and scan_out* was optimistic by up to 65.9 ps at SS and 22.4 ps at FF.
make views now writes acl_slice_slow_early.lib and acl_slice_fast_early.lib in the same one-corner sessions as the late models.
Each output is timed at every table load along its earliest path, with the derates switched off like the late tables, and the chip reads the pair with read_liberty -max and -min.
A small experiment showed that OpenSTA 3.1.0 and OpenROAD 26Q2 then take the late library for setup paths and the early one for hold paths, in either read order and with define_scene alike.

make check-views holds every early arc to the flat block's earliest path at the same corner and load::

    worst difference, model less flat    SS        FF
    late clock-to-output                 0.35 ps   0.10 ps
    early clock-to-output                0.33 ps   0.07 ps

The late slow model offered as the early one fails the check::

    FAIL slow clock_to_output_early key_ready fall against core_clk: model 618.7 ps, flat 552.7 ps, off by +66.0 ps against 11.1 ps

Input setup and hold against the transition
-------------------------------------------

The first two-copy run (below) put the late model for both sides and scalar input setup and hold, taken at an ideal edge at the pin, against the flat block.
key_ready and result_* agreed within 1 ps, but the ring hop did not, because copy A's ring_out_* driver gives copy B's pin an edge of up to 292 ps at SS.
Three changes to the models' inputs followed, each judged on make check-two-copy:

.. list-table:: Ring hop hold checks over 5 ps or 2%, SS and FF together
   :header-rows: 1

   * - input setup and hold in the models
     - hop wired straight
     - hop through a BUFx2_ASAP7_75t_R
     - worst hop difference, buffered
   * - scalars at an ideal edge
     - 15
     -
     -
   * - tables against the edge at the pin
     - 28
     - 31
     - +13.2 ps (hold, SS)
   * - tables for a BUFx2 at the pin
     - 8
     - 0
     - +1.5 ps (hold, SS)

Tables against the edge at the pin fixed the slowest bit (ring_in_data[25], within 1.1 ps) but not the bits with long port wires.
A model pin lumps its port wire and first gate into one capacitance (up to 25.3 fF, behind about 2 kohm), and the timer computes the driver's delay into all of it, while in the flat block the wire's resistance shields part of it: on ring_in_data[5] falling at SS the buffer took 72.1 ps into the model pin and 55.0 ps into the flat block.
A trial with smaller pin capacitances overshot the other way, because the pin edge then came out too fast.

The tables now hold for a BUFx2_ASAP7_75t_R at the pin, the driver that the port budgets require and that sign-off puts on every input.
Each entry is the flat setup or hold measured with that driver (set_driving_cell, at 5 to 320 ps on its input), moved by the buffer's delay into the model pin's capacitance less its delay into no load, and indexed by the buffer's edge into that capacitance (doc/integration.rst, Hand-off views).
make check-views now compares with the same driver on both sides::

    worst difference, model less flat    SS        FF
    latest paths                         0.42 ps   0.20 ps
    earliest paths                       0.37 ps   0.17 ps

Its fault case gives it tables indexed by the transition at the buffer's input in place of the edge at the pin::

    FAIL slow hold ring_in_data[13] fall against ring_clk at 5 ps: model 92.7 ps, flat 104.9 ps, off by -12.2 ps against 5.0 ps

With another driver the tables are extrapolated along the buffer's input transition, not along the driver's strength.
In a trial outside make, BUFx4_ASAP7_75t_R chip buffers on the hop read hold up to 17.1 ps too low at SS (safe) and setup up to 17.8 ps too high (optimistic), and the weaker HB1xp67_ASAP7_75t_R read hold up to 42.7 ps too high.

Two copies at the top
---------------------

make check-two-copy times a top of two copies at SS and FF, each corner in an sta session of its own, once flat with both copies' routed netlist and SPEF (read_spef -path) and once with the models (late with -max, early with -min), and compares every port within 5 ps or 2% of the flat slack.
A's ring_out_* drive a BUFx2_ASAP7_75t_R at each of B's ring_in_* pins, as the port budgets require, and key_ready and result_* of both copies go to top registers clocked at the mean register arrival of the views.

.. list-table:: Worst slack per port group, make check-two-copy (ps)
   :header-rows: 1

   * - corner
     - ports
     - setup, flat / model
     - hold, flat / model
     - worst difference
   * - SS
     - ring_in_* of B
     - 8,707.8 / 8,706.5
     - 325.2 / 325.3
     - 1.5 ps (ring_in_data[3])
   * - SS
     - key_ready, result_*
     - 614.5 / 614.5
     - 47.3 / 47.5
     - 0.8 ps (setup, result_rule[1])
   * - FF
     - ring_in_* of B
     - 9,149.3 / 9,149.1
     - 180.1 / 180.1
     - 1.0 ps (ring_in_data[0])
   * - FF
     - key_ready, result_*
     - 780.2 / 780.2
     - 35.6 / 35.6
     - 0.1 ps

Inside copy A the flat run reads 141.0 ps of setup at SS and 7.53 ps of hold at FF, as sign-off reads the block alone, so two copies with ideal clock edges took nothing off the hold inside the block.
The late model read as the early one fails the check (make check-two-copy-fault)::

    FAIL slow hold key_ready u_slice_a/key_ready: flat 47.31 ps, model 113.52 ps, off by +66.21 ps against 5.00

Two behaviours of OpenSTA with per-copy parasitics had to be handled in the flat run: a net across a copy's edge keeps only the driving copy's parasitics unless the top net has its own (ideal top wires are read first), and coupling capacitors at port nodes are dropped (a run-time copy of the SPEF grounds them, 96.1 fF in all).

The hop wired straight (make check-two-copy-direct) stays as a listed miss, with 8 hold checks over the limit (3 at SS, 5 at FF), up to 24.7 ps optimistic on ring_in_data[25] at FF.
It breaks the port budgets: A's drivers see up to 29.7 fF against 10 fF, and the first gate behind ring_in_data[25] in B sees 350.6 ps at SS, over the kit's 320 ps.
doc/integration.rst (Ring) now requires a chip buffer at each hop, and signoff/pending lists the miss.
The check covers two copies, ideal wires between them and ideal clock edges, in the functional mode, and leaves out the 16 copies, the chip's wires and clock tree, TT and the scan ports.

One power table
---------------

Our virus figure read 134.19 mW against sign-off's 141.0 mW.
report_activity_annotation counted every pin as annotated, yet report_power took no activity on the 14 x 256 SRAM rd_out pins and the 3,584 read-data register D pins.
OpenSTA's activity pass starts from the graph's roots and register outputs and does not cross a clock-to-output arc, and the fakeram7_256x256 Liberty gives rd_out only such an arc, with no function.
The VCD values on those pins were stored but never used, and get_property activity read ``0.00000e+00 0.000 unknown`` on them while the SRAM clock read ``2e9 0.5 vcd``.

Fix: our power sessions read a run-time copy of the SRAM Liberty in which that one arc is combinational, with the same tables, and the idle check now fails on any pin whose activity does not come from the VCD or, on the clock trunk ahead of the gates, from the clock.
make check-idle-power-vcd-fault runs the check with the kit's Liberty as it stands and must fail::

    IDLE POWER CHECK FAIL: 7168 pins take no activity from the VCD in report_power (7168 unknown), e.g. g_engine[0].u_engine.read_data_a[0]$_DFF_P_/D ...

.. list-table:: Virus window, from our old figure to our new one (mW)
   :header-rows: 1

   * - item
     - change
   * - our virus total before the fix
     - 134.19 (rounded)
   * - switching of the rd_out nets, now counted
     - +5.851
   * - internal power at the read-data registers' D pins, now counted
     - +1.005
   * - propagated clocks in place of ideal ones (sequential -0.167, clock tree +0.087)
     - -0.080
   * - our virus total after the fix
     - 140.97

Sign-off's power check gives 140.954 mW on the same window, and its standard cells agree with ours to 0.1 uW in each group (sequential 18.925, combinational 24.902, clock tree 7.291 mW).
The remaining 0.015 mW is the SRAMs, which sign-off counts at their Liberty power plus 3.18 mW (5.999 mW for a read) and our table at the specification's 6 mW.

The idle ratio on the final database moved from 7.76% to 7.74%, because the workload's standard cells now include the read-data registers' D pins (18.72 to 18.80 mW).
The one table follows, from make power-report in the release make signoff below (doc/integration.rst, Supply and IR drop, gives it in full).
It replaces the tables of signoff_engines7.rst and of the integration notes before this release, which counted the SRAMs differently.

.. list-table:: Power of one copy at TT, SRAMs at the specification's 6 mW a read and 0.4 mW deselected (estimates)
   :header-rows: 1

   * - mW
     - virus
     - sustained workload
     - idle
   * - standard cells, internal
     - 19.43
     - 8.42
     - 0.28
   * - standard cells, switching
     - 24.33
     - 3.76
     - 0.00
   * - standard cells, leakage
     - 0.065
     - 0.071
     - 0.079
   * - clock tree
     - 7.29
     - 6.55
     - 1.09
   * - standard cells in all
     - 51.12
     - 18.80
     - 1.45
   * - SRAM read-data nets, switching
     - 5.85
     - 0.38
     - 0.00
   * - SRAMs (estimate)
     - 84.00
     - 73.84
     - 5.60
   * - total
     - 140.97
     - 93.01
     - 7.05

That is 1,676 mW/mm2 and 141.0 pJ a lookup under the virus, and 1,106 mW/mm2 and 93.0 pJ a lookup under the sustained workload.
Idle standard cells are 7.74% of the workload's (at most 15%), and 96.65% of flops are gated (at least 95%).

The ECO's undo of its hold margin swaps
---------------------------------------

make check-eco-undo-fault runs flow/scripts/eco.tcl unchanged on a copy of the routed database, in a flow variant of its own.
The copy of 5_route.sdc gets one line from tests/cases/eco_undo_setup_loss.sdc, a late cell-delay derate of 30 on the RVT registers, of which the routed database holds none (its 7,303 scan flops and 4 reset synchronizer flops are LVT).
The ECO therefore logs what the tenth run's ECO logged up to the hold swaps, line for line, and its three LVT to RVT swaps then break setup.
On this database the ECO first takes its slew branch (two SLVT swaps) and writes the database from memory after the hold swaps, so the written database shows whether the undo restored the masters.
In the branch with nothing to repair an undo ends in a copy of the routed file, which would show nothing::

    [INFO FLW-0979] ECO swapped place18011: BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL for place18010/A
    [INFO FLW-0979] ECO swapped _44839_: OAI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_SL for _44840_/D
    [WARNING FLW-0974] ECO undid 3 hold margin swaps (setup -1374.3 ps, hold 6.1 ps, misses setup 1 hold 0 slew 0 capacitance 0 clock_pin_slew 0).
    ECO UNDO masters: 201517 instances, 2 differ between the read and the written database, 2 logged slew swaps
    ECO UNDO CHECK PASS: 3 hold margin swaps undone, the written database is the read one with its 2 slew swaps, and equal to it in setup and hold at both corners

.. list-table:: Worst slack, one corner a session (ps)
   :header-rows: 1

   * - figure
     - written
     - read, with the slew swaps
     - written, one hold swap left in
   * - setup, SS
     - +141.0
     - +141.0
     - +141.0
   * - hold, SS
     - +38.7
     - +38.7
     - +38.7
   * - setup, FF
     - +379.6
     - +379.6
     - +379.6
   * - hold, FF
     - +3.5
     - +3.5
     - +3.9

With the first hold swap left in the written database (make check-eco-undo-compare-fault), the comparison fails::

    ECO UNDO CHECK FAIL: 2 differences between the written database and the read one with its logged slew swaps

The signed-off 5_route.odb and 6_final.odb have the same sha256 after the target as before it.
Only the setup trigger of the undo ran; the hold and sign-off-miss triggers share its code but not its condition.
After an undo the ECO logs a warning and goes on, so the block then keeps only the hold that routing left (+3.5 ps at FF here), which meets sign-off but not the 6 ps margin.

Release run
-----------

``/usr/bin/time -v make signoff`` ran at e350480, the release commit, in a new checkout whose build folder held the tenth run's databases.
The inputs of every stage, from synthesis to the final stage, have the same content at e350480 as at 46376e8, so make took all seven stages as they stood and rebuilt none.
It wrote the views, ran the sign-off command, the own checks, the view check, the two-copy check, the power table and the IR report, and ended with exit status 0 after 24 min 48 s (9.7 GB at the peak)::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 452 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS acl_slice: 31 passed; not applicable: frozen, antenna, levels
    GATING CHECK PASS: 96.65% of flops behind clock gates (at least 95%)
    VT CHECK PASS: SLVT 5.79% of standard cells (at most 35%)
    IDLE POWER CHECK PASS: idle standard-cell power 7.74% of the workload's (at most 15%)
    VIEWS CHECK PASS: liberty abstract constraints at slow fast
    TWO COPY CHECK PASS: flat and model agree at every port at slow fast
    IR REPORT PASS: VDD 12.62 mV, VSS 11.78 mV at 1.25 times the virus load (at most 21 mV)

The floorplan, scan shift, X, port skew and one-corner timing checks passed as well.
Every main figure is the tenth run's: setup +141.0 ps at SS, hold +6.6 ps at FF, 140.95 mW, 10.1 mV of drop, so runs/signoff.csv was not renewed and the record check held the run to it.
The views that make wrote equal views/ byte for byte, and the rebuilt check now holds five of them, the two early models included.

Then ``signoff run signoff/acl_slice.toml --release -j 8`` on the same database, at the same commit, took 19 min 36 s::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 454 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS acl_slice: 31 passed; not applicable: frozen, antenna, levels

Beside it, ``make -k check-faults check-two-copy-direct NO_REBUILD=1`` ran every fault case of our own checks, and each failed as it must, the ECO's undo included (14 min 25 s).
check-two-copy-direct failed as listed in signoff/pending::

    TWO COPY CHECK slow: worst difference -21.02 ps at u_slice_b/ring_in_data[25]
    TWO COPY CHECK fast: worst difference +24.70 ps at u_slice_b/ring_in_data[25]
    TWO COPY CHECK FAIL: 8 problems at slow fast

After e350480 only README.md and runs/ changed.

Open from this work:

- The ring hop wired straight, outside the port budgets, reads hold up to 24.7 ps optimistic in the models (signoff/pending). Input buffers next to the ring_in_* pins in a later layout would shorten the port wires that cause it.
- The input tables hold for a BUFx2_ASAP7_75t_R at the pin, and a BUFx4_ASAP7_75t_R read setup up to 17.8 ps optimistic in a trial outside make.
- The tables take the constraints' 0.95 and 1.05 derates for the chip buffer, and are exact only for a chip that derates it alike.
- ring_in_data[0] to ring_in_data[4] differ by 1.0 to 1.5 ps at SS in the two-copy check, within the limit, and the residue was not traced.
- Only the setup trigger of the ECO's undo ran.
