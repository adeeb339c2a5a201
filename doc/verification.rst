RFC block verification
======================

The testbench ``rfc_tb`` drives the block from its ports only and checks it against a reference
model written from the interface specification. It instantiates ``rfc`` once, as ``dut``, with its
default parameters. ``core_clk`` takes its period from ``+period_ns`` and ``ring_clk`` runs at 5
ns, offset so that the two clocks never share an edge. The test mode phase holds ``ring_clk`` low
and runs ``core_clk`` at 10 ns, the shift mode's 100 MHz. Every run is selected by ``+test=NAME``,
seeded by ``+seed=N``, has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Parts
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``tb/rfc_model_pkg.sv``
     - Encoder and decoder of a field sub-tile, header entry, slot image of a tile write, slot and
       header addresses, the split at 4 KB, the rows a fetch returns, tile patterns and the bench's
       own random generator.
   * - ``tb/rfc_axi_mem.sv``
     - AXI4 memory with one ID, random latency, random AWREADY, WREADY and ARREADY, gaps in R and B,
       and an error response on a chosen address. While RVALID is low it shows the inverse of the
       last R beat's data, response and RLAST. It fails a burst across 4 KB, a misaligned
       address, a W burst whose length differs from AWLEN, and a payload or valid that changes
       before its ready. A write lands when its B is given, and a read may take its data when its
       AR is accepted, so a read issued before an earlier write's B may see the old data.
   * - ``tb/rfc_ring_master.sv``
     - Register ring master. It sends one packet at a time and checks the response fields, the
       response time of 16 ring cycles, idle bytes in place of a request, packets for other nodes
       passed on one cycle later, and an idle ring at all other times.
   * - ``tb/rfc_tb.sv``
     - Drivers of the fetch and reconstruction ports, the scoreboard, the memory image check, the
       ordering checks, the header error monitor and the tests. In test mode the bench drives
       ``ring_in`` on ``core_clk`` itself, in place of the ring master.
   * - ``tb/bench.mk``
     - ``bench-verilator`` and ``bench-sim`` (the four-state simulator), each running every test and printing a count of
       passes and failures.

Checks
------

Every fetch response is compared row by row with the versions of the tile that the request may
see. A request accepted at or after the edge that accepts a tile's first row pair must return that
version. A request accepted before it may return the old or a newer version, and each row is
checked on its own. The second row is zero when it lies outside the tile. Responses must come in
request order, and one held by a low ``fetch_rsp_ready`` must not change. In the four runs on the
rewrite grant (``next_tile``, ``rewrite_twice``, ``fill_at_grant`` and ``reset_at_grant``) both
rows of a response must also come from one version. That is the outcome that the grant's
condition exists for (RFC block specification, Ordering, rule 4), since a frame request bound to
a line with one field valid could otherwise return old rows of one field and new rows of the
other.

Every tile write is compared bit for bit with the model's image. The data burst covers slot beats
0 to 2 max(n_top, n_bottom) - 1 with every strobe set and zero padding, split at a 4 KB boundary into
two bursts issued back to back. The header beat carries the entry in the tile's 64 bits, with
strobes on its 8 bytes only, and its AW must follow the last data B.

At the end of a run the memory's logs are checked against the ordering rules. No read of a tile's
slot may be taken from its data AW to its header B, and no data AW of a tile may be taken while a
slot read of the tile taken before it still has beats to come. No header group read may be issued
while a header write to that group waits for its B. For this rule a read counts as issued in the
first cycle of its ARVALID and a header write in the first cycle of its AWVALID, because once
raised neither may be withdrawn and the memory decides when each is taken. A read and a header
write of one group presented in the same cycle count as a write issued while the read is
outstanding.

Every slot read must also have the shape of a fill for the header of some version of its tile. A
frame fill is one burst from slot beat 0 to 2 max(n_top, n_bottom) - 1, or its two pieces split at
4 KB, and a field fill reads single beats 2k + parity with k below that field's n. A read of more
beats than the header gives, for example after a wrong length from the header cache, fails here
even when the rows come back right. Tiles with a version of unknown contents are skipped.

A monitor on the AW, AR and R ports follows header reads answered with an error, and header reads
that were outstanding when a header write to their group was issued. Neither beat may be kept in
the header cache. Such a beat may serve one fill, the one that issued the read. That fill's
request was accepted before the AR and is still open, and its slot reads are the group's first
after the beat, in the shape of a frame or field fill for the entry that the beat returned. Any
other slot read of the group after the beat must follow a new header read of the group. A flush or
a core reset leaves the group marked, because the header cache is then empty as well. The monitor
marks a group only when the beat's read was its sole header read since the oldest open request of
the group was accepted, and says so in a note otherwise.

