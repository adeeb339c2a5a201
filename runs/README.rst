Runs
====

Each row is a run of the flow on the RTL of its day. Up to placement, timing is
at the slow corner with ideal clocks, 5% derates and 30 ps setup uncertainty,
on estimated wires, and cells are those of the synthesized netlist, before
scan. Routed rows give sign-off's figures on extracted wires (setup WNS
functional at SS, hold the worst of all modes and corners) and the
standard-cell area of the routed layout.

Hold is the worst of all modes and corners, where it was timed. DRC counts
the router's markers after detailed routing. Area is the standard-cell area in
um2: the synthesized netlist before scan up to placement, the routed layout
without taps and fill after routing.

========================== ========= ======= =================== ========== ======== ========= ========= ===== ======== ====================
Run                        DEC_LANES Cells   Stage reached       WNS (ps)   TNS (ps) Hold (ps) Overflow  DRC   Area     Record
========================== ========= ======= =================== ========== ======== ========= ========= ===== ======== ====================
first synthesis, 4 lanes   4         71,624  synthesis           not timed  -        -         -         -     -        `first_placement`_
first placement            2         58,754  detailed placement  -83.2      -148.0   -         0.0991    -     -        `first_placement`_
flops held to LVT          2         58,754  detailed placement  -17.6      -17.6    -         not kept  -     -        `first_placement`_
upright staging regfiles   2         58,754  detailed placement  +17.0      0        -         not kept  -     -        `first_placement`_
later RTL                  2         57,248  detailed placement  +33.7      0        -         0.0995    -     9,227    `first_placement`_
clock tree, estimate       2         58,151  clock tree          +1.1       0        -         -         -     -        `clock_tree`_
first route                2         58,151  GDS                 +9.4       0        -44.3     0         0     12,340   `first_route`_
second route               2         58,151  GDS                 +25.6      0        +3.8      0         0     12,361   `first_route`_
whole sign-off             2         57,783  sign-off            +25.7      0        +5.8      0         0     12,496   `first_signoff`_
scan chains by clock leaf  2         57,783  sign-off            +18.5      0        +7.2      0         0     11,996   `first_signoff`_
pair buffer, early grant   2         62,279  sign-off, part      +31.5      0        +7.1      3 edges   0     -        `closure`_
SRAM lead 28 ps, scan      2         62,255  sign-off            +62.7      0        +8.0      3 edges   0     12,189   `closure`_
ECO 1 on that layout       2         60,543  sign-off            +62.7      0        +8.0      not shown 0     12,213   `eco1`_
release 1.2, spare cells   2         60,543  sign-off            +34.5      0        +6.8      2 edges   0     12,320   `release_1_2`_
1.0's pins, scratch        2         60,543  sign-off            +53.6      0        +7.0      not shown 0     -        `release_1_2`_
release 1.2, 1.0's pins    2         58,854  sign-off            +42.0      0        +6.7      not shown 0     12,637   `release_1_2`_
gated SRAMs, 1.2's repair  2         58,958  sign-off, part      +51.5      0        +7.3      not shown 0     12,613   `release_1_3`_
input branches moved       2         58,958  GDS, clock report   not timed  -        -         not shown 0     -        `release_1_3`_
group tags gated           2         -       GDS, clock report   not timed  -        -         not shown 0     -        `release_1_3`_
SRAM lead 36 ps            2         58,958  GDS, clock report   not timed  -        -         not shown 0     -        `release_1_3`_
release 1.3                2         58,934  sign-off            +50.9      0        +5.6      4 edges   0     12,533   `release_1_3`_
ECO 2 script, first tries  2         -       ECO edit, stopped   not timed  -        -         -         -     -        `eco2`_
ECO 2, 17-run bench        2         58,739  sign-off            +51.2      0        +5.6      not shown 0     12,533   `eco2`_
ECO 2, release 1.3.1       2         58,739  sign-off            +51.2      0        +5.6      not shown 0     12,533   `eco2`_
trial at 937.5 ps          2         59,188  global route        +24.2      0        +8.0      0         -     12,620   `trial_1066`_
release 2.0, 937.5 ps      2         60,995  sign-off            +43.7      0        +5.5      2 edges   0     12,917   `release_2_0`_
2.1 RTL, 2.0's tree step   2         65,943  sign-off, part      +21.1      0        +8.2      2 edges   0     13,480   `release_2_1`_
SRAM gates out to 90 um    2         65,943  GDS, clock report   not timed  -        -         4 edges   0     -        `release_2_1`_
three thresholds, 60 um    2         65,943  GDS, clock report   not timed  -        -         3 edges   0     -        `release_2_1`_
release 2.1, 937.5 ps      2         65,943  sign-off            +18.6      0        +5.5      6 edges   0     13,446   `release_2_1`_
2.2 RTL, first route       2         64,643  sign-off            +69.4      0        +7.1      1 edge    0     13,354   `release_2_2`_
release 2.2, 937.5 ps      2         64,643  sign-off            +69.4      0        +7.1      1 edge    0     13,318   `release_2_2`_
========================== ========= ======= =================== ========== ======== ========= ========= ===== ======== ====================

