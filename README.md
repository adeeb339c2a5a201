# RFC block

The RFC block is the field/frame reference compressor and tile cache of one decode pipe of a
broadcast transcoder. It compresses reconstructed 16x16 tiles losslessly, field by field, on their
way to two LPDDR5X channels, one row pair a cycle, and serves motion compensation two rows a cycle
from a 64-tile cache of decompressed tiles. It is built flat in ASAP7 at 1.0 GHz, with about 62,000
cells and 24 SRAM macros.

![Routed layout: macros by unit, cell density, clock trunk and pins](doc/layout.png)

The routed block on its 225.2 x 151.5 um die, drawn from the routed DEF by `make layout-image`.
The tile cache's twenty macros stand in five slices east of center, the staging register files and
header cache memories along the north edge. The clock enters at the southwest corner and runs on a
trunk to the root near the sinks' centroid. Grey shows the standard cells' share of the rows.

## Status

Release 1.1 is signed off. It is release 1.0 with one engineering change, ECO 1, made on the routed
database of 1.0: a tile cache field filled with a read error now ends invalid instead of being kept
(`eco/README.rst`). On a clean checkout of commit 5202a24, `make signoff` rebuilt the layout of
1.0, made the ECO, ran the project's own scripts with their self-tests on both layouts (clock
report, scan flush, reset check), and ran the whole sign-off of both configurations, `rfc` (release
1.0) and `rfc_eco1` (release 1.1). Both ended SIGNOFF PASS, in both modes, func and shift, at SS,
TT and FF with extracted parasitics. The releases section below names the runs.

The figures below are release 1.0's. Release 1.1 has the same ones, apart from the ECO's own figures
at the end of the table and those that its runs name; the change's paths have 200.0 ps of setup and
37.0 ps of hold slack, so the block's worst paths are unchanged (`runs/eco1.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fetch rows per cycle on a stream of hits | at least 2.0 | 2.00 | sign-off goals check, run `workload` |
| Compressor row pairs per cycle on a stream of tiles | at least 1.0 | 1.00 (content 2.58:1) | sign-off goals check, run `workload` |
| Hit latency | at most 6 cycles | valid 5 cycles after acceptance, taken at the 6th edge | bench run `workload` |
| Setup, func, SS / TT / FF, routed | 0 ps or better | +62.7 / +177.5 / +240.5 ps | whole sign-off run, runs/closure.rst |
| Setup, shift, SS | 0 ps or better | +249.0 ps | whole sign-off run |
| Hold, both modes, SS / TT / FF | 0 ps or better | +19.1 / +11.4 / +8.0 ps | whole sign-off run |
| Insertion delay to every flop and SRAM clock pin, SS with derate | at most 350 ps | 321.5 ps | `make clock-report` |
| Skew across those sinks | at most 80 ps | 64.1 ps | `make clock-report` |
| SRAM clock pins ahead of their launching flops | about 28 ps (plan; 15 ps first) | 14.8 to 35.9 ps at SS, mean 26.0 (estimates) | `make clock-report`, doc/sram_clock_table.rst |
| Hold buffers | at most 10% of standard-cell area | 3.14% (4,643 cells) | `make clock-report`, `make hold-report` |
| SLVT cells | at most 32% | 3.23% | `make clock-report` |
| Static IR drop per rail, 3 mW per SRAM | at most 3% | 2.58% VDD, 2.68% VSS | sign-off ir check |
| Clock slew at TT | at most 60 ps | 30.0 ps | sign-off clocks check |
| Port register skew, SS | at most 50 ps | 20.7 ps | sign-off clocks check |
| DRC, routing, LVS | clean | clean (DRC on 74 of 368 windows, LVS without devices) | sign-off drc, routing and lvs checks |
| Outline, frozen at RTL freeze | at most 34,116.2 um2 | 225.234 x 151.470 um, 34,116.2 um2 | sign-off goals check, `make check-floorplan` |
| Cells | about 50,000 (estimate), at most 100,000 | 62,255 (DEC_LANES = 2) | sign-off size check |
| Scan chains | eight, balanced within one flop | 8 x 2,240 flops, each flushed on the routed netlist | `make scan-flush` |
| Control outputs after reset | none unknown | 25 of 25 known on the routed netlist | `make xcheck` |
| RTL line and branch coverage | at least 90% | 99.8% and 99.4% | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 95% | sign-off mutants check |
| Per-SRAM clock table | all 24 macros | doc/sram_clock_table.rst | `make sram-table-doc` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back, both releases | `make handoff` |
| ECO 1: cells added | at most 260 (estimate 215) | 215 (5 flops, 210 gates) | sign-off goals check, `rfc_eco1` |
| ECO 1: cells of 1.0 moved | none | 0 | sign-off frozen and goals checks |
| ECO 1: nets routed again | at most 600 | 416 | sign-off frozen and goals checks |
| ECO 1: netlist against the patched RTL | equal | proved, register by register | sign-off equiv and rtl checks |
| ECO 1: failed-fill tests | fail on 1.0, pass on 1.1 | `miss` fails on 1.0; 12 of 12 runs pass on 1.1 | `make eco-bench`, sign-off bench and gatesim |

