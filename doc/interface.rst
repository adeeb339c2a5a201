RFC block interface
===================

The RFC block is clocked by ``core_clk`` at 1.0 GHz, except its register ring node, which runs on
``ring_clk`` at 200 MHz. Every port below belongs to ``core_clk`` unless the table says otherwise.
Inputs are sampled on the rising edge and outputs change after it. A transfer on a valid/ready
port takes place at an edge where both are high. An output payload is held while valid is high and
ready is low.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 GHz in func mode, 100 MHz in shift mode. Enters at the southwest corner.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous. Also the reset of the AXI interface.
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 200 MHz, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous.
   * - ``test_mode``
     - in
     - 1
     - 0 in func mode. 1 clocks the ring node from ``core_clk`` and holds both reset synchronizers inactive.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in func mode.
   * - ``scan_in``
     - in
     - 8
     - Serial input of scan chain i on bit i.
   * - ``scan_out``
     - out
     - 8
     - Serial output of scan chain i on bit i.
   * - ``axi_aw*``
     - out/in
     - 
     - Write address: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``.
   * - ``axi_w*``
     - out/in
     - 
     - Write data: ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``.
   * - ``axi_b*``
     - in/out
     - 
     - Write response: ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``.
   * - ``axi_ar*``
     - out/in
     - 
     - Read address: ``axi_arvalid``, ``axi_arready``, ``axi_araddr[39:0]``, ``axi_arlen[7:0]``.
   * - ``axi_r*``
     - in/out
     - 
     - Read data: ``axi_rvalid``, ``axi_rready``, ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``.
   * - ``fetch_req_valid``, ``fetch_req_ready``
     - in/out
     - 1
     - Fetch request handshake.
   * - ``fetch_req_picture``
     - in
     - 2
     - Reference picture, selects ``TILE_BASE`` and ``HDR_BASE``.
   * - ``fetch_req_tile_x``, ``fetch_req_tile_y``
     - in
     - 8, 8
     - Tile column and row in the picture.
   * - ``fetch_req_row``
     - in
     - 4
     - Frame row r of the first row returned, 0 to 15.
   * - ``fetch_req_field``
     - in
     - 1
     - 0 for frame order (rows r and r+1), 1 for field order (rows r and r+2).
   * - ``fetch_rsp_valid``, ``fetch_rsp_ready``
     - out/in
     - 1
     - Fetch response handshake.
   * - ``fetch_rsp_data``
     - out
     - 320
     - Bits 159:0 hold row r, bits 319:160 the second row.
   * - ``recon_valid``, ``recon_ready``
     - in/out
     - 1
     - Reconstruction row pair handshake.
   * - ``recon_picture``, ``recon_tile_x``, ``recon_tile_y``
     - in
     - 2, 8, 8
     - Tile address, sampled with the first row pair of each tile.
   * - ``recon_data``
     - in
     - 320
     - Bits 159:0 hold frame row 2k (top field row k), bits 319:160 frame row 2k+1 (bottom field row k).
   * - ``ring_in``
     - in
     - 8
     - Register ring input, on ``ring_clk``.
   * - ``ring_out``
     - out
     - 8
     - Register ring output, on ``ring_clk``.
   * - ``ring_node_id``
     - in
     - 2
     - Node number on the register ring, static, tied by the parent to its pipe's number (0 to 3).
       The RTL takes 0 when it is left unconnected, the netlist does not.

The AXI4 port has no ID, size, burst, lock, cache, protection or QoS signals. Their AXI4 defaults
apply: ID 0, size 32 bytes, INCR bursts, normal access. Every burst is of full 32-byte beats at a
32-byte aligned address.

Samples and rows
----------------

A sample is 10 bits. A row is 16 samples, with sample i in bits 10i+9 to 10i. A tile is 16 by 16
samples, frame rows 0 to 15. The top field holds frame rows 0, 2, .., 14 (field rows 0 to 7) and
the bottom field frame rows 1, 3, .., 15. A row pair on the reconstruction port is one top field row
and the bottom field row below it.

