ECO 1: fields filled with a read error are not kept
===================================================

Release 1.0 kept a tile cache field valid after its fill had received SLVERR or DECERR, so motion
compensation got the undefined rows as hits until a flush or a rewrite of the tile. Release 1.1
leaves such a field invalid at the end of its fill. The requests that waited for the fill are still
answered once, and the next request misses and fills the field again. The rule is in the RFC block
interface (AXI transfers, Where requests meet) and the RFC block specification (Fills and banks).

The change is made on the routed database of release 1.0, which rtl/, tb/ and the flow keep
building unchanged. make applies the patches here to copies under ``build/eco1/src``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``rtl.patch``
     - The read master keeps the error of a fill's header beat for the lane starts and passes each
       beat's error with the beat. Each decompressor lane keeps an error flag for its field and
       sends it with the field's end. The scheduler sorts the lanes' end errors by parity, and the
       tags leave a field invalid when its end carries an error.
   * - ``tb.patch``
     - The reference model's rule for read errors, and the directed runs of the change.
   * - ``eco1.tcl``
     - The layout change, run by ``make eco``.
   * - ``eco.mk``
     - Patches, synthesis of the patched RTL, the layout change, its GDS and ``make eco-bench``.
   * - ``design.json``
     - The design description of the patched sources, for sign-off's configuration
       ``signoff/rfc_eco1.toml``.

The layout change
-----------------

.. image:: ../doc/eco1_layout.png
   :alt: The layout of release 1.1 with the 215 cells of the ECO marked

The picture (``make eco-image``) marks the new cells: the tags' decode and valid gating in the
northeast, next to the read master's flops at the north edge and the lanes' flops between them.

``eco1.tcl`` opens ``build/rfc/final.odb`` and finds every register that it reads or changes by
its RTL name. It adds five scan flops and 210 gates:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Where
     - Cells
     - Logic
   * - Read master
     - 1 flop, 10 gates
     - ``header_error_q``, cleared in the header lookup's result state and loaded with the header
       beat's error when it arrives
   * - Decompressor lanes
     - 2 flops, 9 gates each
     - ``error_q``, loaded at the lane start and set by a bad beat that the lane takes, and
       ``end_error_q``, set when row 7 leaves with the flag set
   * - Scheduler
     - 4 gates
     - end error of each parity
   * - Tags
     - 2 x 89 gates
     - the failed end of each parity decoded to its 64 lines, and an OA21 in front of each of the
       128 valid flops' D inputs
   * - Total
     - 215
     -

The end-error flop takes the next state of the lane's ``rows_done_q`` from that flop's D pin, so
the lane's grant logic, which has no named nets after synthesis, is read without change. Each new
flop is clocked from the leaf of the register that it sits beside, takes that register's scan
enable and joins its scan chain right after it, so three chains grow by one or two flops. The
fillers are taken out, each new cell starts at the mean place of the start cells on its nets and is
legalized with every start cell locked, and the fillers go back into the gaps. The nets whose pins
changed lose their wires and are routed again by the incremental global router and the detailed
router. Timing repair runs only if the change leaves negative slack, and fails the stage if it
adds a cell away from the change.
