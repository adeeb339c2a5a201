ECO 2: base writes refused while busy, in metal only
====================================================

Release 1.3.1 is release 1.3 with one functional change, made by ``eco/eco2.tcl`` (``make eco``) on
the routed database of 1.3 in metal alone. The start is ``build/rfc/final.odb`` of commit a8da473's
layout, which the flow rebuilds bit for bit (DEF sha256 851b4f24 in every build of this record).
The change, the patches and the script are described in ``eco/README.rst``, the rule in the RFC
block interface (Registers, Where requests meet) and the findings that shaped it in
``doc/design_review.rst`` (Review of release 1.3.1, G1 to G5). The ECO layout's DEF has sha256
27059770 in every run of the script, on 8 threads, and the stage takes about 70 s.

The estimate
------------

The count was made from the netlist of 1.3 before the script was written. Each of the eight base
loads is an AO21 that ORs the reset into the AND of the shared write term (access and
access_write) and the register's own address decode, so each takes one AND with idle at its
decode pin. The refusal needs the write term, the upper four address bits at zero, bit 3 unequal
to bit 2 and idle low. Synthesis already inverts access_address[3] for the header decodes, so an
XOR of that net with the complement of bit 2 gives the XNOR, and a NAND, an OR and a NOR finish
the term. The flag lives in the spare flop. Its QN holds base_refused, so D takes the complement
of the next state, which an OAI21 over the refusal, an OA21 (flag kept unless cleared) and a NAND
(the STATUS write term) give. The read of bit 3 takes a NAND of the flag and the reset's
complement and an OA21 into the complemented read value of ``ring_read_data[3]``.

That is 17 gates and one flop, eight of them AND-type (the plan estimated about 21 gates and a
dozen AND-type, before the inverted address bit and the complex gates of the flag were found).
The nets that change were estimated at 50: 18 new nets on the spares' outputs, the 8 decodes that
each lose a load pin, 12 existing nets that the spares now read (idle, the write term, the
upper-address AND, two address bits, the reset, the STATUS decode and its complement,
access_data[3], the read value of bit 3, the scan net and the scan enable) and up to 12 tie nets of
the six groups in reach. ``signoff/rfc_eco2.toml`` sets nets_rerouted at most 100, twice that.

Spare map
---------

Each function takes the nearest free spare of its kind to the pins that it meets (its inputs'
drivers and its loads), by Manhattan distance from the spare's centre to their mean. An AND term
takes an AND2, or an AO22 whose second pair stays on its group's low tie. The register and ring
node cluster's groups g070, g071, g077, g080, g089 and g100 gave every cell, so no far group was
needed.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Cell
     - Group
     - Distance (um)
   * - TILE_BASE0 load with idle
     - spare_g089_and2_0
     - AND2x2
     - g089
     - 7.3
   * - TILE_BASE1 load with idle
     - spare_g089_ao22_0
     - AO22x1
     - g089
     - 8.6
   * - TILE_BASE2 load with idle
     - spare_g080_and2_0
     - AND2x2
     - g080
     - 10.4
   * - TILE_BASE3 load with idle
     - spare_g071_ao22_0
     - AO22x1
     - g071
     - 11.0
   * - HDR_BASE0 load with idle
     - spare_g071_and2_0
     - AND2x2
     - g071
     - 10.9
   * - HDR_BASE1 load with idle
     - spare_g077_ao22_0
     - AO22x1
     - g077
     - 12.6
   * - HDR_BASE2 load with idle
     - spare_g080_ao22_0
     - AO22x1
     - g080
     - 13.4
   * - HDR_BASE3 load with idle
     - spare_g077_and2_0
     - AND2x2
     - g077
     - 12.2
   * - write term and upper bits zero, complement
     - spare_g070_nand2_1
     - NAND2x1
     - g070
     - 3.0
   * - address bits 3 and 2 equal
     - spare_g100_xor2_0
     - XOR2x1
     - g100
     - 6.4
   * - equal bits or idle
     - spare_g089_or2_0
     - OR2x2
     - g089
     - 8.4
   * - refusal
     - spare_g071_nor2_0
     - NOR2x1
     - g071
     - 4.4
   * - STATUS write term, complement
     - spare_g070_nand2_0
     - NAND2x1
     - g070
     - 8.2
   * - flag kept unless cleared
     - spare_g100_oa21_0
     - OA21x2
     - g100
     - 6.7
   * - flag's next state, complement
     - spare_g100_oai21_0
     - OAI21x1
     - g100
     - 4.3
   * - flag out of reset, complement
     - spare_g100_nand2_0
     - NAND2x1
     - g100
     - 10.5
   * - read value of bit 3, complement
     - spare_g077_oa21_0
     - OA21x2
     - g077
     - 5.0
   * - base_refused
     - spare_g077_sdfh_0
     - SDFHx1
     - g077
     - 6.4

