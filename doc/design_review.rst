Design review
=============

The plan was reviewed by reading and hand calculation against the requirements before design work started, and later by a second reading.
Each finding is covered by the test or run named in the last column.
A script or flow run that does not exist yet is marked as such, and so is a script of our own that exists but has no run record yet.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - finding
     - failing case
     - severity
     - fix (or reason for none)
     - covered by
   * - 1\. Stale probe vector keeps engines clocked and returns a hit from an engine that was not probed
     - After a key that probes all engines, key_valid stays low. The gated probe register keeps all ones, and all twelve SRAMs get clock and ce_in in each idle cycle (72 mW instead of 4.8 mW). With gated probe bits in later stages, a key that probes only engine 1 returns the stale hit of engine 0 from the key before it.
     - high
     - Valid and probe bits of each stage are free-running with a synchronous reset and are zero on a bubble. Only data registers are gated. The merge takes a winner only when the S5 probe bit of its engine is set.
     - Bench run +test=review (two keys with different profiles back to back). Bench run +test=idle with the idle-power script (scripts/check_idle_power.py, make check-idle-power, with a netlist whose read-data gates are held open as its bad input in tests/cases), which holds idle standard-cell power to 15% of the workload's (no run record yet). The same script fails when any SRAM's clk or ce_in toggles, or stays high, in the idle window; on the synthesized netlist all 14 SRAMs show no transition, and it fails with one engine's SRAM gate held open (make check-idle-sram-fault).
   * - 2\. A ring slot cannot load S1, and a row write takes the address of the key before it
     - A key to bucket 0x3A of engine 2 is followed by a slot that writes row 0x10 of engine 2. The S1 gate stays closed in the slot and the write lands on row 0x3A. On an engine that the key did not probe nothing is written, yet the command ends with done.
     - high
     - The S1 gate opens on an accepted key or a ring operation, and the row, SRAM select, write enable and one-hot engine bit of the operation are loaded into S1 in the slot.
     - Bench run +test=ring (row writes and readbacks directly after keys to other buckets and engines).
   * - 3\. A hit at priority 0 loses to a miss
     - In engine 1 only slot 3 hits, with priority 0. The tie at priority 0 goes to slot 0, which missed, and the result is a miss.
     - medium
     - Bucket winners and both merge levels rank on {hit, priority} as one 9-bit value.
     - Bench run +test=review (a priority-0 rule as the only hit, within a bucket and across engines), and bench runs +test=random1 and +test=random2.
   * - 4\. Frames found by counting words, and a ring reset of one slice shifts the framing of all later slices
     - Slice 3 forwards a header and is reset before its data word. Slice 5 takes the header of the next frame as data, and each later frame is one word off until every slice after slice 3 is reset.
     - high
     - Each ring word carries a first flag (ring_in_first, ring_out_first). A data word that does not follow a header is dropped, and a frame whose header is followed by another header is abandoned. Finding 17 revises the handling of the lone header.
     - Bench run +test=ring_reset (a reset that splits a frame, with the framing of all later words checked).
   * - 5\. A core reset during a command ends as a good completion, or the command runs after the reset
     - The core raises the acknowledge for a readback, and a core reset then clears the held data, so the ring side returns zeros as good data. A core reset shorter than a ring_clk period is not seen by the ring side, and the core, out of reset, still sees the request level and runs the old command.
     - medium
     - The core acts only on a request that it has seen rise after its reset ended, and shows not-ready until then. A command whose operation had not completed before the reset ends with an error and never runs later, and one whose operation had completed ends with done or an error. The readback and staged-data registers in the core have no reset. Finding 16 extends the not-ready rule.
     - Bench run +test=core_reset (resets during a row write, during a readback and as a short pulse, checking the error status and that nothing runs later).
   * - 6\. key_ready is still high at the first edge after a core reset asserts
     - core_rst_n falls at 5.3 ns and the key_ready flop clears only at the 6.0 ns edge, so a key is accepted at that edge and lost. ring_out_valid stays high for one ring_clk cycle in the same way.
     - high
     - The reset synchronizers assert asynchronously (non-scan flops with an asynchronous clear). key_ready and the ring input accept are gated by the reset, first by the synchronizer output and, after finding 15, by its clocked copy. ring_out_valid is not gated, because a word that was registered before the reset is a finished transfer and still leaves, as *ACL slice interface*, Resets, states. The same holds for result_valid.
     - Bench runs +test=core_reset and +test=ring_reset (key_valid held high across the assertion, and an access in the first cycle after each reset ends).
   * - 7\. Scan shift clocks and writes the SRAMs
     - With scan_en high all clock gates are open, and ce_in, we_in and addr_in come from shifting flops. About a quarter of the shift edges write a random row, and an unknown address turns the whole model array unknown. wd_in is not stable between writes in shift either.
     - medium
     - The SRAM wrapper holds ce_in and we_in low while scan_en is high. wd_in keeps its hold check.
     - Scan shift simulation (scripts/scan_shift_sim.sh, make check-scan), which checks that ce_in and we_in of every SRAM are low at every shift edge. It passed on the first placement at ENGINES = 7 and failed on both of its bad inputs in tests/cases (a broken chain and an enabled SRAM). Hold buffers on wd_in after the tree build, against 1,500: 659 on the third run and 1 on the fourth, where each SRAM clock was balanced with its read-data registers (*Clock trees and routing, ENGINES = 7*).
   * - 8\. A clock trunk from the west pin misses the port-register window
     - The key registers at the west edge and the result registers 280 um east along a buffered trunk arrive 70 to 115 ps apart. The east registers are then 58 to 95 ps from the mean arrival, against a window of 5% (50 ps).
     - high
     - A feeder runs from the west pin to a root at the core centre, the tree is built from there, and port-register skew is checked after each tree build.
     - Port-register skew script after each tree build (scripts/check_port_skew.tcl, make check-port-skew, which failed on its bad input, a window of 1 ps). On the fourth run the core_clk port registers sit within -9.8 to +7.9 ps of the mean at SS and -6.3 to +19.0 ps at FF, with global-route parasitics (*Clock trees and routing, ENGINES = 7*). The clocks check of sign-off is not yet run.
   * - 9\. No floorplan exists at ENGINES = 7, which the size rule can choose
     - Fourteen SRAMs give a core of about 348 by 249 um. Four engine tiles of 92 um in a row need 366 um, and three rows of 84 um SRAMs need 252 um before any channel.
     - high
     - Engines become columns with SRAM A at the north edge and SRAM B at the south edge, each with its half-engine beside its pins, in facing pairs that share a channel. Seven columns take 322.75 um of the 341.0 um core that the synthesized netlist gives.
     - Floorplan script run at ENGINES = 7 and 6, held to the floorplan and scan rule script (scripts/check_floorplan.tcl, make check-floorplan, at ENGINES = 6 and 7, with a pin moved to the wrong edge as its bad input in tests/cases). The rule script passed on the placement at ENGINES = 7 (284 checks, 0 failed, *Placement at ENGINES = 7*) and failed on its bad input. At ENGINES = 6 only the floorplan script ran, and there is no placement.
   * - 10\. A slice adds two ring cycles, not one
     - A word registered at the input and again at the output passes two registers, so 16 slices take 32 ring_clk cycles, and a controller that counts one cycle per slice mistimes its reads.
     - medium
     - The input ports feed the decode, hop decrement and read-data insert directly, and one register drives the outputs.
     - Bench run +test=ring (a frame for another slice leaves exactly one ring_clk cycle after it arrives).
   * - 11\. The IR budget split cannot close at the bump density
     - About 171 mA per rail over about 15 bumps of each rail is 11 mA a bump on average and about 14 mA over the engine columns. A comparable ASAP7 grid at about 5.7 mA a bump drops 1.3% in its upper mesh alone, and scaled to this current the upper mesh takes 2.5 to 3.2%. The first split gave the upper mesh 5 mV and the rails 5.8 mV, although the rails need under 1.5 mV.
     - high
     - The budget becomes 10 mV for the bumps, M9 and M8, 5 mV for M7 to M5, and 1.8 mV for the rails. The M8 and M9 mesh is sized for 14 mA a bump and fed over the whole landing area of each bump. An IR estimate on the grid of the floorplan is run before the outline is frozen.
     - IR estimate on the placed grid (flow/scripts/ir_estimate.tcl, make ir-estimate), 0.92% on VDD and 0.94% on VSS against 2.4%, an estimate on 6 mW per SRAM (*Early IR estimate on the floorplan grid*). The ir check of sign-off on bench run +test=virus is not yet run.
   * - 12\. Enable flops beside early gates move the loss onto the front-table path
     - An S1 probe flop placed beside its gate is clocked 135 ps early, which leaves the front-table path from the west end about 80 ps of slack. Its ce_in then needs about 95 ps of hold at FF, twice that of the other SRAM inputs.
     - medium
     - The S1 probe register sits on a leaf clock beside the front table and drives ce_in and the S2 gates. Only the S3 to S5 enable flops sit beside their gates. The ce_in hold of about 95 ps remains and is met by the enable wire from the west end and buffers at the pin.
     - Placed timing at SS with ideal clocks, +213.5 ps on the front-table path and +298.0 ps at the worst gate enable (*Placement at ENGINES = 7*). Hold at ce_in after the tree build, 15 hold buffers on the third run and 0 on the fourth (*Clock trees and routing, ENGINES = 7*). Hold at FF still misses at the ce_in and wd_in pins of engine 6 (worst -42.6 ps with global-route parasitics on the fourth run), whose SRAM clock stays late. The slack check of sign-off is not yet run.
   * - 13\. The bump pins of a second copy miss the bump lattice
     - The checkerboard repeats every 100 um. A second copy of a block about 330 um wide, placed next to the first, has its bump pins about 20 um off the bump columns.
     - medium
     - The die origin sits on a VDD bump site, and the integration notes give this phase and the 100 um placement period.
     - The integration notes, and the ir check of sign-off with the bump pins at that phase (not yet run).
   * - 14\. A core reset that asserts between edges reaches synchronous resets at different times
     - The synchronizer output falls in mid-cycle and meets some flops before the next edge and others after it. During a row write the SRAM can then take a mix of old and cleared address and enables and corrupt a live row, and result_valid can clear in a cycle in which result_hit does not.
     - high
     - The output of each reset synchronizer is sampled again by two flops in its own domain, and all synchronous resets come from that clocked copy.
     - Crossings check of sign-off (reset scheme). Bench run +test=core_reset with a reset during a row write, reading back the neighbouring rows.
   * - 15\. key_ready and ring_out_valid fall between edges into running neighbours
     - With the ports gated by the synchronizer output, key_ready and ring_out_valid can fall at any point in the cycle. The parser or the next slice can then miss setup on that level and count a transfer that the slice did not take.
     - high
     - key_ready and the ring input accept are gated by the clocked reset copy, so key_ready changes only after a clock edge, and both stop accepting in the cycle in which the logic behind the port enters reset. Keys accepted before that are in flight and are dropped. result_valid and ring_out_valid come straight from their registers, so a result or ring word registered before the logic enters reset still leaves, and result_hit, result_rule and result_priority hold while result_valid is low, reset included. This revises the fix of finding 6, as *ACL slice interface*, Resets, states.
     - Bench runs +test=core_reset and +test=ring_reset with key_valid held high across the assertion. The slack check of sign-off, which times key_ready as an ordinary flop output. The four-state X check (scripts/check_xprop.sh, make check-xprop, with a result_valid flop that has lost its reset as its bad input in tests/cases), in which no control output is unknown after reset (no run record yet).
   * - 16\. A short core reset during a command leaves the command waiting for ever
     - A 1 ns core reset raises not-ready for a few core cycles only, shorter than a ring_clk period, and the ring side does not see it. The core has cleared its acknowledge and waits for a new rise of the request, while the ring side holds the request high and waits for the acknowledge.
     - high
     - After each core reset the core holds not-ready high until it sees the synchronized request low. The ring side checks not-ready until it sees the acknowledge low.
     - Bench run +test=core_reset with a 1 ns core reset pulse during a command.
   * - 17\. A header without data cannot be dropped while a slice adds only one ring cycle
     - A slice forwards a header in the cycle after it arrives, before it can know whether a data word follows. A slice that enters reset between a header and its data word therefore sends a header with no data, and dropping it would cost a second ring cycle per slice.
     - medium
     - Fixed in the specification. A lone header can appear on ring_out, and each receiver, the ring controller included, discards a header whose next valid word is another header. The reference model does the same.
     - Bench runs +test=ring_reset and +test=review.
