ACL slice interface
===================

The slice takes one key per core_clk cycle from the parser and returns one result per accepted key, in key order, eight cycles later.
Rules, care masks and the front table are written and read over a 32-bit register ring on ring_clk, which is asynchronous to core_clk.
This note gives everything that is seen at the ports and in the ring registers.
The parameter ENGINES (4 to 7) sets the number of group engines, and the figures below hold for any value in that range.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - key_valid
     - in
     - 1
     - core_clk
     - a key is offered
   * - key_ready
     - out
     - 1
     - core_clk
     - the key is accepted at a rising edge where key_valid and key_ready are both high
   * - key_tuple
     - in
     - 104
     - core_clk
     - [103:72] source address, [71:40] destination address, [39:24] source port, [23:8] destination port, [7:0] protocol
   * - key_profile
     - in
     - 8
     - core_clk
     - port class and VRF
   * - result_valid
     - out
     - 1
     - core_clk
     - one cycle high for each accepted key, in key order
   * - result_hit
     - out
     - 1
     - core_clk
     - a rule matched
   * - result_rule
     - out
     - 13
     - core_clk
     - {engine[2:0], bucket[7:0], slot[1:0]} of the winner, zero on a miss
   * - result_priority
     - out
     - 8
     - core_clk
     - priority of the winner, zero on a miss
   * - ring_clk
     - in
     - 1
     -
     - ring clock, 100 MHz
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - a ring word is present
   * - ring_in_first
     - in
     - 1
     - ring_clk
     - the word is a frame header
   * - ring_in_data
     - in
     - 32
     - ring_clk
     - ring word
   * - ring_out_valid, ring_out_first, ring_out_data
     - out
     - 1, 1, 32
     - ring_clk
     - ring word to the next slice
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 8
     - shift
     - scan chain inputs, chain 7 on ring_clk and chains 0 to 6 on core_clk
   * - scan_out
     - out
     - 8
     - shift
     - scan chain outputs, low in the RTL, where no chain is stitched yet

In functional mode scan_en is low.
The result bus has no ready, and the receiver must take a result in every cycle where result_valid is high.
While result_valid is low, result_hit, result_rule and result_priority hold the values of the last result.
Their value before the first result after power-up is undefined.

Lookups
-------

A key is accepted at edge E0 and its result is driven after edge E7, so the receiver samples it at E8.
The latency is always eight cycles, and results leave in the order in which keys were accepted.
key_ready is low only in the cycle of a ring slot (see `Commands`_) and while the core is in reset, so with the ring quiet the slice accepts one key in every cycle.

Front table
~~~~~~~~~~~

The front table has 16 entries, each a ternary match on the 16-bit selector {key_profile[7:0], key_tuple[7:0]}.

.. list-table:: Front-table entry, as written and read over the ring
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - value, in selector layout ({profile, protocol})
   * - [31:16]
     - care, in selector layout, 1 = the bit is compared
   * - [38:32]
     - engine enables, bit e probes engine e (bits at ENGINES and above are not stored and read as zero)
   * - [39]
     - valid

An entry matches when it is valid and ((selector XOR value) AND care) is zero.
The lowest matching index wins, and its engine enables are the probe vector of the key.
When no entry matches, no engine is probed and the result is a miss.
Engines that are not probed get neither their gated clock nor an SRAM chip enable.

Care mask and hash
~~~~~~~~~~~~~~~~~~

Each engine e has a 104-bit care mask in key_tuple layout.
The engine hashes masked = key_tuple AND mask[e] into an 8-bit bucket index.
Bit j of the bucket is the XOR of the masked bits selected by row j of the table below, so bucket[j] = ^(masked AND H[j]).
The rows are the linear form of CRC-8 with polynomial x^8 + x^2 + x + 1, initial value zero, no reflection and no final XOR, fed with masked[103] first.