The table is the script's ``build/eco2/reports/eco2_spares.txt``. The spare report of the ECO
layout lists the same 18 cells as used, with the nets that they drive and the inputs that left
their tie nets, and 1,750 spare cells still free in 104 groups.

Fanout check
------------

Before it edits, the script follows each gated pin through the logic to the registers it reaches,
and stops unless they are base registers. Each of the eight load pins reaches its own register's
28 flops only. ``make eco-fanout-selftest`` runs the same check on the shared write term, which the
eight loads share with CTRL and STATUS, and the script stops as it must:

::

    eco fanout check: shared write term _025825_ reaches 4 registers outside the bases, first
      u_regs.drain u_regs.flush u_regs.read_error_flag u_regs.write_error_flag

Layout
------

No cell was added, moved, resized or removed. Fill, taps and the spares stay where 1.3 has them,
and the script counts every start cell's place, orientation and master after routing. The 48 nets
whose pins changed lost their wires, and the incremental global router and the detailed router
routed them again on M2 to M7, with no router marker. The new wires lie on M1 to M7 and V1 to V6
(M1 in the pin access of the cells), and none on M8, M9, V7 or V8.

Sign-off's frozen check of the whole run:

::

    PASS  frozen       9 of 9 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 52

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - cells_added
     - at most 0
     - 0
   * - cells_moved
     - at most 0
     - 0
   * - cells_resized
     - at most 0
     - 0
   * - nets_rerouted
     - at most 100 (twice the estimate of 50)
     - 52

Sign-off counts 52 nets routed again where the script destroyed the wires of 48. A comparison of
the two routed DEFs net by net (each net's pins and its wires as a set of segments and vias, a
short Python pass run once for this record and not kept) found the 48 with changed pins and four
more whose pins are the same and whose wires differ: ``_001094_`` (QN of
``u_sched.fill_tile[0]``), ``_017255_`` (QN of ``u_stage.u_write_table.entry_valid[3]``),
``_023334_`` and ``_027474_`` (two inverter outputs next to them). The detailed router moved them
to fit the new wires. The 48 are the 18 new nets, the 8 decodes, 12 nets that the spares now read
and 10 tie nets of the six groups.

Scan
----

``spare_g077_sdfh_0`` joins chain 6, the nearest of the three chains that are one flop short,
after ``u_regs.miss_count[3]`` (0.9 um away), whose scan enable it takes. Traced from the ECO
layout by the floorplan check and the scan flush, chains 0 to 4 and 6 hold 2,241 flops and
chains 5 and 7 hold 2,240, 17,926 in all. The scan flush shifts every chain on the routed netlist
and passes all eight, and its two self-tests fail as they must.

Timing before and after
-----------------------

Sign-off's slack check on extracted parasitics (ps); release 1.3 from its release run, 1.3.1 from
the recording run below:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.3
     - Setup 1.3.1
     - Hold 1.3
     - Hold 1.3.1
   * - func SS
     - +50.9
     - +51.2
     - +13.7
     - +13.7
   * - func TT
     - +161.6
     - +161.6
     - +8.2
     - +8.2
   * - func FF
     - +216.1
     - +214.7
     - +5.6
     - +5.6
   * - shift SS
     - +196.6
     - +196.6
     - +13.7
     - +13.7
   * - shift TT
     - +338.2
     - +338.2
     - +8.2
     - +8.2
   * - shift FF
     - +416.9
     - +416.9
     - +5.6
     - +5.6

