RFC block specification
=======================

The RFC block is the reference store of one decode pipe in the broadcast transcoder. It sits between
motion compensation and two LPDDR5X-8000 x16 channels. On the way to memory it compresses each
reconstructed 16x16 tile losslessly, field by field. On the way back it keeps 64 decompressed tiles
in a tile cache and returns two rows a cycle to motion compensation. The block is built flat in
ASAP7 at 1.0 GHz, about 50,000 cells and 24 SRAM macros. At that clock one 256-bit beat a cycle is
32 GB/s, the rate of the two channels.

What is seen at the ports, the compressed format, the memory layout, the registers and the ring
protocol are specified in the RFC block interface document. This document covers how the block is
built: units, memories, pipelines, ordering, clocks, resets, floorplan and the sizes behind them.

Data flow
---------

Reconstruction enters on the south edge as row pairs, one top field row and one bottom field row a
cycle. The two compressor lanes take one row each and pack it. The packed words are gathered per
lane in a staging memory and leave as 256-bit beats on the AXI write channels on the north edge.

Motion compensation asks for two rows of a tile on the east edge. A hit is read from the tile cache
and returned on the east edge five cycles later. A miss allocates a cache line and a fill. The fill
looks up the tile's header in the header cache (reading the header beat from memory on a header
miss), reads the tile's compressed beats on the AXI read channels, and decompressor lanes rebuild
the rows into the tile cache banks. The waiting request is then served like a hit.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module (instance)
     - Function
   * - Compressor
     - rfc_comp_lane (u_stage.g_comp[0..1])
     - Vertical prediction within the field, residuals in groups of four with a 4-bit width code,
       raw fallback from an eight-row flop buffer
   * - Write staging
     - rfc_stage (u_stage)
     - Reconstruction handshake, two 64x64 staging memories, beat assembly, AW and W, B counting,
       the write table and header writes
   * - Header cache
     - rfc_hdr_cache (u_axi_rd.u_hdr_cache)
     - Headers of 512 tiles, direct mapped on groups of four, two 256x34 memories
   * - Read master
     - rfc_axi_rd (u_axi_rd)
     - Fill start, lane allocation, header lookup, AR for header and tile beats, R routing
   * - Decompressor
     - rfc_dec_lane (g_dec[0..DEC_LANES-1])
     - Rebuilds one 16-sample field row a cycle
   * - Tile cache
     - rfc_tile_slice (u_sched.g_slice[0..4]), rfc_tags
     - 64 tiles, four-way, 16 sets, tags in flops, five bit slices of four banks
   * - Fetch scheduler
     - rfc_sched (u_sched)
     - Request queue, lookup, miss handling, bank arbitration, response FIFO
   * - Register ring
     - rfc_ring_node (u_ring_node), rfc_regs (u_regs)
     - 8-bit ring node on ring_clk, registers on core_clk, handshake crossing
   * - Infrastructure
     - rfc_reset_sync, rfc_sync, rfc_clock_gate, rfc_clock_mux, SRAM wrappers
     - Cells that need a wrapper

DEC_LANES is the size parameter, 2 to 4. It is set from the first synthesis to come nearest 50,000
cells (see the run records).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - Group
     - Macro
     - Count
     - Organization
   * - Write staging
     - fakeregfile_64x64
     - 2
     - One per compressor lane, 64 words of 64 bits, used as a circular buffer
   * - Header cache
     - fakeram7_256x34
     - 2
     - 512 header words, memory i holds tiles with tile_x[0] = i
   * - Tile cache
     - fakeram7_256x32
     - 20
     - Four banks of 160 bits, each split into five 32-bit slices

A tile cache line is one tile, both fields. Bank (p, q) holds the frame rows with row % 2 = p and
(row / 2) % 2 = q, at word {slot, row[3:2]}, where the slot is {set, way}. A frame-order request
(rows r and r+1) and a field-order request (rows r and r+2) therefore always read two different
banks, and each bank holds four rows of each of 64 tiles, 256 words. Slice k holds bits 32k+31 to
32k of all four banks and the same bits of the crossbar, so the crossbar is five independent 32-bit
pieces placed at their macros.