Both resets fall before the first clock edge, so that their asynchronous assertion acts whatever
the initial state, and the design's assertions are enabled when the resets are released. During a
core reset no valid or ready output may be high. On the first four edges after release
no transfer may be possible. A fetch request presented from the first edge must be taken at the
5th or 6th edge, and so must a first row pair, which enters the pair buffer without waiting for its
rewrite grant.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Plusargs
     - What the run does
     - Covers
   * - ``+test=workload +seed=1``
     - Writes sixteen tiles, one per set, fills them, then sends 256 back-to-back hits in frame and
       field order and prints ``FIGURE fetch_rows_per_cycle``, measured from the first response of
       the stream to the last. HIT_COUNT must rise by 256 and the first hit must be taken within 6
       cycles. Then 32 new tiles, never fetched, are sent back to back with ``recon_valid`` held
       high and the memory always ready. Their residuals lie in -3 to +3, so no row packs to more
       than 64 bits and the content compresses about 2.6:1, just better than the 2.5:1 that the
       rate needs. The run prints the content's compression ratio (raw bits over the stored field
       lengths, width codes included) and ``FIGURE compressor_pairs_per_cycle``, the row pairs taken
       over the cycles from the first pair taken to the last. It fails if ``recon_ready`` is low
       in any cycle of the stream while ``recon_valid`` is high, the first pair included, if
       ``recon_valid`` falls during the stream, or if the content compresses better than 2.7:1.
       Random misses and rewrites follow. This is also the power workload.
     - R2, throughput goal, compressor rate
   * - ``+test=miss +seed=2``
     - A never-written tile and the last-row cases. Tiles at tile_x 11, 12, 25, 38, 51 and 76,
       written and read as frame and field fills. Raw, widest packed row (176 bits), exactly 1280
       bits and just over it, placed in memory by the model for the decoder alone and written through
       the compressor for the encoder. Six tiles in one set, hits under misses and repeated requests.
       Four same-parity field fills timed against a lone fill. Random misses against a slow memory.
     - R1, R6
   * - ``+test=rewrite +seed=3``
     - A tile rewritten while its header group is read for a neighbour, with slow reads. Fetches
       0 to 15 cycles after a rewrite's first pair. Rewrites started while a fill of the tile runs.
       Random rewrites. Half the reads take old data when they can.
     - R4, ordering cases a and b
   * - ``+test=backpressure +seed=4``
     - Hit streams with some misses while ``fetch_rsp_ready`` falls 20 to 60% of cycles, then held
       low until the request port stops.
     - R2
   * - ``+test=core_reset +seed=5``
     - Four core resets in traffic, one in the middle of a read burst, with the memory reset too.
       Registers must read zero after it, and accesses presented from the first edge after release.
     - R3, reset rules
   * - ``+test=drain_reset +seed=6``
     - Drain in traffic, STATUS.idle polled, then a core reset with the memory left running. The
       memory must have nothing in flight when the reset falls.
     - R3
   * - ``+test=ring_reset +seed=7``
     - Ring resets at twelve points of ring reads and writes during core traffic. No response may
       follow, the next request is sent at the 4th ring edge after release, and the core registers
       and counters must keep their values.
     - Reset rules
   * - ``+test=ring_core_reset +seed=8``
     - Ring accesses while the core is held in reset, then core resets swept over 26 points of a
       ring read and a ring write. Status must be 0 or 1, read data must be right with status 0, a
       write with status 1 must leave the register at its reset value, and a reset that falls after
       the request and three ring cycles or more before the response must give status 1.
     - R5
   * - ``+test=registers +seed=9``
     - Reset values, patterns in every register, read-only and unmapped addresses, packets for
       other nodes, HIT_COUNT and MISS_COUNT on a known sequence, flush only when drained, and
       read_error and write_error set by error responses and cleared by writing 1.
     - Registers
   * - ``+test=random +seed=10``, ``+test=random +seed=11``
     - Random fetches and rewrites over forty tiles in few sets, with random backpressure on every
       port and a busy memory.
     - All ordering rules
   * - ``+test=corner_cases +seed=12``
     - Directed cases, each with its own check. A walk over all 64 lines, four tiles a set, top
       field, then bottom field one fill at a time, then frame hits: HIT_COUNT must rise by 64 and
       MISS_COUNT by 128. A miss in a set whose round-robin pointer stands on a line that a request
       waits for behind held responses, once in each request queue entry. Header groups that share a
       header cache place (tile_y 16 apart, pictures 0 and 2 at tile_x 32 apart, tile_y 8 apart),
       with a hit on a cached group, at two header read latencies. STATUS.idle read while a tile
       write waits 600 cycles for B and while a fill waits for its header beat, then after both.
       Five tiles whose header writes overlap, with a neighbour's header read after the fifth
       header AW, once from every write table entry. Twelve field-order hits held behind
       ``fetch_rsp_ready`` and released when a same-parity field fill gets its first beat: the
       stream must pause at least once. Eight tiles with raw bottom fields written back to back
       while AWREADY and WREADY are high 8% of cycles. Ten rounds of a header beat answered with an
       error behind the beats of a raw tile fill, with a memory of latency 1, at different gaps,
       two in frame order and some behind hits while ``fetch_rsp_ready`` falls. STATUS.read_error
       must be set, the header error monitor must see the errored beat serve one fill, and the
       next fill of the group must read the header again, after a flush in one round and a core
       reset in another. Last, sixteen rounds that fill the write table (``full_write_table``,
       below).
     - Tile and header cache organization, write table, idle, bank arbitration, raw fallback,
       header read errors
   * - ``next_tile``, second phase of ``+test=rewrite +seed=3``
     - Sixteen rounds of two compressible tiles sent back to back, the second resident in half of
       them. Six fetches of the second tile are accepted one a cycle, starting at a different point
       in each round, around the edge that takes its first pair while the last pairs of the first
       tile are still in the pair buffer. Some rounds also fetch the first tile. Where the second
       tile is resident its first pair must be taken exactly eight cycles after the first tile's.
       The run fails unless requests were accepted one cycle before, at, and one cycle after that
       edge.
     - Fetch of a tile that is being written, pair buffer
   * - ``rewrite_twice``, third phase of ``+test=rewrite +seed=3``
     - Twelve rounds that write one tile twice back to back, with a fetch before, ten fetches over
       both first pairs and more after, some with a busy memory that lets reads take old data.
       Memory must hold the second version at the end, and the run fails unless some requests
       were accepted before the first rewrite, between the two and after the second.
     - Two rewrites of one tile, write table
   * - ``fill_at_grant``, last phase of ``+test=rewrite +seed=3``
     - Eight rewrites whose first pair is taken just after the tile's fill has issued its reads,
       with the beats still 30 to 40 cycles away. Then eight rewrites that meet a frame request
       whose top field fill waits, because top field fills of two other tiles hold every lane that
       field may use and the tile's bottom field is valid. Where the request was accepted three
       cycles or more before the first pair, the rewrite's third pair must be taken after a top
       lane frees, which shows that the waiting fill held the grant back. That fill must also start
       after the first pair, or the case was not reached and the run fails.
     - Fill against a compressor write of the same tile, rule 5
   * - ``reset_at_grant``, second phase of ``+test=core_reset +seed=5``
     - Eleven core resets, with the memory reset too, while a rewrite of a picture 0 tile has
       just begun. Two come while sixteen tile writes (``WRITE_TABLE_DEPTH``) held before their B
       fill the write table, so that the first pair waits in the pair buffer (two pairs must be
       taken and no more). The others come 0 to 6 cycles after the edge that took the first pair,
       before and after the grant. No AW to the tile's slot or header group may appear between its
       first pair and the reset, and memory must still hold the old contents. A fetch of the tile
       and the next tile (in some rounds the same tile) are presented from the first edge after
       release. The fetch must return the old contents exactly, and the next tile must be written
       whole and read back.
     - Core reset between port acceptance and grant, and between grant and the first written word
   * - ``incompressible``, second phase of ``+test=backpressure +seed=4``
     - Sixteen tiles whose every residual needs ten bits, so that every row packs to 176 bits and
       every sub-tile is stored raw, sent back to back with the memory always ready. The run
       prints ``incompressible stream: N pairs in M cycles, R pairs a cycle`` and the ratio as
       notes, not as a figure. Every tile write is checked against the model's image, and every
       row is read back in frame order, with one field-order request a tile.
     - Compressor rate on raw content, raw fallback
   * - ``same_bank_fills``, second phase of ``+test=miss +seed=2``
     - Pairs of top field fills of two tiles in one header group, while six held hits keep fetch
       reads off the banks. The first fill's reads get a memory latency of 1 to 6 cycles and the
       second's 1 cycle, which puts the first rows of the two lanes 1 to 6 cycles apart. The first
       tile is flat or smooth and packed, the second flat, smooth, noisy or raw. Each pair runs on
       idle lanes and again behind a short bottom field fill that holds the lane an idle block gives
       first, with the first latency 8 cycles longer, so that the two lanes meet in both orders.
       Each of these runs is repeated with the first fill on the bottom field as the reference. A
       frame fill requested third waits for both lanes, and its AR, counted from the second fill's
       last beat, must not come sooner beside a same-parity fill than in the reference. Every row
       of the tiles is read back in frame order. The run fails unless the second fill was seen to
       lose a cycle in both lane orders.
     - Two fills on one bank
   * - ``full_write_table``, last case of ``+test=corner_cases +seed=12``
     - Sixteen rounds of seventeen compressible tiles sent back to back, with every B response
       150 cycles after its W burst, so that sixteen tiles fill the write table and the
       seventeenth waits with two pairs in the pair buffer. The first tile is fetched once the
       seventeenth tile's first pair is taken. The first tile's header AW must come while the
       seventeenth tile waits, and the seventeenth tile's third pair must be taken after the first
       tile's header B. The memory image, ordering and version checks hold as in every run.
       Seventeen tiles a round move the first entry by one, so every write table entry is the
       oldest in one round.
     - Full write table, rule 4
   * - ``ring_test_mode``, second phase of ``+test=ring_reset +seed=7``
     - ``ring_clk`` is held low, ``core_clk`` is slowed to a 10 ns period in a low phase, and
       ``test_mode`` is raised one cycle later with ``scan_en`` low. The bench then drives 66
       bytes on ``ring_in`` on ``core_clk``: eight six-byte packets for other nodes or responses,
       each followed by two idle bytes. Every byte must appear on ``ring_out`` one ``core_clk``
       cycle later, and the 66 cycles must take exactly 660 ns. Then ``test_mode`` falls,
       ``core_clk`` returns to ``+period_ns``, ``ring_clk`` runs again, and a ring read of ID must
       return its value.
     - Test clock of the ring node
   * - ``release_before_access``, second phase of ``+test=ring_core_reset +seed=8``
     - A ring read of ID and a ring write of TILE_BASE1 at each of 42 points. ``core_rst_n`` falls
       before the request and rises from 32.25 ns before the ring edge that takes the request's
       last byte to 8.75 ns after it, in steps of 1 ns. The bench counts the ``ring_clk`` edges
       from the release to the edge that takes the last byte, and samples ``core_rst_n`` at the
       next edge, where the access starts. Status must be 0 when the last byte is taken at the
       4th edge after the release or later, and 1 when ``core_rst_n`` is still low at the access
       start (RFC block interface, Clocks, resets and modes). A read with status 0 must return
       ID, and a write must leave TILE_BASE1 written with status 0 and at zero with status 1.
       Each read follows a ring read of another value, so that a response that carries the
       node's old data shows. The run fails unless some accesses take their last byte at exactly
       the 4th edge and some start in reset.
     - Ring access in the first cycles after a core reset, R5

Core reset length
-----------------

The interface requires ``core_rst_n`` to stay low for at least 5 ``core_clk`` cycles. The
testbench of release 1.0 held it for 4 to 8 cycles, counted in clock edges from a fall that could
come at any phase of the clock, so a reset started between edges, as in ``reset_at_grant`` or after
a ring access, was as short as 3.6 ns. The reset helper now releases 0.3 of a period after the
first edge that is at least the requested number of whole periods after the fall, every use asks
for 5 to 8 cycles, and a monitor fails the run when ``core_rst_n`` rises less than 5 periods after
it fell. Before the change the monitor flagged 16 resets in ``core_reset``, ``drain_reset`` and
``ring_core_reset``. This is a fix of the testbench, and the RTL is unchanged. The bench makefile
takes the reference model package from the testbench's file list, so that a copy of the
testbench builds in place of ``tb/``, as a copy of the RTL does through ``BENCH_RTL``. The
``core_reset`` run's wait for a long read burst read the memory model's read handle in the same
``&&`` that tested it for null, and one build of the release 1.1 testbench, in a CI run on a fresh
clone, dereferenced the null handle. The test now tests the handle in an if of its own. The case
check of ``fill_at_grant`` had the same shape
(``read == null || read.address_cycle < tile.first_cycle``), and so had a conditional expression
in its note. Both now take the read's cycle from an if of its own. No other ``&&``, ``||`` or
``?:`` in ``tb/`` tests a handle for null and reads through it.

.. list-table::
   :header-rows: 1

   * - Simulator
     - Runs on the RTL of release 1.0
     - Result
     - Time for all runs
   * - Verilator 5.046 (``make bench``)
     - 12
     - 12 pass
     - 5.5 s, longest 1.5 s (``miss``)
   * - Four-state simulator (``make bench-sim``)
     - 12
     - 12 pass
     - 15 s with the build

Read errors in release 1.1
--------------------------

Release 1.1 brought the read error rule as an engineering change, with these tests as a change
to the testbench beside it. Release 1.2 holds the rule in ``rtl/`` and the tests in ``tb/``, and
the records below are those of the release 1.1 runs. The ports do not show which
requests waited for a fill that took an errored beat, so the model leaves that field's rows
unchecked for every request of the tile accepted until all requests open at the errored beat have
been answered. The first response from the failed fill comes no later than that, so every request
accepted afterwards must get good rows. A slot beat read with an error fails its own field, and a
header beat read with an error fails both fields of the tiles of its group. The memory model
answers SLVERR on one beat and can invert that beat's data. Five directed tests run as later
phases of existing runs, and each can also run alone.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Test
     - Run
     - Checks
   * - ``error_fill``
     - ``miss``
     - Errored beat in frame and field fills, in a split burst and on beats that carry no rows. A
       frame request accepted the cycle after the first response misses and fills the failed field
       alone, and the other field hits. HIT_COUNT, MISS_COUNT, the reads and STATUS.read_error.
   * - ``error_header``
     - ``miss``
     - Errored header beat. The next request misses, the header is read again and the fields are
       filled again. A neighbour's fill beside it ends valid.
   * - ``error_stream``
     - ``miss``
     - Persistent error under 60 requests. Each request is answered once, requests that need the
       failed field miss, and good rows return once the error stops.
   * - ``error_at_rewrite``
     - ``rewrite``
     - Errored fill running past its tile's rewrite grant. Later requests miss and return the new
       contents.
   * - ``error_reset``
     - ``core_reset``
     - Core reset before and after the errored beat. A fetch from the first edge after the release
       misses and fills good rows, and the same fetch again hits.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs of the release 1.1 testbench
     - Result
   * - Release 1.1, Verilator 5.046 (``make eco-bench``)
     - 12
     - 12 pass, 5.2 s together, longest 2.0 s (``miss``)
   * - Release 1.1, four-state simulator
     - 12
     - 12 pass
   * - Release 1.0, Verilator 5.046
     - 12
     - ``miss`` fails (``error_fill``, ``error_header``, ``error_stream``), 11 pass