The worst paths of the block lie elsewhere. Two figures move: func SS setup by +0.3 ps and func FF
setup by -1.4 ps, on the staging read enable's path from ``axi_wready``, whose wire runs by one of
the four nets that the router moved. The per-SRAM clock table shows the same 1.4 ps at that gate
and moves nowhere else by more than 0.4 ps.

Paths through the change, ``make eco-paths`` (``eco/change_paths.tcl``: the project's timer, one
corner and mode a session, on sign-off's parasitics of the ECO layout, through the outputs of the
18 spares):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +80.3
     - +58.3
   * - func TT
     - +379.9
     - +36.5
   * - func FF
     - +544.2
     - +24.1
   * - shift SS
     - +9080.3
     - +58.3
   * - shift TT
     - +9379.9
     - +36.5
   * - shift FF
     - +9544.2
     - +24.1

The setup path runs from ``u_axi_rd.u_hdr_cache.update_pending_q`` to
``u_regs.hdr_base[80]``, and the hold path from ``spare_g077_sdfh_0`` to the SI pin of
``u_stage.u_axi_wr.data_address_q[7]``, at every corner and in both modes.

Setup through the change is set by idle, which comes from the scheduler's response FIFO and the
other units to the eight AND gates. Hold is set by the flag flop's scan output into the next
chain flop. No spare buffer or inverter pair was needed.

Project checks on the ECO layout
--------------------------------

All of them ran through ``make eco-checks`` on the ECO layout, each with its self-test, and
passed:

* Floorplan and pin check: 1,381 of 1,381 pins at their places, chains 2241 2241 2241 2241 2241
  2240 2241 2240, 17,926 of 17,926 scan flops on chains.
* Clock report: insertion delay 332.6 ps and skew 64.1 ps (margins 17.4 and 15.9 ps), 4,739 hold
  buffers (3.22% of the standard-cell area), SLVT 3.39%, as in 1.3. The hold buffer count stays
  listed against its goal of 3,100, since a metal-only change leaves the tree and the repair as
  they are, and so does the SRAM gate on a tap 209 um away.
* Per-SRAM table: the staging read enables' slack at FF is 1.4 ps lower (247.4 and 214.7 ps), and
  no other figure moves by more than 0.4 ps. ``doc/sram_clock_table.rst`` is drawn from the ECO
  layout.
* Scan flush: eight chains, 17,926 flops, every chain shifted on the routed netlist; the self-test
  fails chains 2 and 5 and the copy with a spare flop on no chain.
* Reset X-check: 25 of 25 control outputs known; the self-test fails ``ring_out[0]``.
* Spare report: 104 groups, 18 cells used (one flop, on chain 6), farthest register 20.7 um from
  a group; the self-test fails all six findings.

Equivalence and tests
---------------------

Sign-off's equiv check proves the ECO netlist equal to the synthesis of the patched RTL, and its
rtl check proves it against the patched RTL, on the first run. The spare flop keeps its name and
is matched to ``u_regs.base_refused`` by its function.

The patched testbench runs the change's tests as phases of four locked runs (``registers``,
``backpressure``, ``core_reset`` and ``ring_reset``), because sign-off takes at most twelve bench
runs, and each phase can also run alone by name (RFC block verification, Base writes refused in
release 1.3.1). ``make eco-bench`` passes all 18 runs on the patched RTL, the twelve locked ones and
six phases alone. On release 1.3's RTL, ``make eco-bench-start`` fails all five phases that must
fail there (``base_idle`` behaves the same on 1.3 and is not among them, G4):

::

    FAIL base_refused seed 21: 9 check failures, first
      refused: register 00000004 written with 035475b9 while busy reads 035475b9, expected 00000000
    FAIL base_clear seed 24: 25, first
      STATUS 00000000: base_refused 0, expected 1
    FAIL base_core_reset seed 22: 40, first
      before the core reset: register 00000005 written with 0ab08127 while busy reads 0ab08127
    FAIL base_ring_reset seed 23: 7, first
      step 0: ring reset 1.3 ns into the response of a refused write, then base_refused 0
    FAIL base_held_responses seed 26: 6, first
      register 00000006: expected 00003000, got 0b4b710a