The set is {tile_y[1:0], tile_x[1:0]}, so a 4x4 block of neighbouring tiles spreads over all sets,
and the tag is {picture, tile_y[7:2], tile_x[7:2]}, 14 bits. Each line has, per field, a state
invalid, filling or valid, and a stale flag. The tags are flops (64 lines of 19 bits), so that the
four-way compare and the way select finish in one cycle. A fill moves a field from filling to
valid at its end, or to invalid when a beat that it used was read with an error (see Fills and
banks).

The header cache holds 128 groups of four header entries, direct mapped, with the group tags in
flops. A header beat read from memory is written in two cycles, entries 0 and 1 into the two
memories and then entries 2 and 3.

Pipelines
---------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Path
     - Stages
     - Figure
   * - Hit
     - accept into the request queue (edge t), tag compare and way select (t+1), bank address
       register (t+2), SRAM read (t+3), slice register (t+4), crossbar into the response register
       (t+5)
     - valid 5 cycles after acceptance, 6 allowed
   * - Fetch stream
     - one lookup and one bank issue a cycle
     - 2 rows a cycle while requests hit and no lane holds their banks
   * - Fill
     - fill start, header lookup (header beat read on a header miss), AR, R beats to the lanes,
       one row per lane per cycle into the banks
     - one row per lane per cycle while R keeps up
   * - Compressor
     - port into the two-entry pair buffer, residual, width, pack, append into 64-bit words
     - one row pair a cycle while rows pack to 64 bits or less
   * - Write
     - two 64-bit words a cycle out of staging, a sub-tile's first word read in the cycle that
       starts it
     - one data beat every two cycles, header beats in the W cycles between

The response FIFO has six entries. A bank read is issued only when an entry is free, and the entry
is held from bank issue to pop. With the response register taken at edge t+5 and a pop at t+6 at the
earliest, an entry is held five cycles, and a sixth entry lets a stream continue at one response a
cycle (a review found that four entries give only 1.6 rows a cycle). fetch_rsp_ready may therefore
fall at any time without loss.

