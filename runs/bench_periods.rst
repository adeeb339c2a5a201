Testbench at both speed grades' periods
=======================================

Release 2.0 signs one layout off at two core periods, 0.9375 ns at level rfc_1066 and 1.0 ns at
level rfc, and sign-off appends each level's period to every bench run as ``+period_ns``. The
testbench as rolled in with ECO 2 (commit 4066539) passed at 1.0 ns but failed its ``registers``
run at 0.9375 ns, while release 1.3's bench passed at both (Design review, Review of release
2.0, F3). This record traces that failure, describes the change to the bench and gives the 18
runs at four periods. The RTL was not changed. Every figure comes from Verilator 5.046 with
the make target ``bench-verilator``, one build folder per period (``BENCH_DIR=build/bench_p0p9375``,
``build/bench_p1p0``, ``build/bench_p0p8`` and ``build/bench_p1p25``).

The failure at 0.9375 ns
------------------------

``make bench-verilator BENCH_DIR=build/bench_p0p9375 BENCH_PERIOD_NS=0.9375
BENCH_RUNS="registers:9"`` on the rolled-in bench ends with ``BENCH FAIL`` in the idle edge sweep
of ``base_refused``, the second phase of ``registers``::

   NOTE 68888870 ns cycle 73442 registers: base writes after a drain write refused from a B latency of 58 cycles
   CHECK FAIL 73663870 ns cycle 78533 registers: B latency 57, hold tile 2 cycles later: base write refused, flush    done
   NOTE 84023870 ns cycle 89578 registers: around the idle edge: 2 base writes taken and 8 refused, each as the flush at that point

``base_refused`` alone (seed 21) fails in the same sweep at that period, with ``base write
taken with the B latency at 58, where the search put refusals from 58``.

The sweep holds a tile whose B responses the memory delays by a set number of cycles, so idle
rises a set number of cycles after the tile's first row pair. Each probe presents that tile a
set time after a ring edge (0.2 ns plus the shift in core periods), writes CTRL.drain two ring
cycles later and then makes the base write, or in a second probe the flush, at a fixed ring
edge. Both accesses take idle in the cycle of their access, so the check asks that the two
probes of one point see the same idle.

A copy of the bench that printed the register block's access cycle and idle showed the two
probes of the failing point landing one cycle apart against the tile. The design took idle in
the access cycle in both, as the interface asks.

.. list-table::
   :header-rows: 1

   * - Probe at B latency 57, shift 2
     - Reference ring edge after a core edge
     - First row pair
     - Access cycle
     - Idle rises
     - Result
   * - Base write
     - 0.875 ns
     - 76932
     - 77102 (170 later)
     - 77103 (171 later)
     - refused
   * - Flush
     - 0.705 ns
     - 77896
     - 78067 (171 later)
     - 78067 (171 later)
     - done

