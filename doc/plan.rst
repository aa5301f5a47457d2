=============================
Glauconite-ACM specification
=============================

Glauconite-ACM is the reduction-tree aggregation context manager of a 32-port
AI fabric switch. Each reduction job is one node of a tree, with a set of
child ports, one parent port and a timeout. The children send their data in
chunks of 128 BF16 elements. The engine adds the chunks of every child in
FP32, rounds the sum to BF16 and sends it to the parent port once every live
child has arrived or has been pruned.

The engine is built in ASAP7 for a 1 GHz core clock (1.000 ns) from release
2.0. Release 1.2 is the same block for a 900 MHz clock (1.111 ns) and is built
from its own commit. The engine has one top level, ``acm_top``, and four
identical hardened slices, ``acm_slice`` (instances ``u_slice0`` to
``u_slice3``). The top holds the job table, the context directory, the
crossbar, the parent credits, the timeout scanner and the register ring. Each
slice holds 32 contexts with their partial sums and
``LANES`` = 4 FP32 accumulate lanes, so a slice takes one beat every two
cycles. There are 38 SRAM macros in all: eight
``fakeram_256x64`` in each slice, and two ``fakeram_256x64`` and four
``fakeram_32x46`` in the top.

Ports, packet formats, registers and the rules you verify against are given in
the Glauconite-ACM interface. Integration with the switch is described in the
Glauconite-ACM integration notes.

Data flow
=========

A packet is one chunk from one child. It has 16 beats of eight BF16 elements
(128 bits), and every beat carries the same sideband (job, chunk, source port)
with its beat index, so there is no header beat.

#. Each of the four ingress streams enters a five-beat FIFO at the west edge.
   Writing beat 0 into the FIFO raises a lookup request, so the result is
   normally ready before the beat reaches the head of the FIFO.
#. One lookup pipeline, shared round-robin by the four streams, maps the key
   ``{job, chunk}`` to a context. It reads the job entry and the four ways of
   one directory set, checks the source port against the job's live children
   and the chunk against the job's window, and then hits an open context or
   allocates a new one. Packets that fail a check are consumed and counted and
   go to no slice.
#. The context number is ``{way, set}``. The way selects the slice and the set
   is the slice's local context (0 to 31). The crossbar forwards the packet to
   that slice with the context, generation, live mask and the rest of the
   sideband on every beat.
#. The slice adds each beat into eight FP32 partial sums held in its SRAM
   banks. Its four lanes take four elements a cycle, so a beat takes two
   cycles (two passes).
#. The packet of the last remaining child is the completing packet. Its sums
   are final as they leave the adders, so they are rounded to BF16 and sent to
   the slice's egress instead of being written back.
#. A context whose last children are pruned (port down or timeout) is drained
   instead. The drain reads the 16 partial-sum words, rounds them and sends
   them to the egress.
#. The top registers the slice's egress beats in the spine, stores them, takes
   one parent credit at a chunk's beat 0 and sends the 16 beats out of the
   west edge. After the last beat has left the slice, the slice frees the
   context. The top marks the chunk done in the job's window and then clears
   the directory entry.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Level
     - Unit
     - Contents
   * - top
     - ingress
     - four west-edge ports, four five-beat FIFOs, lookup requests at beat 0
   * - top
     - lookup
     - directory (four 32x46 SRAMs), job table (two 256x64 SRAMs), lookup
       pipeline with write forwarding, allocation, eight-entry overflow table
       with one spare context, free queue, job windows, INIT sequencer
   * - top
     - crossbar
     - 4x4 packet-locked switch with an output register and a one-beat skid
       per slice
   * - top
     - egress and credits
     - spine register, four-beat store and output register per slice, 32
       parent credit counters, credit gate and discard
   * - top
     - prune and timeout
     - port-down registers and broadcast, 16-bit tick counter, timeout scanner
   * - top
     - ring, TAP, MBIST
     - ring station 0 and top registers, IEEE 1149.1 TAP, two March C- engines
       for the six top SRAMs
   * - slice
     - context state
     - per context: open flag, generation, remaining-children vector, partial
       flag, sums-valid flag, job, chunk, parent
   * - slice
     - accumulate
     - four-beat input buffer, issue stage, bank scheduler, four pipelined
       FP32 adders used in two passes per beat, write-back, completing-packet
       path
   * - slice
     - drain and egress
     - completion queue, BF16 rounding, twelve-beat egress skid buffer, free
       offers
   * - slice
     - ring and MBIST
     - slice ring station and registers, March C- engine for the eight SRAMs

Ingress
-------

Each stream has a five-beat FIFO. The write of beat 0 raises the lookup
request, and the lookup decides in the fourth cycle after beat 0 was taken
(see Lookup). A beat leaves the FIFO when the crossbar has taken it. The beats
of a consumed packet leave one a cycle and go nowhere.

A slice takes one beat every two cycles, so a stream that feeds one slice fills
its FIFO, and every slot adds about two cycles to the wait of the packet's
final beat. Five beats still cover the next packet's lookup behind the tail of
the current one. In the egress run (``+test=egress``) the completion latency
was exactly the bound of 16 cycles with six beats and 14 cycles with five. The stream rate does not depend on the depth at four lanes,
because the slice and not the lookup limits it.

Lookup
------

The directory is four-way set-associative, one 32x46 SRAM per way, with the
tag compare of a four-way set-associative cache (Memory Architectures, Handbook
of Hardware/Software Codesign, section 13.2.1 Cache Memory). The set index is
``job[4:0] ^ chunk[4:0]``, so the 32 chunks in a job's window fall into 32
different sets. The job table entry is 128 bits over the two 256x64 SRAMs, with
the same address in both. The words are laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Word
     - Bits
   * - directory word (46 bits)
     - ``{valid, key[23:0], deadline[15:0], gen[3:0], overflow}``, with
       ``key = {job, chunk}``
   * - job word A (first 256x64)
     - ``{enable[52], timeout[51:37], parent[36:32], child_mask[31:0]}``
   * - job word B (second 256x64)
     - ``{done[47:16], base[15:0]}``

The requests are registered. The pipeline runs as below, for a beat 0 taken at
the ingress port in cycle ``t`` with no other request ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - ``t+1``
     - The arbiter picks one request and drives the macro address. The four
       directory ways and both job words are read.
   * - ``t+2``
     - The macro outputs are registered with nothing in front of the flops.
   * - ``t+3``
     - The write of the previous cycle is forwarded into the read data. The
       four keys are compared with the request key, the source, enable and
       window checks are made, and the eight overflow entries are searched.
       A miss reserves the port for the next cycle.
   * - ``t+4``
     - The write of the previous cycle is forwarded again. The lookup decides
       to hit, allocate, consume or retry, and an allocation writes its
       directory word (valid, key, next generation,
       ``deadline = now + timeout``).
   * - ``t+5``
     - The crossbar takes beat 0 into its output register.
   * - ``t+6``
     - Beat 0 is on ``acc_*`` at the slice pins.

