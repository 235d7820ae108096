Merced-IRT verification
=======================

The hub is verified at its ports by one SystemVerilog testbench around
``irt_hub``. The testbench drives both ingress streams, answers the AXI read
port from a model of host memory with random latency and beat order, and
sends ring packets on ``ring_clk``. A scoreboard keeps every table entry and
leaf that a message could have seen between its acceptance and its result,
so each delivery and completion is checked in full, together with the order
rules per device, stream and bus. Stalled outputs must hold their word, ports
must close during a reset, and no read may reuse an ARID before its beat.

The order rules per stream and bus cannot see a message pass an older one of
its device on the other stream, and the pins keep no order across streams.
When a run ends, the testbench therefore takes each device's results in
arrival order over both streams and checks that the table versions they show
never go back. Each result takes the earliest version that it allows and that
is not older than the one taken by the device's previous message.

The ring stop and the ring sides of both crossing FIFOs must see their reset
change on a ``ring_clk`` rising edge only, wherever ``ring_rst_n`` falls. The
testbench watches ``u_ring_stop.rst_n``,
``u_ring_bridge.u_request_fifo.write_rst_n`` and
``u_ring_bridge.u_response_fifo.read_rst_n`` through hierarchical references.
The request FIFO's write pointer and the response FIFO's read pointer must not
move at an edge if their reset was low at any time in the cycle before it.

The slice is tested where it stands in this testbench. Its sign-off counts
the same runs against the copies of ``irt_slice`` inside the hub.

Runs
----

Each run is one ``+test=NAME`` of the testbench and ends with BENCH PASS or
BENCH FAIL. A watchdog stops a run after 100 us of simulated time.

============== ===============================================================
run            what it covers
============== ===============================================================
workload       80 devices over all slices with a warm cache, both streams at
               full rate, every message a hit and no read
               (``FIGURE hit_msgs_per_cycle``)
latency        isolated hits from the pin to the delivery
               (``FIGURE hit_latency_cycles``)
misses         refetch after a partial eviction, the fill race with the
               memory latency swept from 1 to 400 cycles, two events of one
               sector in one cycle, order across sectors of different
               latency, out-of-order beats on all slices, a cache filled
               exactly by 64 devices that hits on every message before and
               after walks, the beat swept over a second message of its
               sector (DR-1), an install that writes one line, and a line
               above the limit kept by the read of pending entry 4
order          one device on both streams with one delivery bus stalled, a
               hit behind the other stream's miss, a pair accepted in one
               cycle, completions and deliveries of one device per bus, and
               a device's messages on both streams while stream 1 waits for
               a busy slice (see below)
hotremove      slice 7 with a read outstanding for every pending entry, one
               more miss and delivery stalled, a second removal during the
               walk, a re-enable before the stale beats, the walk seen from
               the pins (``FIGURE scrub_cycles``, see below), and the
               re-enable form of DR-3
invalidate     a read in flight with a late stale beat, held payloads and
               held errors behind a long miss in every slice, leaves
               changed under cached lines, an invalidate while the device
               streams, a held NOT_PRESENT made present, the install and
               join forms of DR-3, LIMIT, FOREIGN and READ_ERROR held in
               every pending entry of slice 1, and a sweep in which one
               device per slice with events 0 to 1023 fills every line of
               an empty cache and hits on every key, its leaves are made
               absent, and after an invalidate every key must complete
               with NOT_PRESENT
errors         event limits and a lowered limit, disabled and foreign
               requesters, SLVERR, DECERR, EXOKAY and RLAST low, absent and
               reserved leaves, mixed errors on both streams
ecc            single and double errors, tag errors before a hot-remove and
               an invalidate, and a single error at every word bit in every
               slice with an exact ECC_COUNT
resets         each reset alone in mid-traffic with reads and a ring access
               in flight, the state a core reset clears, both resets
               together, a second core reset 2 to 29 cycles after the
               first one ends, and ``ring_rst_n`` falling between
               ``ring_clk`` edges while a request is offered (see below)