.. list-table:: Hash rows
   :header-rows: 1

   * - j
     - H[j]
   * - 0
     - 104'hd275f12c3d9177298cd0ad51c1
   * - 1
     - 104'h769e137446b3997a9571f7f243
   * - 2
     - 104'h3f49d7c4b0f645dca63342b547
   * - 3
     - 104'h7e93af8961ec8bb94c66856a8e
   * - 4
     - 104'hfd275f12c3d9177298cd0ad51c
   * - 5
     - 104'hfa4ebe2587b22ee5319a15aa38
   * - 6
     - 104'hf49d7c4b0f645dca63342b5470
   * - 7
     - 104'he93af8961ec8bb94c66856a8e0

A mask of zero sends every key to bucket 0.

Entries and compares
~~~~~~~~~~~~~~~~~~~~

A bucket holds four 128-bit entries, slots 0 to 3.
SRAM A of an engine holds slots 0 and 1, and SRAM B holds slots 2 and 3, each row with the lower slot in bits [127:0].

.. list-table:: Entry
   :header-rows: 1

   * - bits
     - field
   * - [103:0]
     - key value, in key_tuple layout
   * - [109:104]
     - source prefix length
   * - [115:110]
     - destination prefix length
   * - [116]
     - source port don't-care
   * - [117]
     - destination port don't-care
   * - [118]
     - protocol don't-care
   * - [119]
     - valid
   * - [127:120]
     - priority

An entry hits when all of the following hold:

- it is valid;
- the top L bits of the key's source address equal those of the entry, where L is the source prefix length, and a length of 32 to 63 compares all 32 bits (length 0 matches every address);
- the destination address matches in the same way with its own length;
- each of source port, destination port and protocol is equal, unless its don't-care bit is set.

Software places each rule in the bucket that the hash of its own masked value gives, so a key can only hit rules whose cared bits it shares.
An entry whose bucket is full goes to another group whose care bits are a subset of its own, and the front-table entries that select it list that group too.
A rule applies to every key whose front-table entry lists its group, so a rule may be spilled only into a group whose listing entries all select keys that may hit it.
The hardware only probes and merges.

Winners
~~~~~~~

Each probed engine picks a winner among its four slots, and the merge picks a winner among the probed engines.
Both rank a candidate by the 9-bit value {hit, priority}, so any hit beats any miss, priority 0 included.
A tie goes to the lower slot, and between engines to the lower engine.
result_rule is {engine, bucket, slot} of the winner, where bucket is the probed bucket index of that engine.
When no probed engine hits, result_hit, result_rule and result_priority are zero.

Ring
----

The ring is a chain of slices on ring_clk.
Every word that a slice takes at edge R leaves on ring_out at edge R+1, one ring_clk cycle later, changed only as described below.
A cycle with ring_in_valid low gives a cycle with ring_out_valid low.
While ring_out_valid is low, ring_out_first is low and ring_out_data holds the last word sent.

A frame is a header word, with first high, followed by one data word, with first low, as the next valid word.
Idle cycles may stand between the two.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - [31:27]
     - hop count
   * - [26]
     - taken, set by the slice that acts on the frame
   * - [25]
     - write (1) or read (0)
   * - [24:5]
     - reserved, carried unchanged
   * - [4:0]
     - register address

Every slice forwards each header with the hop count decremented by one, modulo 32.
A slice acts on a frame when the header arrives with hop count zero and taken low, and forwards that header with taken set.
The ring controller therefore addresses the slice right after it with hop count 0, the next one with 1, and so on, and a frame that comes back with taken low reached no slice.

For a write frame, the acting slice writes the data word into the register and forwards the data word unchanged.
For a read frame, it replaces the data word with the register's value at that edge.
Other slices forward the data word unchanged.

A data word that does not follow a header is dropped and leaves no word on ring_out.
When a header follows a header, the first frame is abandoned, so its slice does nothing for it, and the second header is handled as usual.
The abandoned header has already left on ring_out, because a slice cannot know in the header's cycle that no data word will follow.
Every receiver, the ring controller included, must therefore discard a header whose next valid word is another header.
A slice entering or leaving reset drops only whole frames and lone headers of this kind, so the framing of the slices after it never shifts.

Registers
~~~~~~~~~