The macros are single-port, so every write takes the port for a cycle. The
port goes first to an allocation that reserved it, then to the table accesses
(frees, window writes, directory clears and ring job accesses), then to the
timeout scan and last to the streams, round-robin. The decision in ``t+4``
comes too late to steer the macro inputs, which is why a miss in ``t+3``
reserves the port. A miss that turns into a hit in ``t+4`` leaves the port idle
for that cycle, and an allocation that finds no reservation retries. Because
``t+3`` and ``t+4`` each take in the write of the previous cycle, a lookup sees
every write made after its read. A key written since the read counts as a hit
and a way written since the read counts as taken. Two packets of one new chunk
in consecutive lookups therefore get the same context, and two new chunks of
one set never get the same way. A lookup that read a job entry which a ring
commit has since replaced retries.

The checks are made in this order. A disabled job or a source that is not a
live child is a drop, a chunk below the window is stale, a chunk beyond
``base + 31`` is a protocol error, and a chunk done in the window is stale. A
hit in the directory is taken before a hit in the overflow table.

On a miss a free way is taken, preferring way ``(job[1:0] + chunk[1:0]) mod
4`` and then the next free way in the order pref+1, pref+2, pref+3. The
preference rotates a job's chunks over the four slices. When all four ways are
taken the key goes into the overflow table, which maps it to a free context of
another set. That context's own directory slot is written valid with the
overflow flag, so its deadline is kept there and the timeout sweep covers it.
A directory compare skips slots with the overflow flag.

An overflow allocation takes the spare context that the lookup holds, so that
it needs no search and no further read. The lookup holds at most one spare, a
free directory slot with its generation. Every free makes the slot that it
clears the spare. While no spare is held, every lookup or timeout scan that
finds a free way in its set in ``t+4`` takes the lowest such way as the spare.
After INIT the spare is way 3 of set 31. The spare is given up when an
overflow allocation or an ordinary allocation takes its slot. A packet whose
set is full retries, and its stream waits, while no spare is held or all eight
overflow entries are taken.

The wait is bounded. A retrying packet is looked up again every five cycles or
more. While any of the 128 directory slots is free and the table has a free
entry, a spare is set within one sweep of the timeout scan, 512 cycles after
the last spare was taken, plus the few cycles that the scan's read waits for
the port. A free sets it sooner. When every slot is taken or the table is
full, the wait lasts until the next free, and the timeouts guarantee that free.
A context allocated with a timeout of ``T`` ticks loses its remaining children
at most ``T * TICK_PERIOD + 512`` cycles after its allocation, and it is freed
once its drained chunk has left the engine, which needs a parent credit and
``egr_ready``, or a down parent. Under the switch contract at most four open chunks share a set
index, so a set is full only while the free of a chunk that has already left
is on its way, and that free ends the wait.

When several streams wait at once, each spare goes to the first of them whose
lookup reaches ``t+4`` after it was set, and the others wait for the next.
Every spare serves one waiting packet, so the waiting streams as a whole keep
moving, but no bound has been shown for one stream among several waiting
ones.

Crossbar
--------

The crossbar holds a slice for a whole packet and arbitrates round-robin
between streams at packet boundaries. A slice therefore never sees two packets
interleaved. The crossbar's output register drives ``acc_*`` at the slice pins
and the slice registers every pin again. ``acc_ready`` comes from a slice flop
and goes into the output register's load enable and the one-beat skid without
a spine register, because a spine register would tell the top of a transfer a
cycle too late. A beat is transferred in every cycle with ``acc_valid`` and
``acc_ready`` both high at the pins. The crossbar forwards each beat with the
context, generation, source, beat index, job, chunk, parent, the live mask
(``child_mask & ~port_down`` at lookup) and the partial flag
(``live != child_mask``).

Slice accumulate pipeline
-------------------------

A beat at the slice pins in cycle ``P`` is registered at the pin in ``P+1``.
The four-beat input buffer passes it through when empty and otherwise holds
it. ``acc_ready`` is a flop, so it falls while the buffer, the pin register and
two more beats would not fit. The beat reaches the issue stage in ``P+2``,
where beat 0 is classified against its context. The issue stage sends the beat
down the pipeline in two passes of four elements, in consecutive cycles when
nothing waits. For a pass issued in cycle ``T`` the pipeline runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - ``T+1``
     - Bank read, in the first pass of a beat that reads.
   * - ``T+2``
     - The read data is registered right after the macros. The pass's four
       BF16 elements are widened to FP32.
   * - ``T+3`` to ``T+5``
     - Four FP32 adders: alignment, then addition and leading-zero count,
       then normalization with flush to zero and rounding.
   * - ``T+6``
     - Bank write, in the last pass of a beat that writes. For the completing
       packet the sums go to BF16 rounding and the egress skid buffer instead.

At beat 0 the context's generation and source bit are checked and the context
is opened if it is empty. It opens with ``partial = acc_partial |
|(acc_live & port_down)``. The first packet that accumulates into a context
does not read. It adds -0 to its converted values, which changes no result, and
writes them. This also overwrites whatever an earlier chunk left in those
words. The final beat of a packet, its arrival, clears the source's bit in the
remaining vector in the same cycle as any prune of that context, and the
merged vector is tested for completion in that cycle. A context is never
complete while a packet of it is in flight.

A packet is the completing packet when, at its beat 0, its source is the only
remaining child. It reads but does not write, and its bit is cleared at beat
0, so its source counts as arrived there and a later prune of that source does
not set the partial flag. It starts only when the slice's egress is idle and
otherwise waits at beat 0 while the input buffer fills and ``acc_ready``
falls. A completing packet also sets ``sums_valid``, which matters for a chunk
of a single child.

The completing packet's sums come out one beat every two cycles, while its
chunk must leave one beat a cycle (review case C6). The slice therefore holds
egress beat 0 until ``HOLD_BEATS = 16 - 16/PASSES`` beats are in the skid
buffer, where ``PASSES = 8/LANES = 2``, which gives 8. While the stored beats
leave one a cycle, the rest arrive one every two cycles and are in time to
follow. In the egress run the first egress beat reached the slice pins in the
same cycle as the slice took the completing packet's final beat.

Drain and egress
----------------

A context emptied by a prune or a timeout, with no packet in flight, is set
pending in a 32-bit completion vector. The drain serves the vector round-robin
once the egress is idle. It reads the 16 words in beat order at one a cycle,
rounds each sum to BF16 and writes the beats into the skid buffer. A drain
read at cycle ``D`` reaches the ``egr_*`` pins at ``D+4``.

The skid buffer holds ``HOLD_BEATS + floor((PASSES + 5) / PASSES) + 1 = 12``
beats. These are the beats held for a completing packet, the beats still in
the adders (a beat takes ``PASSES + 5`` cycles from its first pass to the
skid) and the beat being issued. At eight lanes the same rule gives 1 + 6 + 1
= 8. A beat enters the pipeline only with a skid entry reserved for it, so
``egr_ready`` can stop the drain or the completing packet without losing a
beat.