``error_at_rewrite`` and ``error_reset`` pass on release 1.0 too, because there a stale line is
also dropped at its fill's end and a core reset also empties the cache. Two mutants of the 1.1 RTL
show that they can fail: a lane error flag kept across fill starts fails all five tests, and a
header error flag never cleared for a fill that finds its header cached fails ``error_header``.
The windows of unchecked rows are conservative: the ``miss`` run leaves 250 rows uncompared. The
interface does not say what rows come from a damaged packed stream whose rows need more bits than
its header's length, and one inverted packed round in ``error_stream`` is the only such case run.
The three runs with new phases are longer (``miss`` 52,479 to 75,564 cycles, ``rewrite`` 32,319 to
40,999, ``core_reset`` 26,784 to 34,704).

Base writes refused in release 1.3.1
------------------------------------

From release 1.3.1 the block refuses a write to a base register while STATUS.idle is 0 and
records the refusal in STATUS bit 3 (RFC block interface, Registers). Release 1.3.1 was made as a
metal-only ECO, so its RTL change and these tests stood as patches that make applied to copies,
and ``rtl/`` and ``tb/`` still built release 1.3. Both have since been rolled in, so ``rtl/`` holds
the refusal and bit 3, and ``tb/`` holds the tests. The ECO stage, its make targets and its
sign-off level rfc_eco2 stay in the history at commit a36bb23.

Sign-off's design check allows twelve bench runs, so the six tests of the change run as later
phases of four locked runs, in the same way as the pair buffer's tests, and the design
description holds the twelve locked plusargs alone. Every test of the change can still be run
alone by its ``+test`` name, for example with ``make bench BENCH_RUNS=base_refused:21``. At
release 1.3.1, ``make eco-bench-start`` ran the patched testbench on the RTL of release 1.3 with
five of these tests, each alone, and passed only if each of them failed. That target left main
with the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Locked run
     - Phases added after its own, in this order
   * - ``+test=registers +seed=9``
     - ``base_refused``, ``base_clear``, ``base_idle``
   * - ``+test=backpressure +seed=4``
     - ``base_held_responses``
   * - ``+test=core_reset +seed=5``
     - ``base_core_reset``
   * - ``+test=ring_reset +seed=7``
     - ``base_ring_reset``, between ``ring_reset``'s own phase and ``ring_test_mode``

Each phase starts with ``program_bases``, which waits until the earlier phases' work has ended,
and its watchdog counts from its own start. ``ring_reset``'s own phase writes TILE_BASE2 in
traffic, where the write may be refused, so ``base_ring_reset`` clears bit 3 before its first
step.

The reference model keeps bit 3 as the design should. A base write made while idle is 0 sets
it, a STATUS write with data bit 3 at 1 clears it, a core reset clears it and a ring reset leaves
it. Every STATUS read of the block's node that ends with status 0 and that no core reset met is
compared with the model, and so is STATUS wherever a test checks the registers. A test that knows
idle at a base write tells the model. Any other base write counts as made while busy when a fetch
request that the block had accepted waited for its response from the start of the ring access to
its end, and as made while idle when the bench had no work in the core over that time. A STATUS
read made while such a response was owed must also show idle at 0 (see Readings of the
specification), which the bench checks at every STATUS read of the block's node. Where the bench
cannot know idle, as for the base writes of ``ring_reset`` under traffic, or cannot know whether a
cut-off access was made, the model leaves the bit open and takes it from the next STATUS read,
which then checks nothing about bit 3.

The bench programs the bases at the start of most tests and between phases. Release 1.3's bench
did so whenever a test asked, sometimes with its own tile writes or fills still running. With that
bench on the RTL of 1.3.1, ``core_reset`` (seed 5) made 8 base writes that were refused and
``ring_reset`` (seed 7) made 5, each of the value that the register already held, so
both runs passed only because no value changed. The bench therefore waits in ``program_bases``
until its own work has ended, as software must from release 1.3.1 on, and those writes are taken.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Test, and the seed when run alone
     - What the test does
     - Covers
   * - ``base_refused``, seed 21
     - Each of the eight base registers is written while a tile write, whose B responses the
       memory holds for 2,000 cycles, keeps the block busy. The register must keep its value and
       STATUS must read 0x8, and a write of 0x8 to STATUS clears it. While the block is busy again,
       reads of every base, writes to CTRL, STATUS, ID and the counters, writes to the unmapped
       neighbours 0x03, 0x0c, 0x0f and 0x14, and packets for other nodes must leave the flag clear.
       The idle edge sweep (below) comes last.
     - Refusal at every base address, the decode's limits, idle taken where CTRL.flush takes it
   * - ``base_clear``, seed 24
     - With the flag set by a refusal, STATUS is written with 0, with bits 1 and 2 and with every
       bit but bit 3, and CTRL and the unmapped 0x03 are written with bit 3. The flag must stay.
       It is cleared while busy, twice. A refusal followed by a clear leaves 0, and a clear
       followed by a refusal leaves 0x8. The flag is kept once the block is idle (STATUS 0x9) and
       cleared there. Last, bit 3 is set beside read_error and write_error, and each flag is
       cleared alone and then all at once.
     - Clear by writing 1, bit 3 beside bits 1 and 2, G4
   * - ``base_core_reset``, seed 22
     - Four rounds, each with the flag set by a refusal and then a core reset of 16 ns, with
       the memory reset too. In rounds 0 to 2 the reset comes in traffic and work is presented at
       the release. A ring access started before the reset takes its last byte at the 4th ring
       edge after the release, the first at which the core must make it. Rounds 0 and 2 read
       STATUS there, and bits 3:1 must be clear. Round 1 writes a base while the work presented
       at the release keeps the core busy, and the write must be refused. Round 3 writes a base
       with no work presented, and it must be taken. TILE_BASE1, refused before the reset, and
       HDR_BASE3 must read zero after it.
     - Flag cleared by a core reset, guard active from the first access after it
   * - ``base_ring_reset``, seed 23
     - Sixteen steps with the block held busy. In steps 0 to 13 a ring reset alone, of 4 to 7 ring
       cycles, cuts a refused base write, in eight steps 0 to 5 ring edges into its response and
       in six steps earlier. STATUS is read at the node's first allowed access after the release
       and must answer with status 0 and idle 0, and with bit 3 set wherever the reset came after
       the response had started, because the write was then made. The register must keep its
       value. Step 14 cuts off a clear in its response, after which bit 3 must read 0, and step 15
       resets an idle ring with the flag set, which must stay. The test fails unless eight or more
       resets of steps 0 to 13 fell in a response, and unless the reset of step 14 did.
     - G5, flag kept over a ring reset
   * - ``base_held_responses``, seed 26
     - Sixteen tiles are made resident and a seventeenth is written. With ``fetch_rsp_ready`` held
       low, six requests are sent, one for each response FIFO entry, among them a miss of the
       seventeenth tile. Once its fill and every memory transaction have ended,
       ``fetch_rsp_valid`` must be high and STATUS must read 0. A write of TILE_BASE2 must then be
       refused, which the model predicts from the held responses alone. With drain set STATUS must
       still read 0, and a flush must be ignored. The responses are then taken down to the last
       one, where STATUS must again read 0 and a write of HDR_BASE1 must be refused. Once every
       response is taken, STATUS must read 1 and a write of HDR_BASE1 must be taken. Last, a
       resident tile must still hit, because the flush was ignored.
     - STATUS.idle while fetch responses are held, base writes and flush in that state
   * - ``base_idle``, seed 25
     - Each base written while idle, then base writes just after a busy spell, with drain set and
       with read_error set. Each must be taken and leave STATUS as it was. Last, new bases of
       picture 2 outside every planned area (0x8000 for tiles, 0x7000 for headers) carry a tile,
       which must land under the new tile base.
     - Base writes taken while idle

``base_idle`` is not one of the runs that must fail on release 1.3, because a write taken while
idle behaves there exactly as in 1.3.1, and the run passes on both (Design review, G4).
The same-cycle meeting of a refusal and a clear has no run, since one ring access makes one
register access and the two are always separate accesses.

The idle edge sweep at the end of ``base_refused`` checks that a base write takes idle in the
cycle of its access, as a write of CTRL.flush does. A tile write's header write waits for its data
write's B, so with B responses a set number of cycles after their bursts, the cycle in which idle
rises moves by two with each cycle of B latency and by one with each core cycle that the tile is
presented later. The test first searches for the smallest latency at which a base write, issued at
a fixed ring edge right after a drain write, is refused. At that latency and one below it, with
the tile presented 0 to 4 core cycles later, it issues a base write and, in a second pass, a
flush at the same point, and both must see the same idle. The tile is placed in core cycles
against the access, so the points are the same at any core period (see Clock period).

Results of the change's tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The results below were taken at release 1.3.1, with the patched testbench of commit 165bed3 in
Verilator 5.046. ``make eco-bench`` passed all 18 runs on the patched RTL, the twelve locked runs
with their new phases and the six tests alone. The twelve runs took 13.8 and 15.4 s together in
two runs, with other jobs on the machine, the longest ``miss`` (2.7 and 2.9 s). The four runs that carry the
change's phases grow as follows, against the patched testbench of commit bbc32d2, which ran the
same tests as runs of their own.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Cycles, bbc32d2
     - Cycles, 165bed3
     - Seconds, 165bed3
   * - ``registers`` (seed 9)
     - 10,789
     - 114,769
     - 2.4 and 2.9
   * - ``backpressure`` (seed 4)
     - 7,749
     - 13,599
     - 0.4 and 0.5
   * - ``core_reset`` (seed 5)
     - 35,569
     - 65,774
     - 1.6 and 2.0
   * - ``ring_reset`` (seed 7)
     - 5,827
     - 89,267
     - 2.6 and 2.7

The phases check the same cases under the locked runs' seeds. In ``registers`` the idle edge sweep
finds refusals from a B latency of 53 cycles, as at seed 21, and around the edge 2 base writes are
taken and 8 refused, each as the flush at the same point. In ``ring_reset`` 9 of the 14 ring
resets of steps 0 to 13 fall after the refused write's response has started, as at seed 23. In
``backpressure`` six responses and then one are held. ``registers``, ``core_reset``,
``ring_reset``, ``backpressure`` and ``base_held_responses`` alone also pass at seeds 30 to 33.

