=============================
Glauconite-ACM specification
=============================

Glauconite-ACM is the reduction-tree aggregation context manager of a 32-port
AI fabric switch. Each reduction job is one node of a tree, with a set of
child ports, one parent port and a timeout. The children send their data in
chunks of 128 BF16 elements. The engine adds the chunks of every child in
FP32, rounds the sum to BF16 and sends it to the parent port once every live
child has arrived or has been pruned.

The engine is built in ASAP7 for a 900 MHz core clock (1.111 ns). It has one
top level, ``acm_top``, and four identical hardened slices, ``acm_slice``
(instances ``u_slice0`` to ``u_slice3``). The top holds the job table, the
context directory, the crossbar, the parent credits, the timeout scanner and
the register ring. Each slice holds 32 contexts with their partial sums and
eight FP32 accumulate lanes. There are 38 SRAM macros in all: eight
``fakeram_256x64`` in each slice, and two ``fakeram_256x64`` and four
``fakeram_32x46`` in the top.

Ports, packet formats, registers and the rules you verify against are given in
``interface.rst``. Integration with the switch is described in
``integration.rst``.

Data flow
=========

A packet is one chunk from one child. It has 16 beats of eight BF16 elements
(128 bits), and every beat carries the same sideband (job, chunk, source port)
with its beat index, so there is no header beat.

#. Each of the four ingress streams enters a six-beat FIFO at the west edge.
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
   banks, one beat per cycle.
#. The packet of the last remaining child is the completing packet. Its sums
   are final as they leave the adders, so they are rounded to BF16 and sent to
   the slice's egress instead of being written back.
#. A context whose last children are pruned (port down or timeout) is drained
   instead. The drain reads the 16 partial-sum words, rounds them and sends
   them to the egress.
#. The top takes one parent credit at a chunk's beat 0 and sends the 16 beats
   out of the west edge. After the last beat has left the slice, the slice
   frees the context. The top marks the chunk done in the job's window and
   then clears the directory entry.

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
     - four west-edge ports, four six-beat FIFOs, lookup requests at beat 0
   * - top
     - lookup
     - directory (four 32x46 SRAMs), job table (two 256x64 SRAMs), three-stage
       lookup pipeline with write forwarding, allocation, eight-entry overflow
       table, free queue, job windows, INIT sequencer
   * - top
     - crossbar
     - 4x4 packet-locked switch, one register stage each way in the spine
   * - top
     - egress and credits
     - 32 parent credit counters, credit gate and discard per slice egress
   * - top
     - prune and timeout
     - port-down register and broadcast, 16-bit tick counter, timeout scanner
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
     - bank scheduler, ``LANES`` pipelined FP32 adders, write-back,
       completing-packet path
   * - slice
     - drain and egress
     - completion queue, BF16 rounding, eight-beat egress skid buffer, free
       request
   * - slice
     - ring and MBIST
     - slice ring station and registers, March C- engine for the eight SRAMs

Ingress
-------

Each stream has a six-beat FIFO. The write of beat 0 raises the lookup
request, and beat 0 can leave the FIFO six cycles later, after the request
register, the port grant, the three stages and the result register. The beats
behind it fill the FIFO meanwhile, so the depth decides how much of the lookup
is hidden. A four-beat FIFO would stall the stream longer at every packet and
at every write that holds the lookup port. A beat leaves the FIFO when the
crossbar has taken it. The beats of a consumed packet leave one a cycle and go
nowhere.

Lookup
------

The directory is four-way set-associative, one 32x46 SRAM per way, with the
tag compare of a four-way set-associative cache (Memory Architectures, Handbook
of Hardware/Software Codesign, section 13.2.1 Cache Memory). The set index is
``job[4:0] ^ chunk[4:0]``, so the 32 chunks in a job's window fall into 32
different sets. A directory word holds ``valid``, the 24-bit key, a 16-bit
deadline, a 4-bit generation and an overflow flag (46 bits). The job table
entry (128 bits over the two 256x64 SRAMs) holds the child mask, parent port,
timeout, enable bit, window base and the 32-bit done map.