Slice egress uses a ready latency of two cycles. Every cycle with
``egr_valid`` high at the slice pins is a transfer, and the slice raises
``egr_valid`` in cycle ``c`` only if ``egr_ready`` was high at its pins in
cycle ``c-2``. The top registers every slice output in a plain spine register
and writes the beats into a four-beat store per slice, which keeps data and
beat index per beat and parent, job, chunk and partial once per chunk in a
two-entry ring. An output register drives the west-edge egress port of the
stream with the slice's number. The store depth follows from the loop. A ready
decided in cycle ``d`` reaches the slice pin in ``d+1``, the slice's pin
register in ``d+2``, ``egr_valid`` in ``d+3`` and the spine register in
``d+4``, so three beats in flight and the one being allowed must fit.

The top takes one credit from the parent's counter as soon as beat 0 is at the
front of the store, even while ``egr_ready`` is low at the west edge, so that
``egr_ready`` does not reach the credit counters. Of two slices asking for one
parent in a cycle the lower-numbered one goes first. A chunk whose parent port
is down at beat 0 is consumed without a credit and counted. A returned credit
is registered before it reaches the counters, so it counts one cycle after its
transfer.

After the slice's last beat of a chunk has left the slice, the slice offers a
free. ``free_valid`` is a one-cycle offer, taken when ``free_ready`` is high in
the same cycle and repeated two cycles later if it was refused, so a slice
offers at most every other cycle. The top relies on that and asserts it. The
free queue in the top holds one free per slice and serves them round-robin, one
at a time. It reads the job's window, sets the chunk's done bit, advances the
base over the leading done bits and writes the window back, and only then
clears the directory slot. A freed chunk that lies outside the window (after a
ring rewrite of the job) leaves the done map unchanged.

Prune and timeout
-----------------

``port_down`` is registered at the top's pin, again in the spine, and once
more at the slice pin, three stages in all. The lookup, the egress discard and
the ``PORT_DOWN`` register use the first stage. Every cycle each open context
clears ``remaining[c] &= ~port_down``. A timeout prunes every remaining child
of one context. The tick counter advances every ``TICK_PERIOD`` cycles. The
scanner reads one directory set every 16 cycles through the lookup port, so a
whole sweep takes 512 cycles. Every expired valid slot, overflow contexts
included, sends ``tmo_valid`` with the context and generation to its slice
from a register, one cycle after the compare. A repeated send is harmless,
because the slice then finds no remaining child or another generation.

Partial-sum banks and schedule
==============================

Each slice holds 32 contexts of 128 FP32 sums, 131,072 bits, in two banks of
four 256x64 macros. A bank word is 4 x 64 = 256 bits, one beat of eight FP32
sums. The bank is ``beat[0]`` and the address is ``{context, beat[3:1]}``.
This is the interleaving of a register file into banks, with conflicts
resolved by scheduling (Memory Architectures, Handbook of Hardware/Software
Codesign, section 13.1.2 Organizing Registers into Register Files).

The macros are single-port, so each bank does one access a cycle. The pipeline
is five cycles from the read of a pass to its write. A beat reads in its first
pass and writes in its last, so at ``LANES`` = 4 its write comes six cycles,
three beat slots, after its read. While a packet's beat ``b`` is read from
bank ``b[0]``, the write of beat ``b - 3`` therefore goes to the other bank.
Writes are never delayed. Drain reads yield only to writes. Accumulate reads
yield to writes and to drain reads, and a drain read also waits while an
accumulating beat is between its two passes, because that beat still needs the
read data register.

Per beat, the first packet of a chunk writes, the completing packet reads, and
every other packet reads and writes. A beat takes two cycles, which offer four
bank slots against at most two accesses, so the schedule holds one beat every
two cycles for every chunk size and leaves room for drains. A second read of
one address comes at least 32 cycles after the first, because the crossbar
never interleaves packets in a slice, so no bypass from the write-back to the
read is needed.

Throughput
==========

Each slice accumulates one beat of eight elements every two cycles, so the peak
is 4 x ``LANES`` = 16 elements per cycle. The sustained testbench run
(``+test=workload``) must reach at least 90% of it, 14.4 elements per cycle.
It keeps every slice busy by sending each stream's chunks in the rotation that
the way preference gives, with jobs of two, three and four children and one
single-job case. The losses it has to cover are bank waits after a gap and the
wait of a completing packet for an idle egress. Lookup-port writes cost
nothing at four lanes, because the slices and not the lookup limit the rate.

Under uniform random traffic the crossbar is a 4x4 input-queued switch, and
head-of-line blocking limits it to about 65% of the peak (about 10 elements per
cycle, an estimate from the known saturation of such a switch). The
``+test=random`` run measures the real figure, which is recorded in the run
records.

``LANES`` was chosen by trial synthesis of the slice at both legal values,
taking the one whose cell count is nearest the first estimate of 26,000 cells
per slice.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``LANES``
     - Cells
     - Flops
     - Against 26,000
   * - 4
     - 27,532
     - 7,176
     - 1,532 over
   * - 8
     - 30,610
     - 7,616
     - 4,610 over

``LANES`` is therefore 4. It halves the peak and the sustained rate against
eight lanes, in proportion to the lanes.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Clock
     - Period
     - Source
     - Logic
   * - ``clk``
     - 1.000 ns (func, mbist; 1.111 ns in release 1.2), 10 ns (shift)
     - port
     - datapath, lookup, slices, MBIST
   * - ``ring_clk``
     - 10 ns
     - port
     - ring stations of both levels
   * - ``tck``
     - 20 ns
     - port
     - TAP, top only

The three clocks are asynchronous to each other. ``clk`` and ``ring_clk``
enter the top and are passed to every slice pin. Each slice has its own clock
trees, and the top's tree is balanced to the slices' clock pins with the mean
latency of the slice's flops, as described under Top clock distribution. A
ring access crosses between ``ring_clk`` and ``clk`` by a four-phase request
and acknowledge through ``acm_sync`` with the address and data held stable.
MBIST control and status cross between ``tck`` and ``clk`` through
``acm_sync`` in the top. Clock gates are instantiated only through
``acm_clock_gate``.


Slice clock tree
----------------

The slice's ``clk`` tree reaches 7,576 flops and eight SRAMs from the pin at
the middle of the west edge. It is built from SLVT BUFx4 to BUFx12 buffers
with a BUFx12 root, for at most 40 ps of skew, and its 60 clock gates are SLVT
ICGx2 cells, swapped in for the RVT ICGx1 of synthesis before the tree is
built. SLVT is used for nothing else. Each level of the tree takes 35 to 45 ps
at SS, about 15% less than with LVT, so the flops sit at 183 ps on average
(222 ps with LVT buffers and RVT gates) within 23 ps of each other, and the
gated and ungated flops meet within 3 ps.

