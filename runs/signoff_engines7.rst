Sign-off runs, ENGINES = 7
==========================

First full run
--------------

``signoff run signoff/acl_slice.toml -j 8 --record`` on the routed database of the sixth run (runs/layout_engines7.rst), built with the flow settings of commit 71fd7ab, and with that commit's sign-off configuration and pending list, before the ECO stage existed.
The database went from global routing through detailed routing (0 violations after the sixth stubborn-tile iteration, 2 h 18 min on 8 threads, 32.1 GB at its peak), filler cells, the final stage and the GDS.
Both modes (func, shift) were timed at SS, TT and FF.
The run took 31 minutes.

Verdict::

    SIGNOFF FAIL acl_slice (not signed off): 24 passed; failed: routing, clocks, electrical; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Checks that did not pass
   :header-rows: 1

   * - check
     - figure
     - cause
   * - routing
     - 0 router violations, no open, no short; failed only because signoff/pending still listed acl_slice:routing
     - the row is removed
   * - electrical
     - 40 pins over the 0.32 ns slew limit at SS in both modes, worst 0.394 ns at place17826/A
     - the S2 key fanout of engine 0 (SDFHx1 QN outputs and their placement buffers) carries more wire in extraction than in the flow's global-route estimate
   * - clocks
     - 19 of 7,307 clock pins over 60 ps at TT, worst 104.2 ps at u_ring_reset.sync_q[1]
     - two ring_clk leaf nets (one behind a max-length buffer of the tree) each reach 8 to 11 registers spread over some tens of um from one driver
   * - slack
     - hold at FF -2.7 ps on 8 endpoints (TNS -15.2 ps), worst g_engine[6].u_engine.read_data_a[127] to rank_0[7]
     - the flow repaired hold with a 15 ps margin on global-route parasitics; extraction took more than that margin on these paths

