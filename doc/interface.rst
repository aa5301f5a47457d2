=========================
Glauconite-ACM interface
=========================

The engine is seen through the ports of ``acm_top`` and, for the hardened
slices, the ports of ``acm_slice``. The switch sends child packets on four
ingress streams and takes the results on four egress streams, one per slice.
It returns parent credits and reports link state on ``port_down``. Jobs are
loaded and counters read over the register ring. The TAP starts memory BIST.

Every valid/ready interface of ``acm_top`` transfers on a rising edge of its
clock with valid and ready both high. Whichever side raises valid holds it,
and the data with it, until the transfer or a reset of that clock domain. You
must do so on ``ing_*``, ``crd_*`` and ``ring_in_*``, and the engine does so on
``egr_*`` and ``ring_out_*``. No ready output of the engine depends
combinationally on the valid it answers. The slice boundary uses other
handshakes, given under Slice ports.

Top ports
=========

The four-stream buses are packed, and stream ``i`` uses bits ``[i*W +: W]`` of
each bus, where ``W`` is the width of one stream's field. Egress stream ``i``
carries the chunks of slice ``i``.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.000 ns (releases 2.0 to 2.2; 1.111 ns in release 1.2)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ing_valid``
     - in
     - 4
     - ``clk``
     - ingress beat valid
   * - ``ing_ready``
     - out
     - 4
     - ``clk``
     - ingress ready, low in core reset, during INIT and during MBIST
   * - ``ing_data``
     - in
     - 512
     - ``clk``
     - eight BF16 elements per stream
   * - ``ing_job``
     - in
     - 32
     - ``clk``
     - job number, 8 bits per stream
   * - ``ing_chunk``
     - in
     - 64
     - ``clk``
     - chunk number, 16 bits per stream
   * - ``ing_src``
     - in
     - 20
     - ``clk``
     - source (child) port, 5 bits per stream
   * - ``ing_beat``
     - in
     - 16
     - ``clk``
     - beat index 0 to 15, 4 bits per stream
   * - ``egr_valid``
     - out
     - 4
     - ``clk``
     - egress beat valid
   * - ``egr_ready``
     - in
     - 4
     - ``clk``
     - egress ready from the parent side
   * - ``egr_data``
     - out
     - 512
     - ``clk``
     - eight BF16 results per stream
   * - ``egr_parent``
     - out
     - 20
     - ``clk``
     - parent port of the chunk, 5 bits per stream
   * - ``egr_job``
     - out
     - 32
     - ``clk``
     - job number
   * - ``egr_chunk``
     - out
     - 64
     - ``clk``
     - chunk number
   * - ``egr_beat``
     - out
     - 16
     - ``clk``
     - beat index
   * - ``egr_partial``
     - out
     - 4
     - ``clk``
     - 1 when some child of the chunk was pruned or was down at the chunk's
       opening
   * - ``crd_valid``
     - in
     - 1
     - ``clk``
     - one credit returned for parent port ``crd_port``
   * - ``crd_ready``
     - out
     - 1
     - ``clk``
     - credit ready, low in core reset, during INIT and during MBIST
   * - ``crd_port``
     - in
     - 5
     - ``clk``
     - parent port of the returned credit
   * - ``port_down``
     - in
     - 32
     - ``clk``
     - link state per port, 1 = down (level)
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring word valid
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - ring ready, low in ring reset and while the station waits for the
       core
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring word valid, low in ring reset
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - ring ready from the next station
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - ring word
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 20 ns
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``
     - in
     - 1
     - ``tck``
     - TAP mode select
   * - ``tdi``
     - in
     - 1
     - ``tck``
     - TAP data in
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - TAP data out, changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizers and clock gates
   * - ``scan_in``
     - in
     - 20
     - ``clk``
     - scan chain inputs, ``[3:0]`` top, ``[4+4*s +: 4]`` slice ``s``
   * - ``scan_out``
     - out
     - 20
     - ``clk``
     - scan chain outputs, same order, tied to 0 in RTL

