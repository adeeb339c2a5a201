Integration notes
=================

These notes are for the team that places the RFC block in the decode pipe. The ports and their
behaviour are specified in the RFC block interface document, and the block's plan in the RFC block
specification.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - rfc.gds
   * - Abstract
     - rfc.lef
   * - Timing, one file per corner
     - rfc_SS.lib, rfc_FF.lib, rfc_TT.lib
   * - Netlist
     - rfc.v
   * - Parasitics
     - rfc.spef
   * - Constraints, one file per mode
     - rfc_func.sdc, rfc_shift.sdc
   * - Per-SRAM clock table
     - sram_clock_table.rst

Each timing view is written in a session with one corner loaded, from constraints without the
port driving cell, so that the slow clock-to-output never stands in a fast view and the driver is
not counted twice.

Clock and resets
----------------

core_clk must arrive at the southwest corner, where the pipe's clock spine ends. Its insertion delay
inside the block is at most 350 ps at SS, and the integration timing should use the block's Liberty
views, which include it. ring_clk is asynchronous to core_clk and may be stopped while the ring is
idle.

core_rst_n resets the AXI interface as well as the core, so the memory fabric's port must be reset
with it. To reset the core alone while the fabric runs, software sets CTRL.drain, waits for
STATUS.idle and only then asserts core_rst_n. Every register then returns to zero, and the base
registers must be written again before traffic resumes.

Memory
------

The block assumes that the header area of a picture reads as zero before any of its tiles is
written, so that an unwritten tile reads as samples of 512. Software clears the header area when it
allocates a picture. Tile slots need no clearing.

TILE_BASE and HDR_BASE are 4 KB aligned. A slot that straddles a 4 KB boundary is read and written
in two bursts, so the fabric never sees a burst across a 4 KB boundary.

Ring
----

Each of the four decode pipes has its own node number, set by the parameter NODE_ID at
instantiation. The ring master must wait for a response before it sends the next request.