``make eco-bench-start`` failed all five of its tests on the RTL of release 1.3, where base
writes are taken while busy and STATUS has no bit 3.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Test, alone
     - Patched RTL
     - Release 1.3's RTL, with the first failure
   * - ``base_refused``
     - pass
     - fail, 9 check failures. ``refused: register 00000004 written with 035475b9 while busy reads
       035475b9, expected 00000000 as before``
   * - ``base_clear``
     - pass
     - fail, 25 check failures. ``first refusal: register 00000005 written with 0487bf79 while
       busy reads 0487bf79, expected 00001800 as before``
   * - ``base_core_reset``
     - pass
     - fail, 40 check failures. ``before the core reset: register 00000005 written with 0ab08127
       while busy reads 0ab08127, expected 00001800 as before``
   * - ``base_ring_reset``
     - pass
     - fail, 7 check failures. ``step 0: ring reset 1.3 ns into the response of a refused write,
       then base_refused 0``
   * - ``base_held_responses``
     - pass
     - fail, 6 check failures. ``register 00000006: expected 00003000, got 0b4b710a``, the
       refused TILE_BASE2 write taken
   * - ``base_idle``
     - pass
     - pass, not one of the five

With the patched testbench on release 1.3's RTL, ``registers``, ``backpressure``, ``core_reset``
and ``ring_reset`` now fail as well, each first in a phase of the change, while the other eight
locked runs and ``base_idle`` pass. On release 1.3 ``base_refused`` also shows what the guard
prevents: the base moved while busy sends the held tile's write elsewhere (``write at 3547a69640
of 6 beats matches no tile write``).

Sign-off's function checks were run at level rfc_eco2 on the patched copy at commit 165bed3
(``signoff run signoff/rfc_eco2.toml --only design,bench,coverage,mutants``). The design check
passes 14 of 14 items with 12 runs, and the bench check 16 of 16. Coverage reaches 99.81% of
lines (1566 of 1569) and 99.43% of branches (697 of 701), as with seventeen runs. The lines and
branches not reached are the ring node and bank arbiter cases listed under Mutants, so every line
and branch of the change is reached. The mutant check caught 28 of 30 over all modules, with 2 more proved
equivalent and 1 set aside, and 19 of 20 in the control logic, against 18 of 20 before. One mutant
of the draw fell in the change (``u_regs.base_write_taken`` stuck at 0), and it was caught
(sign-off names ``random`` at seed 10), since no base can be programmed under it. The three
survivors are those of release 1.3, in ``rfc_axi_rd`` (read descriptor count), ``rfc_axi_wr``
(W queue room) and ``rfc_comp_lane`` (compressor discard). The change leaves these modules as
they are, so the proofs under Mutants and Invariant proofs still hold for them.

After the roll-in the mutant check was run at both levels on the RTL of commit 4066539 and the
testbench of commit b8a157e, which follows the clock period (``signoff run signoff/rfc.toml --only
mutants`` and the same with ``signoff/rfc_1066.toml``, whose runs take 0.9375 ns). Each caught 28
of 30 over all modules, with 2 more proved equivalent and 1 set aside, and 19 of 20 in the control
logic. The draw was the same at both levels, ``u_regs.base_write_taken`` stuck at 0 was caught
again, and the three survivors were the three above.

The survivor that the tests of commit bbc32d2 left in the control draw held the response FIFO's
empty flag at 1 (``rfc_rsp_fifo``, the value set after the reset test stuck at 1). The flag feeds
the scheduler's idle, so with it STATUS.idle can read 1 while responses still wait behind a low
``fetch_rsp_ready``, and the change then takes a base write there. No test held responses once
everything else had ended, which ``base_held_responses`` now does. In a scratch copy of the
patched RTL with ``empty`` set to 1 in both branches, built with the testbench of commit 165bed3,
``backpressure`` fails with 17 check failures, the first ``STATUS 00000001: idle while a fetch
request waited for its response over the whole access``, and ``base_held_responses`` alone fails
as well. The other eleven locked runs pass on it, and the unmutated copy passes all of them.
Sign-off's draw now counts it caught by ``backpressure``.

The checks that these cases were reached were also seen to fail, each on a copy of the bench in a
folder of its own. With the held responses taken down to two instead of one, ``backpressure``
fails with ``2 responses owed and fetch_rsp_valid 1, expected the last one held``. With the ring
reset of step 14 moved ahead of the clear's response, ``ring_reset`` fails with ``step 14: ring
reset before the response of the clear had started``.

Hand mutants of the base-register guard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check draws its mutants over the whole block, and only one of its draw fell in the
change, so the guard in ``rfc_regs`` has hand mutants of its own. ``make hand-mutants`` runs the
29 of ``tests/cases/hand_mutants.txt``, each one or two line edits of ``rtl/rfc_regs.sv`` in a
copy of ``rtl/``, with the bench built in Verilator in a folder of its own under
``build/hand_mutants``. Each mutant meets the change's six tests alone and then the twelve locked
runs, until one fails. A control copy with no edit must pass all 18 runs, and the target fails
unless the control passes and every other mutant is killed. It copies ``rtl/`` and ``tb/`` once
when it starts, so that every mutant meets the same bench, and writes its verdicts to
``build/hand_mutants/report.txt``. ``make hand-mutants-selftest`` shows the runner failing on a
line that is not in the RTL and on a mutant that only adds a comment, while its control passes.
Neither target runs in ``make signoff`` or CI. The mutants take in the kinds of the table further
below, but for the flag cleared by a ring reset, which needs an edit of two modules, and the base
decode that matches 0x0c to 0x0f.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Run
     - Control
     - Killed
     - Run that killed each mutant first
   * - Release 1.3.1, ``make eco-mutants`` on the patched copy, testbench of commit 165bed3
       (run record of ECO 2, Hand mutants)
     - pass
     - 29 of 29
     - ``base_refused`` 27, ``base_clear`` the clear by any STATUS write, ``base_core_reset`` the
       flag kept over a core reset
   * - ``make hand-mutants`` on ``rtl/`` and ``tb/`` of commit 4066539
     - pass
     - 29 of 29
     - As at release 1.3.1
   * - ``make hand-mutants`` on ``rtl/`` of commit 4066539 and ``tb/`` of commit b8a157e, which
       follows the clock period
     - pass
     - 29 of 29
     - As at release 1.3.1

Each pass ran at the bench's default period of 1.0 ns and took about 12.5 minutes with two
mutants at a time. The self-test, run on both
testbenches, reported the control passing all 18 runs, the missing line as an error and the
comment-only mutant as a survivor, and so failed the runner's run as it must.

The table below is the record of a first set of 22, made by hand in scratch copies that were not
kept and run with the patched testbench of commit bbc32d2 on its 17 runs, before the tests became
phases of the locked runs; the unmutated copy passed all 17.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Runs that fail
   * - Flag never set. Clear ignored, or taken from data bit 2. Base load enables not gated by
       idle, with the flag still set. No refusal and no flag, as in release 1.3. TILE_BASE
       enables not gated, or only TILE_BASE0 gated. STATUS bit 3 read as 0, or the flag read at
       bit 4.
     - ``base_refused``, ``base_clear``, ``base_core_reset``, ``base_ring_reset``, for each of
       the nine
   * - Flag set by TILE_BASE refusals only. HDR_BASE enables not gated.
     - ``base_refused``, ``base_clear``, ``base_ring_reset``, for each of the two
   * - Flag cleared by any STATUS write
     - ``base_clear``
   * - Every base write refused and flagged
     - All 17, since the bases are never programmed
   * - Flag set by every base write, taken or refused
     - ``base_refused``, ``base_core_reset``, ``base_idle`` and the locked ``miss``, ``rewrite``,
       ``drain_reset``, ``registers`` and ``corner_cases``
   * - Flag left out of the core reset
     - ``base_core_reset``
   * - Flag cleared by the ring reset, synchronized to core_clk
     - ``base_ring_reset``
   * - Idle taken one cycle late for the enables, for the flag, or for both
     - ``base_refused`` (idle edge sweep), for each of the three
   * - Base decode also matching 0x00 to 0x03
     - ``base_refused``, ``base_clear``, ``base_ring_reset`` and the locked ``drain_reset``
   * - Base decode also matching 0x0c to 0x0f, or ignoring access_write
     - ``base_refused``, for each of the two

All 22 were caught. The three mutants that take idle one cycle late passed all 17 runs with the
first form of the idle edge sweep, which moved only the B latency. Because the header write waits
for the data write's B, that form stepped the idle edge by two cycles and skipped the cycle where
the mutants differ. The sweep now also presents the tile 0 to 4 core cycles after a fixed ring
edge, so every cycle around the edge is probed, and the table's results are from that form.

Clock period
------------

The bench runs ``core_clk`` at the period that ``+period_ns`` gives, which sign-off takes from
each level's design description, 0.9375 ns at rfc_1066 and 1.0 ns at rfc. ``ring_clk`` stays at
5 ns. Work in the core is counted in cycles and ring accesses are placed against ring edges, so
the checks are the same at either period. Up to release 1.3.1 only 1.0 ns was run, where a ring
cycle is five whole core cycles and each ring edge meets ``core_clk`` at the same phase.

Release 2.0 changed three places that relied on that. The idle edge sweep of ``base_refused``
presented its hold tile a set time after a ring edge. At 0.9375 ns a ring cycle is 5.33 core
cycles, so the base write and the flush of one point could land one cycle apart against the
tile, and ``registers`` failed at seed 9. The sweep now measures once at which ring edge its
access starts, counts the tile back from the core edge after it, and checks in every probe that
the access started there. The progress watchdog counted its 10,000 cycles from the last response
or row pair even while no work was waiting, and at 0.8 ns the ring accesses alone at the start
of ``registers`` tripped it. It now counts from the cycle in which work starts waiting.
``base_core_reset`` holds its reset for 16 ns at any period, as before, so that the first
access's last byte still comes at the 4th ring edge after the release. Its ring delays are now
written in ring periods. The 18 runs, the twelve locked ones and the six base tests alone, pass
at 0.8, 0.9375, 1.0 and 1.25 ns, with the same checks as before (Testbench at both speed grades'
periods, the run record).

