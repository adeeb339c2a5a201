# RFC block

The RFC block is the field/frame reference compressor and tile cache of one decode pipe of a
broadcast transcoder. It compresses reconstructed 16x16 tiles losslessly, field by field, on their
way to two LPDDR5X channels, one row pair a cycle, and serves motion compensation two rows a cycle
from a 64-tile cache of decompressed tiles. It is built flat in ASAP7, with about 66,000 cells and
24 SRAM macros, each clocked through a clock gate of its own. One layout is closed at 937.5 ps for a
1066 MHz grade and signed off at that grade and at 1.0 GHz. One hard block serves all four decode
pipes: the parent ties its two ring_node_id pins to the pipe's node number on the register ring.

![Routed layout: macros by unit, cell density, clock trunk and pins](doc/layout.png)

Release 2.1's routed block on its 225.2 x 151.5 um die, drawn from the routed DEF by `make layout-image`.
The tile cache's twenty macros stand in five slices east of center, the staging register files and
header cache memories along the north edge. The clock enters at the southwest corner and runs on a
trunk to the root near the sinks' centroid. Grey shows the standard cells' share of the rows, and orange marks the 104 spare cell groups.

![Release 1.3.1: the spare cells that ECO 2 uses](doc/eco2_layout.png)

Release 1.3.1's layout, drawn from the ECO layout's DEF by `make eco-image` at commit a36bb23, with the 18 spare cells
of the change marked. They lie in six groups beside the register block, north of the tile cache
and east of the header cache memories.

## Status

Release 2.1 (commit 59b9252) is the current release: release 2.0 with four faults of its
function mended, laid out again and signed off at both grades on one netlist, DEF and GDS. The
write table has 16 entries, so the compressor keeps one row pair a cycle while writes are answered
within about 40 cycles. Every stage of the reset synchronizers clears at once, and the ring node's
request to the core and `ring_out` stay idle until its own reset has been clocked in, whenever
`ring_clk` starts. The node number comes from the pins `ring_node_id[1:0]`, which the parent ties,
in place of a parameter that synthesis fixed at 0. A taken base write that changes a picture's base
invalidates that picture's tiles in the tile cache and the header cache. The testbench is the
locked one, whose tile stream answers each write 24 cycles after its last beat.

The whole sign-off runs end SIGNOFF OPEN at `rfc_1066` and at `rfc`, not SIGNOFF PASS: every check
passes but gatesim. On a clean checkout with an empty HOME, `make signoff` rebuilt the layout bit for
bit, ended SIGNOFF OPEN at both levels and then failed on the one project check that misses, the
clock report's slew check at every clock pin; `make handoff` then passed (`runs/release_2_1.rst`,
Release run). The locked bench leaves `ring_node_id` open, which the RTL takes as node 0 and a
netlist cannot, so every gate-level run of the locked bench fails at its first ring access. The item
stands in `signoff/pending` (`rfc*:gatesim:*`), and `make node-number-netlist` runs the synthesized
netlist with the pins tied (`runs/release_2_1.rst`, Sign-off).