Addresses not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - COMMAND
     - read, write
     - 0
     - [2:0] opcode. A write of 1 to 7 starts a command, and bits above [2:0] are ignored on a write. A read returns the opcode of the last command started
   * - 0x01
     - STATUS
     - read
     - 0
     - [0] busy, [1] done, [2] error, [3] core not ready, [4] rejected
   * - 0x02
     - ADDRESS
     - read, write
     - none
     - [7:0] row, or [3:0] front-table index; [10:8] engine; [11] half (0 = SRAM A, 1 = SRAM B)
   * - 0x08 to 0x0F
     - WDATA0 to WDATA7
     - read, write
     - none
     - write data, WDATA0 holds bits [31:0]
   * - 0x10 to 0x17
     - RDATA0 to RDATA7
     - read
     - none
     - read data of the last read command, RDATA0 holds bits [31:0]

Unused bits read as zero.
Registers marked none keep their value through a ring reset, and their power-up value is undefined.

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - command
     - data
   * - 0
     - none, ignored while busy is low and rejected like any COMMAND write while busy is high
     -
   * - 1
     - write the care mask of engine ADDRESS.engine
     - bits [103:0]
   * - 2
     - read that care mask
     - bits [103:0]
   * - 3
     - write front-table entry ADDRESS[3:0]
     - bits [39:0]
   * - 4
     - read that front-table entry
     - bits [39:0]
   * - 5
     - write row ADDRESS.row of SRAM ADDRESS.half of engine ADDRESS.engine
     - bits [255:0], slot 2 x half in [127:0], slot 2 x half + 1 in [255:128]
   * - 6
     - read that row
     - bits [255:0]
   * - 7
     - reserved, ends at once with an error
     -

STATUS bits:

- busy is high from the write to COMMAND until the command ends. A command that no reset meets ends within eight ring_clk cycles of the edge that takes its COMMAND write.
- done is set when a command ends well, and error when it ends with an error. Both clear when the next command starts, and a command that ends at once with an error counts as started.
- core not ready shows the core's not-ready level after its synchronizer. It reads 1 once core_rst_n has been low for four ring_clk cycles, whether core_clk runs or not. It reads 0 again four ring_clk and seven core_clk cycles after core_rst_n rises, or four ring_clk and five core_clk cycles after the end of a command that met the reset, whichever is later.
- rejected is set when a write to COMMAND, ADDRESS or a WDATA register arrives while busy is high. That write is dropped, and the bit clears when the next command starts.

A mask or row command (opcodes 1, 2, 5 and 6) for an engine at ENGINES or above ends at once with an error, and so does any command started while core not ready is high.
Front-table commands ignore ADDRESS[11:4].

Commands
~~~~~~~~

The ring side holds the opcode, ADDRESS and WDATA stable while busy is high, and raises a request level toward the core.
The core sees the request through a two-flop synchronizer, copies the staged opcode, address and data into its own registers, and takes one lookup slot.
key_ready is then low for exactly one cycle, and the operation travels down the lookup pipeline as a bubble.

- Mask and front-table writes take effect at the edge that ends the slot cycle, and reads sample at that edge.
- A row write writes its SRAM two edges after the slot, and a row read reads there and is registered one edge later.
- A key accepted before the slot sees the old state, and a key accepted after it sees the new state. This holds for a lookup of the bucket that a row write changes, from the first cycle after the slot.
- A row write takes the whole SRAM row, because the SRAMs have no write mask, so both slots of the half are written.

The core then raises an acknowledge level, which the ring side sees through its own two-flop synchronizer.
For a read, the ring side copies the core's read data into RDATA0 to RDATA7 when it sees the acknowledge, with zeros above the field's width.
After a read that ends with an error, RDATA is undefined.
It then drops the request, the core drops the acknowledge when it sees that, and the command ends with done when the ring side sees the acknowledge low.
The core keeps its read data and its copy of the staged data unchanged while the acknowledge is high.