The SRAMs leave the builder's sinks and are hung on the tree afterwards, each
on a copy of a nearby tree buffer placed at its clock pin. The copy is chosen
to clock the SRAM 30 ps before the flops' mean: every SRAM input needs 50 ps of
hold at every corner, and the SRAMs' 218 ps read paths gain the same time.
The slice's view therefore counts the SRAMs in its earliest register, and the
top reads the slice's flops from the slice's own clock report instead.

Top clock distribution
----------------------

The top's ``clk`` tree has two kinds of sink. The spine holds 11,492 flops and
six SRAMs in a strip 48.4 um wide and 349 um tall along the west edge. The four
slice clock pins are on the slices' west edges at y = 273.8 um (``u_slice0``,
``u_slice1``) and y = 95.8 um (``u_slice2``, ``u_slice3``), at x = 48.4 um for
the near slices and x = 170.2 um, in the channel between the slice columns, for
the far ones. The root is the ``clk`` pin at the middle of the west edge
(y = 222.4 um), so the far pins lie 221 and 297 um from it.

A slice's flops are clocked well after its pin, so the tree reaches the pins
first and the spine's branches are built that much deeper. The builder
balances a slice pin by the view's latest register, so each pin is asked later
by the distance from the mean of the slice's flops to their latest, which the
slice's own clock report gives (12.8 ps at SS). Once routed, the spine's tree
comes out about 24 ps later than the builder's estimate, against about 8 ps on
the trunks to the slice pins, and the pins are asked that much later again.
As the pins are the deeper branch, this shortens the spine's tree: the slice
pins are reached at 170 to 183 ps at SS and the spine's flops at 336 ps on
average (205 to 213 ps and 419 ps in release 1.1). ``ring_clk`` is built the
same way, with 4 ps for routing.

The tree is built from SLVT BUFx4 to BUFx12 buffers with a BUFx12 root, for at
most 40 ps of skew. Wires are estimated at M5's resistance (19 ohm/um), and the
router keeps every clock net of the top on M4 to M7 (12 to 20 ohm/um) at
minimum width. With the clock free to take M2 and M3 (36 to 46 ohm/um), the
routed spine came 50 to 60 ps later than built, and a wider rule on the trunks
left shorts at the slice pins that detailed routing could not clear. Each SRAM
takes its clock from a copy of a tree buffer, placed at its clock pin, that
clocks it 30 ps before the spine's mean.

Larger buffers (BUFx16f and BUFx24), a skew limit of 25 ps, and the SRAM clock
copies placed beside the buffers that they copy were tried at the top. The
first reached the pins later and overflowed at global routing beside the slice
pins, and the others overflowed there after repair, so none is used.

In flat timing of the routed top the balance holds at both corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - Spine flops, mean
     - Slice flops in flat timing, against the spine
   * - SS
     - 335.7 ps
     - +4.8 to +19.1 ps
   * - FF
     - 205.3 ps
     - +10.4 to +15.4 ps

The slices' flops sit a little after the spine's, because the allowance for
routing was measured on a deeper spine than the one it produced. Flat timing
meets setup with 62.6 ps and hold with 10.6 ps. ``ring_clk``'s slice flops lie
within 30 ps of the top's 164 ring flops, which is harmless on a 10 ns clock.

Resets
======

Each domain has its own reset port (``rst_n``, ``ring_rst_n``, ``trst_n``,
active low). A reset is asserted asynchronously and released synchronously by
one ``acm_reset_sync`` per domain at each level. Every other flop of the
``clk`` and ``ring_clk`` domains takes the synchronized reset synchronously,
because the ASAP7 scan flops have no asynchronous reset. The TAP's flops are
off the scan chains and clear asynchronously from the synchronized
``trst_n``, so that ``trst_n`` resets the TAP with ``tck`` stopped (IEEE
1149.1, the TRST* input). In test mode the synchronizer passes the reset port
straight through.

Core reset alone
   Every ``clk`` state is cleared: FIFOs, lookup, overflow table, credit
   counters (to zero), counters, the slices' contexts (all empty, last closed
   generation 0) and egress. The memories are not cleared by reset, so after
   release the lookup runs INIT, which writes zeros to every directory set and
   job entry in 256 cycles. ``ing_ready`` and ``crd_ready`` stay low until
   INIT is done, and ring accesses to the job table wait. Ring frames wait in
   the stations and are not lost. Jobs must be reloaded after a core reset.

Ring reset alone
   The ring stations of both levels are cleared and ``ring_in_ready`` is low.
   A frame in flight on the ring is lost. The core is not affected, and an
   access already handed to the core completes and its answer is dropped.

TAP reset alone
   The TAP goes to Test-Logic-Reset with IDCODE in the instruction register at
   once, whether or not ``tck`` runs. An MBIST run in progress is not stopped.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Settings
     - Meaning
   * - func
     - ``scan_en`` = 0, ``test_mode`` = 0
     - normal operation at 1 GHz (900 MHz in release 1.2)
   * - shift
     - ``scan_en`` = 1, ``test_mode`` = 1
     - scan shift with ``clk`` and ``ring_clk`` at 100 MHz
   * - mbist
     - ``scan_en`` = 0, ``test_mode`` = 0
     - at-speed March C- on all 38 SRAMs through the wrappers' test inputs

MBIST is started from the TAP and runs in six March C- engines in parallel.
The top has one for its two 256x64 SRAMs and one for its four 32x46 SRAMs, and
each slice has one for its eight SRAMs. The TAP's start pulse lasts one
``tck`` period, so it crosses to ``clk`` as a level through ``acm_sync`` and is
edge-detected there. The ``tck`` period must therefore be at least two ``clk``
periods. MBIST is run with no traffic. March C- is ten operations per address,
so a 256-word macro takes about 2,600 cycles.

At the start the top drops any free it holds, and ``ing_ready`` and
``crd_ready`` go low. Each slice clears its contexts, pipeline and egress as at
reset but keeps its counters, and holds ``acc_ready`` low until its engine has
finished. The lookup ignores the done levels of the previous run for 15 cycles
after the start. When every engine has finished, the top runs INIT again.

Each slice has four scan chains and the top has four. The TAP is not on the
chains. The RTL ties ``scan_out`` to zero and the chains are stitched in the
layout.

Floorplan
=========

::

     north edge: ring, TAP, test
    +------+-----------------+--+-----------------+
    |      |   u_slice0      |  |   u_slice1      |
    |spine |   (near)        |ch|   (far)         |
    | top  +-----------------+--+-----------------+
    | logic|   u_slice2      |  |   u_slice3      |
    | SRAMs|   (near)        |ch|   (far)         |
    +------+-----------------+--+-----------------+
     west edge: ingress, egress, credits, port down

