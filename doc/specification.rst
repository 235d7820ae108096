Merced-IRT interrupt remap hub
==============================

The interrupt remap hub turns device interrupt messages from the CXL ports of
the memory-server chip into host interrupts. Two ingress streams each deliver
one 64-bit message per cycle at 900 MHz. The top level hashes the requester ID
of each message to one of eight translation slices. A slice looks the message
up in its device table and its leaf cache and returns either a delivery (a
host interrupt with destination, vector and attributes) or an error
completion. A miss waits in the slice's pending queue while the slice reads
the leaf from host memory over the shared AXI4 read port.

The design has two levels. ``irt_slice`` is hardened once and placed eight
times. ``irt_hub`` holds the steering, return, AXI and register ring logic in
a spine between two rows of four slices. The process is ASAP7 and the targets
stand at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, hold also at FF.

Normal operation
----------------

A message enters on ``ing0`` or ``ing1``. The ingress unit registers it,
hashes the requester ID to a slice and a device index, and sends it down the
spine to that slice when the slice has an input credit. The slice reads its
device table entry and the four leaf-cache ways in parallel. On a hit with no
older message of the same device waiting, the slice formats a delivery word
and returns it on the delivery bus of the stream the message came from.

The hit path is nine cycles from the ingress pin to the delivery pin:

===== ==================================================== ===================
cycle stage                                                place
===== ==================================================== ===================
1     ingress register                                     top, west end
2     hash, slice select, credit check, steer register     top, west end
3     spine pipeline register                              top, spine
4     slice input queue (two writes, one read a cycle)     slice edge
5     SRAM address: device table and four ways             slice
6     SRAM read: syndromes, tag compare, way select        slice
7     order decision, result format, output queue          slice
8     return queue at the merge                            top, spine
9     delivery output register                             top, spine centre
===== ==================================================== ===================

The limit is 10 cycles, so one cycle of margin remains. Hit latency is
measured on a hit that meets no queueing: the cycle in which ``ing*_valid``
and ``ing*_ready`` are both high is cycle 0, and the delivery appears with
``dlv*_valid`` high in cycle 9.

Throughput
~~~~~~~~~~

Each slice looks up one message per cycle with single-port SRAMs. When the
requester IDs of the traffic spread over the slices, each slice receives on
average a quarter of a message per cycle and the hub sustains two messages per
cycle on hits. Traffic that all hashes to one slice gets one message per
cycle, with order kept. This is the throughput condition of the hub.

Message formats
---------------

Ingress message (``ing*_msg``):

========= ============ ==================================
bits      field        meaning
========= ============ ==================================
[63:48]   requester    PCIe/CXL requester ID
[47:16]   event        event ID; valid values 0 to 1023
[15:0]    tag          returned unchanged with the result
========= ============ ==================================

Delivery word (``dlv*_data``):

========= ============ ==================================
bits      field        meaning
========= ============ ==================================
[63:48]   tag          the message's tag
[47:40]   attributes   leaf payload bits [47:40]
[39:32]   vector       leaf payload bits [39:32]
[31:0]    destination  leaf payload bits [31:0]
========= ============ ==================================

Completion word (``cpl*_data``):

========= ============ ==================================
bits      field        meaning
========= ============ ==================================
[34:32]   status       error code, table below
[31:16]   requester    the message's requester ID
[15:0]    tag          the message's tag
========= ============ ==================================

Completion status codes, in the order in which stage 7 checks them:

==== ============ ==========================================================
code name         cause
==== ============ ==========================================================
6    REMOVED      the device's bit is set in the removal register
1    DISABLED     the device table entry has enable = 0
2    FOREIGN      the stored requester ID differs from the message's
3    LIMIT        the event ID is above the entry's highest event
4    NOT_PRESENT  the leaf has present = 0 or a reserved bit set
5    READ_ERROR   the leaf read returned SLVERR or DECERR, or no RLAST
==== ============ ==========================================================

Codes 0 and 7 are not used. A message with REMOVED, DISABLED, FOREIGN or LIMIT
reads no leaf.

Device table entry (128 x 64 SRAM per slice, one entry per device):