AXI register slices
-------------------

Release 2.0 adds a register slice on each of the AXI AW, W and AR channels and judges the RTL
change by the bench locked at commit b8a157e, which does not change. Two tests outside ``tb/``
cover what the locked bench cannot see.

``tests/axi_slice`` runs the slice alone at widths 1, 48 and 289 against a reference queue. Both
sides drive random valid and ready, and port_enable and reset come from the block's own reset
synchronizer, asserted and released at random points of a cycle in mid-transfer. Every cycle it
checks order, no lost or repeated beat, a held beat and its payload, the port_enable gate, the
empty flag and ready against the number of beats held, and, with the inputs changed in mid-cycle,
that no output follows an input within the cycle. Stretches of steady ready must pass exactly one
beat a cycle. Each kind of check has a least count per run, so a bench that reaches too few fails.
``make slice-bench`` runs six seeds, and ``make slice-mutants`` runs seven mutants (a dropped beat,
payload changed while held, ready taken from the port's ready, a single entry, an ungated valid, an
entry kept over reset, empty taken from the skid entry), each killed, with the control passing.

``tests/header_order`` builds the block with the locked bench's memory model and ring master and
a gate on ARREADY between them, which holds a fill's last single-beat slot read in the AR slice
while a neighbour tile's header write is issued and the next fill's header read of that group is
due (Design review, Review of the release 2.0 closure, C1). At the ports it checks that no read of
a header group is presented between a header AW to that group and its B, that every header beat is
no older than the newest write answered before the read, and that every fetch response is right.
Each round must reach the case, or the run fails. ``make header-order`` runs three seeds at 1.0 and
0.9375 ns, and ``make header-order-mutant`` requires both mutants that take the AR slice out of the
header read check to fail every run with the order message. With the old check, the locked bench's
18 runs and 160 more seeds pass, so only this test finds the fault. Both tests run in CI.

Tests beside the locked bench
-----------------------------

The bench locked at commit b8a157e, as changed since (its tile stream now answers each write 24
cycles after its last beat), does not see four faults that release 2.0 had. Each has a directed
test of its own under ``tests/``, which fails on release 2.0's RTL (commit 1e36c13) and passes on
the current one. All run in CI.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Test
     - Case and checks
     - Release 2.0 against now
   * - ``make compressor-rate``
     - 120 tiles back to back with residuals within -3 to +3 (2.58:1), AWREADY and WREADY high,
       every B exactly N cycles after the burst's last W beat, N = 0, 12, 16, 20 and 24, at 1.0 and
       0.9375 ns. ``recon_ready`` must stay high from the first pair to the last, and every slot,
       header and fetched row must match the model. Self-tests: a stalled AWREADY, a flipped slot
       bit and a spread B latency must fail. Two patches of ``rfc_stage`` must be killed.
     - 2.0: 0.972, 0.920, 0.792 and 0.757 row pairs a cycle at 12, 16, 20 and 24, 8 of 10 runs
       fail. Now 1.000 at every N (and, outside the target, up to 40; 0.986 at 44).
   * - ``make base-change``
     - The documented base change (drain, idle, new TILE_BASE and HDR_BASE, STATUS, drain off) on a
       picture with a cached tile (case A) and a cached header group (case C), and on another
       picture's cached tile (case B), three seeds at both periods. A and C must read the header
       group at the new HDR_BASE, B must hit.
     - 2.0 fails A and C in 24 of 24 rounds (no read, old rows). Now 6 of 6 runs pass.
   * - ``make ring-powerup``
     - 40 random start states of every flop and memory word of ``rfc`` (the simulator's random
       two-state start) in each of three orders of clocks and resets, ``ring_clk`` starting after
       ``core_rst_n`` rises. ``ring_out`` must be idle and the request into the core registers
       low until the master's first packet, no access may be made that the master did not send,
       the registers must read their reset values, and no assertion may fail. The self-test
       sends an unannounced CTRL write, which must fail.
     - 2.0 fails 119 of 120 runs (ring output not idle in 119, a request seen by the core in 59,
       the node's assertion in 30, an access nobody sent in 3). Now 120 of 120 pass.
   * - ``make node-number``, ``make node-number-netlist``
     - Four blocks on one ring, instantiated without parameters and tied to node numbers 2, 0, 3
       and 1 in ring order, on the RTL and on the synthesized netlist. Each block must answer
       exactly the requests for its own number, with that number in the response, and leave the
       other blocks' registers alone. The control ties two blocks to one number and must fail.
     - 2.0 has no ``ring_node_id`` and does not build. Its netlist, run from a copy of the bench
       without the connection, answered every node-0 request at the first block and left 18 of 24
       requests unanswered. Now 3 seeds pass on both.

Release 2.1's ring node lost an access when ``core_rst_n`` fell close to a ``ring_clk`` edge, a
fault that only shows with gate delays. ``make ring-core-reset`` (``tests/ring_core_reset``) makes a
netlist of generic gates of the ring side from ``rfc.sv`` (the node, the three reset synchronizers
and the inverter between them), gives every gate one delay and every flop a window in which a
change of its input settles at random, and simulates it at 7, 20 and 35 ps a gate with a model of
the core's handshake. Cases A and B sweep the fall of ``core_rst_n`` in 2 ps steps across the edge
while the node waits for the acknowledge and across the edge at which it raises its request. Case C
reads ID and sweeps the fall across the whole handshake. Every access must get one response, A and
B with status 1, C with status 1 whenever the core reset came before the acknowledge fell, never
status 0 with cleared data, and a later access must end with status 0. On release 2.1's RTL (commit
dc94bd2) every one of the 18 runs fails, with accesses left unanswered or answered with status 0,
and on the current RTL all pass. ``make ring-core-reset-selftest`` runs the current RTL with the
ring's core reset synchronizer cleared at once, which must fail cases A and B, and a trial whose
response the master misses. The mutant that drops the node's wait of one edge after the
acknowledge falls is killed only at 7 ps, by one trial in each of two runs (``make
ring-core-reset-mutant``, outside CI), so that wait is only weakly covered. The figures and limits
of the model are in the test's README.

``tests/header_order`` also has four write table rounds in each run, in which a tile's header write
waits for a slow B while the entry four places away is freed and a fill of that tile's header group
is due. They kill a sign-off mutant that cleared the pending flag of the wrong entry once the table
grew to 16 entries (``make header-order-mutant``, 24 order faults in 24 rounds).

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes these readings.

* Base registers hold 28 bits and read bits 31:28 as zero. CTRL reads bits 31:1 as zero. STATUS
  reads bits 31:3 as zero up to release 1.3, and from release 1.3.1 bits 31:4, with bit 3 as
  base_refused.
* A write to a read-only register answers with status 0 and changes nothing.
* Up to release 1.3 the list of what must be empty for STATUS.idle (RFC block interface,
  Registers) named the request queue but not the fetch response buffer, which the RTL has always
  counted. The bench takes a fetch request as accepted work until its response has been taken,
  because idle rises once the accepted work is done and software resets the core once it sees
  idle, which would lose a held response. STATUS.idle therefore reads 0 while a response waits
  behind a low ``fetch_rsp_ready``, and a base write is refused and a flush ignored then. The
  interface and the specification now name the buffer.
* A write response with status 1 or 2 may carry the written data or zero.
* A second request that finds its line still filling counts as a miss.
* A write that a ring reset cuts may or may not have taken effect, so the bench only cuts writes
  that store a register's own value.
* A write whose response has begun when a ring reset falls has taken effect, because the core
  makes a write before its response leaves the node. ``base_ring_reset`` therefore asks for bit 3
  set after such a reset, and checks only the register after an earlier one.
* Rows of a tile read with an error response, and of a tile whose write was cut by a core reset or
  answered with an error, are not checked until the tile is written again.
* The tile cache is four-way with 16 sets on {tile_y[1:0], tile_x[1:0]}, and a victim is an invalid
  or stale line before a valid one, as the RFC block specification describes it. Four tiles of one
  set therefore stay resident, and the line walk counts exact hits and misses.
* A fill may use the header of any version of its tile, since a read may overtake an earlier
  header write.
* A header beat read with an error serves one fill, the one that issued the read. A header read of
  its group issued after the errored one counts as the next fill's own read, even when it leaves
  before the errored beat returns. A beat whose read was outstanding when a header write to its
  group was issued is taken the same way.
* A read is issued in the first cycle of its ARVALID and a write in the first cycle of its AWVALID.
  A header read and a header write of one group that are presented in the same cycle count as a
  write issued while the read is outstanding (RFC block specification, Ordering, rule 7), so the
  beat may serve its fill but must not be kept.
* Of two fills, the older is the one whose slot reads were issued first. A fill that waits for its
  bank holds its row and writes it one cycle later, so its last row is written no sooner than
  beside a fill of the other parity, which uses other banks.
* Two rows of one response come from one version of the tile (RFC block interface, Where requests
  meet), which the bench checks in the rewrite grant runs.
* A rewrite cut by a core reset before any AW of the tile leaves the old contents, and
  ``reset_at_grant`` checks them exactly. Elsewhere a tile whose write was cut is not checked.
* In test mode the ring node passes each byte to ``ring_out`` one ``core_clk`` cycle after it
  takes it, as it does on ``ring_clk`` in func mode. The bench runs test mode with ``scan_en``
  low, because the RTL has no scan chains and a netlist run in shift mode would shift the node's
  flops instead.

Results
-------

The sign-off design check allows twelve bench runs, so the five tests of the pair buffer run as
later phases of ``rewrite``, ``core_reset`` and ``backpressure``, and the bank test
``same_bank_fills`` as a later phase of ``miss``, each after a quiet point. All can still be run
alone by their own ``+test`` names. The twelve runs pass in Verilator 5.046
(``make bench``, commit of the run grouping) in 4.5 seconds together, the longest 1.0 second
(``rewrite``). With ``same_bank_fills`` added to ``miss`` they pass in 5.7 seconds together, the
longest 1.5 seconds (``miss``), and all twelve pass in the four-state simulator
(``make bench-sim``) in 16 seconds. ``same_bank_fills`` alone also passes at seeds 21 to 24.