Packet format
=============

A packet is one chunk from one child, 16 beats on one ingress stream in beat
order 0 to 15. Every beat carries the whole sideband.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Content
   * - ``ing_data[16*e +: 16]``
     - 16
     - element ``e`` (0 to 7) of the beat, BF16, chunk element ``8*beat + e``
   * - ``ing_job``
     - 8
     - job, constant within the packet
   * - ``ing_chunk``
     - 16
     - chunk number, constant within the packet
   * - ``ing_src``
     - 5
     - child port that sent the packet, constant within the packet
   * - ``ing_beat``
     - 4
     - beat index, 0 for the first beat and 15 for the last

Beat 0 starts a packet and beat 15 ends it. ``ing_valid`` may be low between
beats of a packet. The stated throughput and latency assume beats back to
back.

Egress format
=============

A result chunk leaves on the egress stream of its slice as 16 beats in beat
order. ``egr_data[16*e +: 16]`` is result element ``8*egr_beat + e`` in BF16.
``egr_parent``, ``egr_job``, ``egr_chunk`` and ``egr_partial`` are constant
within the chunk. The chunks of one stream never interleave. ``egr_valid`` may
be low between beats of a chunk, for example when the beats of a completing
packet arrive with gaps.

Slice ports
===========

Every slice pin is on the west edge and every input and output is registered
at the pin, except the ring ports, which the ring station handles in the
``ring_clk`` domain. ``clk`` and ``rst_n`` come from the top's ports, as do
``ring_clk`` and ``ring_rst_n``. The slice has its own reset synchronizers.

The three core-clock handshakes across the slice boundary differ.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Interface
     - Transfer
   * - ``acc_*``
     - A beat is transferred in every cycle with ``acc_valid`` and
       ``acc_ready`` both high at the pins. ``acc_ready`` comes from a flop.
   * - ``egr_*``
     - Ready latency 2. Every cycle with ``egr_valid`` high at the pins is a
       transfer. The slice raises ``egr_valid`` in cycle ``c`` only if
       ``egr_ready`` was high at its pins in cycle ``c-2``, so two more beats
       can arrive after ``egr_ready`` falls.
   * - ``free_*``
     - A free is transferred when ``free_valid`` and ``free_ready`` are both
       high in the same cycle. ``free_valid`` is a one-cycle offer, repeated
       two cycles later if it was refused, and the slice offers at most every
       other cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - core and ring clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - async
     - core and ring resets, unsynchronized
   * - ``acc_valid``
     - in
     - 1
     - ``clk``
     - accumulate beat valid
   * - ``acc_ready``
     - out
     - 1
     - ``clk``
     - low in reset and until MBIST ends, and whenever the four-beat input
       buffer could not take the beats already on their way, for example
       while a completing packet waits at its beat 0 for an idle egress
   * - ``acc_data``
     - in
     - 128
     - ``clk``
     - eight BF16 elements
   * - ``acc_ctx``
     - in
     - 5
     - ``clk``
     - slice-local context (the directory set)
   * - ``acc_gen``
     - in
     - 4
     - ``clk``
     - generation of the directory slot
   * - ``acc_src``
     - in
     - 5
     - ``clk``
     - child port of the packet
   * - ``acc_beat``
     - in
     - 4
     - ``clk``
     - beat index
   * - ``acc_job``
     - in
     - 8
     - ``clk``
     - job
   * - ``acc_chunk``
     - in
     - 16
     - ``clk``
     - chunk
   * - ``acc_parent``
     - in
     - 5
     - ``clk``
     - parent port
   * - ``acc_live``
     - in
     - 32
     - ``clk``
     - ``child_mask & ~port_down`` at the lookup
   * - ``acc_partial``
     - in
     - 1
     - ``clk``
     - 1 when the lookup found ``live != child_mask``
   * - ``egr_valid``
     - out
     - 1
     - ``clk``
     - egress beat valid
   * - ``egr_ready``
     - in
     - 1
     - ``clk``
     - egress ready from the top, ready latency 2
   * - ``egr_data``
     - out
     - 128
     - ``clk``
     - eight BF16 results
   * - ``egr_parent``
     - out
     - 5
     - ``clk``
     - parent port
   * - ``egr_job``
     - out
     - 8
     - ``clk``
     - job
   * - ``egr_chunk``
     - out
     - 16
     - ``clk``
     - chunk
   * - ``egr_beat``
     - out
     - 4
     - ``clk``
     - beat index
   * - ``egr_partial``
     - out
     - 1
     - ``clk``
     - partial flag of the context, also set when no packet accumulated
   * - ``port_down``
     - in
     - 32
     - ``clk``
     - registered link state from the top
   * - ``tmo_valid``
     - in
     - 1
     - ``clk``
     - one-cycle timeout command, always taken
   * - ``tmo_ctx``
     - in
     - 5
     - ``clk``
     - context of the timeout
   * - ``tmo_gen``
     - in
     - 4
     - ``clk``
     - generation of the timeout
   * - ``free_valid``
     - out
     - 1
     - ``clk``
     - one-cycle offer of a context freed after its last egress beat left
       the slice
   * - ``free_ready``
     - in
     - 1
     - ``clk``
     - free taken by the top
   * - ``free_ctx``
     - out
     - 5
     - ``clk``
     - freed context
   * - ``free_gen``
     - out
     - 4
     - ``clk``
     - its generation
   * - ``free_job``
     - out
     - 8
     - ``clk``
     - its job, for the window update
   * - ``free_chunk``
     - out
     - 16
     - ``clk``
     - its chunk
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 32
     - ``ring_clk``
     - ring input from the previous station
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - out, in, out
     - 1, 1, 32
     - ``ring_clk``
     - ring output to the next station
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``clk``
     - scan chains, ``scan_out`` tied to 0 in RTL
   * - ``bist_start``
     - in
     - 1
     - ``clk``
     - one-cycle pulse, starts March C- on the eight SRAMs
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - set when the run ends, cleared by the next start or by reset
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - failure, valid with ``bist_done``

