# RFC block

The RFC block is the field/frame reference compressor and tile cache of one decode pipe of a
broadcast transcoder. It compresses reconstructed 16x16 tiles losslessly, field by field, on their
way to two LPDDR5X channels, and serves motion compensation two rows a cycle from a 64-tile cache
of decompressed tiles. It is built flat in ASAP7 at 1.0 GHz, with about 58,000 cells and 24 SRAM
macros.

![Routed layout, M2 to M7](doc/layout.png)

The routed layout on its 225.2 x 151.5 um die, drawn from the GDS (M2 to M7, by
`make layout-image`). The tile cache's twenty macros stand east of center in five bit slices, the
staging register files and header cache memories along the north edge, and the clock enters at the
southwest corner. The macros have no layout of their own, so their areas show only the wires that
cross them.

## Status

The design is not signed off: one requirement is missed. The seventh whole sign-off run of
`runs/first_signoff.rst`, on commit 904c6c3, ends SIGNOFF OPEN. Every check passes in both modes,
func and shift, at SS, TT and FF with extracted parasitics, except the compressor's rate goal. The
compressor takes 0.81 row pairs a cycle against the one a cycle that the requirements ask for,
because the first row pair of each tile waits two cycles for the scheduler's rewrite grant. Hiding
that wait needs an RTL change to the rewrite ordering, which is open. The RTL is frozen (see
below). `signoff/pending` lists that miss. The locked cell ceiling of 100,000 is twice the
requirements' estimate of about 50,000, on purpose, since synthesis settings alone move the count by
about half.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fetch rows per cycle on a stream of hits | at least 2.0 | 2.00 | sign-off bench check, run `workload` |
| Compressor row pairs per cycle on a stream of tiles | at least 1.0 | 0.81, missed | sign-off goals check, run `workload` |
| Hit latency | at most 6 cycles | valid 5 cycles after acceptance, taken at the 6th edge | bench run `workload` |
| Setup, func, SS / TT / FF, routed | 0 ps or better | +18.5 / +169.4 / +228.5 ps | runs/first_signoff.rst |
| Setup, shift, SS | 0 ps or better | +181.5 ps | runs/first_signoff.rst |
| Hold, both modes, SS / TT / FF | 0 ps or better | +10.4 / +8.8 / +7.2 ps | runs/first_signoff.rst |
| Insertion delay to every flop and SRAM clock pin, SS with derate | at most 350 ps | 339.3 ps | `make clock-report`, runs/first_signoff.rst |
| Skew across those sinks | at most 80 ps | 58.3 ps | `make clock-report` |
| SRAM clock pins ahead of their launching flops | about 15 ps | 6.2 to 25.0 ps at SS, mean 15.1 (estimates) | `make clock-report` |
| Hold buffers | at most 10% of standard-cell area | 4.96% (7,110 cells) | `make clock-report` |
| SLVT cells | at most 32% | 5.31% | `make clock-report` |
| Static IR drop per rail, 3 mW per SRAM | at most 3% | 2.57% VDD, 2.68% VSS | sign-off ir check |
| Clock slew at TT | at most 60 ps | 27.3 ps | sign-off clocks check |
| DRC, routing, LVS | clean | clean (DRC on 74 of 368 windows) | sign-off drc, routing and lvs checks |
| Setup at SS after placement, ideal clocks | 0 ps or better (-50 ps for the trial netlist) | +9.5 ps | `make place` (reports/3_place_wns.txt), build of commit 937855d |
| Utilization at the outline | 54% | 54.0% | runs/first_placement.rst, `make check-floorplan` |
| Cells | about 50,000 (DEC_LANES 2 to 4) | 57,783 synthesized with DEC_LANES = 2 | runs/first_placement.rst |
| Scan chains | eight, balanced within one flop | 8 x 2,159 flops, each flushed on the routed netlist | `make scan-flush` |
| Control outputs after reset | none unknown | 25 of 25 known on the routed netlist | `make xcheck` |
| RTL line and branch coverage | at least 90% | 99.8% and 99.4% | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 95% | sign-off mutants check |

Every figure of the sign-off command is in `runs/signoff.csv`, which its record check compares with
each later run. The SRAMs have typical views only, so timing, power and IR drop that involve them are
estimates. What each run left unchecked is listed in its record.

### RTL freeze

The RTL is frozen at commit 2b26924, the last commit that changed `rtl/`. Coverage and mutants run
in CI. From here an RTL change needs a reason from a report, a review or a failing test.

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
| `scripts/` | Own checks of the floorplan and pictures of the layout |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items |
| `doc/` | Specification, interface, floorplan, verification, design review, integration notes |
| `runs/` | Table and records of the runs that decided something |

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
self-test, on the routed layout, and then the whole sign-off run (about 20 minutes). Other targets:
`make bench-verilator` and `make bench-sim` run the testbench in Verilator and in the four-state
simulator, `make model` runs the protocol models, and `make layout-image` draws the picture above.

The tool-specific part of the build (synthesis, layout, simulation and equivalence tools, with their
versions and which runs each step) is in `tools/`.
