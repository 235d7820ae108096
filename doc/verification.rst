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

The testbench drives and reads only the ports of ``irt_hub``. The sign-off
command rejects a testbench that reaches inside the design, and its mutants
are built from the design as Yosys flattens it, where the internal names do
not exist. The few checks that need internal signals are made by a separate
probe module that its own script binds into the hub (see Internal probes).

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
               ``ring_clk`` edges just after a write's last word at
               ``ring_in`` (see below)
backpressure   random ready on every output with ring traffic, completions
               and deliveries stalled on one slice and stream at a time,
               both completion queues of one slice filled, bursts of held
               entries leaving beside hits in six rounds that bring pairs
               of writes to every entry of each delivery queue, deliveries
               stalled while misses and hits share the output queues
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
  for 900 cycles. Each message of W on stream 1 is followed by message A of
  X. While W still finds one of slice 4's eight credits, A follows it to
  slice 1 and the pair is sent again. Once W waits at the head, A stays in
  the skid entry and ``ing1_ready`` stays low, which shows the state at the
  pins. X's message B is then accepted on stream 0 and X is hot-removed. The
  answer must come before A leaves, and A and B must both be delivered or
  both get REMOVED.
* Single stream (one_slice). Each slice gets traffic from one stream alone
  for 400 cycles, first hits and then events above ``max_event`` that
  complete with LIMIT, with every output ready. Each window must accept at
  least 0.99 messages per cycle, and the deliveries must keep the 10-cycle
  hit latency.
* Ring reset after a write (resets). A table entry's high half or a
  hot-remove is written over the ring, and ``ring_rst_n`` falls 0.6 to
  9.3 ns (seven steps) into the first, second or third ``ring_clk`` cycle
  after the edge at which the write's last word is accepted at ``ring_in``.
  With nothing outstanding, the stop offers the write to the request FIFO in
  the first of these cycles, so the sweep covers that cycle without looking
  inside. ``ring_in_ready`` and ``ring_out_valid`` must be low 0.2 ns after
  the fall. After the reset the entry is read back from another address
  first, so that an answer of the lost write would match no request. It must
  equal the old entry or the written one, and a message of the device must
  then get the result of that entry.
* Walk bound (hotremove, directed). ``FIGURE scrub_cycles`` is the largest
  ``SCRUB_LENGTH`` read plus 3. It counts from the command's pop from the
  request FIFO, which the command leaves 3 cycles before it arrives in the
  slice. ``SCRUB_LENGTH`` must read 256 to 263. The testbench cannot see
  the ring stop and the crossing in front of the pop, so the 280-cycle bound
  of the interface description (section Commands), which counts from the
  command's last word at ``ring_in``, is judged by the probes'
  ``scrub_cycles_from_ring_in`` instead.

The held-stream and single-stream cases read only the pins and still fail on
the RTL of b169e9b (``tb/run_bench.sh`` on a checkout of b169e9b with the
testbench of commit 95502ac):

* order, in both forms: A gets REMOVED and the younger B is delivered first
  (``A of slot 321 (stream 1, accepted in cycle 2033) got REMOVED in cycle
  2365, the younger B (stream 0, accepted in cycle 2039) was delivered in
  cycle 2048``), and the table order check fails on the same two pairs;
* one_slice: every slice accepts 0.800 messages per cycle from one stream
  alone, against the 0.99 required.

The ring reset sweep passes there, with 14 of its 42 writes not taken, which
the pins allow. The fault there is the timing of the ring side's reset, which
only the probes see.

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

Internal probes
---------------

The module ``irt_hub_probes`` in ``tb/irt_hub_probes.sv`` is bound into
``irt_hub`` with a ``bind`` statement and reads internal signals of the ring
stop, the ring bridge and the slices' walks. The design's JSON description
does not list the file, so the sign-off command never builds it.
``tb/run_probes.sh`` (``make check-probes``) builds it with the unchanged
testbench in ``build/probes`` and runs the twelve runs. Every run must end
in BENCH PASS and PROBE PASS with no PROBE FAIL line. The probes check:

