Runs
====

Each row is a run of the flow on the RTL of its day, through global and
detailed placement. Timing is at the slow corner with ideal clocks, 5% derates
and 30 ps setup uncertainty, on estimated wires. Cells are those of the
synthesized netlist, before scan.

========================== ========= ======= ================= ========== ======== ========= ========================
Run                        DEC_LANES Cells   Die (um)          WNS (ps)   TNS (ps) Overflow  Record
========================== ========= ======= ================= ========== ======== ========= ========================
first synthesis, 4 lanes   4         71,624  not placed        not timed  -        -         `first_placement`_
first placement            2         58,754  225.40 x 151.74   -83.2      -148.0   0.0991    `first_placement`_
flops held to LVT          2         58,754  225.40 x 151.74   -17.6      -17.6    not kept  `first_placement`_
upright staging regfiles   2         58,754  225.40 x 151.74   +17.0      0        not kept  `first_placement`_
later RTL                  2         57,248  224.59 x 151.20   +33.7      0        0.0995    `first_placement`_
========================== ========= ======= ================= ========== ======== ========= ========================

.. _first_placement: first_placement.rst