backpressure   random ready on every output with ring traffic, completions
               and deliveries stalled on one slice and stream at a time,
               both completion queues of one slice filled, bursts of held
               entries leaving beside hits, deliveries stalled while misses
               and hits share the output queues
one_slice      each slice alone at one message per cycle over both streams,
               and from each stream alone with deliveries and with LIMIT
               completions (``FIGURE one_slice_msgs_per_cycle``, the worst
               of all), the hit latency of a single stream, one device with
               misses
directed       the ``directed_basic`` case, table read-back and held low
               halves, the register map and error answers, passing packets,
               a command on every slice with SCRUB_LENGTH between 256 and
               263, and sixteen commands through slice 0's command FIFO
               with SCRUB_LENGTH after each and a walk after the last
============== ===============================================================

Stream order, single streams, ring reset and walk bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four cases cover the order at the steer, the rate of one stream into one
slice, a ring reset between ``ring_clk`` edges and the walk bound.

* Held stream (order). Device W is in slice 4 and device X in slice 1, with
  X's leaves cached. Slice 4 is kept busy, once by the walk of another
  device's invalidate and once by eight misses of W whose reads memory holds
  for 900 cycles. Messages of W on stream 1 use up slice 4's eight credits,
  and one more waits at the stream's head. Message A of X is accepted behind
  it on stream 1, and two cycles later X's message B on stream 0. X is then
  hot-removed, and its answer must come before A leaves. A and B must both
  be delivered or both get REMOVED.
* Single stream (one_slice). Each slice gets traffic from one stream alone
  for 400 cycles, first hits and then events above ``max_event`` that
  complete with LIMIT, with every output ready. Each window must accept at
  least 0.99 messages per cycle, and the deliveries must keep the 10-cycle
  hit latency.
* Ring reset in the offer cycle (resets). A table entry's high half or a
  hot-remove is written over the ring, and ``ring_rst_n`` falls 0.6 to
  9.3 ns (seven steps) into the ``ring_clk`` cycle in which the stop offers
  it to the request FIFO. ``ring_in_ready`` and ``ring_out_valid`` must be
  low 0.2 ns later. After the reset the entry is read back from another
  address first, so that an answer of the lost write would match no
  request. It must equal the old entry or the written one, and a message of
  the device must then get the result of that entry.
* Walk bound (hotremove, directed). ``FIGURE scrub_cycles`` counts from the
  command's last word at ``ring_in``, or from the previous answer's first
  word on ``ring_out`` if that is later, to the end of the command's part of
  the walk. The end is its arrival in the slice, 3 cycles after the bridge
  pops it from the request FIFO, plus ``SCRUB_LENGTH``. Each command whose
  length is read must complete within 280 cycles (interface description,
  section Commands).

Cases from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every counterexample of the protocol models is a case in one of the runs
(Protocol models of the slice, section Bench cases):

================ ========== ==================================================
case             run        check
================ ========== ==================================================
DR-1             misses     the beat is swept over 28 offsets from the second
                            message of its sector; both messages deliver their
                            own leaves, no message stays, one read per offset
DR-3, install    invalidate the old beat returns after the invalidate and the
                            walk; the first message reads again, and later
                            messages deliver the rewritten leaf
DR-3, join       invalidate a message sent after the invalidate, before the
                            old beat, reads the sector itself and delivers the
                            rewritten leaf
DR-3, re-enable  hotremove  hot-remove and a table write that enables the
                            device before the old beat; the waiting miss
                            completes with REMOVED and a later message reads
                            the rewritten leaf
Held payload     invalidate a hit held behind a long miss across an
                            invalidate, in one slice and in every slice
Held NOT_PRESENT invalidate an absent leaf held behind a long miss is made
                            present and the device invalidated; the message
                            delivers the new leaf from a second read
