First whole sign-off
====================

These runs take the RTL of the first route (57,783 synthesized cells,
DEC_LANES = 2) from a clean build folder through ``make gds`` and run every
check of ``signoff run signoff/rfc.toml`` in both modes, func and shift, at
SS, TT and FF with extracted parasitics. The flow takes 3 minutes to the GDS
on 8 threads, and a whole sign-off run 17 to 20 minutes. The fifth run, on
commit 3606adc, passed, and so did the sixth, on commit 937855d, with the
scan chains reordered along the clock tree. The seventh, on commit 904c6c3,
adds the compressor's rate as a goal and ends open on it.

Before the first run
--------------------

The third route had left 714 DRC markers of V6.S.1-2-3 on the power grid.
pdngen's via arrays from M6 up to M9 stood 34 nm apart, below the 45 nm that
the rules ask of V6 and V7 and the 57 nm of V8. The grid's connects above M6
now have a cut pitch of 0.114 um.

After the tree, repair reported a setup slack of -1249 ps from ``ring_in[7]``
to ``u_ring_node.ring_write``. In the layout setting, where ``test_mode`` is
free, the ring node runs on both clocks, and the ring ports' 2 ns ring_clk
budget met the one-cycle bound on core_clk that shift mode sets. No mode has
that pairing. Repair set the path apart as out of reach and stopped short on
the others. The ports now
also carry core_clk without a delay in that setting, and the mixed pairings
are false paths::

    before   worst slack max -1248.8   (4_cts_timing)
    after    worst slack max    +1.8   (4_cts_timing), +36.6 final

First run
---------

::

    SIGNOFF FAIL rfc (not signed off): 20 passed; failed: gatesim, equiv, rtl,
    structure, crossings, power, ir, parasitics, record