The figures come from the whole sign-off run and the project's scripts on the layout of commit
035348a, recorded in `runs/closure.rst`. Every figure of the sign-off command is in
`runs/signoff.csv`, which its record check compares with each later run. The SRAMs have typical
views only, so timing, power and IR drop that involve them are estimates. The compressor's rate
holds while rows pack to 64 bits or less (2.5:1) and writes are answered within about 24 cycles
(RFC block specification, Pipelines); on raw content the bench measures 0.22 pairs a cycle.

Open points, none of them a missed target: the input ports still take 43% of the hold buffers,
because their hold budget counts from the mean clock arrival and the derates of the whole tree
count against them (runs/closure.rst); hold at FF is +8.0 ps, which leaves little for a parent's
flat timing (integration notes); of the three surviving mutants one is proved equivalent and two
are argued, not proved (doc/verification.rst).

### RTL freeze

The RTL was frozen at commit 2b26924. It changed after the freeze once, for a reason from a
report: the seventh whole sign-off run missed the compressor's rate (0.81 row pairs a cycle), and
commit 67195fe added the pair buffer ahead of the compressor and the early rewrite grant, after a
review of the changed plan (doc/design_review.rst, P1 to P11) and new runs of the protocol models.
The outline stayed as frozen. Coverage and mutants run in CI.

## Releases

| Release | Commit | What changed | Run behind it |
|---|---|---|---|
| 1.0 | 28e4bce | first release | `make signoff` and `make handoff` on a clean checkout, SIGNOFF PASS (28 passed), `runs/closure.rst`, Release run |
| 1.1 | 5202a24 | ECO 1: fields filled with a read error end invalid | `make signoff` and `make handoff` for both layouts on a clean checkout, SIGNOFF PASS for `rfc` and `rfc_eco1`, `runs/eco1.rst`, Release run |

Releases are named by commit. Later commits change only documents, records and, after 1.1, the
picture of the ECO's layout (`make eco-image`). Release 1.1 keeps rtl/, tb/ and the flow of 1.0
apart from two testbench fixes (core reset held for 5 cycles, and a null handle tested before use),
so `make gds` still builds the database of 1.0, and `make eco` builds 1.1 from it with the patches
and the script in `eco/`.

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
| `eco/` | ECO 1: RTL and testbench patches, the layout script and its make include |
| `tests/cases/` | Mutants of the RTL, as patches, for the mutant proof |

## Building and testing

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, OpenROAD,
KLayout and the sign-off command `signoff`, as well as the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. `build/` holds every result, and `make` rebuilds them
from the committed files.

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), synthesis,
floorplan and placement with the floorplan check, equivalence of the placed netlist with the RTL, and
the early sign-off run on the placed layout. `make signoff` builds from a clean checkout to the GDS
(about 3 minutes on 8 threads), runs the clock report, the scan flush and the reset check, each with its
self-test, on the routed layout, makes the ECO (`make eco`, about 2 minutes with the synthesis of
the patched RTL), runs the same scripts on its layout, and then the whole sign-off run of each
configuration (about 20 minutes each). `make handoff` then builds the hand-off views of 1.0 into
`build/handoff/` (about 11 minutes), and `make handoff HANDOFF_BUILD=build/eco1
SIGNOFF_DIR=build/signoff/rfc_eco1 HANDOFF_DIR=build/handoff_eco1` those of 1.1, as the integration
notes describe. CI also applies the ECO's patches and runs the sign-off command's lock, design and
bench checks on the patched sources (`make eco-function`). Other targets: `make bench-verilator` and `make bench-sim` run the testbench in Verilator
and in the four-state simulator, `make eco-bench` runs the patched testbench on the patched RTL,
`make mutant-proof` proves a surviving mutant equivalent, `make model` runs the protocol models, `make hold-report` sorts the
hold buffers by cause, and `make layout-image` and `make sram-table-doc` write the picture above and
the per-SRAM clock table.

The tool-specific part of the build (synthesis, layout, simulation and equivalence tools, with their
versions and which runs each step) is in `tools/`. The sign-off command `signoff` is needed as
installed; the project configures it in `signoff/` and writes no check of its own in its place.