Release 1.2 adds three phases for the survivors of the review draw (see Mutants):
``full_write_table`` as the last case of ``corner_cases``, ``ring_test_mode`` after ``ring_reset``
and ``release_before_access`` after ``ring_core_reset``. Each can also run alone. On the RTL of
release 1.2 the twelve runs pass in Verilator 5.046 (``make bench-verilator``) in 5.4 seconds
together, the longest 1.7 seconds (``miss``), with other jobs on the machine. ``ring_core_reset``
grows from 16,774 to 41,399 cycles, ``corner_cases`` from 32,129 to 37,609 and ``ring_reset``
from 5,649 to 5,824. The twelve runs also pass in the four-state simulator (``make bench-sim``),
and in Verilator built with random initial values (``--x-initial unique``) at initial value seeds
1, 2 and 3.

Two of these phases were changed later in release 1.2. ``ring_test_mode`` ran ``core_clk`` at the
functional 1 ns while ``test_mode`` was set, and now runs it at the shift mode's 10 ns.
``release_before_access`` compared the release time with thresholds in nanoseconds, and now counts
``ring_clk`` edges, as the rule in the interface does (RFC block interface, Clocks, resets and
modes). With the ring's 5 ns period and the sweep's offsets both forms ask for the same status at
every point. After the change the twelve runs pass on the RTL of release 1.2 in Verilator 5.046
(``make bench-verilator``), the longest 3.4 s (``miss``). ``ring_reset`` grows from 5,824 to 5,827
cycles, and ``ring_core_reset`` stays at 41,399. In ``ring_reset`` the ring node passes 48 bytes in
66 cycles of 10 ns. In ``ring_core_reset`` 36 accesses around the release end with status 0 and 48
with status 1, 10 of them with the last byte at the 4th edge after the release and 8 started in
reset. The twelve runs also pass in the four-state simulator (``make bench-sim``), with the same
counts in both phases. Both phases also pass alone (``+test=ring_test_mode +seed=7`` and
``+test=release_before_access +seed=7``). The sign-off command's own check of the bench (``signoff
run signoff/rfc.toml --only lock,design,bench``) passes 2 of 2 lock items, 14 of 14 design items
and 16 of 16 bench items with this bench. Both phases were seen to fail again, in copies built in a
folder of their own:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Result
   * - Ring node access start inverted (the review draw's mutant, in a copy of ``rtl/``)
     - ``ring_core_reset`` fails with ``ring read of ID after a core reset release returned
       0df25495`` for the five reads and ``ring write with status 0 after a core reset release
       left 00000000`` for two of the five writes whose last byte is taken at the 4th edge.
       ``ring_reset`` passes.
   * - Test clock input of the ring clock mux stuck at 0 (the review draw's mutant)
     - ``ring_reset`` fails with ``ring_out 00 in test mode, expected b6 from the byte one
       core_clk cycle before`` on every byte
   * - Bench copy that runs ``core_clk`` at 8 ns in test mode
     - ``ring_reset`` fails with ``test mode: 66 core_clk cycles in 528.0 ns, expected a 10.0 ns
       period``

The figures below come from the RTL with the pair buffer and the early rewrite grant, with each
test run alone. All seventeen tests pass in Verilator 5.046 and take 4.1 seconds together, the
longest 0.5 seconds (``corner_cases``). Built with random initial values (``--x-initial unique``), every
run passes for initial value seeds 1, 2 and 3, and the workload and incompressible runs give the
same figures with each. In the four-state simulator (``make bench-sim``) all seventeen pass in
about 14 seconds. There the workload's stream draws other residuals, compresses 2.58:1 as well
and gives the same two figures. The five new runs at seeds 21 to 26, and every run at seeds 30 to
44, 240 runs in all, also pass in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Run
     - Result
     - Notes
   * - ``workload``
     - pass
     - ``FIGURE fetch_rows_per_cycle 2.00``, 256 responses in 256 cycles, first hit taken 6 cycles
       after acceptance. ``FIGURE compressor_pairs_per_cycle 1.00``, 256 row pairs of 32 tiles in
       256 cycles with no cycle lost, on content that compresses 2.58:1 (81,920 raw bits stored in
       31,792). Before the pair buffer every tile start lost two cycles to the rewrite grant and
       the figure was 0.81.
   * - ``miss``
     - pass
     - A lone field fill takes 18 cycles from its first slot beat to its response, and four
       same-parity fills take 18 to 19 against a bound of 22.
   * - ``rewrite``
     - pass
     -
   * - ``backpressure``
     - pass
     - 14 requests are taken while ``fetch_rsp_ready`` is held low.
   * - ``core_reset``
     - pass
     -
   * - ``drain_reset``
     - pass
     -
   * - ``ring_reset``
     - pass
     -
   * - ``ring_core_reset``
     - pass
     - 16 of 52 accesses end with status 1, 6 of them in the window that requires it.
   * - ``registers``
     - pass
     -
   * - ``random`` (seeds 10 and 11)
     - pass
     -
   * - ``corner_cases``
     - pass
     - The held field stream of 12 hits takes 14 cycles against a same-parity fill. In eight of
       the ten header error rounds ``axi_rready`` is low in the cycle after the errored header
       beat, so the beat waited in the read path's second buffer entry. The two frame-order rounds
       are the exceptions. Seeds 13, 14 and 15 pass too.
   * - ``next_tile``
     - pass
     - 94 of the 96 requests of the next tile were accepted within 6 cycles of its first pair, 12
       of them at that edge and 10 and 12 one cycle before and after it.
   * - ``rewrite_twice``
     - pass
     - 8 requests accepted before the first rewrite, 79 between the two and 81 after the second.
   * - ``fill_at_grant``
     - pass
     - The eight running fills received their last beat 35 to 46 cycles after their rewrite's first
       pair. In the five rounds where a waiting fill had to hold the grant, the third pair was taken
       13 cycles after a top lane freed and 98 to 105 cycles after the first pair.
   * - ``reset_at_grant``
     - pass
     - Resets at 0 to 6 cycles after the first pair, and twice 40 cycles after it with the write
       table full.
   * - ``incompressible``
     - pass
     - ``incompressible stream: 128 pairs in 594 cycles, 0.22 pairs a cycle``, compression ratio
       1.00:1.
   * - ``same_bank_fills``
     - pass
     - In ``+test=miss +seed=2`` the second fill lost one cycle in 19 of the 96 same-parity runs,
       8 of 48 on idle lanes and 11 of 48 behind a short fill, and no cycle in the other 77. It
       lost more in none. Only flat and smooth second tiles show the loss at the port, because a
       noisy or raw second fill is paced by its own beats and makes the cycle up before its last
       row. Seeds 2 and 21 to 24 run alone give 16 to 21 such runs.

The checks were each seen to fail on a behavioural stand-in of the block with a fault switched in:
no response (watchdog), one wrong bit in a row (scoreboard), no 4 KB split (memory), a set padding
bit (memory image), a wrong ring status (register check), fills installed after a rewrite (version
check), a header read during a header write (ordering check), a response FIFO without a bound
(backpressure run), fills of whole tiles where one field was asked for (fill rate check) and
counts without field granularity (counter check).

The checks added for the pair buffer were each seen to fail on a copy of the RTL with one fault,
built in a folder of its own, and on copies of the bench with a wrong stimulus. The RTL itself was
not changed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Check that fails
   * - The RTL before the pair buffer
     - First pair after a core reset taken at the 7th edge (``core_reset``, ``drain_reset``),
       ``recon_ready`` low in 64 cycles of the workload's stream, next tile's first pair taken 10
       cycles after the current one's (``next_tile``), first pair never taken while the write
       table is full (``reset_at_grant``)
   * - Lookups of a tile not held while its rewrite waits for the grant (the scheduler's
       assertion on this removed)
     - Requests accepted at or after the first pair return old rows (``next_tile``,
       ``rewrite_twice``)
   * - Grant given while a fill command of the tile waits
     - Third pair taken before a top lane freed, and frame responses with rows of two versions
       (``fill_at_grant``)
   * - Data write not held by a running fill of the tile
     - Data AW while a fill of the tile still had beats to come (``workload``, ``rewrite``,
       ``random``, ``fill_at_grant``), and rows of two versions in one response
   * - Port's pair count not cleared by a core reset
     - Wrong rows after the release and a stalled port (``reset_at_grant``, ``core_reset``)
   * - Lanes take the first pair one cycle after the grant
     - ``recon_ready`` low in 32 cycles of the workload's stream, next tile's first pair 9
       cycles after the current one's (``next_tile``)
   * - Header read not held by a header write to its group
     - Header group read issued while a header write to it waited for B (``random``,
       ``ring_reset``, ``corner_cases``)
   * - Header cache keeps a beat whose read a header write overtook (both of its guards removed)
     - Next fill of the group without a header read (``random`` seeds 11 and 40, ``rewrite``),
       then wrong rows in the ``random`` runs
   * - Bench copies: the memory check given the new version for a cut rewrite, the AW window
       stretched past the reset, stream residuals of -1 to +1, incompressible residuals of -60 to
       +60
     - Memory image after the reset, AW to the aborted tile, content compressing 3.57:1 against
       the 2.7:1 bound, tiles that stay packed

Removing only one of the header cache's two guards changed nothing at the ports, because the
other one still leaves the group invalid.

Release 1.3 keeps release 1.2's testbench unchanged, and it is locked: ``tb/`` must stay equal to
the locked copy, which sign-off's lock check compares, so the bench judges the gated SRAM clocks
without any change made for them. On the RTL of release 1.3 the sign-off command's function checks
pass with that bench (``signoff run signoff/rfc.toml --only lock,design,bench,coverage,mutants``):
16 of 16 bench items, 99.8% of lines and 99.4% of branches, and 28 of 30 and 19 of 20 mutants
caught, with the same three survivors as 1.2. Three mutants of the release run's draw fell on the
macros' pins in the SRAM wrappers and were caught, and none on the pins of their clock gates, so no
new survivor needed a proof. The gate-level runs of the whole sign-off run (gatesim,
the synthesized and the routed netlist from three random starts and from all ones) pass too.

Mutants
-------

The ``corner_cases`` run and the fill shape check answer the survivors of the first mutant run.
Each of these checks was seen to fail on the mutant that it answers, run from the sign-off
command's mutant build with the new bench. The bound line case's count of requests taken while
responses are held failed on another mutant of that build. The run's two waits, for the fifth
header AW and for the first slot read of the competing fill, failed on copies of the bench that
watched a wrong address and that made the filled tile resident beforehand.

``same_bank_fills`` answers a later survivor, the lane conflict test of the bank arbiter stuck at
0, under which two lanes that want one bank are both granted. Rebuilt from the sign-off command's
mutant build with the new bench, ``+test=miss +seed=2`` and ``+test=same_bank_fills +seed=2`` fail
on it with wrong rows, and the same runs pass with no mutant on. The mutant drawn clears the test
of one lane order only, and the pairs on idle lanes meet in the other order, so it was caught only
after the pairs behind a short fill were added. A copy of the RTL with the test removed for both
lane orders, built in a folder of its own, failed as well, and there no second fill lost a cycle, so the run's own
check that the case was reached failed too. The sign-off mutant check then counted the mutant
caught by ``+test=miss +seed=2``, and 28 of the 30 mutants of the draw over all modules.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Check that fails
     - Case
   * - Way 1 bound flag wrong in the request queue
     - HIT_COUNT 32 and MISS_COUNT 160 where 64 and 128 are due
     - Line walk
   * - Tag of one line never written
     - HIT_COUNT 60 and MISS_COUNT 132
     - Line walk
   * - Fill end of one line marks the bottom field of another valid
     - Rows of the bottom field read as zero
     - Line walk
   * - Header cache tag stored with one bit inverted, or looked up with the picture's high bit set
     - A fill reads 10 beats where the header gives 2
     - Header aliases
   * - Header cache hit returns a top length with bit 9 set
     - A field fill reads slot beat 4 where the top field has one beat
     - Line walk, on header cache hits between neighbouring sets
   * - STATUS.idle without the scheduler, read master and staging terms
     - STATUS.idle reads 1 while a tile write waits for B
     - Idle
   * - Header write flag of one write table entry cleared by another entry's free
     - A header group read issued while a header write to it waits for B
     - Overlapping headers
   * - A lane's lost-cycle count never rises
     - Twelve held field hits return in 12 cycles beside a same-parity fill
     - Lane against stream
   * - Raw flag of a bottom sub-tile taken from the merge register every cycle
     - Header entry with the bottom raw flag clear
     - Raw then next
   * - Error flag of a header beat taken from the R input when the beat comes through the second
       R buffer entry
     - The header error monitor finds the next fill's slot read without a header read in
       ``+test=corner_cases +seed=12`` on the mutant build, in the six rounds where the beat waits
       in that entry and no flush or core reset comes before the next fill. The memory's inverted
       R payload while RVALID is low is needed too. With two decompressor lanes no read waits
       behind the errored beat, so with a memory that held RRESP at SLVERR the run passed.
     - Header errors
   * - Lane conflict test of the bank arbiter stuck at 0, so two lanes that want one bank are both
       granted
     - Rows of both fills' tiles wrong after the fills. In the sign-off build no second fill
       behind a short fill lost a cycle at the frame fill's AR, against 7 of 48 with no mutant on
       (``+test=miss +seed=2``).
     - Two fills on one bank

Three survivors are left, and none of them changes anything that a port can show. The
equivalence tool proves the W queue mutant equal to the RTL at the block's ports in functional mode
(``make mutant-proof MUTANT=mutant_queue_room``, 40 s). The other two rest on invariants of the
reachable states, which the tool does not find, because it matches registers from any start state.
Its proofs of them ended undecided (``MUTANT=mutant_descriptor_count`` and
``MUTANT=mutant_comp_discard``, 13 minutes for the second), and a proof from reset fails on data
registers without reset for the unmutated design too. The mutants are the patches in
``tests/cases``, and the equivalence proof was seen to fail on the W response count mutant, which
the bench catches. The other two are proved by invariants (Invariant proofs, below).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Status and reason
   * - Read descriptor count bit 2 stuck at 0
     - Proved by an invariant, for a memory that answers only the reads it has taken. The count
       then runs modulo 4 and is only read as zero for STATUS.idle. With two decompressor lanes at
       most two descriptors are outstanding, because a fill's header descriptor leaves before its
       data descriptor enters and a third fill needs a free lane.
   * - Bit 0 of the W queue sum stuck at 0 in the room test ``sum <= 1``
     - Proved equivalent at the ports. Clearing bit 0 turns 1 into 0 and 3 into 2, so the
       comparison gives the same answer for every sum.
   * - Compressor discard of a dropped row taken at the last row instead of before it
     - Proved by an invariant. A packed row has at most 176 bits, so seven rows reach at most 1232
       and a sub-tile crosses 1280 only at its last row. There the rewind fires as well, because
       the previous sub-tile's closing words have left before the second row of the next one is
       placed.

In the configuration of release 1.1 the mutant check drew the same 30 and 20 mutants from the
RTL of that release, which was then built by applying the engineering change to a copy, and left
the same three survivors (28 of 30, 19 of 20). None of the drawn mutants lay in the changed logic.
A second draw for review (``--only mutants --seed 2``) drew none there either, and left three
survivors in logic of release 1.0 that had no test: the write table's allocate inverted in the
entry tile's load, the ring node's access start condition inverted, and the test clock input of
the ring clock mux stuck at 0. The changed logic was mutated by hand instead: a lane error flag
kept across fill starts and a header error flag never cleared for a fill that finds its header
cached, and the new tests fail both (Read errors in release 1.1).

Three tests answer the survivors of that second draw. Each mutant was built as a copy of
``rtl/`` with the one expression changed, in a folder of its own, and the bench was run on it with
``make bench-verilator BENCH_RTL=...``. The mutants passed all twelve runs of the bench before the
new tests, apart from the write table mutant, which fails ``rewrite`` and both ``random`` runs in
our build on a header write with the strobes of another tile. The sign-off command's own build of
that mutant passed them in the review draw, and its runs take another course than ours (174
requests answered in ``random`` seed 10, against 160 in our build with or without the mutant).
The new case fills the table on purpose in
every round and so does not depend on the traffic. Each new test fails on its mutant, and the
twelve runs pass on ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Mutant
     - Check that fails
     - Case
   * - Write table: allocate inverted in the tile load of entry 5. While the table is full the
       oldest entry stands under the allocation pointer, so it takes the waiting tile's address
       in every cycle without a grant.
     - In the round where entry 5 is the oldest, the fetch of the oldest tile returns the rows of
       a tile never written (``p3 y117 x1 ... got 8020080200...``), because its fill no longer
       waits for the header B. Its header goes to the ninth tile's group (``write at 00061ba900
       of 1 beats matches no tile write``).
     - ``full_write_table``
   * - Ring node: ``(state == NODE_START) && !core_in_reset`` inverted in the access start. The
       error flag is then cleared whenever no access starts and acknowledge is low, and is kept
       when one starts.
     - An access that starts in the cycle in which the release reaches the node keeps the flag,
       drops its request after one cycle and answers with the status and data of the access
       before. ``ring read of ID after a core reset release returned 0df25495`` for all five
       reads released 15.25 to 19.25 ns before the last byte, and ``ring write with status 0
       after a core reset release left 00000000`` for two of the five writes. In the other three
       the core took the one-cycle request.
     - ``release_before_access``
   * - Ring clock mux: test clock input (pin B1) stuck at 0, so that the ring node has no clock
       in test mode
     - ``ring_out 00 in test mode, expected db from the byte one core_clk cycle before``, on every
       byte of the phase
     - ``ring_test_mode``

The ring node mutant shows only in a window one ring cycle wide. The ring domain's core reset
synchronizer lets the release through at the fourth ring edge after ``core_rst_n`` rises, and
the flag differs only when that edge is the one that takes the request's last byte. With an
earlier release the flag is clear when the access starts in both designs, and a later one finds
the core in reset at the start, which ends the access with status 1 in both. The 42 release points of the new
phase put five reads and five writes in the window. The first sweep of ``ring_core_reset``
accepts either status around a reset and passed on the mutant.

The new checks were also seen to fail on faults of our own, each in a copy of the bench or the RTL.
With B responses after 2 cycles the table never fills, and ``full_write_table`` reports the oldest
tile's header AW before the ninth tile's first pair in every round. With a write table that never
reports full, and its assertions taken out, the ninth tile's third pair is taken before any header
B. A ring node whose view of the core reset lags one more ring cycle gives status 1 for the five
releases 15.25 to 19.25 ns ahead of the last byte, in reads and writes. Bench copies of the first
form of these phases (see Results) that plan the last byte 5 ns late, that ask for status 1 up to
16 ns ahead of the last byte, and that drive only idle bytes in test mode fail the phase's own
timing check, the status check at 15.25 ns and the count of bytes passed.

With the new tests the sign-off command's function checks pass on the RTL of release 1.2 in
both draws.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - ``signoff run signoff/rfc.toml --only design,bench,coverage,mutants``
       (``build/signoff/tb_h_seed1``)
     - 28 of 30 caught, 2 more proved equivalent, 1 set aside
     - 19 of 20 caught
     - The three above: read descriptor count, W queue room, compressor discard
   * - The same with ``--seed 2`` (``build/signoff/tb_h_seed2``)
     - 30 of 30 caught, 1 more proved equivalent, 1 set aside
     - 20 of 20 caught
     - none, the three of the review draw now caught by ``corner_cases``, ``ring_core_reset``
       and ``ring_reset``

In both runs the design check passes 14 of 14 items and the bench check runs the twelve runs, all
passing. Coverage reaches 99.8% of lines (1561 of 1564) and 99.4% of branches (694 of 698). The
lines not reached are the default arms of the ring node's state machine and of its field
capture, which no state reaches. The branches not reached are those two, an access start with the
acknowledge still high in the ring node, and the saturation of the bank arbiter's lost-cycle
count, since a lane that has lost two cycles wins.

The survivors of the first draw are those of the earlier configurations. On the RTL of release 1.2
the W queue mutant was proved equivalent again (``make mutant-proof MUTANT=mutant_queue_room``,
both proofs exit 0, 39 s). The other two patches still apply to ``rtl/``. Their undecided
equivalence proofs were not run again, and both are now proved by invariants.

Invariant proofs
~~~~~~~~~~~~~~~~

No directed test can catch the last two survivors. The mutated count differs from the RTL's only
once it reaches 4, which needs four outstanding descriptors. The mutated take of the compressor's
merge register differs only for a dropped row before the last row, or for a dropped last row while
closing words of the sub-tile before it still wait in the accumulator. A row is dropped when its
sub-tile's length passes 1280 bits, which seven rows of at most 176 bits never do. And the second
row of a sub-tile is placed only after a word has been written, which is the last closing word of
the sub-tile before, so the last row always finds the closing count at zero. The bench reaches the
raw fallback at the last row (``miss`` and ``incompressible``), but no stimulus at the ports
reaches the cases themselves.

``make mutant-invariant MUTANT=NAME`` therefore proves that the patch's form of the changed
expression gives the RTL's value in every state of the RTL reachable from reset. The harness
``tests/cases/NAME_proof.sv`` drives the module that the patch changes, as it stands in ``rtl/``,
alone, with free inputs under the rules of its surroundings, and asserts after the first reset edge
that both forms of the expression agree. Where the two values agree, the mutant steps exactly as
the RTL, so the two show the same at the ports. Both designs start from any power-up state, and at
the first reset edge the mutant may load other values into registers without reset, which are free
in both. The module's own assertions are left out of the proof, because the bench checks them.
``tools/mutant_invariant.sh`` copies the module from ``rtl/``, turns each register on a gated clock
into a register on the module's clock with the gate's enable, and runs SymbiYosys with the job in
``tests/cases/NAME.sby``. It fails if the patch no longer applies to ``rtl/``, if a register stays
on a gated clock, or unless the proof ends in PASS.

.. list-table::
   :header-rows: 1
   :widths: 20 44 18 18

   * - Mutant
     - Rules of the harness
     - Engine
     - Result
   * - ``mutant_descriptor_count``
     - Two decompressor lanes, as the block is built. Header cache outputs free. A memory that is
       reset with the core and raises RVALID only while it owes beats of reads that it has taken.
       Helper invariants: lanes of outstanding descriptors read and never overlap each other or
       the fill in issue, a header descriptor exists only while its fill waits for the beat, and
       the memory owes no more beats than the descriptors still expect.
     - k-induction, depth 3
     - PASS, 8 s
   * - ``mutant_comp_discard``
     - Rows numbered 0 to 7 from reset, each sent only while the lane is ready, as the stage sends
       them. Staging read pointer free. Helper invariants: rows sit in the stages in order, the
       running length grows by at most 176 bits a row, a released sub-tile stays within 1280 bits,
       and while closing words wait at most the first row of the next sub-tile has been placed.
     - k-induction, depth 3
     - PASS, 2 s

Both proofs were seen to fail on a bad harness. Without the memory rule an R beat with no read
outstanding takes the count from 0 to 7 (failed assertion at step 2), and four such beats would
take it to 4, which the mutant reads as 0, so the mutant is equal to the RTL only for a memory that
follows AXI. Without the row order rule the target assertion failed at step 31 in a run of the
harness before the helper invariants were added, and the final harness fails at step 2 on its row
order invariant. Without helpers, PDR proved the compressor harness once in 21 minutes, but a
second run of the same harness under another module name had not ended after 60 minutes, and a run
on the descriptor harness had not ended after 30 minutes. Both were stopped, so both jobs use
k-induction with the helpers. With cover statements in place of the assertions, the harnesses reach
two outstanding descriptors (step 10), a dropped last row in the merge register with its rewind
(step 20) and the second row of a sub-tile in the merge register while closing words wait (step
14), so their rules leave the cases around the mutations reachable. With four lanes the descriptor
argument fails, since four field fills could each hold a descriptor.

Scan flush
----------

``make scan-flush`` shifts a pattern through all eight scan chains of the stitched netlist. The
netlist is written from the placed layout, ``3_place.def`` of the build folder unless ``DFT_DEF``
names another DEF, such as the routed one. The simulation runs in Verilator in shift mode, with
``test_mode`` and ``scan_en`` at 1, ``core_clk`` at 100 MHz, both resets inactive and
``ring_clk`` held low, so the ring node's flops shift only if the test clock mux works. Every flop
starts from a random value.

The chain lengths are traced in the same layout by ``scripts/scan_chain_report.tcl``. From each
``scan_in`` port it follows the scan nets through buffers, inverters and the ``test_mode`` gate to
the next SI pin and on to ``scan_out``, and it writes each chain's length and last flop in the
format of the placement log's stitch report (``build/dft/netlist/chains.txt``, or the report that
``SCAN_REPORT`` names). A fork, a loop or a chain that misses its port stops the trace. The sum of
the lengths must equal the number of scan flops in the netlist. A spare flop counts as a scan flop
once its SI has left the tie nets of its group, as it does when a metal-only change stitches it
into a chain, so such a flop on no chain fails the count. On release 1.3's routed layout the traced
report equals the stitch report of its placement log line for line, because the clock tree step
reorders the flops inside each chain but keeps each chain's flops, its first and its last. Files
under ``build/dft`` are made again whenever ``DFT_DEF`` names another layout, and a second layout,
such as an ECO's, is best given its own ``DFT_DIR`` so that the two netlists are kept side by side.
Each chain gets its own random pattern, three times as long as the longest chain. Once a chain of L flops is full, ``scan_out`` is compared on every cycle with
the bit driven L cycles earlier, inverted when L is odd, because every SDFH stage inverts. A swap
between chains, a chain one flop longer or shorter than reported, or a flop that does not shift
gives mismatches.