* ``u_ring_stop.rst_n``, ``u_ring_bridge.u_request_fifo.write_rst_n`` and
  ``u_ring_bridge.u_response_fifo.read_rst_n`` change only in the time step
  of a ``ring_clk`` rising edge;
* the request FIFO's write pointer and the response FIFO's read pointer do
  not move at an edge, other than to clear, when their reset was low at any
  time in the cycle before it;
* every command that joins a walk completes within 280 ``core_clk`` cycles
  of its start, the command's last word at ``ring_in`` or the previous
  answer's first word on ``ring_out`` if that is later. The completion is
  the pop from the request FIFO plus 3 plus the length that the slice
  records in ``SCRUB_LENGTH``.

The probe matches each command's pop with its words at ``ring_in``, the
slice's join with the pop, and the walk's completion with the join, so every
command of every run is measured, whether or not the testbench reads its
``SCRUB_LENGTH``. The worst is printed as ``PROBE
scrub_cycles_from_ring_in``, and this is the figure that the 280-cycle bound
is judged by.

A check that finds nothing to check fails. Every run must change all three
resets, move a pointer and check a pointer after a low cycle. The resets run
must drop ``ring_rst_n`` between edges, and the misses, order, hotremove,
invalidate, ecc, resets and directed runs must each measure a command.

The figures below come from ``build/probes`` on commit 8166354.

=================================== ========================================
figure                              value
=================================== ========================================
commands measured                   84, in 7 of the 12 runs
``scrub_cycles_from_ring_in``       277 for every command: 12 cycles from
                                    ``ring_in`` to the pop, 3 on the request
                                    bus, ``SCRUB_LENGTH`` 262
``ring_rst_n`` falls between edges  44, all in the resets run
pointer checks after a low cycle    288 in the resets run, 6 in each other
=================================== ========================================

Every measured command started at its own last word at ``ring_in``, since the
testbench sends a command only after the previous answer has arrived.

On the RTL of b169e9b, where the ring side takes the synchronizer's output
as its reset, the resets run fails with 132 violations (``tb/run_probes.sh``
on a checkout of b169e9b with the testbench and the probe files of commit
95502ac), the first being::

  PROBE FAIL u_ring_stop.rst_n went 0 at 7915.300 ns, 2.000 ns after the last ring_clk edge

The self-test plants the same fault in a copy of the RTL (Merced-IRT own
checks, section Self-test).

Scan outputs of the RTL
-----------------------

The RTL ties every ``scan_out`` bit low, the slices' chains in ``irt_slice``
and the top's own chains (``scan_out[40:32]``) in ``irt_hub``, since the
chains are stitched in the layout. The testbench runs in Verilator without
random initial values, where Verilator reads a bit that nothing drives as 0,
the value of the tie, and it does not check ``scan_out``. Two checks of
``make ci`` can see an open scan output: the reset X check (Merced-IRT own
checks, section Reset X check) simulates the hub with four-state values and
requires each group of scan outputs to be 0 at every sample, and ``make
lint`` runs Verilator's lint with every warning, which reports an undriven
bit. With the top's tie removed from a copy of the RTL, the reset X check
finds ``scan_out[40:32]`` X, Z or 1 in 489 of 489 samples and the lint
reports ``'scan_out'[40:32]`` as not driven. ``make check-selftest`` plants
this fault and requires both failures.

Sign-off of the function
------------------------

The sign-off command builds the testbench with Verilator from the design's
JSON description and runs the twelve runs. It then draws mutants from the RTL
and measures coverage. Each figure below names the sign-off run that made it,
a folder under ``build/signoff``. The ``fn_hub`` and ``mut_hub`` runs are on
commit 8166354, with the testbench at the pins only, and the ``fn_slice`` run
on commit 0f13f20, whose testbench and RTL are those of 8166354.