Ring frames
===========

The ring runs on ``ring_clk`` from ``ring_in`` through the top's station and
the four slices in order (slice 0 to slice 3) to ``ring_out``. A frame is two
words, each one valid/ready transfer, a header and then a data word.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Header bits
     - Content
   * - ``[31:30]``
     - op: ``01`` write, ``10`` read, ``11`` response, ``00`` passed unchanged
   * - ``[29:27]``
     - station
   * - ``[26:16]``
     - zero
   * - ``[15:0]``
     - register word address

The data word carries the write data of a write. For a read its value is
ignored. The station that answers a request returns a response frame (op
``11``) with the same station field and address, and in the data word the
read data or, for a write, the request's data word.

The top's station is station 0. It answers requests with station field 0 and
passes every other frame unchanged. The slices have no station number of their
own, because the slice is one block used four times. Each slice answers
requests with station field 1, decrements the station field of a request with
field 2 or more, and passes responses and every other frame unchanged. Address
slice ``s`` as station ``s + 1``. The response then carries station field 1.
A request to station 5, 6 or 7 leaves ``ring_out`` unanswered with its station
field reduced by 4. Frames leave in the order they entered.

A write to a read-only register or to an unused address changes nothing and is
answered as a write. A read of an unused address returns zero. Bits that a
register does not define read as zero.

