Clock tree
==========

The tree is built in ``flow/cts.tcl`` on the placement of 58,151 synthesized
cells (17,179 core_clk flops, 104 clock gates, 26 SRAM clock pins). Every
figure below is core_clk at the slow corner, late arrival with the 5% derate
and the BUFx4 port driver, over every flop and SRAM clock pin, as
``scripts/clock_tree_report.tcl`` reads it from the DEF. Before routing the
wires are the flow's estimate with clock wires on M5.

One call of the tree builder
----------------------------

The first tree had a trunk of five BUFx16f from the corner pin to the sink
centroid at (109.6, 80.5) and one ``clock_tree_synthesis`` call over the
root net and all 104 gated nets. The builder made the root's tree first,
with the gates as plain sinks, and the gated branches after it::

    CTS-0901 clock_root  Latency 158.0 - 179.4 ps, skew 21.4 ps
    CTS-0901 _018133_    Latency 141.3 - 142.7 ps, skew 1.4 ps
    CTS-0928 By the timer the registers of core_clk lie 252.6 ps apart

Each gated flop therefore came a whole branch (about 100 to 140 ps) after the
free flops. We now build the gated nets first and the root's tree in a second
call. The builder then sees the time behind each gate and drives the gates
with deep branches earlier: the gate clock pins spread from 236 to 306 ps and
the gated flops all land between 338 and 370 ps.

Insertion
---------

With the branches balanced, the latest sinks sat at 394 ps. The trunk alone
took 143 ps to the root buffer, five stages of about 28 ps, though its spans
on M6 and M7 at double width cost only a few ps of wire each. We cut the trunk
to one buffer at the pin and one half way, and let the builder's own root
buffer stand at the centroid. The tree's slew aim and skew bound were then
set from a few single changes, each judged by the script:

========================================== ========= ======= =======
Tree                                       Insertion  Skew    Mean
========================================== ========= ======= =======
5 trunk buffers, slew 60 ps, skew 30 ps    394       252     n/a
2 trunk buffers, slew 60 ps, skew 30 ps    362.5     (a)     322
2 trunk buffers, slew 40 ps, skew 30 ps    348.5     54.9    324
2 trunk buffers, slew 30 ps, skew 30 ps    358.1     60.9    329
2 trunk buffers, slew 50 ps, skew 30 ps    350.5     52.3    327
2 trunk buffers, slew 40 ps, clusters 24   373.1     67.7    333
2 trunk buffers, slew 40 ps, skew 50 ps    343.6     50.0    323
========================================== ========= ======= =======

(a) The script still counted the ring node's flops, which are on ring_clk in
functional mode. It now keeps only pins that core_clk reaches.

We kept a slew aim of 40 ps and a skew bound of 50 ps. Letting the builder
copy clock gates (``-clone_clock_gates``) changed nothing.

SRAM clock pins
---------------

The 26 SRAM clock pins are taken off core_clk before the tree and hung after
it, each behind its own buffer. The script finds the flops that launch each
pin's inputs, aims 15 ps ahead of their mean arrival and picks the tap on the
ungated tree and the buffer size (BUFx3 to BUFx12f) that come nearest. A
first version fitted tap and size in turns, and the two moves undid each
other (misses up to 38 ps). Measuring each size in place first and then
choosing both together left 22 of 26 pins within 8 ps of their aim, and the
worst 34 ps late (a staging regfile's write clock).

Extracted
---------

On the routed layouts the estimate proved pessimistic. The same script on
extracted wires:

================== ========= ======= ================ =============
Layout             Insertion  Skew   SRAM lead (SS)   Clock check
================== ========= ======= ================ =============
first route        322.7     56.0    not measured     sign-off pass
second route       329.5     60.3    -6.6 to 31.8 ps  sign-off pass
================== ========= ======= ================ =============

A first version of the script read extracted wires without passing them to
the timer and reported 236 ps. It now writes and reads a SPEF file, and its
figure for one flop (292.1 ps) equals the sign-off report's.

Not checked
-----------

The trunk is routed on M6 and M7 with the double-width rule assigned, but
the router wrote its segments as TAPER, and sign-off notes that nets with a
non-default rule were held to the LEF's spacing. Whether the wider wire was
drawn was not checked. Clock slew at the typical corner was judged only by
sign-off's clock check.