================ ========== ==================================================

The invalidate run also holds LIMIT, FOREIGN and READ_ERROR results in every
pending entry of slice 1 across an invalidate, and each must keep its status.

The DR-1 case of the models expects one read of the sector. That holds while
the beat meets the second message in stage 6 or 7, and the sweep confirms it
at 27 of its 28 offsets. At the remaining offset the message is written to the
pending queue in the cycle before the beat reaches the slice. The miss
handler idles under the beat, so the entry cannot join the passing read and
issues a read of its own once the beat has gone (specification, section Miss
path). The sweep therefore allows a second read at one offset and fails on two
or more.

Sign-off of the function
------------------------

The sign-off command builds the testbench with Verilator from the design's
JSON description and runs the twelve runs. It then draws mutants from the RTL
and measures coverage. Each figure below names the sign-off run that made it,
a folder under ``build/signoff``. The ``h6_*`` runs are at the pending-queue
depth of 16 (commit b1519ba). At depth 8 the ``d8_fn`` run, on the testbench
before the ``h6`` cases, gave the same bench figures and 27 of 30 and 20 of
20 hub mutants.

=============================== ============== ============
figure                          value          run
=============================== ============== ============
hit_msgs_per_cycle              2.000          ``h6_hub``
hit_latency_cycles              9              ``h6_hub``
scrub_cycles                    265            ``h6_hub``
one_slice_msgs_per_cycle        1.000          ``h6_hub``
processor time of all runs      25.65 s        ``h6_hub``
longest run (ecc)               42,046 cycles  ``h6_hub``
hub mutants, all modules        28 of 30       ``h6_hub``
hub mutants, control logic      20 of 20       ``h6_hub``
lines covered                   99.59 %        ``h6_cov``
branches covered                97.96 %        ``h6_cov``
slice mutants, all modules      29 of 30       ``h6_slice``
slice mutants, control logic    19 of 20       ``h6_slice``
=============================== ============== ============

The longest run stays well inside the 100 us watchdog (90,000 cycles).

The ``h6_hub`` run measured ``scrub_cycles`` from the command's pop from the
request FIFO, and ``one_slice_msgs_per_cycle`` on two streams only. With the
start at ``ring_in`` and the single-stream windows, the testbench gives
``scrub_cycles`` 277 on the RTL of commit 2c15f9f (12 cycles from ``ring_in``
to the pop, 3 on the request bus and a ``SCRUB_LENGTH`` of 262), and
``one_slice_msgs_per_cycle`` stays 1.000. No sign-off run has measured them
yet.

No coverage exclusion is needed. The lines and branches left uncovered are
the restart round of the crossing FIFOs, the ``test_mode`` bypass of the
reset synchronizers and the saturation of the double-bit error count.

Surviving mutants
~~~~~~~~~~~~~~~~~

The survivors of these runs show where the testbench is still thin.

In the hub:

* The read side of the ring request FIFO leaves its restart round without
  waiting for the last acknowledge to fall. The resets run now applies a
  second core reset 2 to 29 cycles after the first one ends, but coverage
  shows that no run enters the restart round, so the mutant is not reached.
  The second reset must fall while the core side is releasing the first
  round and still sees the ring side's acknowledge, a window that the sweep
  has not yet been aligned with.
* Bit 1 of word 1 of a write or error response on the ring changes a value
  that no document defines. The interface description (section Register
  ring) gives word 1 a value only in a read's done response, so no test can
  require one, and this mutant stays a survivor.

In the slice:

* The rotation's view of set 223 reads set 159 instead. The install case of
  the misses run was first placed on sets 156 to 159, the wrong side of this
  pair, and the mutant survived the ``h6_slice`` run. The case now uses sets
  220 to 223. On the all-mutant bench of that run rebuilt with the new case
  under ``build/h6``, the misses run fails on this mutant (2 reads of the
  first sector, 1 expected) and passes with no mutant.