Top registers
=============

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - Address
     - Name
     - Access
     - Content
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x41434D54``
   * - ``0x0001``
     - ``STATUS``
     - RO
     - ``[0]`` init_done, ``[1]`` bist_done of all engines, ``[2]``
       bist_fail of any engine, slices included, ``[3]`` job-table engine
       failed, ``[4]`` directory engine failed (bits 3 and 4 from release
       1.1, 0 in release 1.0)
   * - ``0x0002``
     - ``TICK_PERIOD``
     - RW
     - ``[15:0]`` clk cycles per timeout tick, reset 1024, 0 acts as 1
   * - ``0x0003``
     - ``DROP_COUNT``
     - RW0
     - packets consumed at the lookup because the source is not a live child
       or the job is disabled
   * - ``0x0004``
     - ``STALE_COUNT``
     - RW0
     - packets consumed because the chunk is below the window or done in it
   * - ``0x0005``
     - ``PROTO_ERR_COUNT``
     - RW0
     - packets consumed because the chunk is beyond ``base + 31``
   * - ``0x0006``
     - ``DISCARD_COUNT``
     - RW0
     - chunks discarded at egress because the parent port is down
   * - ``0x0007``
     - ``TIMEOUT_COUNT``
     - RW0
     - timeout commands sent to the slices, one per expired slot on every
       sweep until the context is freed
   * - ``0x0008``
     - ``PORT_DOWN``
     - RO
     - ``port_down`` as registered at the pin
   * - ``0x0009``
     - ``OVERFLOW_COUNT``
     - RW0
     - allocations through the overflow table
   * - ``0x0100 + p``
     - ``CREDIT[p]``
     - RO
     - ``[7:0]`` credits of parent port ``p`` (0 to 31)
   * - ``0x1000 + 4*j``
     - ``JOB[j].W0``
     - RW
     - child mask ``[31:0]``
   * - ``0x1001 + 4*j``
     - ``JOB[j].W1``
     - RW
     - ``[31]`` enable, ``[19:5]`` timeout in ticks, ``[4:0]`` parent port
   * - ``0x1002 + 4*j``
     - ``JOB[j].W2``
     - RW
     - ``[15:0]`` window base chunk, a write commits the job
   * - ``0x1003 + 4*j``
     - ``JOB[j].W3``
     - RO
     - done map ``[31:0]``, bit ``i`` set when chunk ``base + i`` is done

RW0 counters are 32 bits wide, count up, wrap at 2^32, reset to 0 and are
cleared by a write of any value. ``TIMEOUT_COUNT`` counts sends, so one context
can add more than one. The job registers of job ``j`` (0 to 255) occupy
``0x1000`` to ``0x13FF``, and the credit registers ``0x0100`` to ``0x011F``.

To load a job, write ``W0`` and ``W1``, which are held in staging registers
and answered at once, and then write ``W2``. One set of staging registers
serves every job, so a write of ``W2`` commits the ``W0`` and ``W1`` last
written, whichever job they addressed. The write of ``W2`` commits the
child mask, parent, timeout and enable from the staging registers to the job
entry, and is answered when the entry is written. A commit that leaves an
enabled job enabled keeps the job's base and done map, whatever base ``W2``
carries, so no chunk that has left is taken back however far the base has
moved since it was read. Any other commit, one that enables a disabled job,
disables a job or leaves a job disabled, sets the window to the base from
``W2`` with a clear done map. To change a running job, write ``W0`` and ``W1``
with enable 1 and then ``W2``. To disable a job, write ``W1`` with enable 0
and then ``W2``; to give a job a new base, disable it and then commit it
enabled with the new base. A write of ``W3`` is answered and ignored. Reads of
``W0`` and ``W1`` return the job entry, not the staging registers. A timeout of
0 means 32767 ticks. Ring accesses to the job entries wait until INIT is
done. A core reset clears the staging registers, so a write of ``W2`` with no
``W0`` and ``W1`` since the reset commits a disabled job with an empty child
mask.

