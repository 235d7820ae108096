Merced-IRT interface description
================================

``irt_hub`` takes device interrupt messages on two ingress streams and
answers each one on the buses of the stream it came from, with a delivery (a
host interrupt) or a completion (an error). It reads leaf entries from host
memory over one AXI4 read port and is configured over the chip's register
ring. The hub registers its message, AXI and ring inputs and drives those
outputs from registers, so no combinational path runs from one of these
inputs to an output.

Everything below is what can be seen at the ports. The testbench checks the
hub against these rules.

Ports
-----

The budget is the part of the clock period that the outside uses, counted
from the mean arrival of the clock at the hub's registers on the port paths.
For an input it is the latest input delay, for an output the output delay
that the outside needs. The earliest is 0 in both directions (hold). An
interface's budget applies to all of its ports, ready signals included.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 12 12

   * - port
     - dir
     - width
     - clock
     - budget
     - revision B
   * - ``core_clk``
     - in
     - 1
     - 1.111 ns
     -
     -
   * - ``ring_clk``
     - in
     - 1
     - 10 ns
     -
     -
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     -
     -
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     -
     -
   * - ``ing0_valid``, ``ing1_valid``
     - in
     - 1
     - ``core_clk``
     - 40% (0.444 ns)
     -
   * - ``ing0_ready``, ``ing1_ready``
     - out
     - 1
     - ``core_clk``
     - 40%
     -
   * - ``ing0_msg``, ``ing1_msg``
     - in
     - 64
     - ``core_clk``
     - 40%
     -
   * - ``cpl0_valid``, ``cpl1_valid``
     - out
     - 1
     - ``core_clk``
     - 38% (0.422 ns)
     -
   * - ``cpl0_ready``, ``cpl1_ready``
     - in
     - 1
     - ``core_clk``
     - 38%
     -
   * - ``cpl0_data``, ``cpl1_data``
     - out
     - 35
     - ``core_clk``
     - 38%
     -
   * - ``dlv0_valid``, ``dlv1_valid``
     - out
     - 1
     - ``core_clk``
     - 40% (0.444 ns)
     - 50% (0.556 ns)
   * - ``dlv0_ready``, ``dlv1_ready``
     - in
     - 1
     - ``core_clk``
     - 40%
     - 50%
   * - ``dlv0_data``, ``dlv1_data``
     - out
     - 64
     - ``core_clk``
     - 40%
     - 50%
   * - ``axi_arvalid``
     - out
     - 1
     - ``core_clk``
     - 45% (0.500 ns)
     -
   * - ``axi_arready``
     - in
     - 1
     - ``core_clk``
     - 45%
     -
   * - ``axi_arid``
     - out
     - 6
     - ``core_clk``
     - 45%
     -
   * - ``axi_araddr``
     - out
     - 50
     - ``core_clk``
     - 45%
     -
   * - ``axi_rvalid``
     - in
     - 1
     - ``core_clk``
     - 42% (0.467 ns)
     - 52% (0.578 ns)
   * - ``axi_rready``
     - out
     - 1
     - ``core_clk``
     - 42%
     - 52%
   * - ``axi_rid``
     - in
     - 6
     - ``core_clk``
     - 42%
     - 52%
   * - ``axi_rdata``
     - in
     - 256
     - ``core_clk``
     - 42%
     - 52%
   * - ``axi_rresp``
     - in
     - 2
     - ``core_clk``
     - 42%
     - 52%
   * - ``axi_rlast``
     - in
     - 1
     - ``core_clk``
     - 42%
     - 52%
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 45% (4.5 ns)
     -
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - 45%
     -
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - 45%
     -
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 45%
     -
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - 45%
     -
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - 45%
     -
   * - ``scan_en``
     - in
     - 1
     - shift mode
     -
     -
   * - ``test_mode``
     - in
     - 1
     - static
     -
     -
   * - ``scan_in``
     - in
     - 41
     - shift mode
     -
     -
   * - ``scan_out``
     - out
     - 41
     - shift mode
     -
     -

In shift mode both clocks run at 10 ns. The specification's limits set no
budget on the test ports. Revision B moves the delivery ports to the east
edge and tightens the two budgets shown. Nothing else at the ports changes.

Handshakes
----------

Every message, AXI and ring interface is a valid/ready stream. A word is
transferred at a rising clock edge where valid and ready are both high. The
source raises valid without waiting for ready, and then holds valid and its
data unchanged until the transfer. Ready may be high while valid is low, and
data is unspecified while valid is low.