A first draw of sign-off's mutants on the patched RTL left a new control survivor, the fetch
response buffer's empty flag stuck at 1, which lets STATUS.idle rise while a response is held. The
``base_held_responses`` phase of ``backpressure`` now catches it. The interface's list of what idle
waits for left that buffer out, although the RTL has always counted it; the interface and the
specification now name it. Sign-off of rfc_eco2 gave bench 16 of 16 items, coverage 99.81% of
lines and 99.43% of branches, and mutants 28 of 30 and 19 of 20, the survivors being 1.3's three
(RFC block verification).

Hand mutants
------------

``make eco-mutants`` runs the 29 mutants of ``eco/mutants.txt`` on copies of the patched RTL, each
one or two line edits of ``rfc_regs.sv`` built with the patched testbench in a folder of its own,
against the change's six tests alone and then the twelve locked runs, until one fails. The mutants
take idle out of the load enables, invert it, take it one cycle late, or refuse only while not
draining; gate TILE_BASE0 alone, refuse every write, or leave the tile or the header loads as in
1.3; set the flag without idle, while idle, on any access, never, or with idle one cycle late;
clear it by bit 2, by any STATUS write, by any request or never; reset it to 1 or not at all; read
it as 0 or as bit 4; drop the header or the tile decode, widen the tile decode to CTRL and STATUS,
and take reads or a stale access as base writes. On the phase-form testbench (commit 165bed3), all
29 were killed and the control copy passed all 18 runs. ``base_refused`` killed 27 of them,
``base_clear`` the clear by any STATUS write, and ``base_core_reset`` the flag that keeps its
value over a core reset:

::

    killed   taken_idle_late: line 177, by base_refused:21: CHECK FAIL 62573870 ns cycle 62574
      base_refused: B latency 52, hold tile 1 cycles later, base write refused: STATUS 00000001,
      expected 00000009
    killed   reset_keeps: line 208, by base_core_reset:22: CHECK FAIL 5554500 ns cycle 5554
      base_core_reset: round 0: STATUS 00000008 at the first access after a core reset, flags not
      cleared
    control passed; 29 of 29 killed, 0 survived, 0 errors
    eco mutants: PASS

``make eco-mutants-selftest`` fails on a line that is not in the RTL and on a mutant that only adds
a comment, as it must. A first form of the bench, with the change's tests as five runs of their
own, had killed 22 hand mutants on scratch copies that were not kept (RFC block verification,
Hand mutants of the change). Two kinds of that set are not in the list: the flag cleared by a ring
reset, which needs an edit of two modules, and the base decode that matches 0x0c to 0x0f. A
mutant that swaps the set and clear priority of the flag was left out as well: a base write and a
STATUS write are never one access, so it is equivalent (G4). Neither target runs in
``make signoff`` or CI.

What failed on the way
----------------------

* The first run stopped at the first edit with ODB-0370: the spares and their tie nets are marked
  do-not-touch in the database, so that no repair step uses them. The script lifts the mark for
  each edit and sets it again.
* Tracing the chains followed a functional buffer on a flop's output to ``axi_araddr[14]`` and
  stopped. The trace now collects every load through buffers, inverters and the scan-out gate, as
  the floorplan check does, and fails on a fork.
* Reading the layers of the new wires through the database's wire shapes failed (the method is not
  there). The script reads them back from the written DEF.
* Two make targets started side by side both found 1.3's build older than the checkout and
  rebuilt it in one folder at the same time; the global-route stage's log check failed. The
  rebuild alone then gave DEF 851b4f24 again, and the ECO targets run one at a time.

Runs
----

The recording run, ``signoff run signoff/rfc_eco2.toml --record`` on the ECO layout in the working
build folder with the testbench of commit 165bed3, ended SIGNOFF PASS, 29 passed, in 23.5 minutes,
and wrote the rfc_eco2 rows of ``runs/signoff.csv``. Power is 101.17 mW on the workload at TT, as
1.3's, and IR drop 1.59% on VDD and 1.66% on VSS. Gate simulation passed 24 of 24, DRC ran 258
rules with no marker and LVS without devices was clean. The clock checks give 31.3 ps of clock slew
at TT and 21.7 ps of port register skew at SS, as 1.3's. An earlier whole run, with the five tests
as runs of their own, failed only the design check (17 bench runs, at most 12).