The top's logic and its six SRAMs form a spine, 48.38 um wide, along the west
edge for the full height of the die. The job table SRAMs stand one above the
other at the middle of the spine's height, next to the lookup logic, and the
directory SRAMs stand in a column west of them with their pins facing the same
channel. The four slices sit east of the spine in two rows. All four have the
same orientation, with the long edge on the west facing the spine and every
pin on that edge. The channel between the slice columns is 8.64 um, and the
one between the rows is 8.96 um after rounding to the placement grid. Soft
placement blockages keep the top's logic out of the channels, so that its wires
do not crowd them. With a 1.08 um core margin the die is 284.69 x 349.38 um,
0.0995 mm2.

Each slice's two banks are rows of four 256x64 macros at the east end of the
slice, bank 0 along the north edge and bank 1 (mirrored) along the south edge.
A row is 4 x 16.72 um of macros with a 4.32 um channel on the west side of each
column, about 80 um, and 42 um tall. The macro pins are all on the west edge on
M4, facing the lane logic, and each channel takes their wiring and the hold
buffers of the macro inputs. The rows are placed so that the macro pins meet
the M4 tracks. The datapath lies between the banks, next to the pins.

The top's buses to the far slices (``u_slice1``, ``u_slice3``) run east on M6
over the near slices in two corridors through the middle of the slice, between
the bank rows. Each corridor is a sixth of the slice's height, so together they
take a third, and a 5.4 um band of the slice's own M6 supply straps runs
between them to keep the M5 straps that feed the middle of the slice short.
The slice keeps its own M6 wires and straps out of the corridors, and its
abstract shows them open. All slice pins lie in line with the corridors, so the
top's wires reach a far slice's pins without turning.

Routing layers and power grid
=============================

The slices route on M1 to M6 and leave the corridors to the top. The top
routes up to M7. M8 and M9 carry power only.

The bumps form a 5 x 6 checkerboard at a 50 um pitch, with VDD and VSS
alternating, and land on M9 over the whole die, half of each supply. Each 16 um
bump pad is modelled as source points on the M9 straps under it. The top's
grid is M9 and M8 straps, joined down through M7 to the slices' M6 straps,
which are the slices' power pins. The slice grid is M1 and M2 followpins and M5
and M6 straps, with M5 and M6 straps over each SRAM down to its M4 power pins.
The spine uses the same followpins and M5 and M6 straps.

Spare cells
===========

From release 1.1 both levels carry spare-cell groups, so that a fix after
tape-out can be made in metal alone. Each group holds 28 cells, chosen from what
a change of this design's control logic needs:

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Cell
     - Count
     - Why
   * - ``SDFHx1``
     - 4
     - the flop that the scan swap gives, so that an added register can join a
       chain; a change of one status bit needs a register and a two-flop
       synchronizer
   * - ``NOR2x1``
     - 4
     - the synchronous reset of every register here, since the scan flop has
       no reset pin and only ``QN``: one for each added flop
   * - ``OR2x2``
     - 3
     - merging a new term into a register's existing next state, one a term
   * - ``AND2x2``, ``NAND2x1``
     - 2 each
     - decode terms
   * - ``AO21x1``, ``AO22x1``, ``OA21x2``, ``OA22x2``
     - 2, 1, 2, 1
     - the AND-OR and OR-AND forms of the synthesized next-state logic
   * - ``INVx1``
     - 2
     - polarity, since every flop gives only ``QN``
   * - ``XOR2x2``
     - 1
     - a compare or parity fix
   * - ``BUFx2``
     - 2
     - a hold delay or a buffer on a long new net
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the low tie of the group's inputs, and a spare high constant

The cells of a group lie side by side in up to four rows, 4.6 um wide. Every
input, clock pins included, is on the group's tie-low net ``spare_gNN_low``,
which the router wires on M2 and above, and every output is open. The cells
are placed ``FIXED`` with the flow's own placement, held against repair (the
flops are not, since the tree builder stops at a held flop) and named
``spare_gNN_KIND``, so that ``spare_*`` lists them. Their clock pins are tied,
so the scan stitch, which follows clocks, leaves them off every chain.

Groups are placed on a grid over each level's standard-cell area, moved by at
most half a pitch where a point falls on a macro:

* The slice's groups sit on a 28 um grid over the core between and beside its
  SRAM rows, kept one pin channel (4.32 um) clear of the SRAMs: 18 groups, 504
  cells, 1.4% of the routed slice's cells.
* The top's groups sit in the spine on a 20 um by 28 um grid, with one more
  beside each unit that an MBIST, TAP or register change reaches first (the
  TAP, the MBIST control, the register block, the ring station and the
  lookup): 28 groups, 784 cells, 1.5% of the routed top's cells. They stay out
  of the channels between the lookup's SRAMs and 8 um clear of the slices,
  where the buses leave the spine. The strip between the spine and the slices,
  and the channels between slices, hold only the buses' repeaters and hold
  buffers, and have no groups.

Every point of that area lies within 30 um of a group: the worst is 19.9 um in
the slice and 25.9 um in the top (``scripts/check_spares.py``, which
``make checks`` runs on both routed levels).

Metal-only changes
------------------

A change on the spares is made by ``make eco`` from the routed top of the
release that it mends, built from that release's commit, and never touches
that build's database or scripts. The checkout holds the changed RTL and
bench, and the changed RTL is synthesized for the equivalence check (release
1.1's change was a patch applied to a copy of the sources; release 1.2 has it
in its RTL). The change script names each gate of the change by its role;
each role takes the free spare of its kind nearest the cells that it connects,
under the spare's own name. A flop takes its clock from the nearest leaf of its
clock whose wires stay on M2 to M5, and an input whose net climbs higher is
taken from a buffered copy of the same signal where one stays low. Every net
whose pins change loses its wires and is routed again on M2 to M5, in a session
that turns every other net into fixed special wires, and the routed nets are
spliced into the changed layout. Nets that the change joins and that ran higher
lose those wires, so the masks that change are counted per run.

Release 2.0: the 1 GHz speed grade
==================================

Release 2.0 is the 1 GHz grade of the same block. ``clk`` runs at 1.000 ns in
the func and mbist modes and at 10 ns in shift. Everything else is as in
release 1.2: the function, register map and testbench, ``LANES`` = 4, the
outline, floorplan and channels, the spare groups, the routing layers, the
port budgets in ps (550 ps ``ing_*``, 450 ps ``port_down``, 500 ps ``egr_*``,
4 ns ring, 8 ns TAP), the uncertainties (30 ps setup, 8 ps hold), the 5% OCV
derates and the IR-drop shares (1.8% top and 0.6% slice at the workload).
Release 1.2 remains the 900 MHz part and is built from its own commit
(7695e1a).

