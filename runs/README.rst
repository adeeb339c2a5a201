Runs
====

Each row is a run of the flow on the RTL of its day. Up to placement, timing is
at the slow corner with ideal clocks, 5% derates and 30 ps setup uncertainty,
on estimated wires, and cells are those of the synthesized netlist, before
scan. Routed rows give sign-off's figures on extracted wires (setup WNS
functional at SS, hold the worst of all modes and corners) and the
standard-cell area of the routed layout.

========================== ========= ======= ================= ========== ======== ========= ========================
Run                        DEC_LANES Cells   Die (um)          WNS (ps)   TNS (ps) Overflow  Record
========================== ========= ======= ================= ========== ======== ========= ========================
first synthesis, 4 lanes   4         71,624  not placed        not timed  -        -         `first_placement`_
first placement            2         58,754  225.40 x 151.74   -83.2      -148.0   0.0991    `first_placement`_
flops held to LVT          2         58,754  225.40 x 151.74   -17.6      -17.6    not kept  `first_placement`_
upright staging regfiles   2         58,754  225.40 x 151.74   +17.0      0        not kept  `first_placement`_
later RTL                  2         57,248  224.59 x 151.20   +33.7      0        0.0995    `first_placement`_
clock tree, estimate       2         58,151  225.13 x 151.47   +1.1       0        -         `clock_tree`_
first route                2         58,151  225.13 x 151.47   +9.4       0        0         `first_route`_
second route               2         58,151  225.13 x 151.47   +25.6      0        0         `first_route`_
========================== ========= ======= ================= ========== ======== ========= ========================

The first route's WNS is the worst of all modes. Its hold was -44.3 ps (shift
mode, scan_in), the second route's +3.8 ps, with -36.8 ps of setup in shift
mode. Both routes ended with no router marker and a standard-cell area of
about 12,340 um2 (see the record).

.. _first_placement: first_placement.rst
.. _clock_tree: clock_tree.rst
.. _first_route: first_route.rst
