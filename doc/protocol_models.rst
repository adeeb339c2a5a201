Protocol models
===============

The ordering rules of the fetch scheduler, the fill engine, the header cache
and the write path are checked by two Murphi models in ``model/``, written
before the scheduler's RTL. ``rfc_messages.m`` follows the messages between
the units and memory, one message per step. ``rfc_pipeline.m`` follows the
scheduler pipeline cycle by cycle. ``make model`` (the fragment
``model/model.mk``) turns each into a C verifier with rumur, compiles it with
``cc -O2 -mcx16 -pthread`` and runs it with 4 threads and a limit of 300 s. It
fails when a model reports an error, a deadlock or a failed liveness property,
when a run times out, and when rumur is missing and cannot be installed.

Message model
-------------

The model holds the tag set, the request queue, the fill queue with its start
gate, two fill lanes, the header cache entry of one group, the read channel
with its single ID, the compressor and write path of each tile (first row
pair, last row pair, data AW, W and B, header AW, W and B) and the memory
contents. Each tile's data and header exist in two versions, old and new, and
each tile is rewritten once. A read beat returns memory as it stood at any
time between its AR and its R, which is all the freedom AXI gives a read
against a write. A data write lands in two parts at any time between its AW
and its B, so a fill can see old and new beats mixed.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Tiles
     - 2, in one tag set and one header group
     - 64 lines, groups of four tiles
   * - Ways
     - 2
     - 4
   * - Request queue
     - 2
     - 8
   * - Fill lanes
     - 2
     - DEC_LANES, 2 to 4
   * - Beats of a tile slot
     - 2 parts
     - up to 10 beats
   * - Write table
     - 2 tiles, never full
     - 4 entries

No real pair of tiles shares both a tag set and a header group, so the model
merges the two collisions into one pair of tiles. Each response is checked
for the line's tag, for rows that a fill is still writing, for data decoded
with a header of another version, for a mix of versions in a frame response,
and for a version older than a rewrite whose first row pair was accepted
before the request. The invariants check that a line field has one fill at a
time and that a fill's line keeps its tag. The liveness property checks that
from every state the block can go idle. Rumur also reports any state with no
way out.

The model leaves out the drain bit, resets, the 4 KB burst split, B order
between tiles, the header cache's other groups (an eviction rule stands for
them, run in a second pass without the liveness check, since it doubles the
states), and the timing of lanes and banks, which the pipeline model covers.

Pipeline model
--------------

Each step of the pipeline model is one core_clk cycle, in which the
environment chooses a request, fetch_rsp_ready, a first row pair of a tile, or
the header B that takes a tile out of the write table. The cycle runs the tag
stage with its per-field states and stale flags, the victim choice, the fill
queue and its start gate, the lanes, bank arbitration by ordering rule 11, the
read pipe and the response FIFO with its credits. Every stage acts on the
state at the start of the cycle, and the model has no bypass that the rules
don't state.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Request queue
     - 2
     - 8
   * - Tags
     - one set of 2 ways, 2 tiles, and hits on other sets
     - 16 sets of 4 ways
   * - Rows of a sub-tile
     - 2
     - 8
   * - Lanes
     - 4, at most 2 of one parity
     - DEC_LANES
   * - Read pipe from bank issue to FIFO
     - 2 stages
     - 4 stages
   * - Response credits
     - 4
     - 6
   * - Requests
     - frame rows 0 and 1, top field
     - any row pair, either field

The credits are cut from 6 to 4 together with the pipe, which keeps the FIFO
able to stall at any time without loss. A request may name a tile of another set, which always hits, so that a fetch
stream can meet the lanes. The model checks that a lane never loses more
than two cycles in a row, that a ready fetch never waits more than one cycle
for a lane, that bank issue follows request order, that credits never
overrun the FIFO, and that with a willing environment (fetch_rsp_ready high,
no write holding the next fill) no cycle passes without progress while work
is pending. The rumur liveness check does not finish on this model in five
minutes, so the deadlock check is that last assertion.

The model leaves out the header lookup and AR latency (a lane writes from the
cycle its fill starts), R gaps, the data values, and a third same-parity fill
waiting at the start gate.

Decisions
---------

The following were decided while writing the models and should be stated in
the specification.

#. A bound request waits while a field it needs is filling. It does not wait
   for the field to be valid, because the fill of a stale line ends with the
   field invalid and the request is still served from that line.
#. A request stops binding its line when its bank read is issued. A new fill
   of that line cannot write a row before the read, because its header lookup
   and AR take longer.
#. The victim may be any eligible line. The model does not follow the
   round-robin pointer, so it covers every pointer value.
#. A header beat read installs the whole group beat in the header cache,
   unless a header write to the group was issued while it was outstanding.
#. A tile's header AW may go out before or after the next tile's data AW.
   Data AWs go out in the order of the tiles' first row pairs.
#. A fill counts as started for the data write hold (ordering rule 5) from
   the cycle it leaves the fill queue until its last data beat.
#. A fetch that meets a lane which has lost two cycles in a row issues
   neither of its rows in that cycle, and both in a later cycle.