Seven checks failed on one cause. The first trunk buffer and its output net
were both named ``clock_trunk_0``, which a Verilog reader takes as one name::

    ERROR: Cannot add cell `\clock_trunk_0' because a signal with the same
    name was already created

The net is now ``clock_trunk_net``. The synthesized netlist failed every
bench run from random initial values::

    fail synth/test=miss,seed=2: fails from seed1, seed2, seed3, ones: ...
    frame row 0 expected 8020080200...  (version 0 of 0), got c960851f2b...

The bench's memory model is an associative array, and the simulator gave its
default a random value at start, so a never-written header read back as data.
The memory and the bench's version tables now declare their defaults. All
twelve runs then passed on the RTL from three random starts. Slack passed,
DRC passed with the new grid (no marker outside the rules that stock blocks
break), and setup slack was +38.7 ps.

Second run
----------

With the trunk net renamed and the bench fixed, the second run wrote
``runs/signoff.csv`` (``--record``) and failed two checks::

    fail unread_input: 3 unread inputs not listed: axi_bresp[0], axi_rlast, axi_rresp[0]
    fail unlisted/func: 75 crossings with no [[crossing]] entry: u_regs.ring_acknowledge
         (core_clk) to u_ring_node.u_sync_acknowledge.stage1 (ring_clk), ...

The block makes no exclusive accesses and counts its own read beats, so those
three inputs are not read. The interface specification now says so, and the
configuration lists them with that reason. The crossing entries named the
ring handshake by its port-level signals, which the netlist search does not
match. They now name the flops on both sides, and the two scan chains that
end on ring node flops have a static entry, because ``scan_out`` is read only
in shift mode, where the ring node runs on core_clk. Both checks then passed
in a run of their own (``--only crossings,structure``).

Third and fourth runs
---------------------

The reset check still left ``scan_out`` out, because in func mode each bit
showed the last flop of its chain, and six chains end on data registers
without a reset. The stitching now brings each chain end to its port through
an AND with ``test_mode``, so ``scan_out`` is low in func mode, as the RTL
ties it, and the check covers all 25 control bits. The crossing entry for
the chain ends then matched nothing (third run), and the fourth run failed
only the exceptions check::

    fail paths: 2 of 20 exceptions match no path in any mode:
         set_max_delay at constraints/rfc_func.sdc:67, set_false_path at constraints/rfc_func.sdc:72

Both named ``scan_out``, which func mode no longer reaches. They now stand
only in the layout setting, where ``test_mode`` is free.

Fifth run
---------

::

    SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv`` (``--record``), so record had nothing to
compare. It took 19 minutes 50 seconds.

Sixth run: scan chains by clock leaf
------------------------------------

Hold buffers were the closest of the targets after the fifth run. Of its
13,921 hold buffers, 8,491 sat on chains that end only at a scan input, between
scan neighbours that hang from different leaves of the tree. Placement stitches
the chains by location, before the tree exists, and a chain changed leaf 960 to
1,600 times. After the tree is built, ``flow/scan_reorder.tcl`` now keeps each
chain's flops, its first and its last, and orders the flops between by their
leaf net, nearest group first::

    scan reorder chain 0: 2159 flops, leaf changes 1600 before, 168 after
    scan reorder chain 5: 2159 flops, leaf changes 960 before, 161 after

Hold repair after the tree then added 5,494 buffers where it had added 11,349,
and the standard-cell area fell by 500 um2. The sixth run passed every check::

    SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It rewrote ``runs/signoff.csv`` (``--record``) and took 19 minutes.

Seventh run: the compressor's rate
----------------------------------

The workload run now sends 32 tiles back to back with the memory always
ready and prints the compressor's rate, and the configuration holds it to
the requirements' one row pair a cycle::

    OPEN  goals        1 of 2 items passed
          fail bench_compressor_pairs_per_cycle: 0.81 (at least 1) [open: ...]
    SIGNOFF OPEN rfc (not signed off): 27 passed; open: goals

Every tile start loses two cycles to the scheduler's rewrite grant, and no
pair inside a tile waits. The layout is that of the sixth run, and its
figures are the same; power on the longer workload reads 162.2 mW. The run
rewrote ``runs/signoff.csv`` and took 16 minutes.

Results
-------

Sign-off's figures are from the fifth and sixth runs, on ``final.def`` and
``final.gds`` of commits 3606adc and 937855d. Rows whose limit is marked as
the project's own come from ``make clock-report``, ``make scan-flush`` and
``make xcheck`` with ``DFT_DEF`` set to the same routed DEF, and each of their
self-tests failed its broken input as it should. Times are in ps. The die is
225.234 x 151.470 um (34,116 um2) in both.

================================== ======================= ======================= =================
Figure                             Fifth run               Sixth run               Limit
================================== ======================= ======================= =================
Setup, func, SS / TT / FF          +25.7 / +155.0 / +211.1 +18.5 / +169.4 / +228.5 0 ps or better
Setup, shift, SS                   +188.1                  +181.5                  0 ps or better
Hold, func and shift, SS / TT / FF +10.3 / +6.9 / +5.8     +10.4 / +8.8 / +7.2     0 ps or better
Clock slew, TT                     28.2                    27.3                    60 ps
Port register skew, core_clk, SS   18.9                    19.1                    50 ps
Static IR drop, VDD / VSS (%)      2.57 / 2.68             2.57 / 2.68             3%
Power, workload run, TT (mW)       161.7                   161.6                   none
Mutants caught, all / control      28 of 30 / 19 of 20     28 of 30 / 19 of 20     85% / 70%
Coverage, lines / branches (%)     99.8 / 99.4             99.8 / 99.4             90%
Insertion delay, SS with derate    336.0                   339.3                   350 ps (own)
Skew, flops and SRAM clock pins    57.7                    58.3                    80 ps (own)
SRAM lead, SS, least to most       5.9 to 25.9, mean 15.0  6.2 to 25.0, mean 15.1  about 15 ps (own)
Hold buffers (% of cell area)      13,921 (9.01%)          7,110 (4.96%)           10% (own)
Hold buffers on scan paths alone   8,491                   1,134                   none
SLVT cells (%)                     5.29                    5.31                    32% (own)
Scan chains flushed, routed        8 of 8                  8 of 8                  all (own)
Control outputs known after reset  25 of 25                25 of 25                all (own)
Standard-cell area (um2)           12,496                  11,996                  none
================================== ======================= ======================= =================

In the sixth run the worst setup path runs from ``recon_data[102]`` into the
compressor's residual row register, and the worst hold path at FF from the
read path's first R buffer register to the scan input of the next flop in its
chain. Of the 7,110 hold buffers left, 3,272 sit before flop D inputs, 2,704
before other logic and 101 before SRAM inputs. Their causes were not sorted
further.

Not checked
-----------

The SRAMs have typical views only, so every path through them, their power
and the IR drop near them are estimates. The IR drop is static and feeds
the grid at its M9 pin shapes with ideal supplies. The DRC deck ran on 74 of
the die's 368 windows. The kit has no LVS deck, so LVS traced the GDS's metal
to the cells' pins and extracted no device. Power leaves out glitches. Antenna
rules do not exist for this kit. The hold slack of 7.2 ps leaves little for a
parent's flat timing, which reads hold inside a block a few ps worse than
the block alone.