The kit has simulation models for RVT cells only, so the netlist's LVT and SLVT cells are renamed
to them in a copy under ``build/dft``. The kit's models of the combinational cells are used as they
are. Its sequential models update in a race under Verilator, and a chain of three kit flops moved
a bit through all three at one edge. The scan flip-flops, the plain and reset flip-flops of the
reset synchronizers and the clock gate therefore use our own models in ``tb/cells``. The SRAMs use
the bench's corrected fakeram copies and the register file our model.

The table is the 1.2 candidate's routed layout, whose 104 spare flops stay off the chains and are left
out of the count. On the placed layout every chain passes, and so it does on the routed layout of the whole sign-off
run, where repair has sized the clock gates (the netlist copy maps every clock gate size onto the
ICGx1 model) and each chain reaches its port through the ``test_mode`` gate. The run takes 100 to
170 seconds, depending on the
machine's load, almost all of it Verilator's build of the netlist on four threads. The shift itself
takes 5 seconds.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Bits checked
     - Result
   * - 0 to 4
     - 2241 each
     - 4483 each
     - pass
   * - 5 to 7
     - 2240 each, 17,925 in all
     - 4484 each
     - pass

``make scan-flush-selftest`` swaps the scan inputs of the last flops of chains 2 and 5 in a copy
of the netlist and passes only if exactly those two chains fail. They did, with 2183 of 4319 bits
wrong each, while the other six passed. On the routed layout of the 1.2 candidate they failed with 2206
of 4483 and 2206 of 4484 bits wrong. A stitch report with the lengths of chains 3 and 4 changed
by one flop also failed on those two chains. In a second copy the self-test moves the SI of the
first spare flop off its tie net onto the output of a spare inverter, traces that copy and passes
only if the count fails. On release 1.3's routed layout the copy's netlist has 17,926 scan flops
against 17,925 on its chains.