Slice registers
===============

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - Address
     - Name
     - Access
     - Content
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x41435300``
   * - ``0x0001``
     - ``STATUS``
     - RO
     - ``[0]`` bist_done, ``[1]`` bist_fail, ``[13:8]`` number of open
       contexts
   * - ``0x0002``
     - ``PACKET_COUNT``
     - RW0
     - packets accumulated
   * - ``0x0003``
     - ``DROP_COUNT``
     - RW0
     - packets dropped in the slice (other generation, or source bit clear at
       beat 0)
   * - ``0x0004``
     - ``CHUNK_COUNT``
     - RW0
     - chunks sent by the completing-packet path
   * - ``0x0005``
     - ``DRAIN_COUNT``
     - RW0
     - chunks sent by a drain
   * - ``0x0100 + c``
     - ``CONTEXT[c]``
     - RO
     - ``[0]`` open, ``[4:1]`` generation (the expected next one when empty,
       the current one when open), ``[5]`` partial, ``[6]`` sums_valid
   * - ``0x0200 + c``
     - ``REMAINING[c]``
     - RO
     - remaining children of context ``c`` (0 to 31)

A slice answers every access one ``clk`` cycle after it reaches the core side
of its station. The slice counters are 32 bits wide, wrap, and are cleared by
a write of any value, like the top's. ``PACKET_COUNT`` and ``DROP_COUNT``
count packets at their beat 0.

TAP instructions
================

The TAP is an IEEE 1149.1 controller on ``tck``. The instruction register has
4 bits, captures ``0001`` and resets to IDCODE. There is no boundary-scan
register, because the pads are outside this block.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - IR
     - Name
     - DR bits
     - Function
   * - ``0001``
     - IDCODE
     - 32
     - captures ``0x0ACE0001``
   * - ``1000``
     - MBIST_CTRL
     - 1
     - captures 0, Update-DR with 1 starts MBIST on all 38 SRAMs
   * - ``1001``
     - MBIST_STATUS
     - 8 (6 in release 1.0)
     - captures ``[0]`` done of all engines, ``[1]`` either top engine
       failed, ``[5:2]`` slice fail ``[3:0]``, ``[6]`` job-table engine
       failed, ``[7]`` directory engine failed
   * - ``1111``
     - BYPASS
     - 1
     - bypass, captures 0
   * - others
     - BYPASS
     - 1
     - as ``1111``

Arithmetic
==========

A BF16 element is widened to FP32 exactly, except that a subnormal BF16 input
becomes zero of the same sign. FP32 additions follow IEEE 754 binary32 with
round to nearest even and these exceptions:

* a subnormal input counts as zero of its sign, and a subnormal result is
  flushed to zero with the sign of the exact result,
* an exact zero sum of operands of opposite sign is +0,
* an overflow gives infinity of the result's sign,
* any NaN input, and infinity plus infinity of opposite sign, gives the
  canonical NaN ``0x7FC00000``.

The result is rounded from FP32 to BF16 to nearest even on bit 16. A NaN
becomes ``0x7FC0``, and a value that overflows by rounding becomes infinity.

The packets of a chunk are summed in the order the slice receives them. The
first packet that accumulates writes its converted values without reading. It
passes them through the adders with -0, which changes no result. Each later
packet is added to the sum.

Operation
=========

Lookup
------

The lookup passes a packet to a slice only when all of these hold:

* the source port is in ``child_mask & ~port_down``,
* the job is enabled,
* the chunk lies in the window ``[base, base + 31]``,
* the chunk is not marked done in the window.

Otherwise the packet is consumed (all 16 beats are taken and nothing is sent)
and one top counter is incremented. The checks are made in the order of the
table below, and the first that fails names the counter. The chunk offset is
``chunk - base`` modulo 2^16, and an offset of ``0x8000`` or more counts as
below the base.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Reason
     - Counter
   * - job disabled, or source not a live child
     - ``DROP_COUNT``
   * - chunk below the base
     - ``STALE_COUNT``
   * - offset 32 or more and below ``0x8000``
     - ``PROTO_ERR_COUNT``
   * - chunk done in the window
     - ``STALE_COUNT``