The first route's WNS is the worst of all modes, and its hold miss was in
shift mode at scan_in. The second route missed setup in shift mode by
36.8 ps, on a ring input path that repair had not been given. The whole
sign-off row is a clean build after the grid, constraint and netlist-name
fixes of its record (fifth run, commit 3606adc); its WNS is func SS, and
shift SS has +188 ps. The last row reorders the scan chains by clock leaf
after the tree (sixth run, commit 937855d), which halved the hold buffers.
The pair buffer row is the RTL of commit 67195fe with the frozen outline,
timed by sign-off's slack, clocks and electrical checks alone. The next row
adds the SRAM lead of 28 ps and the scan order against later leaves (commit
035348a), with every sign-off check; its global route left 3 edges short of
tracks, which detailed routing cleared. The ECO row is release 1.1, the change
made by script on that routed layout: its cell count is the synthesis of the
patched RTL, which sign-off's equivalence check compares with the layout, and
its area the routed layout's with the 215 new cells. The incremental router
routed again the 386 nets whose pins changed and 30 neighbours that the detailed
router moved aside, 416 in all. The last row is release 1.2, built by the flow
from the RTL with ECO 1 rolled in and 104 spare cell groups placed after the
first global placement (commit 4c7d087); its setup WNS is 28.2 ps below 1.1's
on a port path whose capture flop moved to another leaf (release record); it is
the candidate, whose pins moved. The scratch row is that flow with 1.0's pins
(commit 9d1b9e7), which failed the clock report and sign-off's electrical and
record checks. The last row is release 1.2 (commit e2130a3): 1.0's pins, SRAM
clock buffers one to a tap net, synthesis without the wide joined-input
cells and the input hold repair; SIGNOFF PASS from a clean checkout.

The rows of release 1.3 start from its RTL, whose SRAM wrappers gate the macro clocks. The first
built that RTL with 1.2's repair and the SRAM gates sized at their pins, and was timed by sign-off's
slack, clocks and electrical checks alone (they passed). The next three were judged by the clock
report and, where it got that far, the hold report, and none was kept: input capture branches hung
earlier on the tree (skew 84.9 to 119.0 ps in four variants), the header cache's group tags on a
gated clock (insertion 346.9 ps) and an SRAM lead of 36 ps (skew 78.1 ps, 5,298 hold buffers). The
last row is release 1.3 (commit a8da473), with the budgets read on wires and no hold margin at the
tree step; its global route left 4 edges short of tracks, which detailed routing cleared, and it
signed off on its recording run (29 checks and the record written) and on clean checkouts.

The rows of ECO 2 start from release 1.3's routed layout. The first tries of the script stopped at
the edit (do-not-touch spares), at the chain trace (a functional buffer to a port) and at reading
the new wires' layers, each before writing a layout. The next row is the ECO layout (DEF sha256
27059770) signed off with the patched testbench's five tests as runs of their own: 28 checks
passed and the design check failed, since sign-off takes at most twelve bench runs. The last row
folds those tests into four locked runs, as phases, with a test of idle while responses are held;
its recording run ended SIGNOFF PASS (29 passed), and so did the release run on a clean checkout
of commit a36bb23 (30 passed, and 30 for release 1.3's ``rfc``). Two earlier release runs did not
end: one on commit 699fd6a was stopped at rfc_eco2's sign-off, whose design description still
held 17 bench runs, and one on commit 49b1e93 was cut off by a machine restart.
Cells are the synthesis of the patched RTL, area is 1.3's, since no cell was added, and the global
router printed no overflow for the 48 nets that it routed again.

The trial row takes the rolled-in RTL through global route at 937.5 ps with release 1.3's flow.
Its WNS and hold are the layout tool's at SS with propagated clocks on the global routes, after
repair, and the area is that of the standard cells at global route. OpenSTA on placement-estimated
wires gives +9.3 ps for the same database.

The release 2.0 row is the sliced RTL closed at 937.5 ps with the tree and hold changes of its
record, timed by sign-off at level ``rfc_1066``; at level ``rfc`` the same layout has +106.2 ps.
Global route left 2 gcell edges short, which detailed routing cleared.

The rows of release 2.1 start from the RTL with the four mended faults. The first is that RTL with
release 2.0's flow, timed by a whole sign-off run at level ``rfc_1066`` that failed the sdc,
crossing and record checks on the new port and figures; its clock report missed the skew (82.9 ps).
The next two changed the SRAM gate fit and were judged by the clock report alone (skew 64.3 and
62.2 ps, clock pin slew 107.3 and 91.9 ps at SS). The last row is release 2.1 (commit 3fe243f's
flow), with the tap net's driver held within 70 um, timed at level ``rfc_1066``; at level ``rfc``
it has +81.1 ps. Every detailed route of these rows ended with 0 markers.

The rows of release 2.2 start from the RTL whose ring node takes the core reset through a clocked
synchronizer (commit 793a5b0) and the tree step with SRAM gate sizes bounded by slew and tap nets
within 50 um of their drivers. The first is the routed layout before the ECO stage removed hold
buffers, timed by a whole sign-off run at level ``rfc_1066`` (3,609 hold buffers). The last is
release 2.2 (commit 38a5e46's flow), whose ECO stage took out 622 of them, timed at both levels; at
level ``rfc`` it has +131.9 ps. Global route left 1 gcell edge short, which detailed routing
cleared.

.. _first_placement: first_placement.rst
.. _clock_tree: clock_tree.rst
.. _first_route: first_route.rst
.. _first_signoff: first_signoff.rst
.. _closure: closure.rst
.. _eco1: eco1.rst
.. _release_1_2: release_1_2.rst
.. _release_1_3: release_1_3.rst
.. _eco2: eco2.rst
.. _trial_1066: trial_1066.rst
.. _release_2_0: release_2_0.rst
.. _release_2_1: release_2_1.rst
.. _release_2_2: release_2_2.rst