The compressor runs at one row pair a cycle only while every row packs to 64 bits or less, a
compression ratio of 2.5:1 or better. Each lane writes one 64-bit word a cycle into its staging
memory, and the write master reads one word of each lane a cycle, so the write side carries
128 bits a cycle, half of what the W channel could carry. A tile of such rows has at most two data
beats a field, which the readers assemble in exactly the eight cycles that the tile takes at the
port. There is no spare cycle, so each reader starts a sub-tile in the cycle it reads its first
word, and the header beat goes out on the W channel between data beats without stopping the
readers. A row that packs to more holds its lane for one cycle for each 64 bits, up to three, and a
sub-tile over 1280 bits is written again as raw rows, so incompressible content runs well below
one pair a cycle (the bench's incompressible run measures it). The lanes then hold their row, the
pair buffer fills, and ``recon_ready`` falls. Nothing is lost.

The rate also needs the write table to keep up. A tile holds its entry from its rewrite grant to
the B response of its header write, which follows the data B response (rule 6). In a stream that is
about 14 cycles to compress the tile, about 14 more until its last data beat leaves behind the
earlier tiles' beats and through the AW and W slices, 2 cycles to the header issue and about 4
through the slices again, so one entry is held for about 35 cycles plus two write response
latencies. At one tile every eight cycles, sixteen entries cover 128 cycles and sustain the rate
while the memory answers a write within about 40 cycles of its last beat (the compressor rate test
measures 1.000 row pairs a cycle up to 40 cycles, 0.986 at 44 and 0.958 at 48). Each entry costs
one tile comparator in the fill gate.

The pair buffer holds two row pairs between the port and the lanes, so that the rewrite grant of a
tile (Ordering, rule 4) is taken while the previous tile's last pairs are still being compressed.
The port accepts a pair while the buffer has a free entry or its head leaves in the same cycle, so
``recon_ready`` follows the lanes' ready and the grant register combinationally, as it did before
the buffer. The first pair of a tile asks the scheduler for its grant in the cycle after it is
accepted, the grant comes one cycle later, and by then the pair has reached the head of a full
buffer. In a stream of tiles the port takes a pair every cycle. After a gap that empties the
buffer, the first pair waits one cycle at its head, and the buffer stays full from then on. A tile
written again while a fill of it waits to start holds its grant until that fill can start, so a
stream that rewrites the same tile soon after a fetch of it slows down.

The request queue holds eight requests. Lookup runs ahead of issue, so a miss behind the queue head
starts its fill while an earlier miss is still being filled. Responses leave in request order.

Fills and banks
---------------

A frame fill takes two decompressor lanes, one per field, and a field fill takes one. Each lane
writes one row a cycle into bank (parity, fieldrow % 2), alternating between the two banks of its
parity. Only two banks hold the rows of one parity, so at most two lanes of one parity run at a
time. A review found that four lanes on one parity would each get half a row a cycle.

Each bank does one read or one write a cycle. A fetch read wins its bank, and a lane that loses
holds its row and retries. A lane that has lost two cycles in a row wins, and the fetch waits one
cycle and then reads both its rows together, so a fetch stream can't starve a fill and a fill can't
hold a fetch for more than a cycle at a time. Between lanes the oldest fill wins.

A lane always ends a field with eight rows and all n of its beats. Once every beat is in, the lane
takes its remaining rows without looking at the window, and if the rows end first, it takes and
drops the remaining beats and stays busy until the last one. A damaged stream therefore neither
hangs a lane nor passes its beats to the next fill. The read master delivers a beat to a lane only
while its field index is below that field's n, so a frame fill's extra beats of the shorter field
go to no lane.

A field's rows are kept only if every beat that they came from was read without error. The read
master keeps the error of the fill's header beat until the fill's lanes start, and passes each data
beat's error along with the beat. Each lane holds an error flag, loaded with the header error when
it starts and set by every bad beat it takes. When the lane's row 7 is written, the flag goes with
the fill end to the tags, which then leave the field invalid instead of valid. The fill end still
releases the requests that waited for the field, by the wait bit that each queue entry keeps for
each field and that the end of its slot and parity clears, so each of them is answered once with
the undefined rows. The next lookup of the field misses and fills it again. The tags pass a fill end
straight to a lookup in the same cycle, which sees the field as valid, so that lookup is answered
from the fill too and is counted as a hit. A beat that no row of its field used, such as one that
arrives after the field's last row, changes nothing but STATUS.read_error.

A refill of a failed field can start while requests released by the failed fill still wait to read
the line, which rule 3 avoids for a valid line. Here it is harmless: the refill starts before any
rewrite grant of the tile (rule 4), so it writes the same version, and the released requests'
rows are undefined anyway. Release 1.0 kept such a field valid. Release 1.1 added these flags as an
engineering change on the routed layout, and from release 1.2 on they are part of the RTL (see the
run records).

Ordering
--------

The block must never return a row that mixes two versions of a tile, and must never decode new
data with an old header. The rules below were checked on two Murphi models before the scheduler's
RTL was written, and again when the pair buffer moved the rewrite grant ahead of the compressor
(see Protocol models).

1. Lookup is in request order. A request matches a line with its tag that is not stale. A needed
   field that is valid is used, one that is filling is waited for, and one that is invalid gets a
   fill on that line. The request is bound to the line and later served from it. A field whose
   fill received a read error ends invalid, so the requests that waited for it are served from it
   once and the next lookup fills it again.
2. With no match, a victim is chosen in the set among lines with no field filling and no queued
   request bound to them, invalid or stale lines first. With no such line the request waits at the
   tag stage, and the requests behind it wait too.
3. When the port accepts the first row pair of tile T, T's rewrite takes its place in the order of
   requests. The pending tile is held in a register of the write side, which the tag stage compares
   directly, so a lookup of T waits from the cycle after that edge until the grant, and the requests
   behind it wait too. A request accepted at the same edge as the first pair is looked up in that
   next cycle and waits, so every request accepted at or after the edge misses on the old line. The
   grant marks the line of T stale, whether it is valid or still filling. The flag is written at the
   end of the grant cycle, and a lookup of T in the grant cycle already treats the line as stale.
   Requests bound to it before are still served from it, and it becomes a victim candidate once no
   field is filling and no request is bound to it. A later request for T misses and gets a new line.
   Invalidating a valid line at once would let a new request refill it while earlier requests bound
   to it still wait to read the old rows.
4. T stays in the write table from its rewrite grant until the B response of its header write. A
   fill of T starts only while T is not in the write table. This keeps a fetch soon after a rewrite
   from reading new data with the header still in the cache. The scheduler decides T's grant in a
   cycle with no fill command of T waiting to start and with a free write table entry, and in the
   next cycle, the grant cycle, T's line is marked stale, T enters the write table and the first
   pair of T may leave the pair buffer for the lanes. A fill command enters the fill queue at the
   edge that ends its lookup, so the decision sees every command of T that a lookup made before the
   wait began. No fill of T can start from the decision on, so every fill of T started before the
   grant, and rule 5 covers it. Without the grant's condition, a frame request bound to a line with
   one field valid could wait for a fill of the other field that the gate then holds until the new
   data is written, and return old rows of one field with new rows of the other. The grant comes two
   cycles after the port accepts the first pair, which the pair buffer hides while the previous tile
   is being compressed.
5. The data write of T is not issued while a fill of T that has already started still has beats to
   receive. AXI does not order a read against a later write, so without this a running fill could
   receive old and new beats mixed.
6. The header of T is written after every data B response of T, and the header cache is updated
   when the header write is issued, if its group is present.
7. No header beat is read while a header write to its group is waiting for its B response. A header
   write issued while a read of its group is outstanding lets that beat serve the fill waiting for
   it, but the beat is not installed. A read started in the cycle in which the write is issued is
   such an outstanding read, because the read master sees the write one cycle later.
8. The drain bit stops new fetch requests at the port and new tiles at a tile boundary. Idle is
   reported only when the request queue, fills, lanes, fetch response buffer, pair buffer,
   compressor, staging and write table are empty and every AXI response has arrived, so that a core reset after idle loses no
   header write and orphans no read.

Base registers
--------------

From release 1.3.1 the registers take a write to TILE_BASE0 to 3 or HDR_BASE0 to 3 only while idle
is 1, and a write at another time sets STATUS.base_refused instead (RFC block interface, Registers).
A fill copies its picture's bases when it starts, and the write master copies TILE_BASE when it
forms a tile's data address and HDR_BASE when it forms the header address, so a base changed while
the block is busy would send the rest of a picture's traffic to other slots. Up to release 1.3 the
interface only asked software to change a base while idle.

rfc_regs decodes a base write from the access (access, access_write, and address bits 7:2 equal to
1 or 2), and each of the eight load enables is ANDed with idle on its own. The term that the eight
enables share also feeds the CTRL and STATUS writes, so gating it would drop a CTRL write in
traffic, drain would never be set and idle would never rise. A base write with idle at 0 sets
base_refused. A STATUS write with data bit 3 at 1 clears it, and the core reset clears it with the
other registers. The flag is a core register, so a ring reset leaves it as it is. One ring access
makes one register access, so a refusal and a clear never meet in one cycle, and the priority
that the RTL gives the refusal never comes into play.

A taken write that changes a picture's TILE_BASE or HDR_BASE also clears the valid bits of that
picture's tile cache lines and header cache groups, at the same edge as the register (rfc_regs
drives a change pulse for each picture into rfc_tags and rfc_hdr_cache). The picture is the top of
both tags, so each line compares two bits. Lines filled from the old slots would otherwise keep
answering. A request accepted at that edge is looked up in the next cycle, against the cleared
lines. A write of a base's current value changes nothing and keeps the picture cached.