A packet that passes hits its open context or allocates one. A new context
takes the preferred way, ``(job[1:0] + chunk[1:0]) mod 4``, and when that way is
taken the first free way of pref + 1, pref + 2 and pref + 3 (modulo 4). It gets
the next generation of its directory slot (modulo 16) and the deadline
``now + timeout``. When the four ways of the set are taken, the packet is
allocated through the overflow table to the one spare free context that the
lookup holds. It retries, and its stream waits, when no spare is held or all
eight overflow entries are taken. A free sets the spare at once, and while a
directory slot is free the timeout scan sets it within 512 cycles of the last
spare being taken. With every slot taken or the table full, the wait ends with
the next free, which the timeouts guarantee. The rule and its bound are
derived in the Glauconite-ACM specification (Lookup section).

Window
------

Each job has a 16-bit base and a 32-bit done map. When a chunk's context is
freed, the chunk's done bit is set, and the base then advances over the
leading done bits, shifting the map with it. A freed chunk that lies outside
the window, which can happen after a ring rewrite of the job, leaves the window
unchanged.

Contexts
--------

The first packet of the expected generation into an empty context opens it.
It sets the job, chunk and parent from its sideband and the remaining vector
to ``acc_live & ~port_down``. It does so even when the packet itself is then
dropped because its source bit is clear.
The expected generation of an empty context is the one after the generation it
last closed, and after reset it is 1.

A packet is dropped in the slice, and counted in the slice's ``DROP_COUNT``,
when its generation is not the context's, or when its source bit is clear at
its beat 0 (a duplicate, or a child pruned after the lookup). A dropped packet
is taken one beat every two cycles, like any other, and changes no sum.