The requests are registered. In the cycle before stage 1 the arbiter picks
one stream request or one internal access (allocation, free, window update,
timeout scan, ring access, INIT) and drives the macro address.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 1
     - The four directory ways and the job entry are read. The read data is
       registered right after each macro.
   * - 2
     - The write made in the previous cycle is forwarded into the read data.
       The four 24-bit keys are compared with the request key, the source,
       enable and window checks are made, and the eight overflow entries are
       searched beside the set.
   * - 3
     - The write made in the previous cycle is forwarded again. The lookup
       decides to hit, allocate, consume or retry. An allocation writes the
       directory word (valid, key, next generation,
       ``deadline = now + timeout``) and takes the port for that cycle.

The macros are single-port, so every write takes the port and holds stage 1
for one cycle. The port goes first to an allocation, then to the free and ring
accesses, then to the timeout scan and last to the streams. Because stages 2
and 3 each take in the write of the previous cycle, a lookup sees every write
made after its read. A key written since the read counts as a hit and a way
written since the read counts as taken. Two packets of one new chunk in
consecutive lookups therefore get the same context, and two new chunks of one
set never get the same way.

On a miss a free way is taken, preferring way ``(job[1:0] + chunk[1:0]) mod
4`` and then the next free way in the order pref+1, pref+2, pref+3. The
preference rotates a job's chunks over the four slices. When all four ways are
taken the key goes into the overflow table, which maps it to any free context,
and that context's own directory slot is marked taken (valid with the overflow
flag). Only when the overflow table is also full does the packet retry, and
its stream stalls until a context is freed or a timeout frees one.

Crossbar
--------

The crossbar holds a slice for a whole packet and arbitrates round-robin
between streams at packet boundaries. A slice therefore never sees two packets
interleaved. Each direction has one register stage in the spine, and the
slice registers every pin again. The crossbar forwards each beat with the
context, generation, source, beat index, job, chunk, parent, the live mask
(``child_mask & ~port_down`` at lookup) and the partial flag
(``live != child_mask``).

Slice accumulate pipeline
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - pin
     - ``acc_*`` is registered at the slice pin.
   * - buffer
     - A four-beat input buffer holds the beats that arrive after
       ``acc_ready`` falls, because the top sees the registered ready a cycle
       late. An empty buffer is passed through.
   * - 0
     - At beat 0 the context's generation and source bit are checked and the
       context is opened if it is empty. The bank read is issued for every
       packet that accumulates and is not the first.
   * - 1
     - The read data is registered right after the macros. The incoming BF16
       elements are widened to FP32.
   * - 2 to 4
     - ``LANES`` FP32 adders (alignment, addition, normalization with flush
       to zero and rounding).
   * - 5
     - The sums are written back. For the completing packet they go to BF16
       rounding and the egress skid buffer instead.

The first packet that accumulates into a context writes its converted values
without a read. This also overwrites whatever an earlier chunk left in those
words. The final beat of a packet, its arrival, clears the source's bit in
the remaining vector in the same cycle as any prune of that context, and the
merged vector is tested for completion in that cycle. A context is never
complete while a packet of it is in flight.

A packet is the completing packet when, at its beat 0, its source is the only
remaining child. Its bit is cleared at beat 0. It starts only when the slice's
egress is idle and otherwise waits at beat 0 while the input buffer fills and
``acc_ready`` falls. The first egress beat therefore leaves before the last
child's final beat has arrived.

Drain and egress
----------------

A context emptied by a prune or a timeout, with no packet in flight, is set
pending in a 32-bit completion vector. The drain serves the vector round-robin.
It reads the 16 words in beat order at one a cycle, rounds each sum to BF16
and writes the beats into the eight-beat skid buffer. A drain read has
priority over an accumulate read. A beat enters the pipeline only with a skid
entry reserved for it, so ``egr_ready`` can stop the drain or the completing
packet without losing a beat, and the eight entries cover the beats between a
read and its rounded result.