Idle is taken in the cycle of the access, the cycle in which a write of CTRL.flush looks at it.
That is enough because idle is registered and a fill reads its bases two or more cycles after its
request is accepted, so a fill whose request is accepted in the cycle of a taken write already
uses the new value. The access ends with status 0 whether the write is taken or refused, so the
ring node and the crossing are those of release 1.3.

Release 1.3.1 is release 1.3 with this change made in metal alone on 1.3's spare cells (ECO 2, see
Spare cells below). At that release the RTL change stood as a patch that make applied to a copy,
so ``rtl/`` still built release 1.3. The change has since been rolled into ``rtl/``, and the ECO
stage that held the patch stays in the history at commit a36bb23.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Sinks
   * - core_clk
     - port at the southwest corner
     - 1.0 ns in func (0.9375 ns at the 1066 MHz grade), 10 ns in shift
     - every flop and SRAM clock pin but the ring node
   * - ring_clk
     - port on the west edge
     - 5.0 ns, asynchronous to core_clk
     - the ring node, through rfc_clock_mux, which selects core_clk in test mode

Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% derates early and late at every
corner. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF.

The only crossing between the clocks is the register ring's four-phase handshake: a request from
the ring node into the core and an acknowledge back, each through a two-flop synchronizer, with the
address, write data, read data and status held stable while they are sampled. The constraints bound
the held data with a maximum delay of one core clock period and no hold check.

