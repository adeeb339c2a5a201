ECO 2: base writes refused while the block is busy
==================================================

Release 1.3 took a write to a base register at any time, and the interface only asked software to
change a base while idle. A fill copies its bases when it starts and the write master copies a base
when it forms a tile's data address, so a base changed while busy sent the later beats of a tile, or
the next tiles of a picture, to other slots. Release 1.3.1 refuses a write to TILE_BASE0 to 3 or
HDR_BASE0 to 3 while STATUS.idle is 0. The register keeps its value and STATUS bit 3
(base_refused) is set, to be cleared by writing 1. The access still ends with status 0, so the ring
node and the ring protocol stay as they are. The rule is in the RFC block interface (Registers,
Where requests meet) and the RFC block specification (Base registers).

The change is made in metal alone on the routed database of release 1.3 (commit a8da473), which
rtl/, tb/ and the flow keep building unchanged. It only connects spare cells that 1.3's layout
already carries: no cell is added, moved, resized or removed, fill and taps included, so the base
layers stay those of 1.3. make applies the patches here to copies under ``build/eco2/src``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``rtl.patch``
     - rfc_regs decodes a base write from the access, ANDs each of the eight base load enables with
       idle, and keeps base_refused, which a refused write sets, a STATUS write with data bit 3 at 1
       clears and the core reset clears. STATUS reads it as bit 3.
   * - ``tb.patch``
     - The reference model's STATUS bit 3, a wait in ``program_bases`` until the bench's own work
       has ended, and the six tests of the change: a write refused while busy (``base_refused``),
       the clear of bit 3 (``base_clear``), a core reset in mid-traffic (``base_core_reset``), a
       ring reset alone during a refused write (``base_ring_reset``), fetch responses held behind
       a low ``fetch_rsp_ready`` (``base_held_responses``) and writes taken while idle
       (``base_idle``). They run as later phases of the locked runs ``registers``,
       ``backpressure``, ``core_reset`` and ``ring_reset``, and each can also run alone.
   * - ``eco2.tcl``
     - The layout change, run by ``make eco``.
   * - ``eco.mk``
     - Patches, synthesis of the patched RTL, the layout change and its GDS, ``make eco-bench``
       (the twelve locked runs and each test of the change alone, on the patched copy),
       ``make eco-bench-start`` (the five tests of ``ECO_START_RUNS`` on 1.3's RTL, each of which
       must fail), ``make eco-fanout-selftest``, the project's checks on the ECO layout
       (``make eco-checks``: floorplan check, clock report, scan flush, reset check and spare
       report, each with its self-test), the slack through the change (``make eco-paths``), the
       picture (``make eco-image``) and ``make signoff-eco``, which runs them all with sign-off of
       rfc_eco2 and the hold report. ``make signoff`` ends with it.
   * - ``mutants.txt``, ``mutants.py``
     - Hand mutants of the RTL change, each one or two line edits of the patched ``rfc_regs.sv``,
       and their runner. ``make eco-mutants`` builds the patched bench for each mutant in a folder of
       its own and runs the change's tests, then the locked runs, until one fails. A control
       mutant that changes nothing must pass them all, and every other mutant must fail a run.
       ``make eco-mutants-selftest`` gives the runner a line that is not in the RTL and a mutant
       that only adds a comment, and expects it to fail on both. Neither target is part of
       ``make signoff`` or CI.
   * - ``change_paths.tcl``
     - Worst setup and hold slack through the outputs of the change's spares, one corner and mode
       a session, on sign-off's parasitics of the ECO layout.
   * - ``design.json``
     - The design description of the patched sources, with the twelve locked runs, for sign-off's
       configuration ``signoff/rfc_eco2.toml``.

``ECO_START_RUNS`` holds ``base_refused``, ``base_clear``, ``base_core_reset``,
``base_ring_reset`` and ``base_held_responses``. ``base_idle`` is left out, because a base write
taken while idle behaves exactly as in release 1.3, so that test passes there as well (Design
review, G4). With the patched testbench of commit 165bed3, ``make eco-bench`` passes all 18 runs
on the patched RTL, and ``make eco-bench-start`` fails all five on 1.3's. With the same testbench,
``make eco-mutants`` killed all 29 mutants of ``mutants.txt``, and the control passed all 18 runs
(``runs/eco2.rst``, Hand mutants). The tests and their
results are described in RFC block verification, Base writes refused in release 1.3.1.

The layout change
-----------------