The core acts only on a request that it has seen rise after its own reset ended.
After every core reset it holds its not-ready level high until it sees the synchronized request low.
The ring side ends a command with an error, and drops the request, when it sees not ready high at any time from the start of the command until it sees the acknowledge low again.
A command whose operation had not completed before a core reset is therefore reported as an error and never runs later, however short the reset.
A command that completed just before a core reset may also be reported as an error, and software repeats it, because every command is idempotent.

Only one command runs at a time.
Software waits for busy to fall before it writes the next command, and a command written earlier is rejected.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A ring slot and lookups never meet on an SRAM, because the slot takes the whole cycle in which key_ready is low.
- Back-to-back commands run one after the other, because the second can only start after busy falls.
- A row write then a lookup of that bucket: the lookup sees the new row when its key is accepted after the slot, and the old row when it was accepted before.
- A mask or front-table write and a lookup: the same rule at the slot.
- A ring read of a register and a ring write to it: frames arrive one at a time, so each read sees all earlier writes.
- A command and a core reset: see `Resets`_.

Resets
------

Each domain has its own reset synchronizer, which asserts as soon as its reset port falls and releases on the clock.
Its output is sampled again by two flops in its own domain, and every synchronous reset of the domain comes from that clocked copy, so the logic enters and leaves reset at a clock edge.
The accepting ports are gated by the same clocked copy, so a port stops accepting in the same cycle as the logic behind it enters reset, and every output changes only just after a clock edge.
result_valid and ring_out_valid come straight from their registers.
A result or ring word that was registered before the logic entered reset therefore still leaves, and result_hit, result_rule and result_priority never change while result_valid is low, reset included.

Counting from the first rising edge of the domain's clock after the reset port changes:

.. list-table::
   :header-rows: 1

   * - event
     - key_ready (core_clk)
     - result_valid (core_clk)
     - ring input (ring_clk)
     - ring_out_valid (ring_clk)
   * - reset port falls
     - low after the second or third edge
     - low after the third or fourth edge
     - last word accepted at the second or third edge
     - low after the third or fourth edge
   * - reset port rises
     - high after the fourth or fifth edge, first key accepted at the fifth or sixth edge
     - first result eight edges after the first key accepted
     - first word accepted at the fifth or sixth edge
     - first word one edge after the first word accepted

The choice between the two edges follows the synchronizer and cannot be predicted.

Core reset alone:

- Keys accepted before key_ready falls, and every lookup in flight that has not reached the result register when the logic enters reset, are dropped without a result.
- key_ready stays low until the reset has been released as above, and result_valid stays low until the first key accepted after it has been answered.
- All care masks are cleared to zero, and the valid bit of every front-table entry is cleared. The value, care and engine fields of the entries keep their values. A front-table write whose slot cycle ends at the edge where the logic enters reset still writes these three fields.
- The SRAM contents are kept. A row write whose SRAM cycle was reached before the reset completes in full, and one not reached is dropped in full.
- The core's not-ready level is high, so a command started while core_rst_n is low ends with an error and never runs later, and a command in progress ends as described in `Commands`_. A command started after core_rst_n rises ends at once with an error or runs, depending on what core not ready reads at its start. Because core not ready lags the core by its synchronizer, one started within two ring_clk cycles of the rise can still end with an error, and it then has run once or not at all.

Ring reset alone:

- Words that arrive while the ring logic is in reset are dropped, and ring_out_valid is low once the last accepted word has left. A header that left before the reset may be a lone header.
- COMMAND and STATUS clear, and the request drops. A command that is busy when the ring logic enters reset runs once in the core, and its acknowledge is discarded.
- ADDRESS, WDATA and RDATA keep their values.
- Lookups continue without a break.

SRAM contents are never reset and are undefined at power-up, so a readback of a row that was never written returns undefined data.
Software writes every row that keys can reach before it sends keys.

Scan
----

scan_en high selects shift.
While scan_en is high, every clock gate is open and every SRAM's chip enable and write enable are held low, so shift never writes or reads a memory.
Chains 0 to 6 hold core_clk flops and chain 7 holds ring_clk flops. Only the flops of the two reset synchronizers and the core's acknowledge and not-ready flops are left out.
SDFH scan flops have only an inverted output, so a chain may invert the data that passes through it.
