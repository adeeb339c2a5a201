Protocol models
===============

The ordering rules of the fetch scheduler, the fill engine, the header cache
and the write path are checked by two Murphi models in ``model/``, written
before the scheduler's RTL and changed when the pair buffer moved the rewrite
grant ahead of the compressor. ``rfc_messages.m`` follows the messages between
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
with its single ID, the compressor and write path of each tile and the memory
contents. Each tile's data and header exist in two versions, old and new, and
each tile is rewritten once. A read beat returns memory as it stood at any
time between its AR and its R, which is all the freedom AXI gives a read
against a write. A data write lands in two parts at any time between its AW
and its B, so a fill can see old and new beats mixed.

A rewrite starts in three steps. The port takes the first row pair into the
pair buffer, and from then on a request for the tile counts as after the
rewrite and its lookup waits. The scheduler grants the rewrite once no fill
of the tile waits to start, marks the tile's line stale and puts the tile in
the write table. The lanes take the first pair once the tile before has its
last pair in. The write path then goes on as before: last row pair, data AW,
W and B, header AW, W and B. Since a tile has eight pairs and the buffer two,
the port holds the first pair of one tile at a time, and the model lets the
next tile's first pair in only once the previous one has reached the lanes.

A read beat can come back with an error. An error has no effect on a fill
until its end, so the model chooses at the last data beat which fields of the
fill saw one. A data beat fails only the field whose rows it carries (for a
frame fill, the first part carries the top field and the second the bottom
field), and a header beat fails every field of its fill, which the free choice
at the end already includes. A failed field ends invalid and its rows are
dropped. Each bound request keeps, per field, whether it still waits for a
fill, as the request queue does, and a fill end releases every request waiting
for that field. A request released by a failed fill is answered with undefined
rows, which the response check accepts for that field of that request alone.
Only reads of tile 0 fail, and the other tile reads without errors.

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
   * - Pair buffer
     - first pair of one tile
     - 2 row pairs
   * - Write table
     - 2 tiles, never full
     - 16 entries

No real pair of tiles shares both a tag set and a header group, so the model
merges the two collisions into one pair of tiles. Each response is checked
for the line's tag, for rows that a fill is still writing, for data decoded
with a header of another version, for a mix of versions in a frame response,
and for a version older than a rewrite whose first row pair was accepted
before the request. Every defined field of a response is also checked for rows
of a failed read. The invariants check that a line field has one fill at a
time, that a fill's line keeps its tag, that no valid field holds rows of a
failed read, and that a request that waits for a field has a fill running on
it, so that every wait ends with a fill end. The liveness property checks that
from every state the block can go idle, which includes an answer to every
request in the queue. Rumur also reports any state with no way out.

The model leaves out the drain bit, resets, the 4 KB burst split, B order
between tiles, the header cache's other groups (an eviction rule stands for
them, run in a second pass without the liveness check, since it doubles the
states), a full write table holding a grant back, a second rewrite of a tile,
and the timing of lanes and banks, which the pipeline model covers. For read
errors it leaves out errors on reads of tile 1, the header beat that a failed
read keeps out of the header cache (a rule of release 1.0, unchanged), beats
that carry no rows, and STATUS.read_error. Errors on both tiles and on the
header beat's install each double the states and take the liveness run past
five minutes. Since the liveness property lets the environment choose reads
without errors, it does not by itself show that a stream of failing reads
keeps the queue moving. A copy of the model in which every read of tile 0
fails in every field it fills was therefore run by hand with the liveness
check, and the block could go idle from every state (see Results).

Pipeline model
--------------

Each step of the pipeline model is one core_clk cycle, in which the
environment chooses a request, fetch_rsp_ready, a first row pair taken at the
port, or the header B that takes a tile out of the write table. The cycle
runs the rewrite grant, the tag stage with its per-field states and stale
flags, the victim choice, the fill queue and its start gate, the lanes, bank
arbitration, the read pipe and the response FIFO with its credits. Every
stage acts on the state at the start of the cycle, and the model has no
bypass that the rules don't state.