Reset X-check
-------------

``make xcheck`` runs the same placed netlist in the four-state simulator, with the kit's models of
every cell and without timing. All registers and memories start unknown. Both resets are low from
the start with both clocks running, ``core_clk`` at 1 GHz and ``ring_clk`` at 200 MHz. They are
held for ten ``ring_clk`` cycles, which is 50 ``core_clk`` cycles, and released together. The
inputs stay idle, with every valid low, every ready high, data at zero, ``ring_in`` at the idle
byte and the block in func mode.

From the fifth edge of each clock after the resets fall until 200 ``core_clk`` cycles after their
release, 225 samples in all, every control output is sampled at each falling edge of ``core_clk``
and must be 0 or 1. These are the valid and ready outputs of the AXI, fetch and reconstruction
ports, ``axi_wlast``, the eight bits of ``ring_out`` and the eight bits of ``scan_out``. On the
first placed layout 17 of these 25 bits were unknown at the first sample. The run takes about 10
seconds, writing the netlist included.

The first version of the check failed on the placed layout.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Result on the first placed layout
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``, ``axi_bready``, ``axi_arvalid``,
       ``axi_rready``, ``fetch_req_ready``, ``fetch_rsp_valid``, ``recon_ready``
     - pass
   * - ``ring_out[7:0]``
     - pass
   * - ``scan_out[4]``, ``scan_out[5]``
     - pass
   * - ``scan_out[0]`` to ``scan_out[3]``, ``scan_out[6]``, ``scan_out[7]``
     - fail, unknown in all 225 samples

In func mode each ``scan_out`` bit was the inverted output of the last flop of its chain. The
stitching ended six chains on data registers without a reset, ``row_q`` and ``previous_row_q`` of
the compressor lanes and ``word_q`` of the write path, so those outputs stayed unknown until the
registers were first loaded. Chains 4 and 5 ended on ``accumulator_q``, which the reset clears. The
RTL ties ``scan_out`` low, so only the netlist showed this. The stitching now brings each chain's
end to its port through an AND gate with ``test_mode``, so ``scan_out`` is low in func mode, as in
the RTL, and follows the chain in shift mode. All 25 bits are checked, and all pass on the routed
layout, where 9 of them are unknown at the first sample (``make xcheck`` with ``DFT_DEF`` set to
the routed DEF, in the run of ``runs/first_signoff.rst``), and again on the routed layout of
release 1.2, with its spare flops, which start unknown and drive nothing.

``make xcheck-selftest`` ties the D input of the register behind ``ring_out[0]`` to its own
inverted output in a copy of the netlist, which leaves that register without a reset. It passes
only if the check then fails on ``ring_out[0]``. On the first placed layout it did, with
``ring_out[0]`` unknown in all 225 samples besides the six ``scan_out`` bits above. On the routed
layout with the gated ``scan_out`` it fails on ``ring_out[0]`` alone.