Speed grades
~~~~~~~~~~~~

Release 2.0 adds a 1066 MHz grade for pipes whose channels run LPDDR5X-8533, whose CK of 1066.7 MHz
gives core_clk a period of 937.5 ps. One layout is closed at 937.5 ps and signed off twice, at level
rfc_1066 and at level rfc (1.0 ns). Only the period changes. Port delays stay in ps (500, 350 and
400 ps on core_clk, 2 ns on ring_clk), so the block's share of each port path shrinks by 62.5 ps,
and the crossing bound is one period of the grade in both modes. Each SRAM counts 3.2 mW at the fast
grade, the 3 mW at 1.0 GHz scaled with the clock. The constraints take the period from
``CORE_PERIOD_PS``, and each level has its own design description, so the testbench, gate
simulation and power workload run at the level's period.

.. list-table::
   :header-rows: 1

   * - Level
     - core_clk in func
     - Crossing bound
     - Power goal on the workload, TT
   * - rfc_1066
     - 0.9375 ns
     - 0.9375 ns
     - 117 mW
   * - rfc
     - 1.0 ns
     - 1.0 ns
     - 110 mW

The hit path and the fetch port keep their cycle count at both grades, because a hit is taken at
the sixth edge after acceptance and the response FIFO's six credits cover a six-cycle loop. Timing
fixes for the fast grade therefore go elsewhere: register slices on AW, W and AR, the decompressor's
pointer loop sized or computed ahead, and cuts where the pipeline has room.

Release 2.0 took the first of these alone. Each of the three channels passes a register slice of a
main entry and a skid entry between its master and its port, so the ready inputs end at flops and
one beat a cycle passes while ready stays high, one cycle later than before. The slices' output
valids are gated by port_enable like the masters' own, their entries count towards STATUS.idle,
and a header read starts only with the AR register and the AR slice empty, so that no later header
write to its group reaches the port first (AW has the same depth as AR). The pointer loop and the
address adders kept more than +20 ps on the routed layout and were left as they are.

The tree step of 1.3 missed at 937.5 ps because the fit of the SRAM clock gates took early taps
high in the tree, up to 158 um away, whose wires loaded whole branches. Release 2.0 hangs a gate
only from a tap net with a cell within 60 um, lets a second gate within 5 um share a net, tries
every larger size in the trim of the latest branch, and makes the trunk and root buffers SLVT,
which moves every arrival alike. Hold repair may take the HB delay cells, which give more delay per
cell than BUFx2. The record of the release (``runs/release_2_0.rst``) gives the figures.

Clock tree
~~~~~~~~~~

core_clk enters at the southwest corner, and every macro column lies north and east of it. A
buffered trunk on M6 and M7 with a double-width rule takes the clock from the corner to a root near
the centroid of the sinks. Below the root the tree is built with a bounded skew. Each SRAM clock pin
is driven by a clock gate of its own (see SRAM clock gating below). These gates are taken off the
tree before it is built and hung from it after, because one 25 fF SRAM clock pin weighs as much as
54 flop clock pins and would pull its leaf late. The SRAM pins are
clocked about 28 ps ahead of the flops that launch their inputs, which helps the 50 ps hold
requirement of the SRAM inputs and the hit path out of the SRAMs. The first plan had 15 ps, but
the hold check takes the launching flop early and the SRAM late below the point where their
branches part, and the 5% derates there eat about 10 ps of the lead at FF. With 15 ps the SRAMs
still took 1,839 hold buffers, a quarter of all (hold buffer report of the routed layout of
commit 937855d). Clock gates stand at one level of
the tree, and their branches are balanced against the gate's own delay, because the tree builder
balances gated and free branches only coarsely.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Budget
   * - Insertion delay, every flop and SRAM clock pin, SS
     - 350 ps at most
     - port driver 30 ps, trunk 100 ps, tree 170 ps, late derate 15 ps: 315 ps
   * - Skew across those sinks
     - 80 ps at most
     - 50 ps, and about 65 ps with the SRAM lead of 28 ps
   * - Hold buffers
     - 10% of standard-cell area at most
     - SRAM lead, placement of short paths, margins as in Hold repair below
   * - SLVT cells
     - 32% at most
     - LVT for flops and the tree's buffers below the root, SLVT for the three trunk and root
       buffers (release 2.0) and by repair on critical paths