The locked limits carry the 1 GHz period and the SRAM power of the 1 GHz
workload, 3.333 mW per 256x64 and 0.889 mW per 32x46 macro, which are the
specification's 900 MHz figures for the same accesses. The constraints set
``clk_period`` to 1000 ps at both levels, and the slice's port share stays 40%
of the period, now 400 ps from the mean clock arrival. A rebuild of release
1.2, or a fix on a 1.2 part, is signed off against the 900 MHz limits that it
was built for. Those limits must be put back in the locked limits for that
work, because its commit fails the lock check against the 1 GHz ones.

Every figure measured on a layout elsewhere in this specification comes from
release 1.2 or an earlier release, at 1.111 ns, until the grade's release run
replaces it. The figures that follow from the period are derived under Sizes
and margins for both releases. Every time inside the block is counted in
``clk`` cycles, so the same register values give shorter times at 1 GHz. A
timeout tick (``TICK_PERIOD``, 1,024 cycles after reset) lasts 1.024 us
against 1.138 us at 900 MHz, and the switch sets ``TICK_PERIOD`` for the time
it wants.

Goals
-----

At 1.000 ns every path between registers loses 111 ps, so release 1.2's
layouts would miss setup by about 20 ps in the slice, 37 ps at the top and
49 ps in flat timing (estimate). Release 2.0 must meet the goals below, and
release 1.2's figures are given beside them (run r31, at 1.111 ns).

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Release 2.0 goal
     - Release 1.2 (r31)
   * - setup at SS
     - at least +20 ps at each level and +15 ps in flat timing
     - +91.2 ps slice, +74.5 ps top, +62.6 ps flat
   * - hold at FF
     - at least +5 ps at each level and in flat timing
     - +9.7 ps slice, +6.2 ps top, +10.6 ps flat
   * - the flow's hold at FF
     - within 2 ps of sign-off's, or more pessimistic
     - within 0.2 ps
   * - clock insertion at SS
     - slice at most 185 ps with 30 ps of skew, top at most 390 ps
     - slice 182.9 ps with 23.0 ps, top 345.6 ps
   * - power at the TT workload
     - at most 37.96 mW per slice and 192.5 mW at the top
     - 32.539 mW per slice, 164.98 mW at the top
   * - hold buffers by source at FF
     - slice at most 2,754; top's own paths and slices at most 325; port
       paths counted apart
     - slice 2,203; top 260; ports 668
   * - SLVT cells
     - at most 35% at each level, reported by unit
     - 1.3% and 0.7%, clock trees only
   * - port skew
     - 5% of the period, 50.0 ps
     - 11.0 ps slice, 23.3 ps top (limit 55.6 ps)
   * - IR drop at 1.25 times the 1 GHz workload
     - 3% per rail, with the shares of the two levels
     - VDD 1.84%, VSS 1.89% at 900 MHz, both levels added
   * - sustained rate
     - at least 90% of 4 x ``LANES``, 14.4 elements per cycle
       (14.4 G elements/s at 1 GHz)
     - 15.90 elements per cycle (15.9 G elements/s at 1 GHz, 14.3 G at
       900 MHz)
   * - completion latency
     - at most 16 cycles (16 ns)
     - 14 cycles (14 ns at 1 GHz, 15.6 ns at 900 MHz)

The power goal keeps the energy of a cycle within 5% of release 1.2's. Each
figure is 1.2's scaled by 1000/900 and by 1.05: 32.539 mW x 1.1667 = 37.96 mW
per slice and 164.98 mW x 1.1667 = 192.5 mW at the top. The hold buffers are
reported by source against release 1.2, and the target check allows 1.2's
counts plus a quarter (2,203 x 1.25 = 2,754 rounded up, and 260 x 1.25 =
325).

Every other item of release 1.2 holds: the outline, channels and routing
layers, DRC and LVS, the port budgets in ps, the spares, scan shift at 100 MHz
with the engine flags on chain 3, at-speed MBIST on the final netlists (now at
1.000 ns), the hand-off views, and CI within 20 minutes.

Closure
-------

You start by timing release 1.2's routed layouts at 1.000 ns, at both levels
and flat (``make period-timing``), which sorts every failing endpoint by unit
and by cause: port, SRAM, hold buffer, clock skew, wire or logic depth. Each
cause is then fixed where it arises, in this order:

#. Placement and repair. Setup repair may take LVT and then SLVT cells on
   failing paths only, with no blanket swap, and the SLVT share is reported by
   unit. The clock trees keep their release 1.2 cells unless a report shows a
   cause to change them.
#. The RTL, only for a path that the reports show cannot meet its goal by
   sizing and threshold voltage. A change is a retiming inside one level that
   keeps every port's cycle behaviour. The locked testbench passes unchanged,
   the completion latency stays within 16 cycles, and an arrival and a prune on
   one context are still merged and tested for completion in one cycle.
#. The boundary. The slice has 0.400 ns outside its pins against 0.570 ns
   inside. The top's longest wire to a far slice (about 250 ps at SS,
   estimate) and ``acc_ready`` into the crossbar's load enable must fit the
   0.400 ns.

In the clock runs of release 1.2 the repair on the global routes overflowed five
tops beside the upper pins of ``u_slice2``, at 160 to 189% of the tracks at the
spine's east edge (run r29). At 1 GHz the repair adds more buffers there, so
that congestion is fixed at its cause first and judged at global route. The
SRAMs keep their typical-only views with the 10% derate, so paths through them
remain estimates.

The 900 MHz chip
----------------

Inside the block every constraint keeps its value in ps or scales with the
period, so a layout that meets 1.000 ns also meets 1.111 ns. One timing run of
the 2.0 layouts at 1.111 ns with the flow's timer and release 1.2's constraints
(``make period-timing PERIOD_SDC_COMMIT=7695e1a``) shows this, at both levels
and flat. That run covers the block's side only.

The port budgets count from the mean clock arrival at the top's port
registers, and the rebuilt trees move it (336 ps at SS and 205 ps at FF for
``clk`` in release 1.2). If it moved to 360 ps at SS and 220 ps at FF, a chip
that kept 1.2's figures would see ``egr_*`` 24 ps late and lose 15 ps of hold
on every input at FF. The grade is therefore not a drop-in for release 1.2's
timing views. A chip takes it with its own views and re-times its side to
them. The integration notes give the arrivals of ``clk`` and ``ring_clk`` at
the port registers at SS, TT and FF for releases 1.2 and 2.0 side by side.

Sizes and margins
=================

Figures in this section marked as estimates rest on the first estimate of the
cell counts or on the typical-only SRAM model. The others come from synthesis
and layout runs of release 1.2 and earlier. Figures that follow from the
period are given for the 1 GHz grade (1.000 ns), with release 1.2's (1.111 ns)
beside them.

Planned size
------------

The planned size is the synthesized size of the frozen RTL, as the production
synthesis builds it flat in the build of run r19. The top's own logic is
42,402 cells with 11,713 flops, and the slice is 28,530 cells with 7,739
flops. This replaces the first estimate of 16,000 cells for the top and 26,000
for the slice. The top is synthesized against the routed slice's timing view,
so its count moves with the slice's layout: against the view of run r11 it was
41,760 cells with the same flops (run r12), 112 buffers fewer and fewer cells
in LVT. The sign-off limits still plan 32,000 cells for the top and 52,000 for
the slice, so the size check allows 48,000 and 78,000 cells.