* The miss handler's issue condition loses its idle term, while the move of
  the entry still idles. Under a beat an entry that would join the passing
  read finds that read and issues nothing, so the mutant only issues a read
  one cycle early for an entry of another sector, which the pins cannot tell
  apart. The one cycle where it matters is a command's effect: a read issued
  there for the command's device is not marked stale. A case would need a
  miss written in the cycle before its device's hot-remove takes effect and
  a beat that returns after the walk, and no run has it yet.

Mutants answered by the new cases:

* hub 10 and slice 21, the command FIFO of the walk: sixteen commands through
  slice 0 check SCRUB_LENGTH at every FIFO entry, and a walk after the
  sixteenth must leave that command's device cached (directed);
* hub 107, slice 25 and slice 94, held errors across an invalidate: LIMIT,
  FOREIGN and READ_ERROR in every pending entry must keep their status
  (invalidate);
* slice 28, the limit kept for read 4: a line above the limit of the read
  must not be installed, so a later message reads it after the limit is
  raised (misses);
* slice 98, entry 0 of the stream 1 completion queue: fourteen completions
  fill both queues of one slice behind a stalled bus (backpressure);
* hub 4 of the ``fn_r4`` run, the valid bit of set 69, way 3 in slice 3
  stuck at 1: the sweep fills every line of every slice and then requires a
  new read for every key after the invalidate (invalidate).

We checked the sweep on scratch copies of the RTL. With that bit
forced to 1 in slice 3 only, the invalidate run fails (event 809 of slot 987
delivers its old leaf instead of NOT_PRESENT) and the other eleven runs pass.
A copy that takes the slice and the bit from the command line fails the
invalidate run at each of twelve lines spread over all eight slices, and
passes with no bit forced.

Directed cases
--------------

The directed cases are data files that the testbench reads with
``$readmemh``. They are written by ``model/gen_cases.py`` from the reference
model in ``model/irt_model.py`` and kept in ``tests/cases/`` next to their
generator. The first line of each file says that it is generated and must not
be edited. After a change to the model or to a scenario we regenerate them
with ``python3 model/gen_cases.py``, and ``python3 model/gen_cases.py --check``
fails if a file in the repository differs from what the generator writes.

Reference model
~~~~~~~~~~~~~~~

The model works at transaction level and has no notion of cycles. It holds
the device tables, the held low halves, the removal bits, the slice
registers, host memory and, for every device and event, the leaves that a
cache line could still hold. It applies ring packets, memory updates,
messages and waits in list order:

* a ring packet gets the answer of the hub's stop, or passes unchanged when
  it is for another stop;
* a message gets its status in the order of the specification (REMOVED,
  DISABLED, FOREIGN, LIMIT, then NOT_PRESENT or READ_ERROR from the leaf's
  sector), or a delivery;
* a message may meet any state between its arrival and the next wait, so it
  collects every result that these states allow, and a leaf cached before a
  memory update stays possible until the device is invalidated or removed.

A result is decided when exactly one remains. The generator writes only
decided results and stops with an error otherwise. A device table entry
that was never written, a sector that the file does not list, and
SCRUB_STATUS, SCRUB_LENGTH and ECC_COUNT after an error injection are
undecided in the model.

``python3 model/irt_model.py --self-test`` checks the model itself: known
SEC-DED words, every single-bit error and a sample of double-bit errors,
the hash, the status order on one device slot, stale leaves with and
without an invalidate, a hot-remove against a waiting message, and the
ring's error answers. It exits with status 1 on the first failed check.

SEC-DED vectors
~~~~~~~~~~~~~~~

``tests/cases/secded.hex`` holds 64 lines, one 128-bit value each, for an
array ``logic [127:0] vectors [64]``:

=========== ================================================================
bits        field
=========== ================================================================
[127:121]   zero
[120:64]    data, 57 bits ``{tag[8:0], payload[47:0]}``
[63:0]      the code word (specification, section Leaf cache word)
=========== ================================================================