The insertion budget counts the port's BUFx4 driver (26 to 45 ps at SS) and the 5% late derate. The
clock wire estimate is set to M5, whose resistance per micron is about a third of the platform's
default estimate.

SRAM clock gating
~~~~~~~~~~~~~~~~~

From release 1.3 every SRAM port takes its clock only in the cycles in which it is enabled. A macro
takes 2.69 pJ on its clock pin at every edge, enabled or not, which on the sign-off workload was
69.9 mW of release 1.2's 163.5 mW, while the tile cache macros are enabled on 6.6 to 7.7% of the
cycles, the header cache macros on 2.4 to 2.7% and the staging register files' write and read ports
on 44% and 35%. Each SRAM wrapper therefore clocks its macro through an rfc_clock_gate whose enable
is the signal that drives the port's enable pin (ce_in, wen_in or ren_in). The enable pin stays
connected, so a macro behaves exactly as before whenever its clock runs, and a register file keeps
its read data while its read port is idle. The 26 gates save about 62 mW on the workload.

The gates follow the rule for every clock gate: their test input is scan_en. In shift mode the
macros are therefore clocked on every shift cycle with whatever enable, address and data the chains
hold, as they were before the gates, and their contents are undefined after a scan test. In capture
(scan_en low) and in func mode each macro is clocked by its own enable, and so it is during a core
reset. No macro word is used after a reset, because the reset clears the tile cache's line states and
the header cache's group valid bits. test_mode does not reach the gates.