The ring period of 5 ns is five whole core periods at 1.0 ns, so every ring edge meets core_clk
at the same phase and a set time after a ring edge is also a set number of core cycles. At
0.9375 ns (0.938 ns as simulated, at the bench's 1 ps resolution) a ring edge is 5.33 core
periods, and each ring edge falls at another phase. The tile's 2.075 ns after the reference edge
crossed three core edges in the base write's probe and two in the flush's, while the 160 ns to
the access crossed 171 in both. The bench compared two different points, so the fault is in the
bench and not in the RTL. The same cause makes the search's own points move, which is the
failure of ``base_refused`` alone.

A second fault showed at 0.8 ns, in ``registers``' first phase, which came from release 1.3's
bench. Its progress watchdog fails a run when work waits with no response or row pair taken for
10,000 cycles, but counted from the last progress even while no work was waiting. The phase opens
with about 8.1 us of ring accesses alone, which is 10,106 cycles at 0.8 ns::

   CHECK FAIL 8085200 ns cycle 10106 registers: watchdog: no response or row pair taken for 10000 cycles, 0 requests outstanding

Release 1.3's bench (commit a8da473, built in ``build/bench_p0p8_release13``) fails the same run
at 0.8 ns with the same line, and passes it at 0.9375 ns.

The change
----------

The changes are in ``tb/rfc_tb.sv`` alone. The other bench files, the RTL and ``tb/bench.mk`` are
unchanged.

* The sweep now places its tile in core cycles against the access. Before the search it makes
  one drain write and base write with nothing presented and measures the ring edge at which the
  access starts, 32 ring edges after the reference edge at every period tried. Each probe then
  counts the tile back from the core edge that follows that ring edge, using the measured time
  and period of core_clk. At 1.0 ns this presents every tile in the same cycle as before.
* Each probe checks that its access started at the planned ring edge, and that this ring edge
  does not meet a core_clk edge, where the order of the two would be a matter of the simulator.
* The progress watchdog counts from the cycle in which work starts waiting. A run in which work
  waits forever still fails after 10,000 cycles.
* ``base_core_reset`` already held its reset for 16 ns at any period, so that the first access's
  last byte comes at the 4th ring edge after the release. Its ring delays are now written in ring
  periods, with the same values, and a comment gives the reason. The ring clock takes its period
  from the same constant.

No check was removed or loosened, and the checks on the probes are new. The other phases that
wait in ns (``ring_reset``, ``ring_core_reset``, ``release_before_access``, ``base_ring_reset``
and the test mode phase) wait against ring edges or against the shift clock's own 10 ns, and pass
at every period below.

With the change the sweep finds the same edge in core cycles at each period, with the tile 160
core cycles ahead of the access at 1.0 ns, 170 at 0.9375 ns, 200 at 0.8 ns and 128 at 1.25 ns.
The search puts refusals from a B latency of 53, 58, 73 and 37 cycles, and around the edge 2
base writes are taken and 8 refused, each as the flush at that point, at all four periods. At
1.0 ns that is the result before the change. ``registers`` grows from 114,769 cycles (the
rolled-in bench, built in ``build/bench_p1p0_before``) to 115,089 at 1.0 ns, the cost of the
measuring access.

Both new checks and the watchdog were seen to fail. A bench copy that planned the access one ring
edge late (``build/bench_p0p9375_plan``) fails ``base_refused`` with ``B latency 1, hold tile 0
cycles later: access started 160.0 ns after the reference edge, planned 165.0 ns``. An RTL copy
that never takes a row pair (``build/bench_p0p8_hang``) fails ``miss`` and ``registers`` at
0.8 ns with the watchdog line, ``registers`` at cycle 20,106, 10,000 cycles after its first tile
was presented. The check for a ring edge on a core edge was not seen to fire, because no period
tried puts one there.

Results
-------

Each period ran the 18 runs once, the twelve locked runs and the six base tests alone
(``make bench-verilator BENCH_DIR=build/bench_pNAME BENCH_PERIOD_NS=P BENCH_RUNS="workload:1
miss:2 rewrite:3 backpressure:4 core_reset:5 drain_reset:6 ring_reset:7 ring_core_reset:8
registers:9 random:10 random:11 corner_cases:12 base_refused:21 base_clear:24
base_core_reset:22 base_ring_reset:23 base_held_responses:26 base_idle:25"``), and all 18 pass
at each. The seconds are those that the target printed at 1.0 ns, with a layout job on the
machine.

Phases are the tests that a run calls in turn. Checks are the executions of every ``if`` of the
bench whose branch calls ``fail``, both outcomes counted, and sites are how many such statements a
run reached. ``make bench-checks`` counts them from a build with Verilator's line coverage, each
run at ``BENCH_PERIOD_NS`` (1.0 ns here), with ``scripts/bench_checks.py``, which fails when a run
reached no check. The count adds nothing to the bench or the design. The per-cycle monitors make up
most of each count. The "before" column was counted on the bench of commit 4066539.

.. list-table::
   :header-rows: 1

   * - Run
     - Phases
     - Checks (sites), before
     - Checks (sites), after
     - 0.9375 ns
     - 1.0 ns
     - 0.8 ns
     - 1.25 ns
     - Seconds
   * - ``workload`` 1
     - 1
     - 172,987 (56)
     - 172,987 (56)
     - pass
     - pass
     - pass
     - pass
     - 0.12
   * - ``miss`` 2
     - 5
     - 2,313,019 (75)
     - 2,313,019 (75)
     - pass
     - pass
     - pass
     - pass
     - 1.54
   * - ``rewrite`` 3
     - 5
     - 1,576,907 (69)
     - 1,576,907 (69)
     - pass
     - pass
     - pass
     - pass
     - 0.69
   * - ``backpressure`` 4
     - 3
     - 161,570 (62)
     - 161,570 (62)
     - pass
     - pass
     - pass
     - pass
     - 0.20
   * - ``core_reset`` 5
     - 4
     - 862,405 (76)
     - 862,405 (76)
     - pass
     - pass
     - pass
     - pass
     - 0.95
   * - ``drain_reset`` 6
     - 1
     - 188,419 (59)
     - 188,419 (59)
     - pass
     - pass
     - pass
     - pass
     - 0.16
   * - ``ring_reset`` 7
     - 3
     - 775,659 (65)
     - 775,659 (65)
     - pass
     - pass
     - pass
     - pass
     - 1.21
   * - ``ring_core_reset`` 8
     - 2
     - 301,004 (42)
     - 301,004 (42)
     - pass
     - pass
     - pass
     - pass
     - 0.55
   * - ``registers`` 9
     - 4
     - 899,423 (65)
     - 901,816 (67)
     - pass (fail before)
     - pass
     - pass (fail before)
     - pass
     - 1.53
   * - ``random`` 10
     - 1
     - 315,774 (50)
     - 315,774 (50)
     - pass
     - pass
     - pass
     - pass
     - 0.15
   * - ``random`` 11
     - 1
     - 372,526 (50)
     - 372,526 (50)
     - pass
     - pass
     - pass
     - pass
     - 0.16
   * - ``corner_cases`` 12
     - 1
     - 990,565 (66)
     - 990,565 (66)
     - pass
     - pass
     - pass
     - pass
     - 0.58
   * - ``base_refused`` 21
     - 1
     - 594,669 (62)
     - 597,277 (64)
     - pass (fail before)
     - pass
     - pass
     - pass
     - 1.00
   * - ``base_clear`` 24
     - 1
     - 136,373 (51)
     - 136,373 (51)
     - pass
     - pass
     - pass
     - pass
     - 0.23
   * - ``base_core_reset`` 22
     - 1
     - 288,617 (62)
     - 288,617 (62)
     - pass
     - pass
     - pass
     - pass
     - 0.43
   * - ``base_ring_reset`` 23
     - 1
     - 677,283 (53)
     - 677,283 (53)
     - pass
     - pass
     - pass
     - pass
     - 1.12
   * - ``base_held_responses`` 26
     - 1
     - 48,626 (56)
     - 48,626 (56)
     - pass
     - pass
     - pass
     - pass
     - 0.09
   * - ``base_idle`` 25
     - 1
     - 87,640 (54)
     - 87,640 (54)
     - pass
     - pass
     - pass
     - pass
     - 0.16

"Fail before" marks the runs that the rolled-in bench failed at that period, in the same coverage
build run at each period. It passed all 18 at 1.0 and 1.25 ns, where the ring period is a whole
number of core periods. At 1.0 ns every count but those of ``registers`` and ``base_refused`` is
unchanged, and those two gain the measuring access and the two checks of each probe.

The twelve locked runs (``make bench-verilator`` with its default runs) took 7.86 s together at
1.0 ns and 7.96 s at 0.9375 ns, the longest 1.5 s (``miss`` and ``registers``). Sign-off's own
check of the design and the bench passed at both levels (``signoff run signoff/rfc_1066.toml
--only design,bench`` and the same for ``signoff/rfc.toml``, each with its own ``--out``), 14 of
14 design items and 16 of 16 bench items, in 24.8 and 25.7 s with the build. At rfc_1066 it reports
``period_ns is 0.9375; the runs applied 0.938 ns``.

Not run
-------

The bench was not run in the four-state simulator, from random initial values or on netlists at
the new periods, and coverage and the mutant check were not run on the changed bench. The
watchdogs that bound a phase's length in cycles were left as they are. They pass at 0.8 ns, but a
phase that waits mostly on the ring takes more cycles at a shorter period, so their margin there
was not measured.