#. A request that matches a line in the cycle its fill ends sees the field
   filling and waits one more cycle. No bypass is needed.

Counterexamples and fixes
-------------------------

Both counterexamples were found by the message model with ordering rules 2
and 4 as first decided. The rules in the specification carry the fixes, and
``make model-selftest`` reruns the old rules and shows that each still fails.

**Frame response mixes two versions (ordering rule 4).** A line of tile T has
its top field valid with old data. A frame request for T binds to it and
queues a fill of the bottom field. The compressor then accepts T's first row
pair, and since the bottom field is filling, the line is marked stale. The
start gate holds the queued fill until T's header B, and the fill then reads
the new header and data. The response carries old top rows and new bottom
rows. The same happens when both fields of the frame request come from two
fills of which only the first started before the rewrite. The fix is a second
stall at the first row pair: reconstruction input stalls at the first row
pair of tile T while a fill of T is in the fill queue and not started. The
fill then starts first, ordering rule 5 holds T's data AW until it has its
beats, and both fields of the response are old. Note that a steady stream of
misses on T could hold off the rewrite. The liveness check shows only that
the block can always go idle, not that the stall ends.

**Refill under a bound request (ordering rule 2).** A frame request for T is
bound to a line whose two fields are valid, and its response is held by
fetch_rsp_ready. The compressor accepts T's first row pair and, as no field is
filling, both fields become invalid on a line that still matches. A later
request for T's top field matches the line and queues a top fill, which after
the write reads the new top field. The first request then returns new top
rows with old bottom rows. Without the polling of decision 1 it would read
rows that the fill is writing. The fix is that a rewrite marks every
non-stale line with T's tag stale, whether or not a field is filling. Later
requests for T miss and take a new line, and the stale line is freed by
ordering rule 8.

The model also shows that the rules behind review case R4 and the two rewrite
cases are each needed. With the header read hold of ordering rule 7 removed,
or with the install of a racing header beat kept, a fill decodes with a
header of another version. With the data write hold of ordering rule 5
removed, a fill mixes old and new beats. With the fill start gate of ordering
rule 4 removed, a request accepted after a rewrite gets the old tile, which is
the self test's mutant.

Results
-------

Measured with ``make -f model/model.mk model`` and ``make -f model/model.mk
model-selftest`` from the checkout, 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - Message model with liveness
     - 5,883,299
     - 22,064,304
     - 107 s
     - no error
   * - Message model with eviction
     - 11,185,375
     - 47,483,468
     - 55 s
     - no error
   * - Pipeline model
     - 1,527,896
     - 78,037,568
     - 221 s
     - no error
   * - Fill start gate removed
     - 
     - 
     - under 10 s
     - response older than a rewrite accepted before the request
   * - Credit check removed
     - 
     - 
     - under 10 s
     - invariant "credits" failed
   * - Ordering rule 4 as first decided
     - 
     - 
     - under 10 s
     - frame response mixes two versions
   * - Ordering rule 2 as first decided
     - 
     - 
     - under 10 s
     - frame response mixes two versions

The whole of ``make model`` took 6 min 34 s and the self test 22 s.

At the pipeline model's queue depth a lane meets only the hits that are older
than its own request, because bank reads issue in request order, and two
lanes of one parity never run beside a fetch. The same-parity case of review
R6 with a fetch stream therefore needs a queue of three entries, which runs
past five minutes and was not run. It is left to the testbench scenario
below.

Bench scenarios
---------------

**Rewrite between the two fields of a frame fill.** Fill tile T's top field
with a field-order miss and let it end. Send a frame-order request for T, so
that a bottom fill is queued, and hold it behind a fill that waits for lanes.
Start reconstruction of a new T in the same cycle. Expect recon_ready low at
T's first row pair until the bottom fill has started, and a response whose
rows are both old.

**Rewrite under a held frame hit.** Fill both fields of T and send a
frame-order request for T with fetch_rsp_ready low. Reconstruct a new T, then
send a top-field request for T. Raise fetch_rsp_ready after the new T's
header B. Expect the first response to carry old rows in both fields, and the
second to miss and carry the new top field.

**Header beat read racing a neighbour's header write (R4).** Keep group G out
of the header cache. Send a miss for T1 and, while its header beat read is
outstanding, let the compressor finish T0 of the same group so that its
header AW is issued. Then request T0. Expect T1's fill to use the beat, G not
to be installed, and T0's fill to read the new header.

**Fetch soon after a rewrite (case 1).** Install T's old header in the header
cache. Reconstruct all eight row pairs of a new T and request T before its
header B. Expect the fill to start only after the header B and to decode the
new data with the new header.

**Rewrite during a running fill (case 2).** Send a miss for T and let its AR be
accepted. Reconstruct a new T. Expect no data AW for T until the fill has its
last R beat, an old response for the waiting request, and a new response for
a request sent after the first row pair.

**Two same-parity lanes behind a hit stream (R6).** Fill the queue with top
field hits on other sets ahead of two top-field misses in different sets.
Expect no lane to lose more than two cycles in a row, no hit to wait more than
one cycle for a lane, and one row per lane per cycle once the hits are
served.