The hub keeps these rules on its outputs (``dlv*``, ``cpl*``, ``axi_ar*``,
``ring_out_*``) and expects them on its inputs (``ing*``, ``axi_r*``,
``ring_in_*``). The one exception is a reset of the port's domain, which
drops an output valid at once (see Resets).

Messages
--------

Message formats
~~~~~~~~~~~~~~~

Ingress message (``ing*_msg``):

========= ============ =================================================
bits      field        meaning
========= ============ =================================================
[63:48]   requester    PCIe/CXL requester ID
[47:16]   event        event ID, valid values 0 to 1023
[15:0]    tag          returned unchanged with the result
========= ============ =================================================

Delivery word (``dlv*_data``):

========= ============ =================================================
bits      field        meaning
========= ============ =================================================
[63:48]   tag          the message's tag
[47:40]   attributes   leaf bits [47:40]
[39:32]   vector       leaf bits [39:32]
[31:0]    destination  leaf bits [31:0]
========= ============ =================================================

Completion word (``cpl*_data``):

========= ============ =================================================
bits      field        meaning
========= ============ =================================================
[34:32]   status       error code, below
[31:16]   requester    the message's requester ID
[15:0]    tag          the message's tag
========= ============ =================================================

A message gets the first status in this table that applies to it, in the
order shown. Codes 0 and 7 are not used.

==== ============ ==========================================================
code name         cause
==== ============ ==========================================================
6    REMOVED      the device's removal bit is set (after a hot-remove)
1    DISABLED     the device table entry has enable = 0
2    FOREIGN      the entry's requester ID differs from the message's
3    LIMIT        the event ID is above the entry's ``max_event``, including
                  any ID with a bit set in [31:10]
4    NOT_PRESENT  the leaf has present = 0 or a reserved bit set
5    READ_ERROR   the leaf's read returned SLVERR or DECERR, or RLAST low
==== ============ ==========================================================

A message with REMOVED, DISABLED, FOREIGN or LIMIT reads no leaf. A message
with no error gets a delivery. The result of a message from
``ing0`` leaves on ``dlv0`` or ``cpl0``, and that of a message from ``ing1``
on ``dlv1`` or ``cpl1``.

Slices and devices
~~~~~~~~~~~~~~~~~~

The requester ID ``R`` is folded to ten bits,
``H = R[9:0] ^ {R[15:10], R[15:12]}``. The message goes to slice ``H[2:0]``,
and its device index within that slice is ``D = H[9:3]``. Software writes the
device's table entry at that slice and index (see Register map). The
entry's requester field must hold ``R``, so a requester that folds onto a
slot owned by another requester gets FOREIGN.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A hit that meets no queueing takes 9 cycles from pin to pin. The cycle in
which ``ing*_valid`` and ``ing*_ready`` are both high is cycle 0, and the
delivery is offered with ``dlv*_valid`` high in cycle 9. The limit is 10
cycles. Misses and completions have no latency bound at the ports.

Each slice looks up one message per cycle. The hub sustains two hits per
cycle, one on each stream, while the requester IDs of the traffic spread
over the eight slices and both delivery buses are ready. Traffic whose
requester IDs all fold to one slice gets one message per cycle, in order.
This is the throughput condition of the hub. The testbench draws requester
IDs evenly over the mapped devices and measures accepted ingress messages
per cycle against 2.0.

Order
~~~~~

* A device's messages on one stream leave in arrival order on each of that
  stream's buses. A delivery and a completion of one device on one stream
  can leave in either order, because the two buses stall independently.
* A device's messages on both streams keep arrival order inside the hub,
  but the buses of the two streams stall independently, so their relative
  order at the pins is not guaranteed.
* When both streams carry a message in the same cycle, stream 0's is the
  older.
* Messages of different devices leave in any order. A hit passes a miss of
  another device.

Leaf tables and the device table
--------------------------------

Device table entry (one per device, 128 per slice):

========= ============= ====================================================
bits      field         meaning
========= ============= ====================================================
[0]       enable        the device may send messages
[16:1]    requester     requester ID that owns this slot
[26:17]   max_event     highest legal event ID (0 to 1023)
[63:27]   leaf_base     leaf table address bits [49:13]
========= ============= ====================================================

The entry stores the highest legal event ID, so a device can use all 1,024
events. A device with no events is disabled. The LIMIT check applies to hits
and misses alike, so lowering ``max_event`` by a ring write takes effect on
cached leaves too.