=============================== ====================== ============
figure                          value                  run
=============================== ====================== ============
hit_msgs_per_cycle              2.000                  ``fn_hub``
hit_latency_cycles              9                      ``fn_hub``
scrub_cycles                    265                    ``fn_hub``
one_slice_msgs_per_cycle        1.000                  ``fn_hub``
processor time of all runs      11.08 s                ``fn_hub``
longest run (ecc)               42,046 cycles          ``fn_hub``
hub mutants, all modules        28 of 30               ``mut_hub``
hub mutants, control logic      20 of 20               ``mut_hub``
lines covered                   99.80 % (997 of 999)   ``fn_hub``
branches covered                99.51 % (404 of 406)   ``fn_hub``
slice mutants, all modules      30 of 30               ``fn_slice``
slice mutants, control logic    19 of 20               ``fn_slice``
=============================== ====================== ============

The longest run stays well inside the 100 us watchdog (90,000 cycles), and
the resets run, with its ring reset sweep, is the next at 41,659 cycles.

``scrub_cycles`` counts from the request FIFO's pop. The same commit gives
277 cycles from ``ring_in`` in the internal probes.

No coverage exclusion is needed. The lines and branches left uncovered are
the ``test_mode`` bypass of the reset synchronizers and the saturation of the
double-bit error count.

Surviving mutants
~~~~~~~~~~~~~~~~~

The survivors of these runs show where the testbench is still thin.

In the hub (16 and 20 of ``mut_hub``):

* The read side of the ring request FIFO leaves its restart round without
  waiting for the last acknowledge to fall. The resets run applies a second
  core reset 2 to 29 cycles after the first one ends. The restart round's
  lines are now covered, but coverage counts the two FIFOs as one module,
  and the ring reset sweep restarts the response FIFO's read side, which is
  on ``ring_clk``. The request FIFO's read side restarts only on a second
  core reset that falls while the core side is releasing the first round
  and still sees the ring side's acknowledge, a window that the sweep has
  not yet been aligned with.
* Bit 1 of word 1 of a write or error response on the ring changes a value
  that no document defines. The interface description (section Register
  ring) gives word 1 a value only in a read's done response, so no test can
  require one, and this mutant stays a survivor.

In the slice (107 of ``fn_slice``):

* The miss handler's issue condition loses its idle term, while the move of
  the entry still idles. Under a beat an entry that would join the passing
  read finds that read and issues nothing, so the mutant only issues a read
  one cycle early for an entry of another sector, which the pins cannot tell
  apart. The one cycle where it matters is a command's effect: a read issued
  there for the command's device is not marked stale. A case would need a
  miss written in the cycle before its device's hot-remove takes effect and
  a beat that returns after the walk, and no run has it yet.

Mutants answered by the new cases:

* the slice's rotation view of set 223 reading set 159, a survivor of the
  ``h6_slice`` run: the install case of the misses run was first placed on
  sets 156 to 159, the wrong side of this pair, and now uses sets 220 to
  223. On the all-mutant bench of that run rebuilt with the new case under
  ``build/h6``, the misses run fails on this mutant (2 reads of the first
  sector, 1 expected) and passes with no mutant;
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
  new read for every key after the invalidate (invalidate);
* hub 103, the second write into entry 1 of slice 0's stream 0 delivery
  queue stuck at 0: the bursts of held entries beside hits wrote their pairs
  at entries of one parity only. They now take six rounds, with one more hit
  in each, so the pairs reach every entry (backpressure). The mutant
  survived the first ``mut_hub`` run on commit 95502ac and is caught in the
  run on 8166354.

We checked the sweep on scratch copies of the RTL. With that bit
forced to 1 in slice 3 only, the invalidate run fails (event 809 of slot 987
delivers its old leaf instead of NOT_PRESENT) and the other eleven runs pass.
A copy that takes the slice and the bit from the command line fails the
invalidate run at each of twelve lines spread over all eight slices, and
passes with no bit forced.

Output queues receive two writes in one cycle when a held entry leaves
beside a stage-7 result. We counted these writes in the backpressure run
with a scratch probe on every output queue. With the six rounds, every entry
of every delivery queue takes a pair, but no completion queue is written
twice in one cycle, so a mutant of a completion queue's second write may
survive. The other runs were not counted, and no case is aimed at it yet.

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
