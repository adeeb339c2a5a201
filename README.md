# RFC block

The RFC block is the field/frame reference compressor and tile cache of one decode pipe of a
broadcast transcoder. It compresses reconstructed 16x16 tiles losslessly, field by field, on their
way to two LPDDR5X channels, one row pair a cycle, and serves motion compensation two rows a cycle
from a 64-tile cache of decompressed tiles. It is built flat in ASAP7, with about 65,000 cells and
24 SRAM macros, each clocked through a clock gate of its own. One layout is closed at 937.5 ps for a
1066 MHz grade and signed off at that grade and at 1.0 GHz. One hard block serves all four decode
pipes: the parent ties its two ring_node_id pins to the pipe's node number on the register ring.

![Routed layout: macros by unit, cell density, clock trunk and pins](doc/layout.png)

Release 2.2's routed block on its 225.2 x 151.5 um die, drawn from the routed DEF by `make layout-image`.
The tile cache's twenty macros stand in five slices east of center, the staging register files and
header cache memories along the north edge. The clock enters at the southwest corner and runs on a
trunk to the root near the sinks' centroid. Grey shows the standard cells' share of the rows, and orange marks the 105 spare cell groups.

![Release 1.3.1: the spare cells that ECO 2 uses](doc/eco2_layout.png)

Release 1.3.1's layout, drawn from the ECO layout's DEF by `make eco-image` at commit a36bb23, with the 18 spare cells
of the change marked. They lie in six groups beside the register block, north of the tile cache
and east of the header cache memories.

## Status

Release 2.2 (commit 03dacab) is the current release: release 2.1 with a fault of the ring node
mended, laid out again and signed off at both grades on one netlist, DEF and GDS. The ring node's
view of the core reset is clocked into `ring_clk` again, since the node reads it as data, and the
node answers one `ring_clk` edge after the core's acknowledge falls, so a core reset at any moment of
a ring access ends it with status 1. The SRAM clock gates are sized and hung for lower slew, and the
routed ECO stage takes out the hold buffers that the extracted wires do not need. The testbench is
the locked one, which ties the node number pins.

The whole sign-off runs end SIGNOFF PASS at `rfc_1066` and at `rfc` on one layout, with 29 checks
passed at each, gatesim among them. On a clean checkout with an empty HOME, `make signoff` rebuilt
the layout bit for bit, ended SIGNOFF PASS at both levels and then failed on the one project check
that misses, the clock report's slew check at every clock pin, at SS alone and better than release
2.0's listed figure; `make handoff` then passed (`runs/release_2_2.rst`, Release run).