``eco2.tcl`` opens ``build/rfc/final.odb`` and finds every object by query: registers by their RTL
names, and the logic between them by its connections. Each base register's 28 flops take D from a
select steered by one load net. Behind it is the register's load cell, an AO21 that ORs the core
reset into the AND of the write term (access and access_write) and the register's own address
decode. The decode is the one input that no other base load shares, and each of the eight is gated
with idle at that pin. Idle is found at the flush's AND gate, as the one input that no register of
u_regs, no port and not the core reset synchronizer drives, and it must also reach STATUS bit 0, so
the guard takes idle where CTRL.flush takes it. Each of these queries must find one object, so a
layout that differs from 1.3's stops the script instead of changing the wrong net.

The change takes 17 gates and the spare flop, from groups g070, g071, g077, g080, g089 and g100
near u_regs. The record of the ECO (``runs/eco2.rst``) gives the spare map with each cell, its group
and its distance to its loads.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Function
     - Spares
     - Logic
   * - Base load enables
     - 8 AND2 or AO22
     - the register's own decode ANDed with idle, into its load cell
   * - Base write while busy
     - NAND2, XOR2, OR2, NOR2
     - NAND2 of the write term and the AND of the four upper address bits' complements. XOR2 of
       address bit 3 and the complement of bit 2, which is 1 when bits 3:2 name no base register.
       OR2 of that with idle. The NOR2 of the two gives the refusal.
   * - Flag
     - SDFH, NAND2, OA21, OAI21
     - NAND2 of the write term and the STATUS decode. The OA21 keeps the flag unless that write
       carries data bit 3 at 1. The OAI21 of the refusal, the kept flag and the active-low core
       reset drives the flop's D.
   * - STATUS bit 3 read
     - NAND2, OA21
     - NAND2 of the flag and the active-low core reset. The OA21 sits between the complemented
       read value of bit 3 and the select of ring_read_data[3], and pulls it low when STATUS is
       read with the flag set.
   * - Total
     - 17 gates, 1 flop
     -

A spare is free while each of its inputs is on its group's tie nets and its output drives nothing.
Each function takes the nearest free spare of its kind to the pins that it meets (its loads and the
drivers of its inputs). An AND term takes an AND2 where the nearest AND-type spare is one, and
otherwise an AO22 whose second pair stays tied low. Each pin that the change uses leaves its tie
net for the change's net, the spare's output drives a new net named ``eco2_`` and the function, and
the other pins stay tied. Spares and tie nets are kept from repair, so the script lifts that mark
for each edit and sets it again. The spares keep their names, since sign-off's frozen check knows
cells by name.

ASAP7's scan flop has only an inverting output, so its QN holds base_refused and D takes the
complement of the flag's next state. The next state is the refusal, or the flag without a clear,
and 0 while the core reset is asserted. The reset comes from the net ahead of the inverter that
feeds the base loads' reset input.

The flop's D, SI and SE were tied low, and its clock pin was already on a leaf of the tree. Its SI
and SE join chain 5, 6 or 7, the three chains that are one flop short, after the flop of those
chains nearest to it, and it takes that flop's scan enable. In the first run that flop was
u_regs.miss_count[3] on chain 6, 0.9 um away, so chains 0 to 4 and 6 hold 2,241 flops and chains 5
and 7 hold 2,240. The script traces the eight chains from scan_in to scan_out, through repair's
buffers and inverter pairs and the test_mode gate at each chain end, and stops if they differ by
more than one flop.

Only the nets whose pins changed lose their wires, and the incremental global router and the
detailed router route them again. Nothing is placed, so the fill stays. The script has no repair
step. A setup, hold or slew miss on a new path would be fixed with spare buffers or inverter pairs
or another choice of spare, because no cell may be added or resized.

The script stops when any of these checks fails:

- Each gated pin must reach base registers only, or a CTRL or STATUS write would be dropped in
  traffic as well. ``make eco-fanout-selftest`` runs the check on the write term that the base loads
  share, which also feeds CTRL and STATUS, and expects it to stop there.
- No cell of 1.3 may be added, moved, resized or removed. The script compares every cell's name,
  place, orientation and master with the start layout.
- The antenna check and the detailed router's own DRC check must report nothing. Note that the kit
  has no antenna rules, so the antenna check has nothing to find.
- The scan chains must stay within one flop of each other.
- Placement, macros and supplies must pass the flow's own checks.
- The wires of the rerouted nets, read back from the written DEF, must leave M8, M9, V7 and V8
  alone, since those carry only power.

The script then writes the layout, the spare map (``reports/eco2_spares.txt``) and the worst setup
and hold slack of the block and of the paths through the change. Sign-off's configuration
``signoff/rfc_eco2.toml`` holds the result to 1.3's base layers, clock tree, pins, pin order,
outline and power-only layers, with no cell added, moved or resized and at most 100 nets routed
again, twice the 50 nets that the change was counted to rewire.