Fetch
-----

A request names a tile, a frame row r and an order. In frame order the response carries rows r and
r+1, in field order rows r and r+2, which are field rows of the same parity. When the second row
would lie outside the tile (r = 15 in frame order, r = 14 or 15 in field order), bits 319:160 are
zero. A frame-order request needs both fields, also for r = 15, and counts in HIT_COUNT only when
both are valid. Motion compensation fetches the next tile with a request of its own.

Responses return in request order, one per accepted request. ``fetch_rsp_ready`` may fall at any
time without loss. A request that hits in the tile cache, with no other request ahead of it and no
fill holding its banks, is presented on ``fetch_rsp_valid`` 5 cycles after the edge that accepted
it, and so can be taken at the 6th edge. Back-to-back hits give one response a cycle, which is two
rows a cycle. A request that misses waits for its tile to be read and decompressed. Requests behind
it are looked up meanwhile, and their misses start fills, but their responses wait in order.

``fetch_req_ready`` is low while the request queue (8 requests) is full, while the drain bit is
set, and while the core is in reset. ``fetch_req_valid`` may fall, and the request change, while
``fetch_req_ready`` is low.

A tile that was never written has header length 0 in memory (memory is taken to be zero at
start). Its rows read as 512 in every sample.

Reconstruction and compression
------------------------------

Row pairs arrive in order, eight per tile, pairs 0 to 7. Once ``recon_valid`` is high it stays high,
with its data and address unchanged, until the pair is accepted or ``core_rst_n`` falls. The tile
address is taken from the first pair, and later pairs' address inputs are ignored. After a core
reset the next pair is pair 0.
``recon_ready`` is low while the core is in reset, and at the first pair of a tile while the drain
bit is set. Otherwise a pair is taken whenever the two-entry pair buffer ahead of the compressor has
room. The buffer fills, and ``recon_ready`` falls, while a compressor lane or its staging memory is
full, and while a first pair at its head waits for the tile's rewrite grant. The grant comes two
cycles after the first pair is taken, later while the write table is full (sixteen tiles between
rewrite grant and header write response) or a fill of the same tile waits to start. In a stream of
tiles whose rows pack to 64 bits or less, one pair is taken every cycle.

Each field sub-tile is compressed on its own, so that either field decodes alone.

1. Field row j = 0 is predicted from 512 in every sample, and field row j > 0 from field row j-1,
   sample by sample.
2. The residual is (sample - prediction) mod 1024, read as a signed 10-bit number s.
3. Samples 4g to 4g+3 form group g. Its width w_g is the smallest w in 0 to 10 for which every s of
   the group lies in -2^(w-1) to 2^(w-1)-1. Width 0 means four zero residuals.
4. A packed row is w_0 in bits 3:0, w_1 in 7:4, w_2 in 11:8, w_3 in 15:12, then the low w_g bits
   of each residual, group 0 sample 4g first, at rising bit positions. Its length is
   16 + 4 (w_0 + w_1 + w_2 + w_3) bits, 16 to 176.
5. The packed sub-tile is its eight packed rows back to back from bit 0, of length L. If L exceeds
   1280 the sub-tile is stored raw instead: row j as 160 bits at bit 160j, with length 1280 and the
   raw flag set. A packed sub-tile of exactly 1280 bits stays packed.

For example, a field row whose samples all equal the row above packs to 16 zero bits. A row of
samples that differ from the row above by -3 to +3 has width 3 in every group and packs to 64 bits.

Decompression reverses these steps and gives back the input exactly. Bits past L in the last beat
are zero.

Memory layout
-------------

Each tile has a slot of 320 bytes (10 beats) at::

   slot = TILE_BASE[picture] * 4096 + (tile_y * 256 + tile_x) * 320