========= ============= ====================================================
bits      field         meaning
========= ============= ====================================================
[0]       enable        the device may send messages
[16:1]    requester     requester ID that owns this slot
[26:17]   max_event     highest legal event ID (0 to 1023)
[63:27]   leaf_base     leaf table address bits [49:13]
========= ============= ====================================================

The entry stores the highest legal event ID rather than a count, so that a
device can use all 1,024 events. An event ID above ``max_event``, including
any ID with a bit set in [31:10], gets a LIMIT completion in stage 7, hit or
not. A cached line above the limit is therefore never used, even after a ring
write lowers ``max_event``. A device without events is disabled.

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

The leaf of event E of a device lies at byte address
``{leaf_base, E[9:0], 3'b000}`` (50 bits). One 256-bit R beat carries the
32-byte sector ``{leaf_base, E[9:2], 5'b00000}``, with the leaf of event
``{E[9:2], k}`` in ``rdata[64k+63:64k]``.

Hashing and cache indexing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The requester ID ``R`` is folded to ten bits:
``H = R[9:0] ^ {R[15:10], R[15:12]}``. The slice is ``H[2:0]`` and the device
index within the slice is ``H[9:3]``. Software writes a device's entry at that
slice and index, and the stored requester ID confirms the match, so a
requester that folds to a slot it does not own gets a FOREIGN completion.

The leaf cache has four ways of 256 sets. For device index ``D`` and event
``E`` the set is ``{E[7:2] ^ G, E[1:0]}`` with ``G = D[5:0] ^ {D[6], 5'b0}``,
and the tag is ``{D, E[9:8]}``. Devices therefore spread over the sets, and the
four entries of a sector fall in four consecutive sets. With MSI-X numbering,
where every device uses events 0 to 7, the 1,024 entries of 128 devices fill
the 1,024 lines exactly.

Leaf cache word
~~~~~~~~~~~~~~~

A way holds 64-bit words: 57 data bits protected by a Hamming code with an
overall parity bit (SEC-DED). The data bits are ``{tag[8:0], payload[47:0]}``,
payload in data bits [47:0]. Word bit 0 is the overall parity. Word bits 1 to
63 are Hamming positions 1 to 63: the check bits sit at positions 1, 2, 4, 8,
16 and 32, and data bits 0 to 56 fill the other positions in increasing order.
Check bit ``2^i`` is the XOR of the data at every position with bit ``i`` set,
and the overall parity makes the XOR of all 64 bits zero. The syndrome is the
XOR of the positions of all set bits among 1 to 63. A word is clean when the
syndrome and the overall XOR are both zero. An odd overall XOR is a single-bit
error at the syndrome's position (position 0 is the parity bit itself). An
even overall XOR with a non-zero syndrome is a double-bit error.

Valid bits are flip-flops (256 x 4 per slice), not SRAM bits, so that a walk
only reads the SRAMs. The lookup reads them in stage 5 with the set that
enters stage 6 and registers the four bits, merged with the install or clear
of the same clock edge, so that stage 6 gets what the lines hold in stage 6
without a 256-to-1 select in its compare path.

Lookup
------

Stage 5 presents the device index to the device table and the set to the four
ways. Stage 6 receives the SRAM data, computes the four syndromes and the tag
compares, and selects the lowest way that is valid, matches the tag and has a
clean word. Stage 7 checks the table entry, decides between bypass and hold
against the pending queue, and writes the result into an output queue or the
pending queue.

SRAM slots
~~~~~~~~~~

Each SRAM has one port. In each cycle, stage 5 serves one of the following, in
this order of priority:

1. a fill install (ways only),
2. the write-back of a corrected word (one way),
3. a walk read (ways only),
4. a device table access for a command or a ring request (table only),
5. a lookup (table and ways).

A table access and a way access of different kinds share a cycle where they do
not collide. A write-back that meets an install is dropped, and the line is
corrected again on its next lookup or cleared by the next walk.

Issue and reservation
~~~~~~~~~~~~~~~~~~~~~

Stages 5 to 7 never stall. A lookup is issued in stage 5 only when the pending
queue and both output queues of the message's stream have room for it and for
every message already in stages 5 to 7. A message that cannot be issued waits
in the input queue, and the top stops sending when its input credits run out.
Because stage 7 always finds room, a command never waits behind a stalled
stage.

Bypass or hold
~~~~~~~~~~~~~~

The pending queue (8 entries) holds missed messages and every later message
of a device that already has an entry there, errors included. In stage 7 the
message's device index is compared with every valid entry, including the entry
written in the cycle before. This compare and the write that follows form a
loop of one cycle that cannot be pipelined. A message whose device has no
entry passes the queue. A message whose device has an entry is written behind
it, with its result (payload or status) if it has one.

An entry leaves when its payload or its error is ready and no older entry of
its device remains. Entries of a device therefore leave in arrival order.
Entries of different devices leave in any order, one per cycle.

Miss path
---------

A miss is written into the pending queue as ``need read``. The miss handler
takes one such entry a cycle. If a read of the same device and sector is
outstanding and not stale, the entry joins it. Otherwise, when its own entry
number has no read outstanding and the AR credit allows, it issues a read of
the sector with ARID ``{slice, entry}``. The entry number is not reused for a
read until that read's beat returns. The miss handler idles in a cycle with a
beat, so that no entry joins a read whose beat is passing.

In the top, each slice's reads wait in an AR queue of two, and a round-robin
arbiter takes one a cycle into the AR output register, which holds it until
the handshake. A request taken while the output register is held waits in a
skid register and goes out next, so ``axi_arready`` reaches only those two
registers and never the queues or the arbiter.

The AXI unit in the top broadcasts each beat along the spine to all slices as
the full 256-bit beat with its RRESP. In the slice named by ARID[5:3]:

* each entry waiting on that read takes its own word by ``event[1:0]``;
* the messages in stages 6 and 7 compare their sector with the read's and
  take their word from the beat, so that a miss decided just after the beat is
  not left waiting;
* the slice installs the sector's entries, one per way in one cycle, into the
  four consecutive sets.

A word taken from a beat gives the message its payload when present = 1 and
the reserved bits are zero, and a NOT_PRESENT completion otherwise. The
install skips every entry that is not present, has reserved bits set or lies
above the device's ``max_event`` as read when the miss was decided. The way of
sector entry ``k`` is ``(k + r) mod 4``, where ``r`` is the rotation that
overwrites the fewest valid lines, the lowest ``r`` on a tie. A key can then
sit in two ways. Both copies hold what memory held for it since the last
invalidate, and the way select takes the lowest hitting way. The install has
priority over a lookup in its cycle. ``axi_rready`` is high whenever the core
is out of reset, so a beat is never refused.

A beat with RRESP SLVERR or DECERR, or without RLAST, installs nothing, and its
waiting entries take READ_ERROR completions. A beat whose read is marked stale
installs nothing and gives no words. Its waiting entries were already moved
to ``need read`` or failed by the command that marked it.

Hot-remove and invalidate
-------------------------

Two ring commands act on one device of one slice. Hot-remove disables the
device and fails its messages. Invalidate drops the device's cached leaf
entries, for leaf table updates, and leaves it enabled.

A command is issued into stage 5 by the slice's configuration stop. From that
cycle until its walk ends, the slice issues no lookups, so only older messages
are ahead of it. In stage 5 a hot-remove reads the device's table entry, and it
writes it back with enable = 0 two cycles later. In stage 7 the command takes
effect:

* the device's outstanding reads are marked stale, so their beats install
  nothing and accept no joins;
* hot-remove sets the device's bit in the 128-bit removal register and turns
  every pending entry of the device into a REMOVED completion;
* invalidate turns every pending entry of the device that holds a payload, holds
  a NOT_PRESENT result or waits on a read back into ``need read``, so that no
  message delivers a translation read before the command, and none reports a
  leaf absent that software has since made present;
* the command joins the walk.

The walk reads the four ways of one set a cycle and clears the valid bit of
every line whose tag names a device with a command in the walk, and of every
line whose word is not clean, so that no line with a damaged tag survives. The
walk sees a set's lines two cycles after it reads them. A command that joins a
walk in progress completes once the walk has covered all 256 sets after it
joined, so each command completes within 263 cycles of its arrival in the
slice, and the walk ends when its last command completes. Up to 16 commands
can be in a slice's walk, which is more than the register ring can deliver in
256 cycles. During a walk the slice looks nothing up, and beats update waiting
entries but install nothing.

The removal bit stays set until software writes the device's table entry
again. While it is set every message of the device that reaches stage 7 gets a
REMOVED completion, in arrival order behind the device's failed entries. A
device can be enabled again before its stale beats return, because staleness
is marked on the read, not read from the enable bit.

The command's ring write is answered when the command takes effect. Its
completion is seen in ``SCRUB_STATUS``, and the slice records the length of
each command, from its arrival at the slice to the end of its part of the
walk, in ``SCRUB_LENGTH``. The bound of 280 ``core_clk`` cycles counts from
the command's last word at ``ring_in``, or from the previous answer's first
word on ``ring_out`` if that is later, and is met with one cycle to spare
(Sizes and margins).

Same-cycle rules
~~~~~~~~~~~~~~~~

The protocol models of the slice settle the cases where a command, a beat and
the pending queue meet in one cycle. The RTL follows these rules:

* In a cycle in which a command takes effect, the miss handler idles, so that
  it cannot move an entry that a hot-remove has just failed to a new read.
* When a beat and a command of the same device meet, the command acts last.
  It turns the words that the beat has just given back into ``need read``, or
  into REMOVED. The beat may still install, and the walk that starts in the
  next cycle clears those lines.
* An entry that leaves in the cycle in which a command takes effect is ordered
  before the command, like a stage-7 result of the cycle before.
* Stages 6 and 7 take words only from an OKAY beat of a read that is not
  stale. After an error beat they go on as misses and issue their own read.
* The install takes the stage-5 slot whenever the beat is OKAY, not stale and
  no walk runs, even if every entry of the sector is skipped. The rotation
  counts only the lines that the install writes.
* The miss handler takes the lowest entry that can join or issue.
* The configuration stop has one request outstanding, so no table write
  reaches stage 5 between a command's issue and its effect.
* A slice output queue accepts a stage-7 result and a leaving entry in the
  same cycle. Stage 7 writes an entry that was free at the start of the cycle.
* A walk that starts from idle begins at set 0.

SEC-DED
-------

A hit needs a clean word in the hitting way. A lookup checks every valid line
of its set, whatever its tag. It drops each line with a double-bit error and
corrects the lowest way with a single-bit error, and counts each in
``ECC_COUNT``. The correction is made in stage 7 and the corrected word is
written back in the next stage-5 slot. Another single-bit line of the set is
corrected by a later lookup. A message whose own line has an error takes the
miss path unless another way hits cleanly.

The error-injection register corrupts one bit (or two) of every word of the
slice's next install that writes a word, so that the bench can reach both
cases.

Order rules
-----------

* A device's messages on one stream leave in arrival order on that stream's
  delivery or completion bus. Results and completions of one device on one
  stream are in arrival order relative to each other only within each bus.
* Messages of one device on both streams keep arrival order inside the hub.
  When the heads of both streams are for one slice, the credit check at the
  steer sends them in age order. A head also waits while the other stream's
  skid entry (the second accepted message, held behind that stream's head)
  holds an older message for the same slice. The two buses stall
  independently, so their relative order at the pins is not guaranteed.
* When both streams carry a message in the same cycle, stream 0's is older.

Delivering by slice or by device instead would load each bus with a random
mean of one message per cycle, whose backlog grows without bound.

Register ring
-------------

The hub is one stop on the chip's register ring, on ``ring_clk``. Each
direction is a valid/ready stream of 32-bit words. Every packet has two words,
and the hub never splits a packet. An upstream stop may leave idle cycles
between the two words.

Request packet:

====== ========= ===========================================================
word   bits      field
====== ========= ===========================================================
0      [31:30]   kind: 01 read, 10 write, 11 response, 00 reserved
0      [29:24]   destination stop
0      [23:18]   source stop
0      [17:16]   status in a response: 00 done, 01 error; zero in requests
0      [15:0]    register address
1      [31:0]    write data; read data in a response; ignored in a read
====== ========= ===========================================================

The hub's stop number is 5. Packets for other stops pass through unchanged.
A read or write for stop 5 is answered with a response packet to its source
stop, with the same address. A reserved kind or a response addressed to stop 5
is answered with an error.

Register map (word addresses; a slice's registers sit at
``{1'b0, slice[2:0], 3'b000, reg[8:0]}``):

============ ============== ==== ============================================
address      name           mode meaning
============ ============== ==== ============================================
0x000-0x0FF  DEVICE_TABLE   RW   entry ``addr[7:1]``; ``addr[0]`` selects the
                                 high half. A low-half write is staged; a
                                 high-half write stores both halves and clears
                                 the device's removal bit.
0x100        COMMAND        W    [6:0] device, [9:8] 01 hot-remove, 10
                                 invalidate; any other op is an error
0x101        SCRUB_STATUS   R    [4:0] commands in the walk
0x102        SCRUB_LENGTH   R    [15:0] cycles of the last completed command
0x103        ERROR_INJECT   RW   [0] armed, [1] double, [7:2] first bit,
                                 [13:8] second bit. [0] clears after the
                                 slice's next install that writes a word.
0x104        ECC_COUNT      RW   [15:0] corrected, [31:16] double-bit errors;
                                 saturating; a write clears both
============ ============== ==== ============================================

Every other address, and every address with bit 15 set, is answered with an
error. Reads of COMMAND return zero.

Clocks, resets and test
-----------------------

``core_clk`` (1.111 ns) clocks everything but the ring stop, which runs on
``ring_clk`` (10 ns), asynchronous to it. Two asynchronous FIFOs with Gray
pointers cross between them.

Each reset pin is synchronized in its own domain at the east end, and the
synchronizer's output falls with the pin. ``test_mode`` bypasses both
synchronizers with the pins. The logic takes synchronous resets, because ASAP7
scan flip-flops have none. The core reset reaches every core register, top and
slices alike, from the leaves of one pipelined tree of equal depth, so every
part leaves reset in the same cycle. The tree has three registers after the
synchronizer (a trunk, a branch for each half of the spine, and a leaf). Each
slice's leaf is its own reset register, so its ``core_rst_n`` pin is one
register earlier than the top's leaves.

The ring synchronizer's output is registered once more on ``ring_clk``
(``u_reset_tree.ring_q``). That register resets the ring stop and the ring
sides of both crossing FIFOs (the request FIFO's write side and the response
FIFO's read side), so the ring side's logic is reset on a ``ring_clk`` edge,
as the core tree resets the core logic on a ``core_clk`` edge. The
synchronizer's output itself only gates both handshakes of each ring port, so
that ``ring_in_ready`` and ``ring_out_valid`` fall with the pin and the stop
takes in and sends out nothing before its own reset.

``core_rst_n`` alone:

* Every message port closes. ``ing*_ready``, ``dlv*_valid``, ``cpl*_valid``,
  ``axi_arvalid`` and ``axi_rready`` are low from the pin's fall until the
  core leaves reset.
* ``core_rst_n`` is also the AXI ARESETn, so the memory side drops
  outstanding reads with it and no old beat returns under a reused ARID.
* The ring stop keeps passing packets for other stops. A request for the hub
  that the stop takes up while the core is in reset, or that the core reset
  loses, is answered with an error, and one taken up in the first 8
  ``ring_clk`` cycles after the core leaves reset can be. A request lost after
  it reached the core may already have taken effect, because a hot-remove or a
  high-half table write has then written the device table, which keeps its
  contents.

``ring_rst_n`` alone:

* ``ring_in_ready`` and ``ring_out_valid`` are low from the pin's fall until
  the ring stop leaves reset, one ``ring_clk`` edge after the synchronizer
  releases. Message traffic continues.
* Each asynchronous FIFO is reset as a whole. Either reset holds both of its
  sides until both resets have ended, so no pointer survives on one side. A
  response that the core finishes during the ring reset is dropped.

No port accepts a transfer while the logic behind it is in reset. A transfer
offered in the first cycle after a reset ends waits until the port's ready
rises.

Scan: four chains per slice, stitched by location, and the top's own chains by
clock (eight on ``core_clk``, one on ``ring_clk``), at most 1,500 flip-flops a
chain. ``scan_in[40:0]`` and ``scan_out[40:0]`` sit on the east edge. Chains 0
to 31 are slice ``s``'s chains ``4s`` to ``4s+3``, chains 32 to 39 the top's
``core_clk`` chains and chain 40 its ``ring_clk`` chain. The top holds about
9,000 ``core_clk`` flip-flops, mostly return and completion queues, so four
chains would not keep to 1,500 a chain. The RTL declares the scan
ports and ties the outputs low; the chains are stitched in the layout.
``scan_en`` also enables every clock gate.

Partition boundary
------------------

The slice's ports, on ``core_clk``. Each credit output pulses once for each
entry freed. The counter at the other end starts full at reset.

================== ===== ======================================================
port               dir   meaning
================== ===== ======================================================
core_clk           in    core clock
core_rst_n         in    synchronous reset from a branch of the reset tree, active low, registered at entry
slice_id[2:0]      in    the slice's number, tied at the top, registered at entry
in_valid[1:0]      in    a message for stream 0 or 1 this cycle
in_msg0, in_msg1   in    [63:0] the messages
in_credit          out   one input queue entry freed (queue depth 8)
dlv_valid[1:0]     out   a delivery for stream 0 or 1
dlv_data0, 1       out   [63:0] delivery words
dlv_credit[1:0]    in    one return queue entry freed at the merge (depth 4)
cpl_valid[1:0]     out   a completion for stream 0 or 1
cpl_data0, 1       out   [34:0] completion words
cpl_credit[1:0]    in    one completion queue entry freed (depth 4)
ar_valid           out   a read request
ar_addr[44:0]      out   sector address bits [49:5]
ar_entry[2:0]      out   pending entry; ARID is {slice_id, ar_entry}
ar_credit          in    one AR queue entry freed in the top (depth 2)
fill_valid         in    a beat, broadcast to all slices
fill_id[5:0]       in    its RID
fill_resp[1:0]     in    RRESP, SLVERR when RLAST was low
fill_data[255:0]   in    RDATA
cfg_valid          in    a ring request, broadcast to all slices
cfg_slice[2:0]     in    the slice it is for
cfg_write          in    write, else read
cfg_addr[8:0]      in    register address
cfg_wdata[31:0]    in    write data
cfg_rsp_valid      out   the response, once for each request to this slice
cfg_rsp_error      out   error status
cfg_rsp_data[31:0] out   read data
scan_en, test_mode in    test controls
scan_in[3:0]       in    chain inputs
scan_out[3:0]      out   chain outputs
================== ===== ======================================================

The slice drives its outputs from registers and captures its inputs in
registers, so each spine path spends a whole cycle on the wire between the
slice edge and the top's register at the spine.

Sizes and margins
-----------------

* Pending-queue depth 8, the low end of the range 8 to 24 that was left to
  first synthesis. Depth 16 gives 7,008 flip-flops, more than four scan chains
  of 1,500 can hold, and depth 8 gives 5,858 and the cell count nearest the
  estimate of 22,000 (run record "Slice pending-queue depth"). ARID is 3 + log2(depth) = 6 bits, so the hub has at most
  64 reads outstanding, 8 per slice.
* Input queue 8 entries: the credit loop from the steer register to the slice
  and back takes 6 cycles, so 8 credits sustain one message a cycle into one
  slice.
* Return queues of 4 entries per slice and bus at the merges, with 4 credits
  in the slice's output queue. The credit loop takes 4 cycles. The slice loads
  its output register at edge 0, the top writes the return queue at edge 1
  and can pop it at edge 2, and the slice captures the registered credit pulse
  at edge 3. The output queue counts a captured credit in the next cycle,
  before adding it to its count, so the slice can send again at edge 4. Four
  credits therefore keep one message a cycle moving from one slice, and each
  queue drains at one per cycle when its slice has the bus.
* Slice output queues: 6 entries for deliveries and 4 for completions per
  stream. Three messages can be in stages 5 to 7, so a queue needs four
  entries beyond its occupancy to issue every cycle.
* Hot-remove in 280 ``core_clk`` cycles, counted from the point given in
  Hot-remove and invalidate. The ring stop writes the request into the request
  FIFO one ``ring_clk`` cycle after that point, which is 9 ``core_clk`` cycles
  with ``ring_clk`` at 100 MHz and ``core_clk`` at 900 MHz. The bridge pops it
  within 4 ``core_clk`` cycles of the write, counting up to one cycle to the
  next edge, one more when the first synchronizer flip-flop misses that edge,
  and two through the synchronizer to the pop. The budget is 9 (ring stop) +
  4 (crossing) + 3 (request bus) + 2 (issue and table read) + 3 (to stage 7) +
  256 (walk) + 2 (last set's compare) = 279 cycles, against 280.