The grant follows ordering rules 3 and 4 cycle by cycle. The first pair is
taken at an edge, and in the next cycle the scheduler decides the grant on
the fill queue as it stood at the start of that cycle, so a fill command made
by a lookup in the cycle of the edge holds the grant back. Lookups of the
tile wait from that cycle up to the decision. The stale flag, the write table
entry and the end of the wait take effect at the end of the decision cycle,
so a lookup in the grant cycle finds the line stale, as the design does with
the bypass of rule 3. A rewrite can be waiting for its grant while the
other tile is in the write table, and a tile is written again only after its
header B.

A lane of tile 0's top field can end with a read error, chosen in the cycle
of its end. Its field then ends invalid in that cycle. As in the message
model, each bound request keeps the fields it waits for, and a fill end
releases them. A request bound in the cycle of the end is released by it, which
is what the tag bypass of the design does.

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
   * - Write table
     - 2 tiles, never full
     - 16 entries

The credits are cut from 6 to 4 together with the pipe, which keeps the FIFO
able to stall at any time without loss. A request may name a tile of another
set, which always hits, so that a fetch stream can meet the lanes. The model
checks that a lane never loses more than two cycles in a row, that a ready
fetch never waits more than one cycle for a lane, that bank issue follows
request order, that credits never overrun the FIFO, and that with a willing
environment (fetch_rsp_ready high, no write holding the next fill) no cycle
passes without progress while work or a grant is pending. The rumur liveness
check does not finish on this model in five minutes, so the deadlock check is
that last assertion. It also checks that a request that waits has a fill
running on its field, that a field never ends valid after a read error, and
that a request released by a clean fill end never reads a field that is
filling.

The model has no data, so the ordering point of a rewrite is checked where a
request binds its line. A request accepted at or after the edge of its tile's
first pair must not bind before the grant, with one exception. If the grant
is decided in the same cycle and every field the request needs is invalid,
the fill that the lookup orders waits behind the write table and reads the
new tile. A request bound in any other way before the grant reads old rows.

Choices of the environment that reach the same state as another choice are
left out (a request offered to a full queue whose head doesn't issue, and
fetch_rsp_ready low with an empty FIFO). This halves the rules fired and
leaves the states as they were.

The model leaves out the header lookup and AR latency (a lane writes from the
cycle its fill starts), R gaps, the data values, a third same-parity fill
waiting at the start gate, the compressor, the pair buffer and its rate, and
a full write table holding a grant back. The stream rate of the port (one
pair a cycle across tiles) is left to the bench. Read errors on tile 1 and on
bottom field lanes are left out, since they take the run past five minutes,
and a request released by a failed fill is not checked, as the model has no
data.

Decisions
---------

The following were decided while writing the models and should be stated in
the specification.

#. A bound request waits for the end of each fill that its lookup found or
   started on a field it needs, and that end releases it. It does not wait
   for the field to be valid, because the fill of a stale line and a fill with
   a read error end with the field invalid, and the request is still served
   from that line. It does not poll the field either, because a failed field
   can be filled again before the request is served.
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
#. A request that matches a line in the cycle its fill ends is released by
   that end and counts among the requests that waited for it, also when the
   fill failed.
#. A request released by a failed fill reads its rows whenever it reaches
   the bank, and a later request may have started a new fill of the field by
   then. Its undefined rows can then hold rows of the new fill. Rows of a
   field with a read error are undefined, so this is allowed, and the new
   fill's own requests read only its finished rows.
#. The grant decision reads the fill queue as it stood at the start of its
   cycle, and a lookup's fill command enters the queue at the end of the
   lookup's cycle. The lookup wait then covers every fill that could reach the
   queue after the decision. This is now part of ordering rule 4.

Counterexamples and fixes
-------------------------

The first two counterexamples were found by the message model with ordering
rules 2 and 4 as first decided. The rules in the specification carry the
fixes, and ``make model-selftest`` reruns the old rules and shows that each
still fails. The third comes from the lookup wait that the pair buffer needs,
with the switch ``REWRITE_LOOKUP_WAIT`` cleared in either model. The fourth is
the read error rule of release 1.0, with the switch ``ERROR_KEEPS_VALID`` set
in either model.

