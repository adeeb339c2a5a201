# RFC block

The RFC block is the field/frame reference compressor and tile cache of one decode pipe of a
broadcast transcoder. It compresses reconstructed 16x16 tiles losslessly, field by field, on their
way to two LPDDR5X channels, and serves motion compensation two rows a cycle from a 64-tile cache
of decompressed tiles. It is built flat in ASAP7 at 1.0 GHz, with about 58,000 cells and 24 SRAM
macros.

![Placed layout](doc/layout.png)

The tile cache's twenty macros stand east of center in five bit slices, the staging register files
and header cache memories along the north edge. The clock enters at the southwest corner.

## Status

The design is not signed off. The RTL, testbench, constraints and the flow through placement are in
place. The clock tree, routing and the whole sign-off run are the next work. Open items are listed
in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fetch rows per cycle on a stream of hits | at least 2.0 | 2.00 | bench `workload`, sign-off bench check |
| Hit latency | at most 6 cycles | valid 5 cycles after acceptance, taken at the 6th edge | bench `workload` |
| Setup at SS, func, ideal clocks, after placement | 0 ps or better | +51 ps | runs/first_placement.rst |
| Setup and hold in both modes, SS and FF, routed | 0 ps or better | not run yet | |
| Insertion delay to every flop and SRAM clock pin | at most 350 ps | not run yet | |
| Skew across those sinks | at most 80 ps | not run yet | |
| Hold buffers | at most 10% of standard-cell area | not run yet | |
| SLVT cells | at most 32% | not run yet | |
| Static IR drop per rail | at most 3% | not run yet | |
| Utilization at the outline | 54% | 54.0% | runs/first_placement.rst |
| Cells | about 50,000 (DEC_LANES 2 to 4) | 58,151 with DEC_LANES = 2 | runs/first_placement.rst |
| RTL line and branch coverage | at least 90% | 99.8% and 99.4% | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 70% and passed | sign-off mutants check |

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
the early sign-off run on the placed layout. Other targets: `make bench-verilator` and
`make bench-sim` run the testbench in Verilator and in the four-state simulator, and `make model`
runs the protocol models.