Bit b of a field sub-tile lies in field beat b / 256, bit b mod 256. Field beat k of the top field
is memory beat 2k of the slot and field beat k of the bottom field is memory beat 2k+1. A field uses
n = ceil(L / 256) beats, 0 to 5. A field of length 0 has no beat, and no data is read for it.

Each tile has a 64-bit header entry at::

   header = HDR_BASE[picture] * 4096 + (tile_y * 256 + tile_x) * 8

.. list-table:: Header entry
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - Top field length L in bits
   * - 11
     - Top field raw flag
   * - 16:12
     - Zero
   * - 27:17
     - Bottom field length L
   * - 28
     - Bottom field raw flag
   * - 33:29
     - Zero
   * - 63:34
     - Zero

The header entries of tiles 4m to 4m+3 in one tile row share a 32-byte beat, a header group.

AXI transfers
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Transfer
     - Shape
   * - Tile write
     - One burst over slot beats 0 to 2 max(n_top, n_bottom) - 1, all strobes set. A field beat
       beyond that field's n is written as zero.
   * - Header write
     - One beat at the header group's address, strobes on the tile's 8 bytes (``axi_wstrb`` bits
       8 (tile_x mod 4) to 8 (tile_x mod 4) + 7), the entry in the matching 64 data bits and zero
       elsewhere. It is issued after every B response of the tile's data.
   * - Frame fill
     - One read burst over slot beats 0 to 2 max(n_top, n_bottom) - 1, of only the fields needed.
       When only one field is needed it is a field fill.
   * - Field fill
     - One single-beat read of slot beat 2k + parity for each k below that field's n.
   * - Header read
     - One single-beat read of the header group.

Any burst that would cross a 4 KB boundary is split there into two bursts, issued back to back.
A tile write's data counts as done when the B responses of both bursts have arrived.

Reads are issued in order and AXI returns them in order. ``axi_rready`` may fall while the
decompressor lanes' buffers are full. Writes are issued in order, each W burst follows its AW
order, and B responses are counted in order. ``axi_bready`` is high outside reset.

From release 2.0 the AW, W and AR channels each pass a register slice at the port. A beat or an
address is presented one cycle after the block's logic issues it, ``axi_awready``, ``axi_wready``
and ``axi_arready`` go straight to flops, and one beat a cycle passes while the ready input stays
high. The slices hold at most two entries a channel. A beat or address held in one counts as
outstanding, so STATUS.idle stays 0 while any slice holds one. A header read is presented only
after every earlier read address has been taken, so it never comes between a header write to its
group and that write's B response.

A response of SLVERR or DECERR sets STATUS.read_error or STATUS.write_error. The block makes no
exclusive accesses, so EXOKAY does not occur and bit 1 of ``axi_rresp`` and ``axi_bresp`` alone
tells an error; bit 0 is not read. Burst lengths are the block's own, so it counts the beats of
each read burst and does not read ``axi_rlast``.

Read data is used as returned, so rows decoded from a beat read with an error are undefined. The
tile cache does not keep them. A field of a fill ends invalid instead of valid when the header beat
read for that fill, or any data beat that carried rows of that field, came back with an error. The
requests that waited for the fill are still answered once, from the fill, with its undefined rows,
and they do not start another fill, so a persistent error answers every request and never stops
the request queue. The next request for the field misses, is counted in MISS_COUNT and fills the
field again. For example, with n_top = 2 a frame fill whose third beat (top field beat 1) comes
back with SLVERR leaves the top field invalid and the bottom field valid, and a later frame request
for the tile fills the top field alone. The rows of a failed field are undefined, and a request
answered from it may also get rows of a later fill of the same tile, since that fill can start
before the request reads its banks.

A frame fill reads 2 max(n_top, n_bottom) beats, and the beats of the shorter field beyond its n
carry no rows. An error on such a beat sets STATUS.read_error and leaves both fields as they end
otherwise. The same holds for a beat that arrives after its field's last row has been written, which
happens only when the rows of a damaged stream end short of the header's length. Every field ends
after its eight rows and all n of its beats, whatever the beats hold, so a failed fill never stops
the requests behind it. A header beat read
with an error serves the fill waiting for it, which then ends invalid in every field it fills, and
is not kept in the header cache, so the next fill of its group reads it again.