The data are zero, all ones, each single bit, two alternating patterns, one
realistic leaf and random values from a fixed seed. The encoder must produce
the word, and the syndrome and correction units must find it clean and
return the data.

Scenario records
~~~~~~~~~~~~~~~~

Each ``tests/cases/directed_*.hex`` file is one scenario of fixed-width
320-bit records, one a line, for an array ``logic [319:0] records [N]``. A
record has a kind in bits [319:312], field A in [311:256] and field B in
[255:0]. Underscores separate the groups of digits, and a comment after a
record describes it.

====== ============ ===============================================================
kind   record       fields
====== ============ ===============================================================
0x00   END          none; the scenario ends
0x01   RING         B[63:32] word 0 and B[31:0] word 1 of a packet for ``ring_in``
0x02   RING_EXPECT  B[63:32] word 0 and B[31:0] word 1 of the packet expected on
                    ``ring_out``; A[31:0] is the mask under which word 1 is compared
0x03   MEMORY       A[44:0] sector address (byte address bits [49:5]), A[49:48]
                    RRESP, B the 256-bit sector
0x04   MESSAGE      A[0] stream, A[31:16] message number, B[63:0] the message
0x05   EXPECT       A[0] stream, A[4] bus (0 delivery, 1 completion), A[31:16]
                    message number, A[41:32] order key ``{device, slice}``,
                    B[63:0] the delivery word or B[34:0] the completion word
0x06   WAIT         none
====== ============ ===============================================================

The testbench walks the records in file order:

* MEMORY sets the sector in the memory model from that point on. A read of a
  listed sector returns its data with the listed RRESP and RLAST high. A read
  of a sector that the file does not list is answered with DECERR; no
  expected result depends on one.
* RING sends the packet and waits for one packet on ``ring_out``, which must
  equal the RING_EXPECT record that follows: word 0 in full, word 1 under the
  mask. The mask is zero where the answer's data is not defined (write
  answers, error answers, SCRUB_STATUS).
* MESSAGE queues the message on its stream. Each stream sends its messages in
  file order, independently of the other stream.
* EXPECT lists the result of every message since the previous WAIT, stream 0
  first, each stream in message order.
* WAIT lets the queued messages go and waits until every listed result has
  arrived before the walk goes on.

Every message carries a unique tag (0x1000 plus its number), so a result is
matched with its EXPECT record by tag and compared in full. The results of
one order key on one stream and bus must arrive in EXPECT order. Keys, buses
and streams interleave freely. A result with no EXPECT record, or one still
missing at a WAIT, fails the case.

directed_basic
~~~~~~~~~~~~~~

The scenario maps five devices in four slices (A, C in slice 0, D in slice 1,
B in slice 5, E in slice 7) and then runs these steps, each ending in a WAIT:

* lookups on both streams: present leaves, an absent leaf and a reserved-bit
  leaf in the same sector as present ones, event 8 against ``max_event`` 7,
  an event with bit 16 set, event 1023 against ``max_event`` 1023, a disabled
  device, a foreign requester folded onto A's slot, SLVERR and DECERR
  sectors, and repeated events that can hit;
* register traffic: table read-back, packets for stops 9 and 63 passing
  unchanged, and error answers for address bit 15, an unmapped register,
  address bits [11:9], a reserved kind, a response for stop 5, COMMAND ops
  00 and 11 and a write to SCRUB_STATUS, plus COMMAND, ERROR_INJECT and
  ECC_COUNT reads;
* a hot-remove of E followed by REMOVED completions on both streams, a table
  read with enable 0, a rewrite of E's entry and deliveries again;
* new leaves for A's events 4 to 7 in memory, an invalidate of A, and the new
  leaves delivered;
* B's ``max_event`` lowered from 1023 to 511 by a table write, so that
  cached events 512 and 1023 get LIMIT and event 511 is delivered.
