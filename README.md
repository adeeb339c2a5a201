# RFC block

The RFC block is the field/frame reference compressor and tile cache of one decode pipe of a
broadcast transcoder. It compresses reconstructed 16x16 tiles losslessly, field by field, on their
way to two LPDDR5X channels, one row pair a cycle, and serves motion compensation two rows a cycle
from a 64-tile cache of decompressed tiles. It is built flat in ASAP7 at 1.0 GHz, with about 58,900
cells and 24 SRAM macros, each clocked through a clock gate of its own.

![Routed layout: macros by unit, cell density, clock trunk and pins](doc/layout.png)

The routed block on its 225.2 x 151.5 um die, drawn from the routed DEF by `make layout-image`.
The tile cache's twenty macros stand in five slices east of center, the staging register files and
header cache memories along the north edge. The clock enters at the southwest corner and runs on a
trunk to the root near the sinks' centroid. Grey shows the standard cells' share of the rows, and orange marks the 104 spare cell groups.

## Status

Release 1.3 (commit a8da473) is the current release. It is release 1.2's function on a new
implementation: every SRAM port is clocked through a clock gate of its own, enabled by the port's
enable, which brings power on the sign-off workload from 163.5 to 101.2 mW, and the hold repair no
longer puts in buffers that no sign-off corner or mode needs. The ports, every signal pin, the
outline, the floorplan and the scan plan are those of 1.2, so a parent routed to 1.0, 1.1 or 1.2 keeps
its routing. On a clean checkout of it, the flow built the layout to GDS, the project's own scripts
passed on the routed layout with their self-tests (floorplan and pin check, clock report, scan flush,
reset check, spare report), and the whole sign-off run of `rfc` ended SIGNOFF PASS (30 passed, the
lock, frozen, goals and record checks among them) in both modes at SS, TT and FF with extracted
parasitics (`runs/release_1_3.rst`). `make handoff` then built every view and read each back.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fetch rows per cycle on a stream of hits | at least 2.0 | 2.00 | sign-off goals check, run `workload` |
| Compressor row pairs per cycle on a stream of tiles | at least 1.0 | 1.00 (content 2.58:1) | sign-off goals check, run `workload` |
| Hit latency | at most 6 cycles | valid 5 cycles after acceptance, taken at the 6th edge | bench run `workload` |
| Setup, func, SS / TT / FF, routed | 0 ps or better | +50.9 / +161.6 / +216.1 ps | whole sign-off run |
| Setup, shift, SS | 0 ps or better | +196.6 ps | whole sign-off run |
| Hold, both modes, SS / TT / FF | 0 ps or better, +5 ps at FF (release goal) | +13.7 / +8.2 / +5.6 ps | whole sign-off run |
| Insertion delay to every flop and SRAM clock pin, SS with derate | at most 350 ps, 15 ps in hand | 332.6 ps | `make clock-report` |
| Skew across those sinks | at most 80 ps, 5 ps in hand | 64.1 ps | `make clock-report` |
| SRAM clock pins ahead of their launching flops | about 28 ps | see the per-SRAM table (estimates) | `make clock-report`, doc/sram_clock_table.rst |
| Power on the workload, TT | at most 110 mW (release goal) | 101.2 mW (1.2: 163.5) | sign-off power and goals checks |
| Hold buffers | at most 10% of standard-cell area | 3.22% (4,739 cells) | `make clock-report` |
| Hold buffers, count | at most 3,100 (release goal) | 4,739, missed and listed in `signoff/pending` | `make clock-report`, `make hold-report` |
| SLVT cells | at most 32% | 3.39% | `make clock-report` |
| Static IR drop, 3 mW per SRAM | at most 3% | 1.66% (worse rail) | sign-off ir check |
| Clock slew at TT | at most 60 ps | 31.3 ps | sign-off clocks check |
| Port register skew, SS | at most 50 ps | 21.7 ps | sign-off clocks check |
| DRC, routing, LVS | clean | clean | sign-off drc, routing and lvs checks |
| Outline, frozen at RTL freeze | at most 34,116.2 um2 | 225.234 x 151.470 um, 34,116.2 um2 | sign-off goals check, `make check-floorplan` |
| Signal pins | at release 1.0's places | 1,381 of 1,381 | `make check-floorplan`, sign-off frozen check |
| Cells | about 50,000 (estimate), at most 100,000 | 58,934 (DEC_LANES = 2) | sign-off size check |
| Scan chains | eight, balanced within one flop | each flushed on the routed netlist | `make scan-flush` |
| Control outputs after reset | none unknown | 25 of 25 known on the routed netlist | `make xcheck` |
| Spare cells | a group within about 25 um of every register, 1% to 2% of the area | 104 groups, 1,768 cells; farthest register 20.7 um | `make spare-report` |
| RTL line and branch coverage | at least 90% | 99.8% and 99.4% | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 95% | sign-off mutants check |
| Per-SRAM clock table | all 24 macros and their clock gates | doc/sram_clock_table.rst | `make sram-table-doc` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back | `make handoff` |

The figures come from the whole sign-off run that recorded `runs/signoff.csv` on the release layout
(DEF sha256 851b4f24) and from the project's scripts on the same layout; the release runs on clean
checkouts rebuilt the same DEF (`runs/release_1_3.rst`, Release run). The SRAMs have typical views
only, so timing, power and IR drop that involve them are estimates. The compressor's rate holds while
rows pack to 64 bits or less (2.5:1) and writes are answered within about 24 cycles (RFC block
specification, Pipelines); on raw content the bench measures 0.22 pairs a cycle.