The completing packet clears its source's bit at its beat 0, so a later prune
of that source does not set the partial flag. Any other packet clears it at its
final beat, the arrival. Every cycle, each open
context also clears the bits set in ``port_down`` as registered at the slice
pin (three register stages after the top's pin). A timeout command for the
context's current generation clears every remaining bit. The partial flag is
set when a prune or timeout clears a bit that is still remaining, when a live
child is already down at the opening, or from the opening packet's
``acc_partial``. A child port that goes down close to that child's packet
leaves the packet either dropped, with the chunk marked partial, or added,
with or without the partial flag. The chunk counts in ``CHUNK_COUNT`` or
``DRAIN_COUNT`` by the path that it leaves on.

A context is complete when its remaining vector is empty and no packet of it
is in flight. A packet whose source is the only remaining child at its beat 0
is the completing packet and sends its sums straight to the egress. It sets
``sums_valid`` like any accumulating packet. A context emptied in any other way
is drained. A context whose sums were never written (no packet accumulated,
``sums_valid`` clear) drains BF16 +0 in every element and is marked partial. After the last beat of a chunk has left the slice, the
context is freed and its generation becomes the last closed one.

Timeouts
--------

A 16-bit tick counter advances every ``TICK_PERIOD`` cycles. A directory entry
expires when the tick counter reaches its deadline, that is when
``now - deadline`` modulo 2^16 is below ``0x8000``. The scanner visits each
directory set once every 512 cycles. Contexts taken through the overflow table
keep their deadline in their own directory slot and expire in the same way. An
expired entry sends its context and generation to its slice on every visit
until the context is freed. A timeout of ``T`` ticks therefore prunes between ``(T-1) * TICK_PERIOD`` and
``T * TICK_PERIOD + 512`` cycles after the allocation.

Credits and egress
------------------

Each parent port has an 8-bit credit counter, reset to 0 and saturating at
255. A transfer on ``crd_valid`` and ``crd_ready`` adds one credit for
``crd_port``. The transfer is registered before it reaches the counter, so the
credit can be taken from the second cycle after the transfer. The top's egress
takes one credit as soon as a chunk's beat 0 reaches the front of the slice's
egress store, even while ``egr_ready`` is low. While the parent has no credit,
the egress of that slice waits at beat 0. A chunk whose
parent port is down at beat 0 (``port_down`` as registered at the top's pin)
is discarded. All 16 beats are taken from the slice, no credit is taken,
nothing leaves the west edge and ``DISCARD_COUNT`` is incremented. A parent
that goes down after beat 0 still receives the rest of the chunk.

Completion latency
------------------

A completed chunk's first egress beat leaves ``acm_top`` within 16 cycles of
the transfer of the last child's final beat on ``ing_valid`` and
``ing_ready``, provided nothing else is draining on that slice, the parent has
a credit and ``egr_ready`` is high. The other 15 beats follow one a cycle. The
slice holds a completing packet's first egress beat until eight beats are
buffered, so that the rest can follow one a cycle although the sums come out
one beat every two cycles. The egress run (``+test=egress``) measured 14
cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more packets of one new chunk, on different streams in one
       cycle or in consecutive lookups
     - They get one context. The first to reach the slice opens it. The
       others accumulate in the order the slice receives them.
   * - Packets of one chunk on different streams
     - The order between streams is free and decided by the crossbar. Packets
       of one stream keep their stream order. The FP32 sum follows the order
       at the slice.
   * - Two new chunks of one set in consecutive lookups
     - They get different ways, or the second uses the overflow table.
   * - A prune (port down or timeout) and an arrival on one context in one
       cycle
     - They are merged and the merged vector is tested for completion in that
       cycle. A bit cleared by the arrival does not set the partial flag.
   * - A prune of a child whose final beat is being issued in the slice
     - The packet is added. The slice issues the final beat in two cycles, and
       the arrival falls in one of them, which the interface leaves open. A
       prune that reaches the context in the first of these cycles may
       therefore mark the chunk partial or not. Seen from the ports, a child
       port that goes down close to the transfer of that child's final beat
       can leave the chunk with or without the partial flag.
   * - A timeout command for another generation than the context's
     - It is ignored.
   * - A free and a lookup of the same directory slot
     - The free sets the done bit before it clears the slot. A packet of that
       chunk is consumed as stale, or is sent with the old generation and
       dropped by the slice. It never opens a new context.
   * - A free and an allocation in the same set
     - An allocation does not use a way written since its own read. It takes
       another free way or the overflow table.
   * - Frees of several slices waiting in the top at once
     - They are served one at a time, and every one is served. Their order is
       not specified. It decides when each done bit is set and which free
       context the lookup keeps as its spare, so it also decides the slice of
       a chunk that is then allocated through the overflow table.
   * - A ring write to a job with packets in flight
     - Every lookup decided after the commit uses the new entry. A lookup that
       read the old entry and meets the commit in its last stage is repeated.
       Packets already looked up keep the old live mask. A commit that leaves
       an enabled job enabled keeps the job's base and done map, whatever
       base it writes, so every chunk sent under the contract still leaves.
       Any other commit sets the written base with a clear done map.
   * - Two slices start chunks for one parent port in one cycle
     - The lower-numbered slice takes the credit. The other waits at least one
       cycle.
   * - A returned credit reaches the counter in the cycle a credit of that port
       is taken
     - Both apply and the count is unchanged.
   * - A counter event and a ring write to that counter in one cycle
     - The write clears the counter and the event is not counted. This holds
       for the top's and the slices' counters.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset alone
     - Clears
     - Waits and ready
     - First access after release
   * - ``rst_n``
     - FIFOs, lookup pipeline, overflow table, free queue, credit counters
       (to 0), all counters, ``TICK_PERIOD`` (to 1024), slice contexts (empty,
       last closed generation 0), egress
     - ``ing_ready`` and ``crd_ready`` are low during the reset and until
       INIT is done. Ring frames to the core wait in the stations.
     - INIT starts two cycles after the release and writes zero to all
       directory sets and job entries in 256 cycles. Then ``ing_ready`` and
       ``crd_ready`` rise and the first beat and credit offered are taken.
       Every job is disabled until it is reloaded.
   * - ``ring_rst_n``
     - ring stations of both levels
     - ``ring_in_ready`` is low. A frame in flight is lost. An access already
       handed to the core completes and its answer is dropped.
     - ``ring_in_ready`` rises two ``ring_clk`` cycles after the release, and
       the first frame offered then is taken.
   * - ``trst_n``
     - TAP state (Test-Logic-Reset), IR set to IDCODE, ``tdo`` (to 0), at
       once and whether or not ``tck`` runs
     - An MBIST run in progress continues.
     - The TAP stays in Test-Logic-Reset for up to four ``tck`` cycles after
       the release. Hold ``tms`` high for five cycles before the first
       instruction.

The SRAM contents are not cleared by any reset. Partial sums need no clearing,
because the first packet into a context writes without reading.

MBIST
-----

MBIST runs with no traffic, in six March C- engines at once. The top has one
for its two 256x64 SRAMs and one for its four 32x46 SRAMs, and each slice has
one. While it runs, ``ing_ready`` and ``crd_ready`` are low. At its start the
top drops any free it holds, and every slice clears its contexts, pipeline and
egress as at reset but keeps its counters. The top keeps its counters, its
credit counters and ``TICK_PERIOD``. Each slice keeps ``acc_ready`` low until
its engine has finished. When every engine has finished, the top runs INIT
again, so every job must be reloaded after MBIST. ``bist_done`` and
``bist_fail`` hold until the next start or reset. An Update-DR of
``MBIST_CTRL`` with 1 during a run restarts the run, and one during INIT is
taken as in normal running, with INIT run in full after the engines. Nothing
else starts MBIST, a core reset included. The start crosses from
``tck`` to ``clk`` as a level, so the ``tck`` period must be at least two
``clk`` periods.

An SRAM that fails sets the fail flag of its engine. Each engine has a flag of
its own in ``MBIST_STATUS``: bit 6 for the top's job-table engine (its two
256x64 SRAMs), bit 7 for the directory engine (its four 32x46 SRAMs) and bits
2 to 5 for the slices. The top's ``STATUS`` gives the two top engines in bits 3
and 4, and each slice's ``STATUS`` gives its own engine. A failure therefore
names the engine, and so the group of SRAMs, but not the SRAM.

Release 1.1 added bits 6 and 7 of ``MBIST_STATUS`` and bits 3 and 4 of
``STATUS``. Every bit of release 1.0 keeps its place and meaning:
``MBIST_STATUS[1]`` is still set when either top engine fails, and
``STATUS[2]`` when any engine fails, slices included. A 1.0 test program that
shifts six bits of ``MBIST_STATUS`` reads what it read before, since the new
bits follow bit 5 toward ``tdi``. The new flags are registered in the ``clk``
domain in the same cycle as the others and reach the TAP through a two-flop
synchronizer of their own, so a capture that sees ``[0]`` set also sees every
fail bit.

Switch contract
===============

The engine relies on the switch to keep these rules. A breach is not detected
except where a counter says so.

* The chunks of a job are numbered in the order the children send them.
* A job has at most 16 chunks open. A chunk is open from its first packet
  until it has finished egress, that is until its last egress beat has left
  the engine. A discarded chunk has finished once the base has passed it or
  its done bit is set (``W2``, ``W3``). You may send chunk ``c`` only when
  chunk ``c - 16`` and every chunk before it have finished egress.
* At most four open chunks share one set index ``job[4:0] ^ chunk[4:0]``. The
  switch holds the packets of further chunks outside the ingress streams. The
  overflow table covers the few cycles in which a chunk that has left still
  holds its directory slot.
* A packet is never cut short, its beats come in order 0 to 15, and its
  sideband is constant within the packet. After a core reset, the switch
  sends every unfinished packet again from beat 0.
* After a core reset the switch returns one credit for each free buffer of
  each parent port, because the credit counters start at zero.
* The switch reloads every job after a core reset or an MBIST run.
