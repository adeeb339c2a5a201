RFC block verification
======================

The testbench ``rfc_tb`` drives the block from its ports only and checks it against a reference
model written from the interface specification. It instantiates ``rfc`` once, as ``dut``, with its
default parameters. ``core_clk`` takes its period from ``+period_ns`` and ``ring_clk`` runs at
5 ns, offset so that the two clocks never share an edge. Every run is selected by ``+test=NAME``,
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
       and an error response on a chosen address. It fails a burst across 4 KB, a misaligned
       address, a W burst whose length differs from AWLEN, and a payload or valid that changes
       before its ready. A write lands when its B is given, and a read may take its data when its
       AR is accepted, so a read issued before an earlier write's B may see the old data.
   * - ``tb/rfc_ring_master.sv``
     - Register ring master. It sends one packet at a time and checks the response fields, the
       response time of 16 ring cycles, idle bytes in place of a request, packets for other nodes
       passed on one cycle later, and an idle ring at all other times.
   * - ``tb/rfc_tb.sv``
     - Drivers of the fetch and reconstruction ports, the scoreboard, the memory image check, the
       ordering checks and the tests.
   * - ``tb/bench.mk``
     - ``bench-verilator`` and ``bench-sim`` (the four-state simulator), each running every test and printing a count of
       passes and failures.

Checks
------

Every fetch response is compared row by row with the versions of the tile that the request may
see. A request accepted at or after the edge that accepts a tile's first row pair must return that
version. A request accepted before it may return the old or a newer version, and each row is
checked on its own. The second row is zero when it lies outside the tile. Responses must come in
request order, and one held by a low ``fetch_rsp_ready`` must not change.

Every tile write is compared bit for bit with the model's image. The data burst covers slot beats
0 to 2 max(n_top, n_bottom) - 1 with every strobe set and zero padding, split at a 4 KB boundary into
two bursts issued back to back. The header beat carries the entry in the tile's 64 bits, with
strobes on its 8 bytes only, and its AW must follow the last data B.

At the end of a run the memory's logs are checked against the ordering rules. No read of a tile's
slot may be issued from its data AW to its header B, and no header group read may be issued while a
header write to that group waits for its B.

During a core reset no valid or ready output may be high. On the first three edges after release
no transfer may be possible, and requests presented from the first edge must be taken at the 4th.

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
       cycles. Random misses and rewrites follow. This is also the power workload.
     - R2, throughput goal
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

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes these readings.

* Base registers hold 28 bits and read bits 31:28 as zero. CTRL reads bits 31:1 and STATUS bits
  31:3 as zero.
* A write to a read-only register answers with status 0 and changes nothing.
* A write response with status 1 or 2 may carry the written data or zero.
* The 4th rising edge after ``core_rst_n`` rises is the first at which a transfer may be taken, and
  a request or row pair waiting from the first edge must be taken there.
* A second request that finds its line still filling counts as a miss.
* A write that a ring reset cuts may or may not have taken effect, so the bench only cuts writes
  that store a register's own value.
* Rows of a tile read with an error response, and of a tile whose write was cut by a core reset or
  answered with an error, are not checked until the tile is written again.

Results
-------

All eleven runs take about 2 seconds together in Verilator, and about 6 in the simulator. Both give
the same outcome on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Run
     - Result
     - Notes
   * - ``workload``
     - pass
     - ``FIGURE fetch_rows_per_cycle 2.00``, 256 responses in 256 cycles, first hit taken 6 cycles
       after acceptance.
   * - ``miss``
     - pass
     - A lone field fill takes 19 cycles from its first slot beat to its response, and four
       same-parity fills take 18 to 20 against a bound of 23.
   * - ``rewrite``
     - pass
     -
   * - ``backpressure``
     - pass
     - 14 requests are taken while ``fetch_rsp_ready`` is held low.
   * - ``core_reset``
     - fail
     - After each release the waiting fetch request is taken at the 5th edge and the waiting row
       pair at the 7th, where the specification gives the 4th. All data checks pass.
   * - ``drain_reset``
     - fail
     - The same two misses after each release. Drain, idle and the quiet memory pass.
   * - ``ring_reset``
     - fail
     - A request whose first byte reaches the node at the 4th ``ring_clk`` edge after release gets
       no response. Sent two edges later it is answered. The registers keep their values.
   * - ``ring_core_reset``
     - pass
     - 16 of 52 accesses end with status 1, 6 of them in the window that requires it.
   * - ``registers``
     - pass
     -
   * - ``random`` (seeds 10 and 11)
     - pass
     -

The checks were each seen to fail on a behavioural stand-in of the block with a fault switched in:
no response (watchdog), one wrong bit in a row (scoreboard), no 4 KB split (memory), a set padding
bit (memory image), a wrong ring status (register check), fills installed after a rewrite (version
check), a header read during a header write (ordering check), a response FIFO without a bound
(backpressure run), fills of whole tiles where one field was asked for (fill rate check) and
counts without field granularity (counter check).