In release 1.1 the top synthesizes to 40,923 cells from the same RTL, because
the top's synthesis reads the slice's slow timing view, which the slice's
spares changed, and to 41,429 cells from the patched RTL of its metal-only
change. The spares themselves are added in layout, not in synthesis. In
release 1.2, with the per-engine flags in the RTL, the top synthesizes to
41,507 cells against the slice's new view.

The split by unit comes from a second synthesis of the same RTL with every
module kept (``make unit-sizes`` on the build of run r19), because the flat
netlist names only its flops by unit. The same command synthesizes the flat
netlist again and finds it equal to the production netlist. Kept borders stop
synthesis from merging logic across them, mostly inverters, so the kept build
is larger than the flat one by 450 cells (1.1%) at the top and 1,846 cells
(6.5%) in the slice. Its flops match the flat netlist's, except for eight bits
of the ingress FIFOs' held routes that flat synthesis finds unread.

.. list-table:: Top's own logic, units kept (run r19)
   :header-rows: 1
   :widths: 24 10 9 57

   * - Unit
     - Cells
     - Flops
     - What sets the size
   * - ingress FIFOs (4)
     - 12,376
     - 3,388
     - 4 streams x 5 beats x 132 bits (data and beat index), each bit with a
       write enable and a five-way read multiplexer, and per stream two
       50-bit routes and the 29-bit key, 847 flops
   * - egress stores and credits
     - 11,495
     - 3,983
     - per slice a 162-bit spine register, a four-beat store of 132 bits
       with two 30-bit headers and a 161-bit output register, 911 flops, and
       32 eight-bit credit counters chosen by parent port
   * - crossbar
     - 7,891
     - 1,692
     - 4 slices x 2 registers (output and skid) x 208 bits, each loaded from
       a four-way stream select. A beat is 128 data bits and 80 bits of
       sideband, 32 of them the live mask.
   * - lookup
     - 3,489
     - 860
     - three pipeline stages, with four 46-bit directory words and the
       101-bit job entry registered in stage 2, the write record and its
       forwarding compares
   * - table access
     - 2,034
     - 599
     - a spine and a held register of 33 bits per slice for the frees, two
       64-bit entry registers, the 101-bit ring read-back and the window
       update
   * - top registers
     - 1,796
     - 354
     - six 32-bit counters, the job staging registers and the read
       multiplexer over the 32 credit counters
   * - overflow table
     - 1,235
     - 288
     - 8 entries of 36 bits (valid, key, way, set, generation) and eight
       24-bit key compares
   * - ring station
     - 864
     - 253
     - frame registers of both clocks and the core handshake
   * - prune and timeout
     - 618
     - 174
     - two 32-bit port-down stages, the tick counter and the timeout
       registers of four slices
   * - MBIST engines (2)
     - 372
     - 43
     - March C- control and compare of 2 x 64 and 4 x 46 bits
   * - table SRAM wrappers (6)
     - 366
     - 0
     - test multiplexers at the macro inputs
   * - TAP
     - 217
     - 60
     - 32-bit data register, instruction register and status synchronizers
   * - top glue
     - 53
     - 12
     - discard events and the slices' test results
   * - MBIST control
     - 34
     - 11
     - start and done crossing
   * - reset synchronizers (2)
     - 12
     - 4
     - two stages each
   * - total, units kept
     - 42,852
     - 11,721
     -
   * - production netlist, flat
     - 42,402
     - 11,713
     - the planned size

.. list-table:: Slice, units kept (run r19)
   :header-rows: 1
   :widths: 24 10 9 57

   * - Unit
     - Cells
     - Flops
     - What sets the size
   * - context state (32)
     - 10,686
     - 2,240
     - 32 contexts x 70 bits (remaining 32, chunk 16, job 8, parent 5,
       generation 4, five flags), the prune and arrival logic of 32 x 32
       remaining bits, and 32-way reads for egress, frees and registers
   * - FP32 lanes (4)
     - 3,695
     - 440
     - ``LANES`` three-stage FP32 adders with alignment shift, leading-zero
       count, normalization and rounding
   * - accumulate pipeline
     - 3,356
     - 1,256
     - the 256-bit read data register, three 128-bit pass stages and two
       256-bit write-back words
   * - input buffer and issue
     - 2,991
     - 1,064
     - four 208-bit buffer entries and the 208-bit issue stage
   * - egress skid buffer
     - 2,738
     - 1,669
     - 12 entries of 138 bits (``HOLD_BEATS + floor((PASSES + 5) / PASSES) +
       1`` entries of beat, context, index and hold flag)
   * - pin, egress and free registers
     - 1,986
     - 463
     - 209 accumulate pin bits, 42 prune pin bits, 168 egress pin bits and
       the free offer
   * - slice registers
     - 1,601
     - 203
     - four 32-bit counters and the read multiplexer over 32 contexts
   * - drain and rounding
     - 1,420
     - 119
     - eight BF16 rounders and the 32-bit pending and free vectors
   * - ring station
     - 875
     - 253
     - as at the top
   * - bank SRAM wrappers (8)
     - 604
     - 0
     - test multiplexers at the macro inputs
   * - MBIST engine
     - 412
     - 28
     - March C- control and compare of 8 x 64 bits
   * - reset synchronizers (2)
     - 12
     - 4
     - two stages each
   * - total, units kept
     - 30,376
     - 7,739
     -
   * - production netlist, flat
     - 28,530
     - 7,739
     - the planned size

The top's size is set by the beat-wide storage. Between the west-edge pins and
the slice pins and back, a beat with its sideband is registered 13 times (five
FIFO slots, the crossbar's output and skid registers, the spine register, four
store slots and the output register), and each of these registers is built
four times, once for each stream or slice. The ingress FIFOs, the
crossbar and the egress stores hold 9,063 of the 11,721 flops and 74% of the
cells. Each stored bit costs about three cells, the flop, its load multiplexer
and an inverter, because the kit's scan-ready flops have only an inverted
output and synthesis keeps every register's stored polarity. The flat netlist
has 9,422 inverters, 7,713 of them right behind a flop. In the slice the 32
contexts' state is a third of the cells.

No cell of either netlist lacks a reader. The only cells without a function of
their own are 16 duplicated flops at the top and one in the slice (run r19).

Area
----