The top's egress stage takes the beats from the slice pins, takes one credit
from the parent's counter at beat 0, and drives the west-edge egress port of
the stream with the slice's number. A chunk whose parent port is down at
beat 0 is consumed without a credit and counted. After the slice's last beat
of a chunk has left the slice, the slice raises ``free_valid``. The free queue
in the top holds one free per slice and serves them round-robin, one at a
time. It reads the job's window, sets the chunk's done bit, advances the base
over the leading done bits and writes the window back, and only then clears
the directory slot.

Prune and timeout
-----------------

``port_down`` is registered at the top's pin, again in the spine, and once
more at the slice pin, three stages in all. Every cycle each open context
clears ``remaining[c] &= ~port_down``. A timeout prunes every remaining child
of one context. The tick counter advances every ``TICK_PERIOD`` cycles. The
scanner reads one directory set every 16 cycles through the lookup port, so a
whole sweep takes 512 cycles. A context taken through the overflow table keeps
its deadline in its own directory slot and is covered by the same sweep. Every
expired valid slot sends ``tmo_valid`` with the context and generation to its
slice. A repeated send is harmless, because the slice then finds no remaining
child or another generation.

Partial-sum banks and schedule
==============================

Each slice holds 32 contexts of 128 FP32 sums, 131,072 bits, in two banks of
four 256x64 macros. A bank word is 4 x 64 = 256 bits, one beat of eight FP32
sums. The bank is ``beat[0]`` and the address is ``{context, beat[3:1]}``.
This is the interleaving of a register file into banks, with conflicts
resolved by scheduling (Memory Architectures, Handbook of Hardware/Software
Codesign, section 13.1.2 Organizing Registers into Register Files).

The macros are single-port, so each bank does one access a cycle. The
read-to-write latency is five cycles, which is odd. While a packet's beat
``b`` is read from bank ``b[0]``, the write of beat ``b - 5`` goes to the other
bank, so a packet runs at one beat a cycle with one read and one write in
different banks every cycle. A packet has an even number of beats, so
back-to-back packets keep the alternation. After a gap of odd length the next
packet's beat 0 waits one cycle, because an accumulate read is issued only
when its bank is free both in its read cycle and in its write cycle. Writes
are never delayed.

A second read of one address comes at least 16 cycles after the first,
because the crossbar never interleaves packets in a slice. No bypass from the
write-back to the read is needed while the read-to-write latency stays below
16 cycles.

Per beat, the first packet of a chunk writes, the completing packet reads, and
every other packet reads and writes. A chunk of N children therefore needs at
most 32N - 16 accesses in its 16N beat cycles (when the last packet writes back
and a drain follows), and 32N - 32 with the completing packet. The two banks
offer 32N access slots in the same cycles, so the schedule holds one beat a
cycle for every N. Drains come only from prunes and timeouts and are not part
of the sustained rate.

Throughput
==========

Each slice accumulates one beat of eight elements per cycle, so the peak is
4 x ``LANES`` = 32 elements per cycle. The sustained testbench run
(``+test=workload``) must reach at least 90% of it, 28.8 elements per cycle.
It keeps every slice busy by sending each stream's chunks in the rotation that
the way preference gives, with jobs of two, three and four children and one
single-job case. The losses it has to cover are lookup-port writes, the
realignment cycle after an odd gap, the wait of a completing packet for an
idle egress, and the cycle that a stream can lose at each packet while beat 0
waits at the head of its FIFO for the lookup result.

Under uniform random traffic the crossbar is a 4x4 input-queued switch, and
head-of-line blocking limits it to about 65% of the peak (about 21 elements per
cycle, an estimate from the known saturation of such a switch). The
``+test=random`` run measures the real figure, which is recorded in ``runs/``.

``LANES`` is 8 as built. The value 4 is also legal and halves the throughput
(one beat in two cycles).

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
     - 1.111 ns (func, mbist), 10 ns (shift)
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
trees, and the top's tree is balanced to the slices' clock pins with the
insertion delay from the slice timing model. A ring access crosses between
``ring_clk`` and ``clk`` by a four-phase request and acknowledge through
``acm_sync`` with the address and data held stable. MBIST control and status
cross between ``tck`` and ``clk`` through ``acm_sync`` in the top. Clock gates
are instantiated only through ``acm_clock_gate``.

Resets
======