Release run
-----------

On a clean clone of commit a36bb23, with build/ a new empty folder, ``make signoff`` ended with
exit 0 in 59 min 55 s on this machine (15 cores), and ``make handoff`` in 6 min 19 s; no process
took more than 11.9 GB. The run rebuilt release 1.3 to GDS in 2.5 minutes, with DEF sha256
851b4f24 again, and the project's scripts passed on it with their self-tests: the floorplan check
(1,381 pins at their places, chains 2241 2241 2241 2241 2241 2240 2240 2240, 17,925 of 17,925
scan flops), the clock report, the scan flush, the reset check and the spare report (no spare
flop used). Sign-off of ``rfc`` ended ``SIGNOFF PASS rfc: 30 passed; not applicable: antenna,
rebuilt, levels, faults`` in 981 s.

The ECO script then made DEF sha256 27059770 again, with the same spares, chain 6 for the flop,
48 nets routed again on M1 to M7 and V1 to V6, 0 antenna violations and 0 router markers. The
fanout self-test stopped on the shared write term, ``make eco-bench-start`` failed all five runs
of the change on 1.3's RTL (``release 1.3 fails all 5 runs of the change``), and every check of
``make eco-checks`` passed with its self-test (17,926 of 17,926 scan flops on chains, one spare
flop used and on a chain). Sign-off of the ECO layout, with the layout's hash written beside its
parasitics, ended:

::

    PASS  frozen       9 of 9 items passed, 154 s
    PASS  slack        42 of 42 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 530 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=58739 power_mw=101.17 setup_slack_ns=0.051236 hold_slack_ns=0.005623
    SIGNOFF PASS rfc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 808 s, with the figures of the recording run; its record check found the run equal to the
rows of ``runs/signoff.csv``. It counts 30 passed checks where the recording run printed 29; that
run's report was not kept, so which check makes the difference was not read. ``make eco-paths`` gave the same slack through the change as in the table
above, and the hold report classified all 4,739 hold buffers and passed.

``make handoff`` built release 1.3.1's views from the ECO layout and read each back: the abstract
with 1,383 pins, the netlist with its 24 macros and 130 clock gates, one Liberty view a corner
(worst setup +60.2, +167.5 and +220.9 ps and hold +13.8, +8.3 and +5.6 ps at SS, TT and FF in the
layout tool's timer), which agree with the block within 5.3, 3.2 and 1.6 ps at SS, TT and FF at
the eight checked ports, as 1.3's did, and the written constraints of both modes, which leave no
endpoint unconstrained and read back +52.3 ps of setup and +13.7 ps of hold in func mode at SS
(sign-off +51.2 and +13.7) and +196.6 and +13.7 ps in shift mode. Its per-SRAM table equals
``doc/sram_clock_table.rst``, which was drawn from the same ECO layout.

Runs that did not end: a first release run on a clean clone of commit 699fd6a was stopped during
the sign-off of rfc_eco2, because its design description still held the 17 bench runs that the
design check refuses; its rfc sign-off (SIGNOFF PASS, 30 passed), ECO, ``eco-bench-start``,
fanout self-test and ECO checks had passed. A second, on commit 49b1e93, was cut off by a machine
restart before it ended, and nothing of it was kept. The run above is the third.

CI (``.ci/run``) on a clean clone with an empty HOME passed in 10 min 57 s on commit 49b1e93,
beside a release run. On commit 922022f, started from a shell with no environment but PATH, it
failed in ``make eco-bench-start`` (``No rule to make target
'build/eco2/bench_start/models/fakeram7_256x32.v'``), because the bench takes the kit's memory
models from the flow's install place, which only the machine's environment named. The tool
include now gives that place and the kits' Python a default, and on commit b6383b9 CI passed
from the same bare shell in 7 min 33 s, alone on the machine.

Not checked: the antenna check is not applicable, because the kit has no antenna rules, so the
script's count of zero antenna violations checks nothing either. A refusal and a clear of bit 3 in
one cycle cannot happen (G4) and has no test. The layout tool's timer gave +64.7 ps of setup and
+24.6 ps of hold through the change, against the figures above on sign-off's parasitics; the two
were not compared path by path.