Release 1.0 kept a field filled with an error valid until a flush or a rewrite of the tile.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests to one tile
     - Both are answered, in order. The second hits, or waits for the first one's fill of the same
       line. No second fill of a field starts while one is running. After a fill that received a
       read error, the second request can miss and fill again (see the rows on failed fills).
   * - Fetch of a tile that is being written
     - A request accepted at or after the edge that accepts the tile's first row pair returns the
       new contents. Such a request waits at the tag stage until the rewrite is granted, and the
       requests behind it wait with it. A request accepted before that edge returns the old or the
       new contents, both rows of the response of one version, unless it is answered from a fill
       that received a read error, whose rows are undefined.
   * - Fill against a compressor write of the same tile
     - A fill that started before the rewrite's grant runs to its end on the old contents, and the
       tile's data write waits until that fill has received its last beat. A fill that would start
       after the grant waits until the header write's B response. A fill command of the tile that
       waits to start holds the grant back.
   * - Header read against a header write to the same group
     - A header group read is not issued while a header write to that group is waiting for its B
       response. If a header write is issued while a read of its group is outstanding, the beat
       read serves the fill waiting for it but is not kept in the header cache.
   * - Requests for a field whose fill receives a read error
     - A request looked up while the field is filling, or in the cycle in which the fill ends, is
       answered from the fill with undefined rows. One looked up in the end cycle counts in
       HIT_COUNT, because it takes the fill's end as valid, and the others count in MISS_COUNT as
       before. A request looked up after that cycle misses and fills the field again, or waits for
       such a refill when one is running. A request accepted after the first response from the
       failed fill has left the port is always looked up after the fill's end. A request accepted
       earlier may fall on either side.
   * - Failed fill against a rewrite of its tile
     - The grant marks the line stale as for any fill (rule 3 of the plan). The fill runs to its
       end, its waiting requests are answered from it, and its field ends invalid. Later requests
       miss and get a new line.
   * - Failed fill of one field while a fill of the other field of the line runs
     - Each field ends on its own. The failed field ends invalid and the other ends valid. A frame
       request that waited for both is answered once with the rows of both fills, and the next
       frame request fills only the failed field.
   * - Failed fill against a flush
     - A flush takes effect only while STATUS.idle is 1, when no fill runs, so they do not meet.
   * - Core reset during a failed fill
     - The reset empties the tile cache and stops the fill. Its error is not carried past the
       reset, and the first request after the reset misses and fills the tile again.
   * - Fill and fetch on one bank
     - The fetch wins. A decompressor lane that has lost its bank two cycles in a row wins instead,
       and the fetch waits one cycle and then reads both its rows together.
   * - Two fills on one bank
     - The oldest fill wins.
   * - Ring access during a core reset
     - The access ends with status 1 (core reset) and has no effect.
   * - Register write during traffic
     - Takes effect within a few core cycles of the request reaching the core, before the response
       leaves the node. A base register write while STATUS.idle is 0 is the exception (next row).
   * - Base register write while STATUS.idle is 0
     - Refused from release 1.3.1. A write to TILE_BASE0 to 3 or HDR_BASE0 to 3 leaves the register
       unchanged and sets STATUS.base_refused. The access still ends with status 0, so the ring
       node and the ring protocol are those of release 1.3. Idle is taken in the cycle in which the
       register access takes effect, the cycle in which a write of CTRL.flush looks at it. Release
       1.3 and earlier took the write. A fill copies its bases when it starts and the write master
       copies a base when it forms a tile's data address, so a base changed while busy sent the
       later beats of a tile, or the next tiles of a picture, to other slots.
   * - Refused base write and a clear of STATUS.base_refused
     - They never meet in one cycle, because one ring access makes exactly one register access. The
       order of the two accesses decides. A clear after a refusal leaves bit 3 at 0, and a refusal
       after a clear sets it.

