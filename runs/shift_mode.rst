Shift mode behind the clock gates
=================================

The shift constraints hold scan_en high by a case on its port.
scan_en is also the SE pin of every clock gate, and plain OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1.
In a three-cell trial (ICGx1_ASAP7_75t_L clocking two SDFHx1_ASAP7_75t_L in series, FF Liberty, 10 ns clock) the hop between the two flops read +22.3 ps of hold with SE free or held at 0, and "No paths found" with SE held at 1 on the gate's pin or on the port.
The question was whether sign-off's shift mode therefore timed only the 3.35% of flops outside every gate.

What sign-off times
-------------------

It does not stop there.
We planted a hold miss on one scan hop between two gated flops (the fault gated_hop_hold below) and ran ``signoff run --only slack`` on that database twice, once with the shift constraints of release 1.3 (case on the port) and once with a trial form that holds the case on the scan flops' SE pins and the SRAM enables.
Both runs timed the same 17,836 hold endpoints per corner in shift and both failed the planted hop::

    fail hold/shift/FF: -0.021896 ns (at least 0), g_engine[4].u_engine.bucket_s2[4]$_DFF_P_/QN to g_engine[5].u_engine.bucket_s3[5]$_DFF_P_/SI; 2 of 17836 endpoints miss, by 0.0378 ns in all

Sign-off's timer passes the clock through a held clock gate, so the port case was complete for sign-off, and release 1.3's shift figures already covered every register.
The functional mode also times every SI pin fed by a flop (the SDFH checks carry no condition on SE), so the planted miss failed hold/func at SS, TT and FF as well.

The trial form failed sign-off on its own account.
With the case off the port, scan_en became a live input, bounded to 1 ns like the resets, and its distribution is a chain of 19 BUFx5 and BUFx3 in series from the placer's repair, 2.2 ns long at SS::

    fail setup/shift/SS: -1.1992 ns (at least 0), scan_en to place18328/Y; 91 of 18536 endpoints miss, by 35.56 ns in all

The limits allow no set_max_delay over 1 ns, and a budget against core_clk would have crossed to the ring side's clock gates, where sign-off's early run found no bound on 11 SE pins.
The sign-off shift mode therefore keeps the case on the port.

Where the port case did hide paths
----------------------------------

Our own OpenSTA sessions and the chip's see the stopped clocks:

- make views measured the shift mode's mean clock arrival over the free registers alone, which the hand-off shift constraints count their port budgets from.
- The hand-off shift constraints carried the port case, so a chip timing the block flat in OpenSTA would have timed no register behind a gate in shift.

Both now take constraints/shift_case.sdc, which holds scan_en high on the SE pins of the scan flops and on ce_in and we_in of the SRAMs and leaves it free at the gates.
write_handoff_sdc.py puts it in place of the port case in the hand-off shift files, and stops where it finds no port case to replace.
make scan-hop-timing times every SI pin of the final database under the hand-off shift constraints at SS and FF, and its bad input is the sign-off shift constraints, under which OpenSTA leaves the gated pins untimed.

On the final database, make scan-hop-timing in the release run read, under the hand-off shift constraints::

    SCAN HOP TIMING slow: 7303 SI pins, 7062 behind a clock gate and 241 free; untimed: 0 setup, 0 hold; worst gated setup 6502.4 ps, gated hold 17.7 ps, free setup 6842.0 ps, free hold 6.1 ps
    SCAN HOP TIMING fast: 7303 SI pins, 7062 behind a clock gate and 241 free; untimed: 0 setup, 0 hold; worst gated setup 6591.8 ps, gated hold 11.5 ps, free setup 6886.8 ps, free hold 11.7 ps

The views session now measures the same mean arrival in both modes (core_clk 449.1 ps at SS and 269.5 ps at FF).
Earlier, on the global-route database with placement parasitics, OpenSTA timed:

.. list-table::
   :header-rows: 1

   * - constraints
     - SI pins untimed (of 7,303; 7,062 behind a gate)
   * - sign-off shift (case on the port)
     - 7,065
   * - shift with the pin case
     - 0
   * - functional
     - 8, the first flops of the chains, whose scan_in is a false path there

Checks added
------------

- make corner-timing gives a verdict and fails on a negative setup or hold slack, or on no path. make corner-timing-fault reads a derate of 5 on late and 0.05 on early paths and must fail (4_cts at FF: setup -1,859.3 ps, hold -1,582.3 ps).
- The sign-off fault gated_hop_hold swaps, in a copy of the final database, the launching flop of a hop between two gated flops to SLVT, its delay cells to the SLVT buffer of their width and the capturing flop to RVT, and must fail slack:hold/shift/FF. Flavour swaps alone gained at most 6 ps, and no gated hop without delay cells lay below +11.5 ps at FF, so the delay cells are swapped too. In sign-off's copy it planted -21.9 ps on the hop above (from +20.7 ps), and the copy failed hold at SS, TT and FF in both modes, while the clean copy passed slack. The routing stays as it was, so the planted database serves timing only.

Release 1.4 run
---------------

A clean clone at 6bd8641 ran ``make finish`` from an empty build/ in 3 h 32 min.
Detailed routing had 19,575 violations after the first iteration and none at the end, and the ECO made the same five LVT to RVT swaps (hold +2.8 to +6.3 ps) as the third release 1.3 run.
The clone was then brought to cc0534e, whose changes touch no input of a layout stage (each stage's stamp matched), and ``make signoff SIGNOFF_FLAGS=--record`` ran there::

    SIGNOFF PASS acl_slice: 30 passed; not applicable: frozen, antenna, levels, record
    PASS  faults       2 of 2 items passed, 1134 s

Every own check passed in the same make, and views/ and runs/signoff.csv came out unchanged.
An earlier make signoff in the same clone, at 22324dc with the trial form of the shift constraints, was stopped once the slack runs above had shown the scan_en bound failing.
``signoff run signoff/acl_slice.toml --release`` then ran at cc0534e on the same build: SIGNOFF PASS, 31 passed, faults and record included. make test, the CI command, passed at cc0534e in a clean clone with an empty HOME.

Not checked: the scan_en chain itself, which no mode times because each holds scan_en constant. The integration notes give its 2.2 ns at SS to the chip.