Open points: the hold buffer count of 4,739 misses the release goal of 3,100 after three attempts;
most of it is needed by sign-off (the input class at SS, the SRAM inputs' 50 ps hold at FF, scan
shift at FF), and `signoff/pending` lists it. One SRAM clock gate hangs from a tree tap 209 um away
and sees 134 ps of clock slew at TT, within its Liberty limit. The drop from 1.1 to 1.2 in shift-mode
hold at SS was traced to a path but not to its change, since 1.1 was not rebuilt. OpenSTA, and so
sign-off, reads the early edge of a gate with two inputs on one net later than the layout tool, and
such pin groups remain in the netlist; no metal-only change has yet been made with the spares; the
two mutant survivors that were argued are proved by invariant harnesses under stated rules of their
surroundings, not at the ports (doc/verification.rst).

### RTL freeze

The RTL was frozen at commit 2b26924. It changed after the freeze twice, each time for a reason
from a report or a change request: the seventh whole sign-off run missed the compressor's rate
(0.81 row pairs a cycle), and commit 67195fe added the pair buffer ahead of the compressor and the
early rewrite grant, after a review of the changed plan (doc/design_review.rst, P1 to P11) and new
runs of the protocol models; and ECO 1 (release 1.1), made first on the layout, came into the RTL
with release 1.2 (commit 74a5eef). The outline stayed as frozen. Coverage and mutants run in CI.

## Releases

| Release | Commit | What changed | Run behind it |
|---|---|---|---|
| 1.0 | 28e4bce | first release | `make signoff` and `make handoff` on a clean checkout, SIGNOFF PASS (28 passed), `runs/closure.rst`, Release run |
| 1.1 | 5202a24 | ECO 1 on the routed layout of 1.0: fields filled with a read error end invalid | `make signoff` and `make handoff` for both layouts on a clean checkout, SIGNOFF PASS for `rfc` and `rfc_eco1`, `runs/eco1.rst`, Release run |
| 1.2 candidate, not released | 4c7d087 | ECO 1 in the RTL and testbench, a new layout with 104 spare cell groups; signal pins moved along their edges, and the SS view check fails (misses) | `make signoff` and `make handoff` on a clean checkout, SIGNOFF PASS (29 passed, the lock check among them), `runs/release_1_2.rst`, Release run |
| 1.2 | e2130a3 | the candidate's content with release 1.0's pins held (table, floorplan check, frozen table), SRAM clock buffers one to a tap net, the ring reset buffer kept, synthesis without the wide joined-input cells, input hold repair, shift ports on a virtual clock | layout, project scripts and whole sign-off (`--record`) on a clean checkout, SIGNOFF PASS (29 passed), then `make handoff`, `runs/release_1_2.rst`, Release run |
| 1.3 | a8da473 | SRAM clocks gated by their enables, gates sized at the macro pins, latest tree branches trimmed, hold repair with the budgets read on wires and no margin at the tree step, power goal, spare step robust to the placement seed | `make signoff` on a clean checkout, SIGNOFF PASS (30 passed), then `make handoff`, `runs/release_1_3.rst`, Release run |

Releases are named by commit, and each is rebuilt by a checkout of its commit and `make signoff`
(then `make handoff` for its views). Commits after 1.0, 1.1, the 1.2 candidate, 1.2 and 1.3 change
only documents and records.
Release 1.1 was built from the RTL of 1.0 and the ECO's patches and script, which left main with
release 1.2 (commit 5202a24 holds them); on main, `make signoff` builds release 1.2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, top `rfc` |
| `models/` | Behavioural model of the staging register file macro |
| `tb/` | Self-checking testbench, reference model, AXI memory and ring master |
| `model/` | Murphi models of the ordering rules (`make model`, outside CI) |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | Floorplan, power grid, scan and placement scripts, in OpenROAD's commands |
| `tools/` | The tool-specific part: synthesis script, equivalence job, make include, versions |
| `scripts/` | Own checks (floorplan, clock report, hold report, scan flush), pictures, hand-off scripts |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items |
| `doc/` | Specification, interface, floorplan, verification, design review, integration notes |
| `runs/` | Table and records of the runs that decided something |
| `tests/cases/` | Mutants of the RTL, as patches, for the mutant proof |

## Building and testing

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, OpenROAD,
KLayout and the sign-off command `signoff`, as well as the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. `build/` holds every result, and `make` rebuilds them
from the committed files.

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants),
synthesis, floorplan and placement with the floorplan check, the spare report and its self-test,
sign-off's size, structure, equiv and rtl checks on the first placed layout (`make placed-check`),
equivalence of the placed netlist with the RTL, and the early sign-off run on the placed layout.
`make signoff` builds from a clean checkout to the GDS (about 3 minutes on 8 threads), runs the
clock report, the scan flush, the reset check and the spare report, each with its self-test, on
the routed layout (about 14 minutes), and then the whole sign-off run (about 24 minutes; 40 minutes
in all for release 1.3's clean-checkout run). `make handoff` then
builds the hand-off views into `build/handoff/` (about 13 minutes), as the integration notes
describe. Other targets: `make bench-verilator` and `make bench-sim` run the testbench in Verilator
and in the four-state simulator, `make mutant-proof` proves a surviving mutant equivalent,
`make model` runs the protocol models, `make hold-report` sorts the hold buffers by cause, and
`make layout-image` and `make sram-table-doc` write the picture above and the per-SRAM clock
table.

The tool-specific part of the build (synthesis, layout, simulation and equivalence tools, with their
versions and which runs each step) is in `tools/`. The sign-off command `signoff` is needed as
installed; the project configures it in `signoff/` and writes no check of its own in its place.