**Frame response mixes two versions (ordering rule 4).** A line of tile T has
its top field valid with old data. A frame request for T binds to it and
queues a fill of the bottom field. The compressor then accepts T's first row
pair, and since the bottom field is filling, the line is marked stale. The
start gate holds the queued fill until T's header B, and the fill then reads
the new header and data. The response carries old top rows and new bottom
rows. The same happens when both fields of the frame request come from two
fills of which only the first started before the rewrite. The fix is the
condition of the rewrite grant: T is not granted while a fill of T is in the
fill queue and not started (switch ``REWRITE_STALL``). The fill then starts
first, ordering rule 5 holds T's data AW until it has its beats, and both
fields of the response are old. With the pair buffer the first pair waits in
the buffer rather than at the port, and the trace is the same with the grant
in place of the first pair. Note that a steady stream of misses on T could
hold off the rewrite. The liveness check shows only that the block can always
go idle, not that the grant comes.

**Refill under a bound request (ordering rule 2).** A frame request for T is
bound to a line whose two fields are valid, and its response is held by
fetch_rsp_ready. The compressor accepts T's first row pair and, as no field is
filling, both fields become invalid on a line that still matches. A later
request for T's top field matches the line and queues a top fill, which after
the write reads the new top field. The first request then returns new top
rows with old bottom rows. Since requests are released by fill ends
(decision 1), the self test now stops earlier, at the first request's read of
rows that the new top fill is writing. The fix is that a rewrite marks every
non-stale line with T's tag stale, whether or not a field is filling
(switch ``STALE_ON_REWRITE``). Later requests for T miss and take a new line,
and the stale line is freed once nothing is bound to it. With the pair buffer
the line changes at the grant, and the trace is otherwise the same.

**Lookup between the first pair and the grant (ordering rule 3).** A frame
request for T misses, and its fill of both fields is queued. The port takes
T's first row pair, and a request for T's bottom field is accepted after
that edge (in the pipeline model, at the same edge). With no lookup wait the
second request matches the line, whose bottom field is filling, and binds to
it. The grant waits for the queued fill, the fill starts and reads the old
tile, and the second request returns old rows although it was accepted after
the first pair. The message model reports a response older than a rewrite
accepted before the request, and the pipeline model a request bound before
the grant to old rows. The fix is the wait of rule 3. It is the reason the
grant can come two cycles after the port takes the pair without moving the
ordering point away from the port.

**Field kept valid after a read error (release 1.0).** A frame request for
tile 0 misses and a frame fill starts. Its second part, which carries the
bottom field, comes back with an error. The fill ends with the top field valid
and, under the rule of release 1.0, the bottom field valid as well, holding
rows of the failed read. Every later request for the bottom field would hit
and get those rows. The message model reports that a valid field holds rows of
a read error. In the pipeline model a top field miss on tile 0 gets a lane,
the lane ends with an error at its last row, and the field is left valid. The
fix is the rule of release 1.1: the field ends invalid, the requests that
waited are answered once with undefined rows, and the next request refills the
field. The self test sets ``ERROR_KEEPS_VALID`` to 1 in each model.

The model also shows that the rules behind review case R4 and the two rewrite
cases are each needed. With the header read hold of ordering rule 7 removed,
or with the install of a racing header beat kept, a fill decodes with a
header of another version. With the data write hold of ordering rule 5
removed, a fill mixes old and new beats. With the fill start gate of ordering
rule 4 removed, a request accepted after a rewrite gets the old tile, which is
the self test's mutant. The R4 and rule 5 cases are made by editing the model
(dropping ``!header_write_out()`` from the header beat AR, keeping ``install``
at the header AW, dropping ``!fill_receiving(t)`` from the data AW) and are not
in the self test. They were run again by hand on the model with read errors,
and each still fails with a response decoded with a header of another version
(a fill that mixes beats ends with that value too).

.. list-table::
   :header-rows: 1

   * - Review case
     - Covered by
   * - S1, fetch soon after a rewrite
     - every response checked for a header of another version and for a
       version older than the rewrite, fill start gate removed in the self test
   * - S2, rewrite during a running fill
     - data write hold removed by hand
   * - R4, header beat read racing a header write
     - header read hold removed and racing install kept, each by hand
   * - M1, frame response mixes two versions
     - ``REWRITE_STALL`` cleared in the self test
   * - M2, refill under a bound request
     - ``STALE_ON_REWRITE`` cleared in the self test
   * - Fill command at the grant decision, request at the first pair's edge
     - pipeline model, with ``REWRITE_LOOKUP_WAIT`` cleared in the self test
       for both models
   * - Field filled with a read error (release 1.1)
     - both models, with ``ERROR_KEEPS_VALID`` set in the self test