Leaf entry in host memory (64 bits, little-endian):

========= ============= ====================================================
bits      field         meaning
========= ============= ====================================================
[31:0]    destination   host interrupt destination
[39:32]   vector        host interrupt vector
[47:40]   attributes    delivery attributes
[62:48]   reserved      must be zero
[63]      present       the entry is valid
========= ============= ====================================================

The leaf of event ``E`` lies at byte address ``{leaf_base, E[9:0], 3'b000}``.
A miss reads the 32-byte sector ``{leaf_base, E[9:2], 5'b00000}``, which
holds the leaf of event ``{E[9:2], k}`` in ``rdata[64k+63:64k]``.

The hub caches leaves in each slice in four ways of 256 sets. For device
index ``D`` and event ``E`` the set is ``{E[7:2] ^ G, E[1:0]}``, with
``G = D[5:0] ^ {D[6], 5'b00000}``, and the tag is ``{D, E[9:8]}``. With
MSI-X numbering (events 0 to 7 on each device) the 1,024 leaves of 128
devices fill the 1,024 lines of a slice, so a warm cache hits on all
messages. Only present leaves with zero reserved bits at or below
``max_event`` are installed. Cached leaves follow neither host memory nor
table writes, so software invalidates the device after changing a leaf, or an
entry's ``leaf_base`` or requester (see Commands).

The device table has no reset. After power-up, software writes each entry
that a requester can fold onto before it lets traffic in, with enable = 0
for unused slots.

AXI4 read port
--------------

The hub is an AXI4 master with the read channels only. Its reads are single
32-byte beats:

* ``axi_araddr`` is the sector address, and ``axi_araddr[4:0]`` is always
  zero because each read is one aligned 32-byte sector.
* ``axi_arid`` is ``{slice, pending entry}``, three bits each. The hub never
  has two reads outstanding with one ID, so at most 8 reads per slice and 64
  in all are outstanding.
* The signals that AXI4 lets a master omit take their defaults: ARLEN 0 (one
  beat), ARSIZE 3'b101 (32 bytes), ARBURST INCR, ARLOCK normal, ARCACHE,
  ARPROT, ARQOS and ARREGION zero.
* Beats may return in any order across IDs. ``axi_rlast`` must be high on
  each beat. A beat with RLAST low is taken as SLVERR.
* RRESP OKAY gives data. SLVERR and DECERR give READ_ERROR to the waiting
  messages and install nothing. EXOKAY is not expected, because no read is
  exclusive, and counts as an error like SLVERR.
* ``axi_rid`` must name an outstanding read.
* ``axi_rready`` is high whenever the core is out of reset, so no beat is
  refused.
* ``core_rst_n`` is the ARESETn of this interface. The memory side must drop
  all outstanding reads while ``core_rst_n`` is low, so that no beat of a
  read issued before a reset arrives after it.

A later miss of the same device in a sector whose read is outstanding and not
stale joins that read and issues no read of its own. Devices that share a
leaf table each read it. The hub can still read one sector more
than once (after an eviction, a stale read or an error beat, for example),
so the testbench checks results rather than the number of reads.

Register ring
-------------

The hub is stop 5 on the chip's register ring, on ``ring_clk``. Each
direction carries packets of two 32-bit words, word 0 first. An upstream
stop may leave idle cycles between the two words. The hub sends
the two words of a packet one after the other on ``ring_out``, with no word
of another packet between them.

====== ========= ===========================================================
word   bits      field
====== ========= ===========================================================
0      [31:30]   kind: 01 read, 10 write, 11 response, 00 reserved
0      [29:24]   destination stop
0      [23:18]   source stop
0      [17:16]   status in a response: 00 done, 01 error (zero in requests)
0      [15:0]    register address
1      [31:0]    write data in a write, read data in a read's response
====== ========= ===========================================================

Packets for other stops pass through unchanged and in their order. A read or
a write for stop 5 is answered by a response to its source stop, with source
stop 5, the same address, and status done or error. Word 1 of a read's done
response holds the data. Word 1 of any other response carries no defined
value.

A packet for stop 5 is answered with error status when:

* its kind is reserved, or it is a response,
* its address has bit 15 set or falls outside the register map,
* it writes a read-only register, or writes COMMAND with an op that is not
  listed,
* the stop takes it up while the core is in reset, or a core reset loses it.

One that the stop takes up in the first 8 ``ring_clk`` cycles after the core
leaves reset can be answered with error as well. Such a packet changes
nothing, except that a request that a core reset loses after it reached the
core may already have taken effect. The hub handles one request for stop 5 at
a time and takes up the next when the previous answer starts on ``ring_out``.
It answers requests in arrival order, so a read after a write to the same
register returns the written value.

Register map
~~~~~~~~~~~~

Register addresses are word addresses. A slice's registers sit at
``{1'b0, slice[2:0], 3'b000, reg[8:0]}``, so slice 3's COMMAND is 0x3100.
Bits not listed read as zero and are ignored on writes.

============ ============== ==== ============================================
reg          name           mode meaning
============ ============== ==== ============================================
0x000-0x0FF  DEVICE_TABLE   RW   entry ``reg[7:1]``, ``reg[0]`` = 1 for bits
                                 [63:32]. A low-half write is held in the
                                 slice. A high-half write stores both halves
                                 and clears the device's removal bit.
0x100        COMMAND        W    [6:0] device, [9:8] op: 01 hot-remove, 10
                                 invalidate. Reads return zero.
0x101        SCRUB_STATUS   R    [4:0] commands in the walk (0 to 16)
0x102        SCRUB_LENGTH   R    [15:0] cycles of the last completed command
0x103        ERROR_INJECT   RW   [0] armed, [1] double, [7:2] first bit,
                                 [13:8] second bit. [0] clears after the
                                 slice's next install that writes a word.
0x104        ECC_COUNT      RW   [15:0] corrected, [31:16] double-bit errors,
                                 each saturating. A write clears both.
============ ============== ==== ============================================

Software writes a table entry as its low half and then its high half. The
high half stores the slice's most recent low half with it. Reads of the
table return the stored entry, not a held low half.

Commands
~~~~~~~~

Hot-remove disables one device of one slice and fails its messages.
Invalidate drops the device's cached leaves, for leaf table updates, and
leaves it enabled. Both are written to COMMAND, and the write is answered
when the command takes effect in the slice.

* Hot-remove writes the device's entry back with enable = 0 and sets its
  removal bit. Each message of the device that is waiting in the slice, and
  each later one, gets REMOVED, in arrival order. The bit stays set until
  software writes the entry's high half again.
* Invalidate makes each waiting message of the device that holds a leaf,
  or waits for one, read it again. A message accepted at ingress after the
  command's response delivers a leaf read after the command.
* The slice then walks its 256 sets, one a cycle, and clears the device's
  lines. It looks nothing up during the walk, so the slice's messages wait
  in its input queue, and a stream whose next message is for that slice
  can stall at ingress.

Each command completes within 280 ``core_clk`` cycles of its last word at
``ring_in``, or of the previous answer's first word on ``ring_out`` if that is
later. The design needs at most 279. SCRUB_STATUS shows the commands still
in the walk, and SCRUB_LENGTH the length of the last completed command from
its arrival in the slice to the end of its part of the walk.

ECC and error injection
~~~~~~~~~~~~~~~~~~~~~~~

Cached leaves are protected by SEC-DED. A lookup checks every valid line of
its set, whatever its tag. It drops each line with a double-bit error and
corrects the lowest way with a single-bit error, and counts each in ECC_COUNT
(corrections in [15:0], double-bit errors in [31:16]). Another single-bit line
of the set is corrected by a later lookup. A message whose own line has an
error reads the leaf again unless another copy hits cleanly, so no error
changes a result.

When ERROR_INJECT[0] is set, the slice's next install that writes a word
flips the bit at [7:2] (and the bit at [13:8] when [1] is set) in each word
it writes, then clears [0]. With [1] set and equal bit numbers, one bit is
flipped. Bit numbers count in the 64-bit cache word, where bit 0 is the
overall parity and bits 1 to 63 are Hamming positions 1 to 63.

Resets
------

Each reset takes effect as soon as its pin falls, and is released through a
synchronizer in its own domain. ``test_mode`` bypasses both synchronizers. The logic uses
synchronous resets, so each clock must run while its reset is low. No port
accepts a transfer while the logic behind it is in reset. A transfer offered
in the first cycle after a reset ends waits until the port's ready rises.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - ports
     - ``core_rst_n`` low
     - ``ring_rst_n`` low
   * - ``ing*_ready``
     - low from the pin's fall until the core leaves reset
     - unchanged
   * - ``dlv*_valid``, ``cpl*_valid``
     - low from the pin's fall, and results not yet transferred are lost
     - unchanged
   * - ``axi_arvalid``, ``axi_rready``
     - low from the pin's fall, and outstanding reads are abandoned
     - unchanged
   * - ``ring_in_ready``, ``ring_out_valid``
     - unchanged, with packets for other stops passing and requests for
       stop 5 answered with error status
     - low from the pin's fall until the ring stop leaves reset

A core reset clears the cache, the pending queues, the removal bits, the
held low halves and the registers at 0x101 to 0x104. The device tables are
SRAM and keep their contents. A request that reached the core before a ring
reset still takes effect, but its response is dropped. Each asynchronous
FIFO between the domains is reset as a whole, so neither side keeps a
pointer across either reset.

Test ports
----------

``scan_en`` high selects the shift path and enables every clock gate.
``test_mode`` high takes the resets straight from the pins. Both are low in
functional operation. ``scan_in[4s+k]`` feeds chain ``k`` of slice ``s`` and
comes out on ``scan_out[4s+k]``, for chains 0 to 31. Chains 32 to 40 are the
top's own, eight on ``core_clk`` (32 to 39) and one on ``ring_clk`` (40). No chain holds more
than 1,500 flip-flops.

Contention and ordering
-----------------------

Where two requests meet on one address or resource, the outcome is fixed as
follows, or the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests that meet
     - outcome
   * - Two messages of one device in one cycle, one on each stream
     - Stream 0's message is the older one and keeps that place in the
       slice. Their results leave on different buses, in free order at the
       pins.
   * - Messages of one device on one stream
     - Results leave in arrival order on each bus of that stream (DR-5).
       Across the delivery and completion buses the order is free.
   * - Messages of different devices, or of different slices
     - Free. A hit passes a waiting miss, and the merges take slices in any
       order.
   * - A fill against a lookup of the same set
     - The install takes the SRAM slot, and the lookup is issued in a later
       cycle and reads the installed ways. A
       message of the sector already in stage 6 or 7 takes its word from the
       beat, so no miss waits on a read that has already returned.
   * - Two misses of one device in one sector
     - If the sector's read is outstanding and not stale, the later miss
       joins it and issues no read of its own.
   * - An error beat against messages of its sector
     - Waiting messages get READ_ERROR and nothing is installed. A message
       of the sector passing stages 6 and 7 with the beat may get READ_ERROR
       or read the sector again. Both are allowed.
   * - A ring write against a lookup of the same table entry
     - Free, the SRAM slot order decides. A lookup issued after the write's
       slot sees the new entry, and so does any message accepted at
       ingress after the write's response.
   * - A hot-remove against a fill or a miss in flight
     - The device's outstanding reads are marked stale. Their beats install
       nothing, give no words and accept no joins. Waiting messages of the
       device and those still in the lookup get REMOVED. A stale beat stays
       unused even if the device is enabled again before it returns, and
       new misses issue new reads.
   * - An invalidate against held messages
     - Held messages of the device that hold a leaf or wait on a read go
       back to reading it, and their old reads are stale. Held errors stay.
       Messages that left the slice's lookup before the command keep the
       leaf they found.
   * - Two commands on one slice
     - The second joins the walk in progress and completes once the walk
       has covered all 256 sets after it joined. Each keeps the 280-cycle
       bound of Commands. Commands on different slices do not meet.
   * - An ECC write-back against an install in the same slot
     - The write-back is dropped. The line is corrected again on its next
       lookup, and counted again, or cleared by the next walk.
   * - Two ring requests for the hub
     - Handled one at a time and answered in arrival order.
   * - A response against a passing packet on ``ring_out``
     - Free, and packets are not split.
   * - ``core_rst_n`` against outstanding reads
     - ``core_rst_n`` is ARESETn (DR-7). The memory side drops the reads,
       and IDs are reused after the reset without an old beat returning.
   * - ``core_rst_n`` against a ring request for the hub
     - The request is answered with error status while the ring is up. A
       request lost after it reached the core may already have taken
       effect.
   * - ``ring_rst_n`` against a request in the core
     - The request takes effect and its response is dropped.

Revision B
----------

Revision B moves ``dlv0_*`` and ``dlv1_*`` to the east edge with a 50%
output budget and gives the R channel a 52% input budget. Ports, function,
latency, formats and registers are otherwise those of the base revision.