A gate latches its enable at its own clock pin, which the tree step hangs earlier than the macro pin
by the gate's delay, so every enable path loses that delay plus the gate's setup. The tightest is the
staging read enable, which is timed at the gate before the layout is built and is given in the
per-SRAM clock table. An ICGx1, the cell of rfc_clock_gate, would take 155 ps into the macro pin with
240 ps of slew at SS (the macro's limit is 227 ps), and about 85 ps with a BUFx12f behind it. The
tree step therefore places each SRAM gate 3 um from its macro's clock pin and sizes it to drive the
pin alone, from ICGx4 to ICGx8DC in LVT, which takes 34 to 62 ps. The skew budget carries that delay,
because the SRAM pins are the earliest sinks and the gate moves the tap that feeds them, not the pin.

Hold repair
~~~~~~~~~~~

Hold is repaired at SS and FF, first behind the tree to 0 ps and then on the global routes to 5 ps,
the difference between the estimated and the extracted wires. The port budgets count from the mean
clock arrival, so the constraints are read in every layout step after its wires are estimated, as
sign-off reads them after extraction. The repair on the global routes sees the data inputs and
scan_in 4 ps early, because the layout tool takes the capturing registers about 4 ps earlier than
sign-off at FF. Most input buffers are needed at SS, where the capture register takes its 5% late
derate on the whole tree below the reference while the budget counts from the early reference.

Resets
------

Each domain has its own active-low reset, core_rst_n and ring_rst_n. Functional flops use
synchronous resets, because ASAP7's scan flops have no reset pin. rfc_reset_sync is a chain of four
flops, released after the fourth edge. In the two resets of the domains (u_core_reset,
u_ring_reset) every flop has an asynchronous clear, so the reset reaches the synchronous-reset flops
at once, also before the domain's clock has ever run. ring_clk may start long after power-up, and a
synchronizer stage without clear would feed the ring node its power-up value until the clock had
run two edges. An assertion close to an edge may reset some flops of a group one edge before the
others, which is harmless in logic that the same reset clears. The port enable output falls at once and gates every
valid and ready output of the core's ports, and the ring node's request to the core and its
ring_out, so that no port accepts a transfer or shows anything but idle while the logic behind it is
in reset or has not yet been clocked into reset. test_mode holds both outputs inactive, and the
reset synchronizers stay off the scan chains.

core_rst_n is also the reset of the AXI interface, as AXI resets both ends of an interface together.
To reset the core while the memory fabric runs, software sets the drain bit and waits for idle.

A core reset alone ends a ring access with status 1. The ring node keeps an error flag, set by
core_rst_n through a reset synchronizer of its own in the ring domain (u_core_reset_ring) and
cleared when an access starts. That synchronizer's output is not a reset. The node reads it as
data in its state, its request and the flag, which only ring_rst_n resets, so its second pair has no
clear (CLEAR_ALIGN = 0) and the fall of core_rst_n reaches the node through two ring_clk flops like
any other asynchronous signal. A clear there let the fall reach the state register's bits at
different times within one edge, so that an access could end in the idle state with no response.

The core clears its acknowledge and read data at the first or second core_clk edge after the fall,
so the synchronized acknowledge can fall at the same ring_clk edge as the node's view of the reset
rises, or one edge earlier where that view's first stage resolves late. The node therefore sends
its response one ring_clk edge after the synchronized acknowledge has fallen, and by then sees the
reset that cleared the data it took. The core acts on a request only after it has seen the request
low since its reset, so that a write held across a short core reset is not done twice.

The node number is the input ring_node_id, compared with the node field of each request and put into
each response, so that the parent gives each of the four hard blocks its own number.

Modes and scan
--------------

The modes are func and shift. Shift runs core_clk at 100 MHz with scan_en = 1 and test_mode = 1.
There are eight chains, balanced to within one flop, stitched by placement after the first global
placement. Clock gates take scan_en on their test input. No chain ends on a synchronizer's first
stage. Each chain's end reaches its scan_out port through an AND with test_mode, so scan_out is low
in func mode, as the RTL ties it.

Release 1.3 has 17,925 chain flops, with 2,241 on chains 0 to 4 and 2,240 on chains 5 to 7. In
release 1.3.1 the spare flop that holds STATUS.base_refused joins chain 6 (see Spare cells), which
gives 17,926 chain flops, with 2,241 on chains 0 to 4 and 6 and 2,240 on chains 5 and 7. The scan
flush and the floorplan check trace these lengths from the ECO layout, because the placement
log's stitch report still gives those of 1.3.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Prefix
     - Budget
   * - North
     - AXI4 manager, 256-bit data, 40-bit address
     - axi\_
     - 500 ps in and out, core_clk
   * - East
     - fetch request and 320-bit response
     - fetch_req\_, fetch_rsp\_
     - 350 ps, core_clk
   * - South
     - 320-bit reconstruction input
     - recon\_
     - 400 ps, core_clk
   * - West
     - 8-bit register ring
     - ring_in, ring_out
     - 2 ns, ring_clk
   * - West
     - ring clock, resets, scan and test mode
     - ring_clk, ring_rst_n, core_rst_n, scan\_, test_mode
     - resets bounded by a maximum delay, scan 5 ns in shift
   * - Southwest corner
     - clock
     - core_clk
     -

Port delays count from the mean clock arrival at the registers. Every port has a BUFx4 driver and a
4 fF load. The write channels' pins lie in the west half of the north edge, above the staging
memories, and the read channels' pins in the east half, above the decompressor band.

Floorplan
---------

The die is a rectangle of about 3:2 with the long side north. The plan's estimate is 16,800 um2 of
cells and macros at 54% utilization, a die of about 216 x 144 um. The macros alone are 8,240 um2:
twenty 256x32 memories of 8.36 x 42 um, two 256x34 of 8.93 x 42 um and two register files of
8.36 x 28 um. The floorplan document derives the outline from the synthesized netlist and gives the
placement of every macro.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Region
     - Place
     - Reason
   * - Tile cache array
     - east of center, five slices side by side, each two macro columns of two macros
     - both fill and fetch paths end here
   * - Slice channel
     - between the two columns of a slice, left column mirrored (pins east), right column R0
       (pins west)
     - bank registers and the crossbar slice sit at the macro pins
   * - Decompressor lanes
     - band north of the array, under the AXI read pins
     - R beats enter from the north, rows go down into the slices
   * - Fetch scheduler, tags, response FIFO
     - strip between the array and the east edge
     - requests and responses are on the east edge
   * - Compressor lanes
     - southwest, above the reconstruction pins
     - rows enter from the south
   * - Write staging
     - northwest, register file pins facing the compressor
     - beats leave on the AXI write pins in the west half of the north edge
   * - Header cache
     - north, between staging and the decompressor band
     - written by the compressor, read by the fill control
   * - Ring node and registers
     - west edge
     - ring pins are on the west edge

Macros are placed on the manufacturing grid, flush in their columns, with 2 um halos and soft
blockages at the channel mouths. Signals route on M1 to M7. M8 and M9 carry only power, as a mesh
fed from M9 block pins, with M1 and M2 rails and M5 and M6 straps that also cross every macro.
Static IR drop must stay within 3% per rail, counting 3 mW for each SRAM (72 mW for the 24).

Spare cells
-----------

From release 1.2 the layout carries spare cells, so that a small fix can be made in metal alone.
A metal-only change can only rewire cells that are already placed, so the spares must be close to
the logic that is likely to change, and they must be of the kinds that small fixes use. ECO 1 took
five scan flops and 210 gates, most of them OA21, AND, NAND, NOR and inverters.

Each group holds 17 cells in two rows, one above the other, at most 3.5 um wide, so that a group
also fits the 6 um channel of a tile slice. All cells are LVT, like the flops that synthesis gives.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Cell
     - Number
     - Use
   * - SDFHx1
     - 1
     - a new register, or a scan flop to lengthen a chain
   * - INVx2, BUFx2
     - 2, 1
     - polarity, a repeater on a rewired net
   * - NAND2x1, NOR2x1
     - 2, 2
     - any function, in two levels
   * - AND2x2, OR2x2, XOR2x1
     - 1 each
     - enables, masks, a parity or compare bit
   * - AOI21x1, OAI21x1, AO22x1, OA21x2
     - 1 each
     - a set or clear term in front of a flop, a two-way select
   * - TIELOx1, TIEHIx1
     - 1 each
     - the group's own inputs, and a constant for the change

Every input of a group is tied to one of its two tie cells, and every output is left open. While
the flop is unused, its D, SI and SE are tied low, so it stays off the eight scan chains. A change
that uses it stitches it in metal into a chain beside it, among those that are one flop short, so
that the eight still differ by one flop at most. Its SI takes the scan net that fed the next flop
of that chain, the next flop's SI takes the spare's output, and its SE joins the scan enable of
the flop before it, so the chain gains one stage. Its clock pin is on core_clk when the tree is
built, so the tree builder hangs it on the nearest leaf, like any other flop. A tied clock pin
would leave the flop unclocked, which the constraint checks reject, and a later use would need a
new clock wire from some leaf with a skew that no tool balanced. On the tree, a used spare flop is
timed like the others, and the 104 spare flops add about 0.6% to the 18,000 sinks.

Groups are placed after the first global placement, by a step that finds the rows, the macros'
halos and the taps from the database, and fixed there. They stand on a 20 um grid over the core
wherever a free place lies within 12 um of a grid point. Each 10 um square that holds 24 or more
registers of a control unit (fetch scheduler, request queue and tags, read master, write table,
registers, ring node) gets another group at the registers' centre, unless a group is closer than
10 um. Groups are then added at the farthest register until every register lies within 22 um
(Manhattan) of a group, which leaves 3 um for the moves of the later placement steps against the
25 um that a metal-only change can reach with a short wire. Each of these groups takes the free
place nearest to its register at any distance, because the first global placement can leave a
register in the 2 um gap between two slices' macro columns, 12 to 13 um from the nearest rows.
A register that is still beyond 22 um from the group placed for it is named in the placement log
and left as it is, so the spare report shows it. The spares are kept from every repair
and resizing step, and the flops from the time that the tree is built. About 1.5% of the
standard-cell area goes to spares. The run records give the counts of each release.

Release 1.3.1 is the first change made on the spares. It uses 17 gates and the flop of six groups
near the registers (g070, g071, g077, g080, g089 and g100), and the ECO's notes, kept with the
ECO stage at commit a36bb23, give the logic that each one takes. The flop, spare_g077_sdfh_0,
holds STATUS.base_refused. It joins scan chain 6 after u_regs.miss_count[3], the nearest flop of
the three chains that were one flop short (Modes and scan gives the lengths). The spare keeps its
name, because sign-off's frozen check knows cells by name. The scan flush, the floorplan check and
the spare report must therefore count a spare flop whose SI has left its group's tie net as a
chain flop and a used spare as used, give the same result on release 1.3, and take the chain
lengths from the layout that they check.

Cell budget
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
   * - Decompressor, 4 lanes
     - 20,000
   * - Compressor, 2 lanes with raw buffers
     - 10,000
   * - Tile cache slices, crossbar, response FIFO
     - 5,500
   * - Fetch scheduler, tags, request queue
     - 5,000
   * - Read master, header cache control
     - 3,000
   * - Write staging and write master
     - 2,500
   * - Register ring, registers, crossing
     - 2,500
   * - Clock, reset and test
     - 500
   * - Total
     - 49,000

The measured counts are in the run records.