Results
-------

Measured with ``make model`` and ``make model-selftest``, run on the models as
they are committed for release 1.1, with read errors in both models and 4 threads. The
self test's state counts change from run to run, because the threads find a
different first error.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - Message model with liveness
     - 9,991,365
     - 37,302,036
     - 207 s
     - no error
   * - Message model with eviction
     - 19,633,791
     - 82,621,976
     - 117 s
     - no error
   * - Pipeline model
     - 3,080,336
     - 57,360,756
     - 244 s
     - no error
   * - Fill start gate removed
     - 34,015
     - 78,899
     - under 1 s
     - response older than a rewrite accepted before the request
   * - Credit check removed
     - 301,575
     - 1,444,705
     - 7 s
     - invariant "credits" failed
   * - Lookup wait removed, message model
     - 31,522
     - 69,612
     - under 1 s
     - response older than a rewrite accepted before the request
   * - Lookup wait removed, pipeline model
     - 970
     - 1,206
     - under 1 s
     - request accepted after a first row pair reads old rows
   * - Ordering rule 4 as first decided
     - 971,752
     - 2,663,369
     - 4 s
     - frame response mixes two versions
   * - Ordering rule 2 as first decided
     - 322,034
     - 835,282
     - 1 s
     - response read rows that a fill is writing
   * - Read error keeps the field valid, message model
     - 1,063
     - 1,770
     - under 1 s
     - invariant "no valid field holds rows of a read error" failed
   * - Read error keeps the field valid, pipeline model
     - 1,155
     - 1,805
     - under 1 s
     - valid field holds rows of a read error

The whole of ``make model`` took 9 min 38 s and the self test 39 s. In the
earlier run on the models without read errors, the three passes had
7,759,747, 15,015,327 and 2,308,872 states and took 139 s, 72 s and 150 s,
and before the pair buffer they had 5,883,299, 11,185,375 and 1,527,896
states. The message model with liveness explores its states in about 60 s
and spends the rest in rumur's liveness pass, which keeps about one thread
busy. The pipeline model is now the run nearest the 300 s limit. Both it and
the message model with liveness varied by about a third between runs on the
loaded machine (the pipeline model took from 221 s to 248 s in trial runs),
so they are the runs to watch against the limit.

The runs by hand on edited copies of the same models gave these results.

.. list-table::
   :header-rows: 1

   * - Change to the message model
     - States
     - Time
     - Result
   * - Every read of tile 0 fails in every field, with liveness
     - 3,493,495
     - 79 s
     - no error
   * - Header read hold of ordering rule 7 removed
     - 1,631,471
     - 7 s
     - response decoded with a header of another version
   * - Install of a racing header beat kept
     - 44,524
     - under 1 s
     - response decoded with a header of another version
   * - Data write hold of ordering rule 5 removed
     - 44,845
     - under 1 s
     - response decoded with a header of another version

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
Start reconstruction of a new T in the same cycle. Expect T's first row pair
to be taken into the pair buffer, its grant to wait until the bottom fill has
started, and a response whose rows are both old.

**Request at the edge of a first row pair.** Fill both fields of T. Send a
frame-order miss for T so that a fill is queued, then a request for T at the
same edge at which the port takes a new T's first row pair. Expect the second
request to wait at the tag stage until the grant, to miss, and to return new
rows, while the first returns old rows.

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

**Frame fill with a failed bottom beat.** Send a frame-order miss for T and
return one R beat of the bottom field with SLVERR. Expect the response to
carry good top rows, STATUS.read_error to be set, and a second frame-order
request for T to miss, count in MISS_COUNT, fill the bottom field alone and
return good rows in both fields.

**Refill under a released request.** Hold fetch_rsp_ready low and send six
hits to fill the response FIFO. Send a top-field miss for T and return a top
beat of its fill with SLVERR. After the fill has ended, send a second
top-field request for T. Expect the second request to miss and start a new
fill while the first still waits for its bank read, the first to be answered
once with undefined rows when fetch_rsp_ready rises, and the second to return
good rows.