.. list-table:: Figures of the first full run
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS / TT / FF
     - +131.4 / +331.4 / +385.8 ps
   * - hold WNS, func, SS / TT / FF
     - +22.8 / +9.2 / -2.7 ps
   * - setup WNS, shift, SS
     - +674.5 ps
   * - core_clk port registers from the mean, func
     - 39.2 ps at SS, 29.9 ps at TT, 24.4 ps at FF (at most 50 ps)
   * - ring_clk port registers from the mean, func
     - 16.8 ps at SS (at most 500 ps)
   * - router violations, wire, vias
     - 0, 911,275 um, 518,158
   * - DRC (flow's deck, 175 of 875 windows)
     - 0 judged markers; 135,776 markers in 15 rules that stock blocks break too
   * - LVS (metal and vias traced to every pin)
     - pass
   * - die, core
     - 343.17 x 245.16 um (84,132 um2), 341.01 x 243.00 um
   * - cell area
     - 6,140 um2
   * - mutants
     - 29 of 30 (one survivor, listed in signoff/pending), 20 of 20 in control
   * - coverage
     - 100% of lines and branches
   * - gate simulation, synthesized and final netlists
     - pass, 18 of 18

Power and IR drop
-----------------

The first full run took the power over the whole virus run, 17,441 ns, of which only the last 4,087 ns are the virus; before it, the bench loads the rules over the ring.
That gave 69.7 mW and a drop of 0.73%, both too low.
signoff/acl_slice.toml now takes the power over the virus window only (from the run's FIGURE virus_start_ns to virus_end_ns), in which each SRAM draws 2.69 mW on its clock pin and 0.13 mW of leakage by Liberty, plus the 3.18 mW of [power] macro_mw: 6.0 mW, as the specification counts it (doc/plan.rst, Power grid and IR drop).

``signoff run ... --only power,ir`` on the same database, with the window:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power at the virus load (TT)
     - 139.5 mW: SRAMs 89.8 mW, internal 60.1 mW, switching 33.0 mW, leakage 1.9 mW, clock tree 7.3 mW
   * - activity
     - 100% of 140,923 pins annotated, from 13,271.5 to 17,358.5 ns
   * - static drop, VDD
     - 9.59 mV, 1.37% (at most 2.4%), at clkload350 (219.9, 176.3) um
   * - static drop, VSS
     - 9.26 mV, 1.32%, at g_engine[4].u_engine.read_data_b[187] (220.2, 58.9) um
   * - drop at 1.25 times the virus load (linear)
     - 12.0 mV, 1.71% VDD; 11.6 mV, 1.65% VSS (at most 3%)

The plan counted 134 mW (estimate); the drop is above the early estimate on the placed grid (0.94%), which spread an even current over the cells.
The maps show the largest drop of the M1 rail nodes in each pixel, blue at no drop and red at the largest drop of the map (9.59 mV for VDD, 9.26 mV for VSS); SRAM bodies and empty channels are black.
The hot spots are where the pair channels meet the central channel, beside the rd_out pins of the SRAMs of engines 2 to 5, as the plan expected.
Drawn by scripts/ir_map.py from sign-off's ir/VDD.voltage.csv and ir/VSS.voltage.csv.

.. image:: ir_virus_vdd_engines7.png

.. image:: ir_virus_vss_engines7.png

Routed layout
-------------

.. image:: routed_engines7.png

The SRAM columns (light green) with the M5 to M7 routing over the channels; M8 and M9 and the supply nets are hidden (flow/scripts/save_image.tcl on 6_final.odb).

Own checks on the routed database
---------------------------------

The project's own checks on the same routed database (make ... CHECK_STAGE=6_final, and the scripts directly where make would have started the ECO stage):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan rules (scripts/check_floorplan.tcl)
     - FLOORPLAN CHECK PASS; utilization 54.9%
   * - scan shift, eight chains (scripts/scan_shift_sim.sh)
     - SCAN SHIFT PASS; 7,988 SRAM enable checks, no SRAM enabled during shift
   * - four-state X check after reset (scripts/check_xprop.sh)
     - X CHECK PASS
   * - flops behind clock gates (scripts/check_gating.py)
     - 96.65% (at least 95%)
   * - SLVT share (scripts/check_vt_share.py)
     - 6.31% (at most 35%)
   * - idle standard-cell power (scripts/check_idle_power.py, routed netlist with the flow's SPEF)
     - 7.85%: 1.449 mW idle against 18.450 mW on the sustained workload (at most 15%); no SRAM clock or ce_in transition while idle
   * - setup and hold, one corner a session (flow/scripts/corner_timing.tcl)
     - SS: setup +131.4 ps, hold +7.9 ps; FF: setup +381.5 ps, hold -2.7 ps (TNS -15.1 ps), the same endpoints as sign-off's
   * - port-register skew, one corner a session (scripts/check_port_skew.tcl)
     - core_clk at SS -25.9 to +39.2 ps from the mean: within the review's 5% window (50 ps), 22 registers outside our own aim of 30 ps; ring_clk within 17 ps

Idle power rose from 4.18% on the synthesized netlist to 7.85% with the clock tree, the hold buffers and the wires.
The scan and idle-power scripts first stopped on the routed netlist, because their clock-gate models covered only ICGx1 and the flow had sized the SRAM gates to ICGx4; both now model every size.
The scan script still fails on its two bad inputs and the idle-power script on its two, on the placed and the synthesized netlists (make check-scan-fault, check-idle-power-fault, check-idle-sram-fault).

ECO and the timing checks again
-------------------------------

The ECO stage (make eco: flow/scripts/eco_extract.tcl, then flow/scripts/eco.tcl, as committed in 63cb049) ran on the routed database of the first full run, followed by make finish:

- the two ring_clk leaf nets and one reset-synchronizer clock net got a BUFx8 beside each group of their sinks (7 buffers);
- repair_design (10% slew and capacitance margin) resized 6 cells and added 25 buffers on 21 nets;
- hold repair (15 ps margin, both corners) added 551 buffers on 589 endpoints;
- 589 cells were new or resized, and 1,174 nets lost their wires and were routed again.

The routing of those nets took 1 h 45 min on 8 threads (31 GB at its peak, most of it the unchanged design) and ended clean::

    iteration       0     1     2    3    4    5
    violations  2,527   593   582   18    2    0

Two earlier attempts extracted the parasitics in the ECO's own session and then found close to a million markers in the router's first pass; they were stopped. Extraction now runs in a session of its own.

``signoff run ... --only routing,slack,clocks,electrical,parasitics,corners`` on the ECO's final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - electrical
     - every slew and capacitance item passes; fails only on its now stale pending row, which is removed
   * - slack, func (setup / hold)
     - SS +68.4 / +28.9 ps, TT +221.7 / +20.9 ps, FF +300.0 / +8.0 ps
   * - slack, shift (setup / hold)
     - SS +673.9 / +28.9 ps, TT +780.9 / +20.9 ps, FF +840.6 / +8.0 ps
   * - parasitics, corners
     - pass
   * - clocks
     - every item passes, no clock pin over 60 ps at TT; fails only on its now stale pending row, which is removed
   * - routing
     - sign-off's own router check had not ended when this record was committed; the ECO's router reported 0 violations

Setup at SS fell from +131.4 to +68.4 ps with the ECO's buffers; it stays met.
The one-corner sessions of flow/scripts/corner_timing.tcl agree: SS setup +60.5 ps, hold +28.9 ps; FF setup +295.9 ps, hold +8.0 ps.

Full run on the ECO's database
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 5fe9a7f with the locked limits of f0538d2, on the stages already built (the routed database of the sixth run and its ECO, as above), so only the sign-off command, the own checks, the one-corner timing and skew sessions and the views ran.
The command took 31 min 28 s on 8 jobs beside the own checks.

Verdict::

    SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, func, SS / TT / FF
     - +68.4 / +221.7 / +300.0 ps, key_tuple[4] to u_key_stage.g_hash[0].u_hash.key[4]
   * - hold, func, SS / TT / FF
     - +28.9 / +20.9 / +8.0 ps; at FF g_engine[0].u_engine.key[53] to u_key_stage.key_s2[53]/SI
   * - setup and hold, shift, SS
     - +673.9 ps, +28.9 ps
   * - port registers from the mean, core_clk, SS / TT / FF
     - 38.6 / 29.5 / 24.0 ps (at most 50)
   * - clock pin slew at TT
     - 47.7 ps at worst (at most 60)
   * - data pin slew at SS
     - 0.314 ns at worst (at most 0.32)
   * - power over the virus window, TT
     - 139.7 mW (estimate, SRAMs at 6 mW)
   * - static IR drop at the virus power
     - VDD 1.37% (9.61 mV), VSS 1.32% (9.26 mV), at most 2.4%
   * - routing, DRC, LVS
     - 0 violations, opens or shorts; DRC pass on 175 of 875 windows (136,103 markers in the 15 rules that stock blocks break too); LVS pass
   * - mutants
     - 29 of 30 and 20 of 20; the survivor is the row-engine mutant, now also planted as a fault for the idle check (``signoff run --only faults`` at 95324ad on the same database: pass in 794 s, the idle check passing on the clean copy and failing on the patched one with IDLE SRAM CHECK FAIL)
   * - coverage, bench, gate simulation, equivalence
     - pass

The own checks passed on the same database: floorplan and scan rules, scan shift through all eight chains with no SRAM enabled, the four-state X check, 96.65% of flops gated, 6.22% SLVT, idle standard-cell power 7.86% of the workload with no SRAM clock or ce_in moving while idle, and port-register skew within 50 ps at both corners (core_clk -26.0 to +38.6 ps at SS).
The one-corner sessions read SS setup +60.5 ps and hold +28.9 ps, FF setup +295.9 ps and hold +8.0 ps.
runs/signoff.csv holds this run's figures.

Worst paths
~~~~~~~~~~~

From the same run's reports (timing/func/SS/setup.rpt and timing/func/FF/hold.rpt), the data part of the worst setup path at SS and of the worst hold path at FF, in ns::

    setup, SS: key_tuple[4] (input port clocked by core_clk) -> u_key_stage.g_hash[0].u_hash.key[4]
         1    9.7409    0.0826    0.0418    0.9937 ^ key_tuple[4] (in)
         1   13.1376    0.3112    0.2367    1.2303 ^ hold24753/Y (HB4xp67_ASAP7_75t_R)
         1    0.6036    0.0204    0.0635    1.2939 ^ input72/Y (BUFx2_ASAP7_75t_L)
                        0.0204    0.0000    1.2939 ^ u_key_stage.g_hash[0].u_hash.key[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.0684   slack (MET)

    hold, FF: g_engine[0].u_engine.key[53] -> u_key_stage.key_s2[53]/SI
         4    9.4197    0.0538    0.0490    0.2980 v g_engine[0].u_engine.key[53]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0538    0.0005    0.2985 v u_key_stage.key_s2[53]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                  0.0045    0.2905   library hold time
                                            0.0080   slack (MET)

The setup path is the HB4xp67 delay cell that the ECO put behind the key port, which the ECO's dont-use list now bars.
The hold path is a scan-chain hop, a direct wire from one flop's QN to the next one's SI, whose hold check sign-off times in func mode too.

The routed layout after the ECO is runs/routed_eco_engines7.png (flow/scripts/save_image.tcl on the same 6_final.odb).

This is the first SIGNOFF PASS, but it does not come from one make signoff from a clean checkout: the database was built in several steps with the flow settings of 71fd7ab and the ECO scripts of 63cb049.

IR drop at 1.25 times the virus load
------------------------------------

make ir-report on the same run (sign-off's ir results of the ECO's database, virus power 139.7 mW).
The drops at 1.25 times are the run's static drops multiplied by 1.25, which is exact because the grid is a linear resistive network fed from fixed bump voltages.

.. list-table::
   :header-rows: 1

   * - rail
     - 1x
     - 1.25x
     - limit at 1.25x
     - margin
     - worst place
   * - VDD
     - 9.61 mV (1.37%)
     - 12.01 mV (1.72%)
     - 21 mV (3%)
     - 8.99 mV
     - (219.9, 176.3) um, clkload350
   * - VSS
     - 9.26 mV (1.32%)
     - 11.58 mV (1.65%)
     - 21 mV (3%)
     - 9.42 mV
     - (220.2, 58.9) um, g_engine[4].u_engine.read_data_b[187]

The five worst spots of each rail, at least 30 um apart, with the cells within 10 um from sign-off's power/instances.tsv::

    rail spot place (um)     1.25x mV  cells  leading groups by power
    VDD  1   (219.9, 176.3)  12.01     334    engine 4 read_data_a registers 47%, repair buffers 31%, clock buffers 12%
    VDD  2   (84.4, 156.9)   11.29     321    engine 0 read_data_a 33%, repair buffers 31%, engine 1 read_data_a 18%
    VDD  3   (220.1, 58.6)   10.72     387    engine 4 read_data_b 38%, repair buffers 30%, engine 6 read_data_b 17%
    VDD  4   (36.9, 243.8)   10.15       1    die top edge, far from the bumps, almost no load
    VDD  5   (128.3, 70.5)   10.02     416    engine 2 read_data_b 39%, repair buffers 24%, clock buffers 21%
    VSS  1   (220.2, 58.9)   11.58     395    engine 4 read_data_b 38%, repair buffers 29%, engine 6 read_data_b 17%
    VSS  2   (36.9, 1.6)     11.54       3    die bottom edge, almost no load
    VSS  3   (17.7, 43.2)    11.07       1    SRAM of engine 0 half b (7.05 mW at one node of the voltage file)
    VSS  4   (134.3, 63.2)   11.02     687    repair buffers 30%, engine 2 read_data_b 24%, engine 0 read_data_b 18%
    VSS  5   (220.3, 183.1)  11.00     388    engine 4 read_data_a 41%, repair buffers 29%, engine 6 read_data_a 14%

The read-data registers beside the pair channels and the placement's repair buffers lead, as the plan expected; clock buffers come second.
No spot needs local straps: the worst leaves 9.0 mV of the 21 mV bar at 1.25 times the load.
Maps: runs/ir_virus125_vdd_engines7.png and runs/ir_virus125_vss_engines7.png (blue at no drop to orange at the 21 mV line, which is marked on the scale).

Power at TT
-----------

The table below is superseded by the power table in *ACL slice integration notes*, Supply and IR drop, which make power-report gives on the tenth run's database.

make power-report on the ECO's database (flow/results 6_final.odb with its 6_final.spef), zero-delay activity of the bench runs on the routed netlist. The SRAMs are counted at the specification's 6 mW when read and 0.4 mW when deselected, from the reads in each window, and are estimates; sign-off's own figure for the virus (139.7 mW) counts them at Liberty plus the added macro power and includes the rd_out nets, whose activity our script's VCD reader leaves out (0.84 mW of register D-pin power and 5.83 mW of rd_out switching).

.. list-table:: Power at TT, routed netlist with extracted parasitics
   :header-rows: 1

   * - activity
     - window (ns)
     - total (mW)
     - standard cells (mW)
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - clock tree (mW)
     - SRAMs, estimate (mW)
     - mW/mm2
     - pJ per lookup
   * - virus (+test=virus)
     - 13271.5 to 17358.5
     - 132.99
     - 48.99
     - 21.63
     - 27.29
     - 0.071
     - 7.18
     - 84.00 (100.0% read)
     - 1581
     - 133.0
   * - sustained workload
     - 19751.5 to 23838.5
     - 92.33
     - 18.49
     - 11.78
     - 6.64
     - 0.077
     - 6.46
     - 73.84 (87.0% read)
     - 1097
     - 92.3
   * - idle, no keys, ring quiet
     - 12092.5 to 15090.5
     - 7.05
     - 1.45
     - 0.93
     - 0.44
     - 0.087
     - 1.09
     - 5.60 (0.0% read)
     - 84
     - no lookups

.. list-table:: Idle and gating targets
   :header-rows: 1

   * - target
     - limit
     - result
   * - idle standard-cell power over the sustained workload's
     - at most 15%
     - 7.86% (1.454 of 18.490 mW)
   * - flops behind clock gates
     - at least 95%
     - 96.65% (7062 of 7307)

Database build/flow/results/asap7/acl_slice/engines7/6_final.odb with build/flow/results/asap7/acl_slice/engines7/6_final.spef, constraints constraints/func.sdc, TT Liberty.
SRAMs count 6 mW for each cycle read and 0.4 mW for each cycle deselected, from the specification (estimate). Reads are the rising edges of each SRAM clock with ce_in high, over 14 SRAMs.
The internal, switching and leakage columns add up to the standard cells, and the clock tree (buffers, inverters and clock gates on clock nets) is part of them.
The VCD leaves the SRAMs' bus pins unannotated, so the switching of the rd_out nets is in neither column. Sign-off's power check counts it with the SRAMs, on top of their 6 mW.
The kit's Liberty SRAM figures, left out of the totals: virus 39.46 mW, workload 34.62 mW, idle 1.80 mW.
Die 84,131.56 um2, and energy per lookup at 1 G lookups/s times the bench's lookups per cycle.