Registers
---------

Registers are 32 bits wide at word addresses 0x00 to 0xff. Unlisted addresses read as zero, ignore
writes and answer with status 2. Bits that the table does not list read as zero and ignore writes.
A write to a register marked RO (ID and the three counts) changes nothing and ends with status 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x52464301.
   * - 0x01
     - CTRL
     - RW
     - Bit 0 drain. Bit 1 flush, reads as 0. Writing 1 to it while drain (as it stood before the
       write) and STATUS.idle are 1 invalidates every tile cache line and header cache group, and
       otherwise it is ignored.
   * - 0x02
     - STATUS
     - RO, W1C
     - Bit 0 idle (read only; 0 while a transfer waits in the AXI register slices, from release
       2.0). Bit 1 read_error, bit 2 write_error and bit 3 base_refused, each
       cleared by writing 1. Bit 3 is set by a refused base write (below) and reads as 0 in
       release 1.3 and earlier.
   * - 0x04 to 0x07
     - TILE_BASE0 to 3
     - RW
     - Bits 27:0 are address bits 39:12 of picture p's tile slots. From release
       1.3.1 a write is taken only while STATUS.idle is 1.
   * - 0x08 to 0x0b
     - HDR_BASE0 to 3
     - RW
     - Bits 27:0 are address bits 39:12 of picture p's header entries. From release
       1.3.1 a write is taken only while STATUS.idle is 1.
   * - 0x10
     - HIT_COUNT
     - RO
     - Requests that found every row they need valid at lookup, modulo 2^32.
   * - 0x11
     - MISS_COUNT
     - RO
     - All other requests, modulo 2^32.
   * - 0x12
     - TILE_COUNT
     - RO
     - Tiles whose first row pair was accepted, modulo 2^32.

Every register resets to zero on a core reset, ID aside. STATUS.idle is 1 when the request queue,
the fill queue, the decompressor lanes, the fetch response buffer, the pair buffer, the compressor
lanes, the staging memories and the write table are empty, no rewrite waits for its grant, and no
AXI transaction is outstanding. A fetch response held by a low ``fetch_rsp_ready`` therefore keeps
idle at 0, as it has since release 1.0. While the drain bit is set no fetch request and no new tile is accepted, so idle rises
once the work already accepted is done.

From release 1.3.1 a base register takes a write only while STATUS.idle is 1, and a write at
another time is refused (Where requests meet). A refused write's response carries status 0 and the
written data, like that of a taken write, so only STATUS bit 3, or a read of the base, tells them
apart. Software changes the bases as before: it sets CTRL.drain, waits for STATUS.idle, writes the
bases and then reads STATUS, where bit 3 at 1 means that a write was refused. For example, a write
of TILE_BASE2 while a fill runs leaves TILE_BASE2 at its old value, a later read of STATUS has
bit 3 set, and a write of 0x8 to STATUS clears it.

A taken write that changes TILE_BASE or HDR_BASE of a picture invalidates every tile of that
picture in the tile cache and the header cache, at the same edge as the register changes. The next
request for such a tile reads its header and slot at the new bases. Tiles of other pictures, and
of a picture whose base is written with its current value, stay cached.

Register ring
-------------

The ring carries one byte per ``ring_clk`` cycle. Byte 0x00 is idle. A packet is six bytes.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Contents
   * - 0
     - Bit 7 start (1), bit 6 response, bit 5 write, bits 4:3 node, bits 2:0 status (0 in a request)
   * - 1
     - Register address
   * - 2 to 5
     - Data bits 7:0, 15:8, 23:16, 31:24. Write data in a write request, read data in a read
       response, the written data in a write response. Ignored in a read request.