| Target | Limit | Measured, `rfc_1066` / `rfc` | Run |
|---|---|---|---|
| Fetch rows per cycle on a stream of hits | at least 2.0 | 2.00 / 2.00 | sign-off goals check, run `workload` |
| Compressor row pairs per cycle, writes answered 24 cycles after their last beat | at least 1.0 | 1.00 / 1.00 (content 2.58:1) | sign-off goals check, run `workload` |
| Compressor row pairs per cycle, writes answered 0 to 24 cycles after their last beat | 1.0 | 1.000 at 0, 12, 16, 20 and 24 cycles, at 1.0 and 0.9375 ns | `make compressor-rate` |
| Hit latency | at most 6 cycles | taken at the 6th edge | bench run `workload` |
| Setup, func, SS / TT / FF, routed | 0 ps or better | +18.6 / +135.1 / +195.2 ps; +81.1 / +197.6 / +257.7 ps | whole sign-off runs |
| Setup, shift, SS | 0 ps or better | +123.8 ps / +186.3 ps | whole sign-off runs |
| Hold, func SS / TT / FF, shift FF | 0 ps or better, +5 ps at FF | +17.5 / +12.2 / +5.5, +7.4 ps at both | whole sign-off runs |
| Insertion delay to every flop and SRAM clock pin, SS | at most 350 ps, 15 ps in hand | 311.3 ps (2.0: 319.4) | `make clock-report` |
| Skew across those sinks | at most 80 ps, 5 ps in hand | 62.6 ps (2.0: 57.6) | `make clock-report` |
| Slew at every clock pin of the tree, SS and TT | at most 60 ps | 77.8 ps (SS) and 72.0 ps (TT), missed, listed in `signoff/pending` | `make clock-report` |
| Clock slew at register pins, TT | at most 60 ps | 29.7 ps | sign-off clocks check |
| Port register skew, SS | at most 46.9 / 50 ps | 17.4 ps | sign-off clocks check |
| SRAM clock pins ahead of their launching flops | about 28 ps | 19.9 to 40.5 ps at SS, lane 1's register file 16.9 and 27.4 ps behind; no SRAM path missed (estimates) | `make clock-report`, doc/sram_clock_table.rst |
| Power on the workload, TT | at most 117 / 110 mW | 110.7 / 103.6 mW | sign-off power and goals checks |
| Hold buffers | at most 10% of standard-cell area, no more than 1.3's 4,739 | 1.66%, 3,474 (2.0: 4,163) | `make clock-report`, `make hold-report` |
| Hold buffers, count | at most 3,100 (release 1.3's goal) | 3,474, missed and listed in `signoff/pending` | `make hold-report` |
| SLVT cells | at most 32% | 5.10% | `make clock-report` |
| Static IR drop, 3.2 / 3 mW per SRAM | at most 3% | 1.80% / 1.65% (worse rail) | sign-off ir check |
| DRC, routing, LVS | clean | clean | sign-off drc, routing and lvs checks |
| Outline and signal pins | release 1.0's, and the two node number pins | 225.234 x 151.470 um, 1,381 of 1,381 pins of 1.0 and both new pins in place | `make check-floorplan`, sign-off frozen check |
| Cells | about 58,000 (plan), at most 100,000 | 65,943 in synthesis, DEC_LANES = 2 | sign-off size check |
| Scan chains | eight, balanced within one flop | 19,091 flops flushed on the routed netlist | `make scan-flush`, `make check-floorplan` |
| Control outputs after reset | none unknown | 25 of 25 known on the routed netlist | `make xcheck` |
| Spare cells | a group within about 25 um of every register | 104 groups, farthest register 20.5 um | `make spare-report` |
| Gate-level runs of the locked bench | every run passes | open: every run fails at its first ring access, `ring_node_id` left open by the bench | sign-off gatesim check, listed in `signoff/pending` |
| Node number from the pins | each block answers its own number only | four blocks on one ring pass on the RTL and the synthesized netlist | `make node-number`, `make node-number-netlist` |
| Ring node from any power-up state | no access nobody sent, ring idle until reset | 120 of 120 random start states pass in three orders of clocks and resets | `make ring-powerup` |
| Caches after a base change | rows and headers at the new bases | 6 of 6 runs pass | `make base-change` |
| Header read order with an AR slice and a full write table | no header read between a header write and its B | 6 of 6 runs; all three mutants fail | `make header-order`, `make header-order-mutant` |
| Register slice, one beat a cycle | AXI's handshake rules | 6 seeds pass, 7 of 7 mutants killed | `make slice-bench`, `make slice-mutants` |
| RTL line and branch coverage | at least 90% | 99.81% and 99.44% | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 95% / 90% and 95% | sign-off mutants check |
| Hand-off views | GDS, LEF, netlist once; Liberty, SPEF, SDC per grade | built and read back for grades 1066 and 1000; timing models within 6.2 / 3.8 / 2.9 ps of the block at SS / TT / FF | `make handoff` |

The figures come from the whole sign-off runs with `--record` on the layout of commit 3fe243f (DEF
sha256 c02a55d4) and from the project's scripts on that layout. The SRAMs have typical views only,
so timing, power and IR drop that involve them are estimates. The compressor's rate holds while rows
pack to 64 bits or less (2.5:1) and writes are answered within about 40 cycles (RFC block
specification, Pipelines).

Open points, each with its run in `runs/release_2_1.rst`: gatesim is open at both levels, as above;
the slew check at every clock pin fails at 60 ps, at TT on four clock gate pins of tile cache slice
1 and at SS also on SRAM pins behind the smaller gates that the SRAM gate fit now takes; the hold
buffer count of 3,474 is under 2.0's 4,163 but above release 1.3's goal of 3,100. All three stand
in `signoff/pending`. The testbench was not run in the four-state simulator at 0.9375 ns, and ECO
2's 29 hand mutants run at 1.0 ns, as `make hand-mutants`, outside `make signoff` and CI (all 29
killed on this release's RTL, control passing). Sign-off's mutant draw leaves four survivors on the locked bench: release
2.0's three, two of them proved by invariant harnesses (doc/verification.rst), and one in the
deeper write table's pending flags, which the header order test kills.

### RTL freeze

The RTL was frozen at commit 2b26924. Each later change had a reason from a report or a change
request: the seventh whole sign-off run missed the compressor's rate (0.81 row pairs a cycle), and
commit 67195fe added the pair buffer ahead of the compressor and the early rewrite grant, after a
review of the changed plan (doc/design_review.rst, P1 to P11) and new runs of the protocol models;
ECO 1 (release 1.1), made first on the layout, came into the RTL with release 1.2 (commit 74a5eef);
ECO 2 (release 1.3.1) came into it later, the register slices of release 2.0 with commit d6398e2,
and the mends of four faults of release 2.0 with commit 85d8cc0 (`runs/release_2_1.rst`). The outline stayed as frozen. Coverage and mutants run in CI.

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

Releases are named by commit, and each is rebuilt by a checkout of its commit and `make signoff`
(then `make handoff` for its views). Commits after 1.0, 1.1, the 1.2 candidate, 1.2, 1.3, 2.0 and
2.1 change only documents and records. Releases 2.0 and 2.1 build from a bare shell:

    git clone REPOSITORY rfc && cd rfc && git checkout 59b9252
    env -i PATH="$PATH" HOME="$(mktemp -d)" make signoff; env -i PATH="$PATH" HOME="$(mktemp -d)" make handoff

`make signoff` at 1e36c13 exits 1 after both SIGNOFF PASS lines, because it lists the clock report's
slew check as failed, and at 59b9252 after both SIGNOFF OPEN lines, because it lists the same
check; `make handoff` needs only the two sign-off folders, which it then has. Release 1.1 was built from the RTL of 1.0 and the ECO's patches and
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
| `tests/` | Directed tests beside the locked testbench, each with its make include and README: AXI slice, header order, compressor rate, base change, ring power-up, node number |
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
self-test, node number on the RTL and on the synthesized netlist), synthesis, floorplan and
placement at 937.5 ps with the floorplan check, the spare report and their self-tests, sign-off's
size, structure, equiv and rtl checks on the first placed layout (`make placed-check`),
equivalence of the placed netlist with the RTL and the early sign-off runs of both levels on the
placed layout. On a clean clone of commit a878613 with an empty HOME and no other environment,
`.ci/run` passed in 16 minutes 12 seconds, beside a whole sign-off run.