| Target | Limit | Measured, `rfc_1066` / `rfc` | Run |
|---|---|---|---|
| Fetch rows per cycle on a stream of hits | at least 2.0 | 2.00 / 2.00 | sign-off goals check, run `workload` |
| Compressor row pairs per cycle, writes answered 24 cycles after their last beat | at least 1.0 | 1.00 / 1.00 (content 2.58:1) | sign-off goals check, run `workload` |
| Compressor row pairs per cycle, writes answered 0 to 24 cycles after their last beat | 1.0 | 1.000 at 0, 12, 16, 20 and 24 cycles, at 1.0 and 0.9375 ns | `make compressor-rate` |
| Hit latency | at most 6 cycles | taken at the 6th edge | bench run `workload` |
| Core reset during a ring access | one response, status 1 | every trial of 18 runs at 7, 20 and 35 ps a gate | `make ring-core-reset` |
| Setup, func, SS / TT / FF, routed | 0 ps or better | +69.4 / +167.8 / +212.0 ps; +131.9 / +230.3 / +274.5 ps | whole sign-off runs |
| Setup, shift, SS | 0 ps or better | +137.1 ps / +199.6 ps | whole sign-off runs |
| Hold, func SS / TT / FF, shift FF | 0 ps or better, +5 ps at FF | +13.1 / +11.4 / +7.4, +7.1 ps at both | whole sign-off runs |
| Insertion delay to every flop and SRAM clock pin, SS | at most 350 ps, 15 ps in hand | 316.2 ps (2.1: 311.3) | `make clock-report` |
| Skew across those sinks | at most 80 ps, 5 ps in hand | 67.4 ps (2.1: 62.6) | `make clock-report` |
| Slew at every clock pin of the tree, SS and TT | at most 60 ps | 65.9 ps at SS, missed and listed in `signoff/pending`; 57.0 ps at TT (2.0: 70.9 and 65.8; 2.1: 77.8 and 72.0) | `make clock-report` |
| Clock slew at register pins, TT | at most 60 ps | 30.6 ps | sign-off clocks check |
| Port register skew, SS | at most 46.9 / 50 ps | 15.3 ps | sign-off clocks check |
| SRAM clock pins ahead of their launching flops | about 28 ps | 10.2 to 30.9 ps at SS, 24.5 ps on average; no SRAM path missed (estimates) | `make clock-report`, doc/sram_clock_table.rst |
| Power on the workload, TT | at most 117 / 110 mW | 109.6 / 105.0 mW | sign-off power and goals checks |
| Hold buffers | at most 10% of standard-cell area, and release 1.3's goal of 3,100 | 1.49%, 2,987 (2.1: 3,474) | `make clock-report`, `make hold-report` |
| SLVT cells | at most 32% | 5.42% | `make clock-report` |
| Static IR drop, 3.2 / 3 mW per SRAM | at most 3% | 1.75% / 1.67% (worse rail) | sign-off ir check |
| DRC, routing, LVS | clean | clean | sign-off drc, routing and lvs checks |
| Outline and signal pins | release 1.0's, and the two node number pins | 225.234 x 151.470 um, 1,381 of 1,381 pins of 1.0 and both new pins in place | `make check-floorplan`, sign-off frozen check |
| Cells | about 58,000 (plan), at most 100,000 | 64,643 in synthesis, DEC_LANES = 2 | sign-off size check |
| Scan chains | eight, balanced within one flop | 19,092 flops flushed on the routed netlist | `make scan-flush`, `make check-floorplan` |
| Control outputs after reset | none unknown | 25 of 25 known on the routed netlist | `make xcheck` |
| Spare cells | a group within about 25 um of every register | 105 groups, farthest register 20.5 um | `make spare-report` |
| Gate-level runs of the locked bench | every run passes | 24 of 24 items on the synthesized and final netlists | sign-off gatesim check |
| Node number from the pins | each block answers its own number only | four blocks on one ring pass on the RTL and the synthesized netlist | `make node-number`, `make node-number-netlist` |
| Ring node from any power-up state | no access nobody sent, ring idle until reset | 120 of 120 random start states pass in three orders of clocks and resets | `make ring-powerup` |
| Caches after a base change | rows and headers at the new bases | 6 of 6 runs pass | `make base-change` |
| Header read order with an AR slice and a full write table | no header read between a header write and its B | 6 of 6 runs; all three mutants fail | `make header-order`, `make header-order-mutant` |
| Register slice, one beat a cycle | AXI's handshake rules | 6 seeds pass, 7 of 7 mutants killed | `make slice-bench`, `make slice-mutants` |
| RTL line and branch coverage | at least 90% | 99.81% and 99.45% | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 95% / 93.3% and 95% | sign-off mutants check |
| Hand-off views | GDS, LEF, netlist once; Liberty, SPEF, SDC per grade | built and read back for grades 1066 and 1000; timing models within 6.6 / 4.2 / 3.0 ps of the block at SS / TT / FF | `make handoff` |

The figures come from the whole sign-off runs with `--record` on the layout of commit 38a5e46 (DEF
sha256 fe42142b) and from the project's scripts on that layout. The SRAMs have typical views only,
so timing, power and IR drop that involve them are estimates. The compressor's rate holds while rows
pack to 64 bits or less (2.5:1) and writes are answered within about 40 cycles (RFC block
specification, Pipelines).