The node passes every byte to ``ring_out`` one ``ring_clk`` cycle later, except a request packet
whose node field equals ``ring_node_id``. It replaces those six bytes
with idle bytes, makes the access, and then sends the response packet, with the response bit set,
the request's write, node and address fields, and a status. The ring carries one transaction at a
time, so the ring master sends nothing more until the response has passed. Bytes that reach the
node while it is busy with a request of its own are dropped.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - Done
   * - 1
     - Core reset during the access, or core held in reset. The access had no effect. Read data is
       zero, and a write response carries the write data as sent.
   * - 2
     - Unmapped address. Read data is zero and a write is ignored.

The response starts at most 16 ``ring_clk`` cycles after the request's last byte.

An access starts at the first ``ring_clk`` edge after the edge at which the node takes the
request's last byte (byte 5). At that edge the node looks at its own view of the core reset. If
the view shows the core in reset, the access ends at once with status 1 and has no effect.
Otherwise the request goes to the core registers, and the core makes the access unless a core
reset comes during it.

Clocks, resets and modes
------------------------

Each domain has its own active-low reset, with asynchronous assertion. While ``core_rst_n`` is
low, every valid and ready output of the AXI, fetch and reconstruction ports is low. The core's
state is reset at the first or second ``core_clk`` edge after the fall, and ``core_rst_n`` must
stay low for at least 5 cycles. The core accepts transfers again from the 5th or 6th rising edge after
``core_rst_n`` rises, and its ports show this by raising their ready outputs. A first row pair
waiting from the release is taken at the same edge, with every base register at zero, into the
pair buffer, and enters the compressor after the two cycles of its rewrite grant. A source must
not hold a row pair or a fetch request over a core reset unless it is meant for bases of zero. The
AXI interface is reset with the core, so the memory side must be reset too. To reset the core
while the memory fabric runs, software first sets the drain bit and waits for STATUS.idle.

A core reset alone empties the tile cache and the header cache, clears every register and ends any
ring access in progress with status 1. The ring node sees a change of ``core_rst_n`` within four
rising ``ring_clk`` edges, so it sees a release at the latest at the 4th edge after ``core_rst_n``
rises. A request whose last byte is taken at that 4th edge or later is therefore made by the core,
and a request whose access starts while ``core_rst_n`` is low ends with status 1. In between either
status can come, and the status tells whether the access had an effect. After a core reset the core
serves no ring request for 24 ``core_clk`` cycles, so that the node never reports status 1 for an
access that the core has done.

A ring reset alone sets ``ring_out`` to idle, drops any access in progress without a response and
leaves the core registers as they are. ``ring_out`` turns idle and the node's request to the core
falls as soon as ``ring_rst_n`` falls, the node's state is reset at the first or second ``ring_clk``
edge, and a response already being sent may be cut short. A write cut off this way may or may not have been made, and
one whose response had begun has been made. The node accepts requests again from the 6th ``ring_clk``
edge after ``ring_rst_n`` rises.

Both resets must be low from power-up. The reset synchronizers of the core and of the ring node
clear at once, with or without their clocks, so the node's request and ``ring_out`` stay idle until
``ring_clk`` has run and the node's own reset has been clocked in, even when ``ring_clk`` starts
long after ``core_rst_n`` rises. The node's view of the core reset is clocked, and follows a fall of
``core_rst_n`` at the second or third rising ``ring_clk`` edge.
``ring_rst_n`` may rise before or after ``ring_clk`` starts.

STATUS.base_refused resets to 0 on a core reset, like every core register, and keeps its value over
a ring reset alone. A ring reset that cuts off the response of a refused base write leaves bit 3
set, so a read of STATUS at the node's first accepted request after the reset shows the refusal.

In shift mode (``test_mode`` = 1, ``scan_en`` = 1, ``core_clk`` at 100 MHz) the eight scan chains
shift one bit a cycle from ``scan_in[i]`` to ``scan_out[i]``. Each chain inverts, because the scan
flip-flops have only an inverting output.
