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

![Release 1.3.1: the spare cells that ECO 2 uses](doc/eco2_layout.png)

Release 1.3.1's layout, drawn from the ECO layout's DEF by `make eco-image` at commit a36bb23, with the 18 spare cells
of the change marked. They lie in six groups beside the register block, north of the tile cache
and east of the header cache memories.

## Status

Release 1.3.1 (commit a36bb23) is the current release. It is release 1.3 with one change of
function made in metal alone on 1.3's spare cells (ECO 2): a write to a base register while
STATUS.idle is 0 is refused and sets STATUS bit 3 (base_refused), where 1.3 took it. On a clean
checkout of it, `make signoff` ended SIGNOFF PASS for `rfc` and for `rfc_eco2` (`runs/eco2.rst`).

Main holds release 1.3.1's function in its RTL and testbench, where ECO 2's patches now stand, and
the first job of release 2.0, the 1066 MHz speed grade: level `rfc_1066` with its locked limits,
constraints that take the grade's period, a testbench that follows the clock period
(`runs/bench_periods.rst`) and a trial layout at 937.5 ps through global route
(`runs/trial_1066.rst`). Release 2.0 is neither closed nor signed off. The trial meets 937.5 ps at
global route with +9.3 ps (OpenSTA, estimated wires) and only 17 endpoints below +20 ps, all behind
`axi_wready` and `axi_awready`, but its clock tree misses the insertion delay and skew limits
(413.4 ps and 112.5 ps at global route, where 1.3 had 366.2 ps and 77.5 ps) and it takes 5,458 hold
buffers against 1.3's 4,739. The closure follows on the locked testbench.

On main, `make signoff` builds the rolled-in RTL at 1.0 GHz in `build/rfc` and signs that layout
off at level `rfc`. It is not a release, because release 1.3.1 was made in metal on 1.3's layout and
release 2.0 will be closed at 937.5 ps, and it was not run in this state. `make trial-1066` builds
the trial.

| Release 2.0 trial, 937.5 ps | Limit | Measured | Run |
|---|---|---|---|
| Placed setup, SS, ideal clocks | within 47 ps of the period (plan) | +20.0 ps, TNS 0 | `make trial-1066`, placement report |
| Setup at global route, SS | 0 ps or better at sign-off | +24.2 ps (layout tool), +9.3 ps (OpenSTA) | `make trial-1066`, `make endpoint-classes` |
| Endpoints below +20 ps, SS | none, by the closure | 17, all from `axi_wready` and `axi_awready` | `make endpoint-classes` |
| Hold at global route, SS | 0 ps or better | +8.0 ps (layout tool) | `make trial-1066` |
| Insertion delay and skew, global route | at most 350 ps and 80 ps | 413.4 ps and 112.5 ps, missed | clock report on the trial |
| Hold buffers | no more than 1.3's 4,739 | 5,458 (3.68% of area) | cell share report on the trial |
| Bench at 0.9375 and 1.0 ns | every run passes | 16 of 16 at both levels, 18 runs also at 0.8 and 1.25 ns (`runs/bench_periods.rst`) | sign-off bench check of `rfc_1066` and `rfc` |
| Throughput at 0.9375 ns | 2.0 rows and 1.0 row pair a cycle | 2.00 and 1.00 | sign-off bench check of `rfc_1066` |
| Coverage and mutants, rolled-in RTL | 90%; 26 of 30 and 14 of 20 | 99.81% and 99.43%; 28 of 30 and 19 of 20 at both levels | CI's function checks, mutant checks of both levels |