Open points, each with its run in `runs/release_2_2.rst`: the slew check at every clock pin fails
at 60 ps at SS alone (65.9 ps, on nine SRAM and register file pins behind the smaller gate sizes and
seven tree buffer and clock gate inputs), better than release 2.0's listed 70.9 ps, and stands in
`signoff/pending`. The header cache SRAMs lead their launching flops by about 19 ps instead of 28,
because no earlier tap lies within 50 um of them. The core reset test's model has one delay for
every gate, and the node's wait after the acknowledge falls is only weakly covered: its mutant is
killed at 7 ps a gate alone, by one trial in each of two runs. The testbench was not run in the
four-state simulator at 0.9375 ns, and ECO 2's 29 hand mutants run at 1.0 ns, as `make
hand-mutants`, outside `make signoff` and CI (all 29 killed on this release's RTL, control
passing). Sign-off's mutant
draw leaves release 2.0's three survivors on the locked bench (two of 30, one of 20 in control),
two of them proved by invariant harnesses (doc/verification.rst); release 2.1's fourth, in the
write table's pending flags, no longer survives the locked bench's sixteen overlapping header
rounds.

### RTL freeze

The RTL was frozen at commit 2b26924. Each later change had a reason from a report or a change
request: the seventh whole sign-off run missed the compressor's rate (0.81 row pairs a cycle), and
commit 67195fe added the pair buffer ahead of the compressor and the early rewrite grant, after a
review of the changed plan (doc/design_review.rst, P1 to P11) and new runs of the protocol models;
ECO 1 (release 1.1), made first on the layout, came into the RTL with release 1.2 (commit 74a5eef);
ECO 2 (release 1.3.1) came into it later, the register slices of release 2.0 with commit d6398e2,
the mends of four faults of release 2.0 with commit 85d8cc0 (`runs/release_2_1.rst`), and the ring
node's clocked view of the core reset with commit 793a5b0 (`runs/release_2_2.rst`). The outline stayed as frozen. Coverage and mutants run in CI.

## Releases

| Release | Commit | What changed | Run behind it |
|---|---|---|---|
| 1.0 | 28e4bce | first release | `make signoff` and `make handoff` on a clean checkout, SIGNOFF PASS (28 passed), `runs/closure.rst`, Release run |
| 1.1 | 5202a24 | ECO 1 on the routed layout of 1.0: fields filled with a read error end invalid | `make signoff` and `make handoff` for both layouts on a clean checkout, SIGNOFF PASS for `rfc` and `rfc_eco1`, `runs/eco1.rst`, Release run |
| 1.2 candidate, not released | 4c7d087 | ECO 1 in the RTL and testbench, a new layout with 104 spare cell groups; signal pins moved along their edges, and the SS view check fails (misses) | `make signoff` and `make handoff` on a clean checkout, SIGNOFF PASS (29 passed, the lock check among them), `runs/release_1_2.rst`, Release run |
| 1.2 | e2130a3 | the candidate's content with release 1.0's pins held (table, floorplan check, frozen table), SRAM clock buffers one to a tap net, the ring reset buffer kept, synthesis without the wide joined-input cells, input hold repair, shift ports on a virtual clock | layout, project scripts and whole sign-off (`--record`) on a clean checkout, SIGNOFF PASS (29 passed), then `make handoff`, `runs/release_1_2.rst`, Release run |
| 1.3 | a8da473 | SRAM clocks gated by their enables, gates sized at the macro pins, latest tree branches trimmed, hold repair with the budgets read on wires and no margin at the tree step, power goal, spare step robust to the placement seed | `make signoff` on a clean checkout, SIGNOFF PASS (30 passed), then `make handoff`, `runs/release_1_3.rst`, Release run |
| 1.3.1 | a36bb23 | ECO 2 on the routed layout of 1.3, in metal only on its spares: base register writes refused while busy, STATUS bit 3; the project's checks count a used spare flop on a chain and a used spare as used | `make signoff` on a clean checkout, SIGNOFF PASS for `rfc` and `rfc_eco2`, then `make handoff` of 1.3.1's views, `runs/eco2.rst`, Release run |
| 2.0 | 1e36c13 | the 1066 MHz grade: register slices on AXI AW, W and AR, SRAM gate taps within 60 um, SLVT trunk and root, HB delay cells for hold, routed ECO stage; one layout signed off at `rfc_1066` and `rfc` | `make signoff` on a clean checkout with an empty HOME, SIGNOFF PASS at both levels, the clock pin slew check failed as listed; then `make handoff` of both grades, `runs/release_2_0.rst`, Release run |
| 2.1 | 59b9252 | four faults of 2.0 mended: write table of 16, reset synchronizers cleared at once and the ring node gated until its reset is in, node number pins `ring_node_id`, caches dropped on a base change; SRAM gates in three thresholds with near tap nets; a new layout signed off at `rfc_1066` and `rfc` | `make signoff` on a clean checkout with an empty HOME, SIGNOFF OPEN at both levels with gatesim open and the clock pin slew check failed as listed; then `make handoff` of both grades, `runs/release_2_1.rst`, Release run |
| 2.2 | 03dacab | the ring node's view of the core reset clocked into `ring_clk` again and its response one edge after the acknowledge falls; SRAM gate sizes bounded by slew and tap nets within 50 um of their drivers; the routed ECO stage takes out hold buffers that the extracted wires do not need; a new layout signed off at `rfc_1066` and `rfc` | `make signoff` on a clean checkout with an empty HOME, SIGNOFF PASS at both levels, the clock pin slew check failed as listed; then `make handoff` of both grades, `runs/release_2_2.rst`, Release run |

Releases are named by commit, and each is rebuilt by a checkout of its commit and `make signoff`
(then `make handoff` for its views). Commits after 1.0, 1.1, the 1.2 candidate, 1.2, 1.3, 2.0,
2.1 and 2.2 change only documents and records. Releases 2.0, 2.1 and 2.2 build from a bare shell:

    git clone REPOSITORY rfc && cd rfc && git checkout 03dacab
    env -i PATH="$PATH" HOME="$(mktemp -d)" make signoff; env -i PATH="$PATH" HOME="$(mktemp -d)" make handoff

`make signoff` at 1e36c13 and at 03dacab ends with an error (exit 2) after both SIGNOFF PASS lines, because it lists
the clock report's slew check as failed, and at 59b9252 after both SIGNOFF OPEN lines, because it
lists the same check; `make handoff` needs only the two sign-off folders, which it then has. Release 1.1 was built from the RTL of 1.0 and the ECO's patches and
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
| `tests/` | Directed tests beside the locked testbench, each with its make include and README: AXI slice, header order, compressor rate, base change, ring power-up, node number, core reset during a ring access |
| `tests/cases/` | Mutants of the RTL, as patches, for the mutant proof |

## Building and testing

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, OpenROAD,
KLayout and the sign-off command `signoff`, as well as the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. `build/` holds every result, and `make` rebuilds them
from the committed files.

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's function checks at level `rfc` (lock, design, bench, coverage,
mutants) and at level `rfc_1066` (lock, design, bench, with the bench at 0.9375 ns), the register
slice's unit testbench and its mutants, the directed tests beside the locked bench (header read
order and its mutants, compressor rate, caches after a base change, ring node power-up and its
self-test, node number on the RTL and on the synthesized netlist, core reset during a ring access on
a netlist with gate delays and its self-test), synthesis, floorplan and
placement at 937.5 ps with the floorplan check, the spare report and their self-tests, sign-off's
size, structure, equiv and rtl checks on the first placed layout (`make placed-check`),
equivalence of the placed netlist with the RTL and the early sign-off runs of both levels on the
placed layout. On a clean clone of commit 2328636 with an empty HOME and no other environment,
`.ci/run` passed in 26 minutes 6 seconds, beside a whole sign-off run, the clock report and the
project's checks on the routed layout. The last landing before the core reset test passed CI in 15
minutes 41 seconds, and that test's own target took 126 seconds in the run above.

`make signoff` builds the layout in `build/rfc` from a clean checkout to the GDS at 937.5 ps (about
4 minutes on 8 threads in the release run), runs the project's checks on the routed layout, each with its self-test
(floorplan check, clock report with the slew at every clock pin, hold report, scan flush, reset
check, spare report), and the whole sign-off runs of `rfc_1066` and `rfc`. A failed check does not
stop the others; the target names the failed ones at the end and fails. `make handoff` then builds
the hand-off views of both grades into `build/handoff/`, as the integration notes describe.
`make trial-1066` takes release 1.3's flow at 937.5 ps through global route in `build/trial_1066`,
and `make endpoint-classes` lists a layout's endpoints below +20 ps by class. Other targets:
`make bench-verilator` and `make bench-sim` run the testbench in Verilator and in the four-state
simulator (`BENCH_PERIOD_NS` sets the clock period), `make hand-mutants` runs the base register
guard's hand mutants, `make ring-core-reset-mutant` runs the core reset test on the node without
its wait after the acknowledge, `make mutant-proof` proves a surviving mutant equivalent, `make model` runs
the protocol models, `make hold-report` and `make hold-report-compare` sort the hold buffers by
class (the second beside release 1.3's layout, `HOLD_REFERENCE_DEF`), and `make layout-image` and
`make sram-table-doc` write the picture above and the per-SRAM clock table.

The tool-specific part of the build (synthesis, layout, simulation and equivalence tools, with their
versions and which runs each step) is in `tools/`. Yosys makes the generic-gate netlist of the ring
side for the core reset test. The sign-off command `signoff` is needed as
installed; the project configures it in `signoff/` and writes no check of its own in its place.