`make signoff` builds the layout in `build/rfc` from a clean checkout to the GDS at 937.5 ps (about
3 minutes on 8 threads), runs the project's checks on the routed layout, each with its self-test
(floorplan check, clock report with the slew at every clock pin, hold report, scan flush, reset
check, spare report), and the whole sign-off runs of `rfc_1066` and `rfc`. A failed check does not
stop the others; the target names the failed ones at the end and fails. `make handoff` then builds
the hand-off views of both grades into `build/handoff/`, as the integration notes describe.
`make trial-1066` takes release 1.3's flow at 937.5 ps through global route in `build/trial_1066`,
and `make endpoint-classes` lists a layout's endpoints below +20 ps by class. Other targets:
`make bench-verilator` and `make bench-sim` run the testbench in Verilator and in the four-state
simulator (`BENCH_PERIOD_NS` sets the clock period), `make hand-mutants` runs the base register
guard's hand mutants, `make mutant-proof` proves a surviving mutant equivalent, `make model` runs
the protocol models, `make hold-report` and `make hold-report-compare` sort the hold buffers by
class (the second beside release 1.3's layout, `HOLD_REFERENCE_DEF`), and `make layout-image` and
`make sram-table-doc` write the picture above and the per-SRAM clock table.

The tool-specific part of the build (synthesis, layout, simulation and equivalence tools, with their
versions and which runs each step) is in `tools/`. The sign-off command `signoff` is needed as
installed; the project configures it in `signoff/` and writes no check of its own in its place.