Each domain has its own reset port (``rst_n``, ``ring_rst_n``, ``trst_n``,
active low). A reset is asserted asynchronously and released synchronously by
one ``acm_reset_sync`` per domain at each level. Every other flop takes the
synchronized reset synchronously, because the ASAP7 scan flops have no
asynchronous reset. In test mode the synchronizer passes the reset port
straight through.

Core reset alone
   Every ``clk`` state is cleared: FIFOs, lookup, overflow table, credit
   counters (to zero), counters, the slices' contexts (all empty, last closed
   generation 0) and egress. The memories are not cleared by reset, so after
   release the lookup runs INIT, which writes zeros to every directory set and
   job entry. ``ing_ready`` and ``crd_ready`` stay low until INIT is done. Ring frames wait in the stations
   and are not lost. Jobs must be reloaded after a core reset.

Ring reset alone
   The ring stations of both levels are cleared and ``ring_in_ready`` is low.
   A frame in flight on the ring is lost. The core is not affected, and an
   access already handed to the core completes and its answer is dropped.

TAP reset alone
   The TAP goes to Test-Logic-Reset with IDCODE in the instruction register.
   An MBIST run in progress is not stopped.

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
     - normal operation at 900 MHz
   * - shift
     - ``scan_en`` = 1, ``test_mode`` = 1
     - scan shift with ``clk`` and ``ring_clk`` at 100 MHz
   * - mbist
     - ``scan_en`` = 0, ``test_mode`` = 0
     - at-speed March C- on all 38 SRAMs through the wrappers' test inputs

MBIST is started from the TAP and runs in every March C- engine in parallel,
two in the top (one per macro size) and one in each slice. It is run with no
traffic. March C- is ten operations per address, so a 256-word macro takes
about 2,600 cycles. At the start the slices
clear their contexts as at reset, and when the top's engine ends it runs INIT
again.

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

The top's logic and its six SRAMs form a spine, about 30 um wide, along the
west edge for the full height of the die. The job table SRAMs are placed next
to the lookup logic and the directory SRAMs beside them. The four slices sit
east of the spine in two rows. All four have the same orientation, with the
long edge on the west facing the spine and every pin on that edge. The
channels between slices are 12 um. The die is therefore 30 + 106 + 12 + 106 =
254 um wide and 160 + 12 + 160 = 332 um tall.

Each slice's two banks are rows of four 256x64 macros at the east end of the
slice, bank 0 along the north edge and bank 1 (mirrored) along the south edge.
A row is 4 x 16.72 um of macros with a 4.32 um channel on the west side of each
column, about 80 um, and 42 um tall. The macro pins are all on the west edge on
M4, facing the lane logic, and each channel takes their wiring and the hold
buffers of the macro inputs. The rows are placed so that the macro pins meet
the M4 tracks.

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

The bumps have a 50 um pitch, with VDD and VSS alternating, and land on M9
over the whole die. The 254 x 332 um die has room for about 5 x 6 bump sites,
half of each supply. Each bump pad is modelled as source points on the M9
straps under it. The top's grid is M9 and M8 straps, joined down through M7 to
the slices' M6 straps, which are the slices' power pins. The slice grid is M1
and M2 followpins and M5 and M6 straps, with M5 and M6 straps over each SRAM
down to its M4 power pins. The spine uses the same followpins and M5 and M6
straps.

Sizes and margins
=================

Figures in this section marked as estimates rest on the planned cell counts
(26,000 per slice and 16,000 in the top) or on the typical-only SRAM model.
They are replaced by measured figures after the first synthesis and layout.
``LANES`` = 8 is built, and the cell count at first synthesis is recorded in
``runs/``.

Area
----