A 256x64 macro is 16.72 x 42.0 um, 702 um2, and a 32x46 macro is 6.08 x
11.2 um, 68 um2. The slice outline is derived from its synthesized netlist and
was frozen with the RTL. Utilization is counted as in the floorplan, the
synthesized cells and the SRAMs over the core area. The frozen netlist's cells
take 4,347.9 um2 and its eight SRAMs 5,617.9 um2, so at 54% utilization the
core needs 18,455 um2. At a 3:2 ratio, rounded to the site and row grid, the
core is 111.024 x 166.86 um (53.8%), and with a 1.08 um margin on each side the
die is 113.184 x 169.02 um. Scan flops, taps, the clock tree and repair buffers
come after the outline, so the same core is about 58% full after placement and
60% after routing (run r09).

The spine's width is set by the top's cell and SRAM area at 50% utilization
over the spine's height of two slices and their channel, and is at least the
width of the SRAM column.

Pins against the edge
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Slice pin group
     - Signals
   * - clocks and resets
     - 4
   * - accumulate stream (``acc_*``)
     - 210
   * - egress (``egr_*``)
     - 164
   * - prunes (``port_down``, ``tmo_*``)
     - 42
   * - frees (``free_*``)
     - 35
   * - ring
     - 68
   * - scan and MBIST
     - 13
   * - total
     - 536

Slice pins are placed on M4 on every second track (0.096 um) and only within
the span of the two corridors and the band between them, 2 x 28.2 + 5.4 =
61.7 um. That span holds about 640 pin slots. The 536 signals in seven groups
(ring, test, frees, prunes, clocks, accumulate stream, egress, north to south)
with four empty slots between groups take 560 of them, about 87%. The whole
169.0 um edge would hold about 1,760 slots at that pitch, so there is room to
widen the span if the pin count grows. The top's west edge carries 1,347
signals (652 ingress, 656 egress, 7 credit and 32 port down) on M4, north and
south of the spine's SRAM column, whose M4 blockage would close the pins' way
in. The ring, TAP and test pins (117 signals) sit on M5 on the spine's part of
the north edge.

M6 corridors
------------

A third of the slice's 169.0 um height is 56.3 um, or 880 M6 tracks at the
0.064 um pitch. About 530 wires of each far slice cross its near slice and use
about 60% of the corridor tracks. The leftover tracks allow for detours around
the near slice's pin fan-out and for the top's own wires.

Port budgets across the slice boundary
--------------------------------------

Every slice input and output is registered at the pin. The exceptions are the
ring ports, which belong to the 10 ns ``ring_clk`` domain and are handled
inside the ring station, where ``ring_in_ready`` and ``ring_out_valid`` are
each the AND of two flops. The top drives every slice input from a register and
takes every slice output into a plain spine register, except ``acc_ready``,
which goes into the crossbar's load enable (see Crossbar). A path across the
boundary is therefore one register to one register, and the period is split
as follows.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Share of the period
     - Release 2.0, ns
     - Release 1.2, ns
   * - outside the slice (top register, its buffers, the top wire)
     - 0.400
     - 0.444
   * - setup uncertainty
     - 0.030
     - 0.030
   * - inside the slice (pin to register, or register to pin)
     - 0.570
     - 0.637
   * - period
     - 1.000
     - 1.111

The slice is constrained with an input and output delay of 40% of the period
(0.400 ns, and 0.444 ns in release 1.2) on every core-clock pin, measured from
the mean clock arrival. Its reset pins are checked as recovery and removal in
its timing views, so that the top has no unconstrained endpoint. The longest
top wire runs from the spine to a far slice's pins, at least 122 um of
unbuffered M6 (the near slice and the channel) in line with the corridor. With
the register's clock-to-output and buffers it takes about 250 ps at the slow
corner (estimate), inside the top's 400 ps. ``acc_ready`` carries logic as well
as the wire, because it drives the load enable of the crossbar's output
register, and it must fit the same share.

Sign-off holds every register on a port path within 5% of the period of the
mean clock arrival at every corner. That is 50.0 ps at 1.000 ns (55.6 ps at
1.111 ns), at both levels. The scan ports are held still outside shift and take
10% of the period in the func and mbist modes, 100 ps (111 ps in release 1.2).

Lookup timing
-------------

The SRAM clock-to-output is 0.218 ns in the typical-only model and is derated
by 10% to 0.240 ns. In the read cycle the read data goes straight into a
register beside the macro, which with the wire and setup uses about 0.3 ns,
30% of the 1.000 ns period (27% of 1.111 ns). Comparing in the same cycle
would put a corner-free 0.240 ns in front of about ten levels of compare and
select logic, so the compare has a cycle of its own (``t+3``). That cycle
gives the full period to roughly ten levels, where 13 to 16 fit at 1.000 ns
(14 to 18 at 1.111 ns). These are estimates, as is every path through the
SRAMs. In the read cycle the address runs from the request registers through
the arbiter and the address multiplexer to the macro pins, which need 0.050 ns
of setup.

IR drop
-------

The limit is 3% per rail at 1.25 times the peak workload power. Drop scales
with current, so at the peak workload the limit is 3% / 1.25 = 2.4%. It is
shared as 1.8% for the top (bumps to the slices' M6 pins) and 0.6% for each
slice (its pins to its cells), because the drops of the two levels add. At
the nominal 0.7 V that is 12.6 mV for the top and 4.2 mV for each slice.

The peak workload is the sustained testbench run. Each SRAM counts at its
whole figure from the limits, 3.333 mW per 256x64 and 0.889 mW per 32x46 at
1 GHz. These are the specification's 3 mW and 0.8 mW at 900 MHz for the same
accesses, which release 1.2 uses. The kit's fakeram Liberty carries about
2.4 mW of clock-pin internal power per macro at 900 MHz (2.7 mW at 1 GHz), so
the flow gives the power analysis SRAM timing views without internal power,
made at run time outside the repository, and the macro figures stand alone.
The cells' power is scaled with the clock from the first estimate.

.. list-table:: Power and supply current at the peak workload (estimates)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 2.0, 1 GHz
     - Release 1.2, 900 MHz
   * - 38 SRAMs, 34 of 256x64 and 4 of 32x46
     - 116.9 mW (34 x 3.333 + 4 x 0.889)
     - 105.2 mW (34 x 3 + 4 x 0.8)
   * - cells
     - 88.7 mW
     - 79.8 mW
   * - engine, on 0.0995 mm2
     - 205.5 mW, 2.1 W/mm2
     - 185 mW, 1.9 W/mm2
   * - current at 0.7 V
     - 294 mA
     - 264 mA
   * - each of the 15 VDD bumps, at the workload and at 1.25 times it
     - 19.6 mA, 24.5 mA
     - 18 mA, 22 mA
   * - one slice, of which its eight SRAMs
     - 44.4 mW, 26.7 mW
     - 40 mW, 24 mW

The M8 and M9 straps must therefore be wide. The IR-drop limits in percent do
not change with the clock. Release 1.2 drew 164.98 mW at 900 MHz (run r31),
below the estimate, and its drops at 1.25 times the workload, both levels
added (VDD 1.84%, VSS 1.89%), scale to about 2.04% and 2.10% at 1 GHz
(estimate).