The figures below are release 1.3.1's. Where 1.3's differ, its figure follows in brackets. The make
targets of ECO 2 that they name (`eco-bench`, `eco-paths` and the like) are those of commit a36bb23.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fetch rows per cycle on a stream of hits | at least 2.0 | 2.00 | sign-off goals check, run `workload` |
| Compressor row pairs per cycle on a stream of tiles | at least 1.0 | 1.00 (content 2.58:1) | sign-off goals check, run `workload` |
| Hit latency | at most 6 cycles | valid 5 cycles after acceptance, taken at the 6th edge | bench run `workload` |
| Setup, func, SS / TT / FF, routed | 0 ps or better | +51.2 / +161.6 / +214.7 ps (+50.9 / +161.6 / +216.1) | whole sign-off run |
| Setup, shift, SS | 0 ps or better | +196.6 ps | whole sign-off run |
| Hold, both modes, SS / TT / FF | 0 ps or better, +5 ps at FF (release goal) | +13.7 / +8.2 / +5.6 ps | whole sign-off run |
| Insertion delay to every flop and SRAM clock pin, SS with derate | at most 350 ps, 15 ps in hand | 332.6 ps | `make clock-report` |
| Skew across those sinks | at most 80 ps, 5 ps in hand | 64.1 ps | `make clock-report` |
| SRAM clock pins ahead of their launching flops | about 28 ps | see the per-SRAM table (estimates) | `make clock-report`, doc/sram_clock_table.rst |
| Power on the workload, TT | at most 110 mW (release goal) | 101.2 mW (1.2: 163.5) | sign-off power and goals checks |
| Hold buffers | at most 10% of standard-cell area | 3.22% (4,739 cells) | `make clock-report` |
| Hold buffers, count | at most 3,100 (release 1.3's goal) | 4,739, missed and listed in `signoff/pending` | `make clock-report`, `make hold-report` |
| SLVT cells | at most 32% | 3.39% | `make clock-report` |
| Static IR drop, 3 mW per SRAM | at most 3% | 1.66% (worse rail) | sign-off ir check |
| Clock slew at TT | at most 60 ps | 31.3 ps | sign-off clocks check |
| Port register skew, SS | at most 50 ps | 21.7 ps | sign-off clocks check |
| DRC, routing, LVS | clean | clean | sign-off drc, routing and lvs checks |
| Outline, frozen at RTL freeze | at most 34,116.2 um2 | 225.234 x 151.470 um, 34,116.2 um2 | sign-off goals check, `make check-floorplan` |
| Signal pins | at release 1.0's places | 1,381 of 1,381 | `make check-floorplan`, sign-off frozen check |
| Cells | about 50,000 (estimate), at most 100,000 | 58,739 in the patched RTL's synthesis (58,934), DEC_LANES = 2 | sign-off size check |
| Scan chains | eight, balanced within one flop | 17,926 flops (17,925), chains traced from the layout and each flushed on the routed netlist | `make scan-flush`, `make check-floorplan` |
| Control outputs after reset | none unknown | 25 of 25 known on the routed netlist | `make xcheck` |
| Spare cells | a group within about 25 um of every register, 1% to 2% of the area | 104 groups, 1,768 cells, 18 used by ECO 2; farthest register 20.7 um | `make spare-report` |
| Base writes while busy | refused, STATUS bit 3 set (release 1.3.1) | refused; the change's five tests fail on 1.3's RTL | patched bench, `make eco-bench`, `make eco-bench-start` |
| Metal-only change | no cell added, moved or resized; base layers, tree, pins and power-only layers as in 1.3 | 0 added, 0 moved, 0 resized; frozen check passes | sign-off frozen and goals checks of `rfc_eco2` |
| Nets routed again | at most 100 (twice the estimate of 50) | 52 | sign-off frozen check of `rfc_eco2` |
| Paths through the change | 0 ps or better | setup +80.3 ps (func SS), hold +24.1 ps (FF) | `make eco-paths` on sign-off's parasitics |
| RTL line and branch coverage | at least 90% | 99.8% and 99.4% | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 95% on the patched RTL | sign-off mutants check |
| Per-SRAM clock table | all 24 macros and their clock gates | doc/sram_clock_table.rst | `make sram-table-doc` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | release 1.3.1's built and read back | `make handoff` |

The figures come from the whole sign-off run of `rfc_eco2` that recorded `runs/signoff.csv` on the
ECO layout (DEF sha256 27059770, from 1.3's 851b4f24) and from the project's scripts on the same
layout; the release run on a clean checkout rebuilt both DEFs (`runs/eco2.rst`, Release run). The SRAMs have typical views
only, so timing, power and IR drop that involve them are estimates. The compressor's rate holds while
rows pack to 64 bits or less (2.5:1) and writes are answered within about 24 cycles (RFC block
specification, Pipelines); on raw content the bench measures 0.22 pairs a cycle.

Open points: the hold buffer count of 4,739 misses release 1.3's goal of 3,100 after three attempts;
most of it is needed by sign-off (the input class at SS, the SRAM inputs' 50 ps hold at FF, scan
shift at FF), and `signoff/pending` lists it. One SRAM clock gate hangs from a tree tap 209 um away
and sees 134 ps of clock slew at TT, within its Liberty limit. A metal-only change leaves the tree
and the repair as they are, so release 1.3.1 keeps both as 1.3 has them. The drop from 1.1 to 1.2 in shift-mode
hold at SS was traced to a path but not to its change, since 1.1 was not rebuilt. OpenSTA, and so
sign-off, reads the early edge of a gate with two inputs on one net later than the layout tool, and
such pin groups remain in the netlist; the
two mutant survivors that were argued are proved by invariant harnesses under stated rules of their
surroundings, not at the ports (doc/verification.rst). ECO 2's 29 hand mutants run on the rolled-in
RTL as `make hand-mutants`, outside `make signoff` and CI.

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
| 1.3.1 | a36bb23 | ECO 2 on the routed layout of 1.3, in metal only on its spares: base register writes refused while busy, STATUS bit 3; the project's checks count a used spare flop on a chain and a used spare as used | `make signoff` on a clean checkout, SIGNOFF PASS for `rfc` and `rfc_eco2`, then `make handoff` of 1.3.1's views, `runs/eco2.rst`, Release run |

Releases are named by commit, and each is rebuilt by a checkout of its commit and `make signoff`
(then `make handoff` for its views). Commits after 1.0, 1.1, the 1.2 candidate, 1.2 and 1.3 change
only documents and records. Release 1.1 was built from the RTL of 1.0 and the ECO's patches and
script, and release 1.3.1 the same way from release 1.3, so at their commits `make signoff` builds
both layouts. Releases 1.3 (a8da473) and 1.3.1 (a36bb23) need the machine's environment, which names
the flow's install place (`FLOW_HOME`) and the kit's Python (`PYTHON_EXE`). From a bare shell,
1.3.1 is rebuilt from commit b6383b9, whose tool include gives both defaults and whose other
changes are ECO 2's hand mutants and documents:

    git clone REPOSITORY rfc && cd rfc && git checkout b6383b9
    env -i PATH="$PATH" HOME="$(mktemp -d)" make signoff

That command was run as written on a fresh clone. It rebuilt 1.3's DEF (sha256 851b4f24) and 1.3.1's
(27059770) bit for bit and ended SIGNOFF PASS for `rfc` and `rfc_eco2` in 62 minutes 45 seconds
(`runs/trial_1066.rst`, Rebuilding 1.3.1).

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

It runs the sign-off command's function checks at level `rfc` (lock, design, bench, coverage,
mutants) and at level `rfc_1066` (lock, design, bench, with the bench at 0.9375 ns), synthesis,
floorplan and placement at 1.0 GHz with the floorplan check, the spare report and their
self-tests, sign-off's size, structure, equiv and rtl checks on the first placed layout
(`make placed-check`), equivalence of the placed netlist with the RTL and the early sign-off runs
of both levels on the placed layout. On a clean clone of commit 8ade27e with an empty HOME and no
other environment, `.ci/run` passed in 9 minutes 13 seconds.

`make signoff` builds the layout in `build/rfc` from a clean checkout to the GDS (about 3 minutes on
8 threads), runs the clock report, the scan flush, the reset check and the spare report, each with
its self-test, on the routed layout, and the whole sign-off run of `rfc`. `make handoff` then builds
the hand-off views into `build/handoff/`, as the integration notes describe. `make trial-1066` takes
the flow at 937.5 ps through global route in `build/trial_1066`, and `make endpoint-classes` lists a
layout's endpoints below +20 ps by class (with `CORE_PERIOD_PS=937.5` for the fast grade). Other
targets: `make bench-verilator` and `make bench-sim` run the testbench in Verilator and in the
four-state simulator (`BENCH_PERIOD_NS` sets the clock period), `make hand-mutants` runs the base
register guard's hand mutants, `make mutant-proof` proves a surviving mutant equivalent,
`make model` runs the protocol models, `make hold-report` sorts the hold buffers by cause, and
`make layout-image` and `make sram-table-doc` write the picture above and the per-SRAM clock table.

The tool-specific part of the build (synthesis, layout, simulation and equivalence tools, with their
versions and which runs each step) is in `tools/`. The sign-off command `signoff` is needed as
installed; the project configures it in `signoff/` and writes no check of its own in its place.