A 256x64 macro is 16.72 x 42.0 um, 702 um2, and a 32x46 macro is 6.08 x
11.2 um, 68 um2. A slice holds 8 x 702 = 5,616 um2 of SRAM and about 3,400 um2
of cells (estimate, 26,000 cells). At 54% utilization that needs about 16,700
um2, so the slice is 106 x 160 um (16,960 um2) at a 3:2 ratio. The spine,
30 x 332 um, holds 2 x 702 + 4 x 68 = 1,676 um2 of SRAM and about 2,100 um2 of
cells (estimate), near 38%. Its width is set by the 16.7 um macros and by the
routing to the west-edge pins and the slices, not by the cells.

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
the span of the two corridors and the band between them, 2 x 26.7 + 5.4 =
58.7 um. That span holds 611 pin slots. The 536 signals in seven groups (ring,
test, frees, prunes, clocks, accumulate stream, egress, north to south) with
four empty slots between groups take 560 of them, or 92%. The whole 160 um edge
would hold 1,666 slots at that pitch, so there is room to widen the span if the
pin count grows. The top's
west edge carries 1,347 signals (652 ingress, 656 egress, 7 credit and 32 port
down) on 332 um. On M4 and M6 at four tracks each it has 1,729 + 1,297 = 3,026
sites, 45% used. The ring, TAP and test pins (117 signals) sit on the spine's
30 um of the north edge.

M6 corridors
------------

A third of the slice's 160 um height is 53 um, or 833 M6 tracks at the
0.064 um pitch. About 530 wires of each far slice cross its near slice and use
64% of the corridor tracks. The leftover tracks allow for detours around
the near slice's pin fan-out and for the top's own wires.

Port budgets across the slice boundary
--------------------------------------

Every slice input and output is registered at the pin, and the top's spine
registers drive and capture every slice pin. A path across the boundary is
therefore one register to one register, and the 1.111 ns period is split as
follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Share of the period
     - ns
   * - outside the slice (spine register, its buffers, the top wire)
     - 0.444
   * - setup uncertainty
     - 0.030
   * - inside the slice (pin to register, or register to pin)
     - 0.637
   * - period
     - 1.111

The slice is constrained with an input and output delay of 40% of the period
(0.444 ns) on every core-clock pin, measured from the mean clock arrival. The
longest top wire runs from the spine to a far slice's pins, about 130 um of
unbuffered M6 in line with the corridor, and with the spine register's
clock-to-output and buffers it takes about 250 ps at the slow corner
(estimate), well inside the top's share. Two top-side paths carry logic as
well as the wire and must fit the same share: the slice's egress pins feed
the credit and discard decision before the first top register, and
``acc_ready`` drives the load enable of the crossbar's output register.

Lookup timing
-------------

The SRAM clock-to-output is 0.218 ns in the typical-only model and is derated
by 10% to 0.240 ns. In stage 1 the read data goes straight into a register
beside the macro, which uses about 0.3 ns of the period with the wire and
setup. Comparing in the same cycle would put a corner-free 0.240 ns in front
of about ten levels of compare and select logic, so the compare is moved to
stage 2, where it has the full period for roughly ten of the 14 to 18 levels
that fit. In the cycle before stage 1 the address runs from the request
registers through the arbiter and the address multiplexer to the macro pins,
which need 0.050 ns of setup.

IR drop
-------

The limit is 3% per rail at 1.25 times the peak workload power. Drop scales
with current, so at the peak workload the limit is 3% / 1.25 = 2.4%. It is
shared as 1.8% for the top (bumps to the slices' M6 pins) and 0.6% for each
slice (its pins to its cells), because the drops of the two levels add. At
the nominal 0.7 V that is 12.6 mV for the top and 4.2 mV for each slice.

The peak workload is the sustained testbench run. Each SRAM counts at its
whole figure of 3 mW (256x64) or 0.8 mW (32x46), which is 32 x 3 + 2 x 3 +
4 x 0.8 = 105.2 mW for the 38 macros. The kit's fakeram Liberty carries about
2.4 mW of clock-pin internal power per macro at 900 MHz, so the flow gives the
power analysis SRAM timing views without internal power, made at run time
outside the repository, and the macro figures stand alone. With the cells the
engine takes about 185 mW (estimate) on 0.084 mm2, near 2.2 W/mm2, so the M8
and M9 straps must be wide. At 0.7 V that is about 264 mA, or about 18 mA for
each of the 15 VDD bumps at the peak workload and 22 mA at 1.25 times it
(estimate). Each slice draws about 40 mW of it, 24 mW in its eight SRAMs.
