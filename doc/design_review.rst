Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported faults that they could
show. R1 to R8 come from that review. S1 to S5 come from a second reading of the plan and the
requirements, and M1 and M2 from the protocol models, which count as a review of the ordering
rules. Every fix is in the specification, and the last column names the test or run that covers the
case. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 320-byte slot straddles a 4 KB page for one tile in sixteen (tile_x 12, 25, 38, 51). A
       frame fill or tile write of three or more beats there is one INCR burst across 4 KB, which
       AXI4 forbids.
     - high
     - The read and write masters split a burst at a 4 KB boundary into two bursts. The tile's
       data counts as written once both B responses are in.
     - ``miss`` (tiles at tile_x 12, 25, 38, 51, written and read as frame and field fills), with
       a memory model that fails any burst across 4 KB
   * - R2
     - Four response FIFO entries, each held five cycles from bank issue to pop, give 1.6 rows a
       cycle against 2.
     - high
     - Six entries, counted from bank issue to pop.
     - ``workload`` (FIGURE fetch_rows_per_cycle, locked goal 2.0), ``backpressure``
       (fetch_rsp_ready toggling)
   * - R3
     - A core reset alone, with a read burst half taken, leaves the old read's beats to fill the
       next miss, W beats owed and B responses counted against new writes.
     - high
     - core_rst_n is also the AXI interface reset. A drain bit stops new work and reports idle
       once nothing is in flight, for a reset while the fabric runs.
     - ``core_reset`` (memory model reset with the port, mid-traffic), ``drain_reset`` (memory
       model left running, no orphan response allowed)
   * - R4
     - A fill of T1 reads header group G while T0 of the same group is written. The read returns
       T0's old entry and installs it, and a later fill of T0 decodes new data with the old
       length.
     - high
     - A header beat read waits for header writes to its group. A header write during such a read
       lets the beat serve its fill without being installed.
     - message model (both halves removed one at a time, each gives a counterexample), ``rewrite``
   * - R5
     - A core reset during a ring read makes the ring capture zeros with good status. A write
       held across a short core reset is done after it and then retried on the error, so it is
       written twice.
     - high
     - The ring node keeps an error flag set by the core reset through its own synchronizer. The
       core acts on a request only after seeing it low since its reset, and serves nothing for 24
       cycles after a reset, because the node learns of a short core reset up to four ring cycles
       late.
     - ``ring_core_reset`` (core reset at each phase of ring reads and writes)
   * - R6
     - Four field misses of one parity put four lanes on two banks, half a row a cycle per lane.
     - high
     - At most two lanes of one parity, the second in the opposite row phase. The oldest lane wins
       between lanes.
     - pipeline model (partly, see Protocol models), ``miss`` (same-parity field fills against a
       fill-time bound)
   * - R7
     - Gated branches left unbalanced and SRAM clock pins on shared leaf nets push the skew past
       80 ps.
     - medium
     - Clock gates at one level, balanced against the gate delay. Each SRAM clock pin behind its
       own buffer. SRAM lead of 15 ps.
     - own skew and per-SRAM table scripts (``make clock-report``) on every layout from the clock
       tree on
   * - R8
     - The insertion budget left out the port driver and the 5% late derate, 363 to 383 ps
       against 350.
     - medium
     - Budget counts both. Clock wire estimate on M5, trunk on M6 and M7.
     - own insertion script at SS with derate (``make clock-report``)
   * - S1
     - A fetch soon after a rewrite misses, the header lookup hits the old header, and the fill
       decodes new data with the old length.
     - high
     - Already handled: no fill of a tile starts while it is in the write table, from its rewrite
       grant to its header's B response, and lookups of the tile wait from the first row pair's
       acceptance to the grant.
     - message model, ``rewrite``, ``next_tile``
   * - S2
     - A fill's AR is accepted, then a rewrite of the same tile is written. AXI doesn't order the
       read against the write, so the fill can see old and new beats mixed.
     - high
     - Already handled: the data write waits until every started fill of the tile has received its
       beats. Requests looked up before the rewrite are served from the old line, later ones miss.
     - message model, ``rewrite``
   * - S3
     - Drain reports idle with a header write not yet issued, or with a queued miss about to issue
       its AR, and the reset that follows loses the header or orphans a read.
     - high
     - Already handled: idle needs the request queue, fills, lanes, pair buffer, compressor,
       staging and write table empty and every AXI response in.
     - ``drain_reset``
   * - S4
     - An asynchronous reset assertion reaches synchronous-reset flops near a clock edge and
       resets only part of a request.
     - high
     - Fixed: the reset synchronizer ends in two plain flops, so assertion is aligned to the clock
       too. The reset is then an ordinary timed path.
     - sign-off crossings check (the raw reset reaches only the synchronizers), timing of the
       reset paths
   * - S5
     - A two-row fetch that starts on the last row of a tile has no defined second row.
     - medium
     - Fixed in the specification: the second row is zero, and motion compensation asks for the
       next tile itself.
     - ``miss`` (frame row 15, field rows 14 and 15)
   * - M1
     - A frame request bound to a line with one field valid waits for a fill of the other field.
       A rewrite then holds that fill until the new data is written, and the response mixes two
       versions.
     - high
     - The first row pair of a tile enters the compressor only after a grant from the scheduler,
       given only with no fill of the tile waiting to start (since the pair buffer, the grant is
       requested at the port's acceptance and the pair waits in the buffer).
     - message model (switch REWRITE_STALL), scheduler and write side directed cases, ``rewrite``
   * - M2
     - A rewrite that invalidates a valid line lets a new request refill it while an earlier
       request bound to it still waits to read it.
     - high
     - A rewrite marks the line stale in every state.
     - message model (switch STALE_ON_REWRITE), ``rewrite``

Review of the pair buffer
-------------------------

The pair buffer and the early rewrite grant changed the ordering rules after the RTL freeze, so the
changed plan was reviewed again by a reviewer who had no part in the change and was given only the
requirements and the changed specification. P1 to P11 come from that review. Every fix is in the
specification, and the RTL follows it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Eight write table entries, each held from grant to the header write's B response, sustain a
       tile every eight cycles only while a write is answered within about 24 cycles of its last
       beat. At 40 cycles the stream runs at 0.67 pairs a cycle.
     - medium
     - Sixteen entries, which keep the rate up to about 40 cycles (specification, Pipelines).
     - ``workload``, with writes answered 24 cycles after their last beat, and the compressor rate
       test
   * - P2
     - A fill of T ordered by the last lookup before the wait, if it became visible to the grant
       only later, would let the grant through, and a frame response would mix old and new rows.
       A fill started in the grant cycle was not said to be before or after the grant.
     - high
     - The fill command is registered at the edge that ends its lookup, and the grant decision
       sees it. No fill of T can start from the decision on, so every fill of T started before
       the grant and rule 5 covers it.
     - ``fill_at_grant``, message model
   * - P3
     - A request accepted at the same edge as the first pair could be compared against a copy of
       the pending tile registered one cycle late, hit the old line and return old rows.
     - high
     - The tag stage compares the write side's own register of the pending tile, so that request
       waits. The path crosses from the compressor to the scheduler in one cycle and is timed.
     - ``next_tile``, sign-off slack check
   * - P4
     - A waiting lookup released in the grant cycle, before the stale flag is written, could hit
       the old line.
     - high
     - In the grant cycle a lookup of T already treats its line as stale, through the bypass of
       the rewrite.
     - ``next_tile``, ``rewrite``
   * - P5
     - The interface allowed a response with an old row and a new row, the case that rule 4 exists
       to prevent, so a testbench could not catch it.
     - medium
     - Both rows of one response are of one version, in the interface.
     - version check of the bench (both rows of a response from one version)
   * - P6
     - With two entries and a registered ready the port loses a cycle per tile. With the same-cycle
       bypass, ``recon_ready`` follows the lanes and the grant register combinationally.
     - medium
     - The bypass is kept and stated. The path from the grant register to ``recon_ready`` existed
       before the buffer and is timed against the output budget.
     - ``workload`` (1.00 pairs a cycle), sign-off slack check
   * - P7
     - The claim that the rules were model-checked covered rules that the change rewrites.
     - medium
     - The models were changed and run again (Protocol models).
     - ``make model``, ``make model-selftest``
   * - P8
     - If a header beat cost the write master a staging slot, a tile would take ten cycles.
     - low
     - Header beats go out on the W channel between data beats, and the readers start each
       sub-tile without a spare cycle. Without the second part the stream ran at 0.97.
     - ``workload``
   * - P9
     - A packed row of up to 176 bits holds its lane three cycles, not two.
     - low
     - Corrected in the specification.
     - ``incompressible``
   * - P10
     - The first pair after any gap waits one cycle, and a tile written again while a fill of it
       waits to start holds the stream until that fill can start.
     - low
     - Stated in the specification. The rate is claimed for a stream of distinct tiles.
     - ``rewrite_twice``
   * - P11
     - While a grant waits for a full write table or a waiting fill, lookups of every tile behind
       the waiting one wait too.
     - low
     - None. Lookup stays in request order, which the scheduler relies on, and the wait needs a
       fetch of a tile that is being rewritten.
     - ``fill_at_grant``

Review of ECO 1
---------------

Release 1.1 leaves a field filled with a read error invalid (ECO 1). The changed specification was
reviewed by a reviewer who had no part in the change and was given only the requirements and the
changed plan and interface. E1 to E5 come from that review. Every fix is in the specification. The
RTL already did what E1 and E2 ask; the specification had not said it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A field ends only when its row 7 is written. A damaged header or stream could need more beats
       than the fill reads, so row 7 never comes and the queue stops; or the rows could end before
       the beats, and the remaining beats could reach the lane's next fill.
     - high
     - Stated in the plan: a lane ends a field with eight rows and all n of its beats, takes the
       remaining rows without the window once every beat is in, and takes and drops beats that
       arrive after its rows.
     - ``error_header`` and ``error_stream`` (damaged lengths and data, phases of ``miss``)
   * - E2
     - If the read master routed the extra beats of a frame fill's shorter field to its lane, an
       error on one of them would leave a valid field invalid.
     - medium
     - Stated in the plan: such beats go to no lane, and only set STATUS.read_error.
     - ``error_fill`` (errored beats that carry no rows)
   * - E3
     - The plan relied on the tags' bypass of a fill end into a lookup of the same cycle, and on a
       per-request release of waiting requests, without stating either. A refill of a failed field
       can start while requests released by the failed fill still wait to read the line, which
       rule 3 avoids for valid lines, and the models had not seen the new transition.
     - medium
     - The plan now states the bypass (such a lookup is answered from the fill and counted as a
       hit), the wait bit per queue entry and field, and why the early refill is harmless. The
       interface says that such a request may get rows of the refill. Both protocol models gained
       read errors.
     - ``make model``, ``make model-selftest``
   * - E4
     - Older rows of the interface's table (two requests to one tile, fetch of a tile being
       written) stated outcomes that a failed fill changes, and the new row left out a refill that
       is already running.
     - low
     - Both rows name the exception, and the new row says that such a request waits for the
       running refill.
     - ``error_fill``, ``error_stream``
   * - E5
     - The interface's example holds only when the top field has two beats or more, and spoke of
       field 0, which the interface does not define.
     - low
     - The example names the top field and n_top = 2.
     - none needed

Review of release 1.3
---------------------

Release 1.3 gates the SRAM clocks by their enables and recovers hold buffers. The specification's
section on it was given, with the requirements and the release 1.2 build, to a reviewer who had no
part in it, working by reading across the whole section. Four faults came back, numbered S1 to S4 in
the review and T1 to T4 here, since S1 to S5 above name an earlier reading. All were accepted and the
specification was fixed. The last column gives the run of release 1.3 that covers each, from
``runs/release_1_3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - An ICGx1 driving a 25 fF macro clock pin takes about 186 ps with 370 ps of slew at SS, past
       the macro's 227 ps transition limit. Hung at 1.2's taps the macro pins would reach 430 to
       490 ps, and the staging read enable, checked 177 ps earlier at the gate, would miss by about
       65 ps.
     - high
     - The tree step sizes each SRAM gate to drive its pin alone (ICGx4 to ICGx8DC, 34 to 62 ps at
       SS, measured against 155 ps for the ICGx1 and 85 ps for an ICGx1 with a BUFx12f), places it
       at the pin and hangs it from a tap earlier by its delay. The staging read enable is timed at
       the gate on the placed layout.
     - Clock report through the gates (insertion 332.6 ps, skew 64.1 ps); sign-off's electrical and
       slack checks in both modes at SS, TT and FF, which take in the gates' enable checks (pass);
       per-SRAM clock table with each gate and its enable slack (worst setup +78.3 ps at SS, the
       staging read port of lane 1)
   * - T2
     - The input registers sit within 9 ps of the mean arrival at FF, so clocking them at the mean
       gains little, while the worst input path needs 13.5 ps and a margin. The input class comes
       from the late derate below the reference and the 8 ps uncertainty.
     - high
     - Tried as planned: branches of input registers hung earlier on the tree, three ways. None kept
       the skew and insertion within their margins, and the input class fell by at most 30% while
       flop-to-flop buffers rose, because most input buffers are needed at SS, not FF. Kept instead:
       the budgets' reference register picked on wires, no margin at the tree step, and buffers that
       no sign-off corner or mode needs no longer put in there.
     - Hold report by class on 1.2 and 1.3 (6,224 and 4,739 buffers), the cause of each of 1.2's
       1,468 buffers that met hold at FF without them, and sign-off's clocks check at SS, TT and FF
       (port register skew 21.7 ps at SS, limit 50)
   * - T3
     - The plan's clock section gave a 15 ps SRAM lead and a 50 ps skew, while the flow uses 28 ps
       and 1.2 measures 70.1 ps. A 15 ps lead cost about 500 more hold buffers.
     - medium
     - The specification gives the 28 ps lead as built and about 65 ps of skew, and the skew budget
       carries the gate's delay. A lead of 36 ps was tried and gave 78.1 ps of skew and more hold
       buffers (5,298).
     - Per-SRAM clock table and clock report of 1.3 against 1.2 (lead and skew)
   * - T4
     - Both timers count the same sinks for the mean arrival, so matching the sinks leaves the 8 ps,
       and without the 12 ps input margin 1.2's first build missed hold at six inputs by up to
       5.2 ps at FF.
     - medium
     - Traced: every layout step read the constraints before its wires were estimated, so the
       reference register was picked on a bare tree and sat 10 to 12 ps after the mean on the routed
       layout (8.65 ps at FF in 1.2). The constraints are now read after the wires, and the margin
       is 4 ps, the capture-side difference that remains.
     - Whole sign-off run of release 1.3 with the 4 ps margin: hold +5.6 ps at FF in both modes,
       every input port passing

Review of release 1.3.1
-----------------------

Release 1.3.1 refuses a base register write while the block is busy, a change made in metal alone
on the spare cells of release 1.3 (ECO 2). The specification's section on it was given, with the
requirements and the release 1.3 build, to a reviewer who had no part in it, working by reading
across the change. Five faults came back, two high and three of lower severity, numbered G1 to G5.
All were accepted and the specification was fixed. A run marked "release run" below is made by the
release run of 1.3.1, and its result goes into ``runs/eco2.rst``. Results given with a commit are
those of the patched testbench's own runs, made before the release run, which repeats them in
``make eco-bench-start`` and in sign-off's bench check. The release run on a clean checkout of
commit a36bb23 passed every item marked so (``runs/eco2.rst``, Release run).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Stitched into chain 7, the spare flop makes 17,926 chain flops. The scan flush and the
       floorplan check count spare flops out and find 17,925, so both stop, and the spare report
       fails on a used spare. Renaming the flop to get past this fails sign-off's frozen check,
       which knows cells by name.
     - high
     - The spare keeps its name. The scan flush, the floorplan check and the spare report count a
       spare flop whose SI has left its tie net as a chain flop and a used spare as used, give the
       same result on 1.3, and trace the chain lengths from the layout that they check.
     - ``make scan-flush``, ``make check-floorplan`` and ``make spare-report`` on the ECO layout
       and on 1.3, each with its self-test on a bad input (``scan-flush-selftest``,
       ``check-floorplan-selftest``, ``spare-report-selftest``), release run
   * - G2
     - Gating the term that the eight base enables share (access, access_write and the upper
       address bits) with idle also drops CTRL and STATUS writes in traffic, so drain is never set,
       idle never rises and the drain-then-reset run hangs.
     - high
     - Each base load enable gets its own AND with idle at its own decode pin. The ECO script
       stops unless every gated pin reaches base registers only.
     - The ECO script's fanout check, which passed the eight gated pins in its first run, and
       ``make eco-fanout-selftest``, in which the check stops on the shared write term because it
       reaches u_regs.drain, u_regs.flush and both error flags. ``drain_reset`` and the other
       locked runs on the patched bench, which pass there (``make eco-bench``, 18 of 18 runs with
       the testbench of commit 165bed3, and sign-off's bench check of rfc_eco2, 16 of 16 items
       with the twelve locked runs). Sign-off's equivalence of the rfc_eco2 netlist with the
       patched RTL's synthesis, release run
   * - G3
     - No net of 1.3 means "a base write", so setting the flag needs an eight-way OR or an address
       decode. The change is then about 21 gates and one flop, a dozen of them AND-type, while the
       three groups of the register cluster hold one AND2 each.
     - medium
     - Recounted at about 21 gates and one flop. AND terms are also built from NAND, NOR and
       inverters, or from AO22 and OA21 with an input tied, rather than from far groups, and the
       nets_rerouted goal follows from the count. As built, the change takes 17 gates and one flop
       of six groups, each base enable on an AND2 or on an AO22 with its second pair tied low.
     - Spare map (function, cell, group, distance) in ``runs/eco2.rst``, and the nets_rerouted
       goal of ``signoff/rfc_eco2.toml`` (at most 100, twice the 50 nets counted; the script's
       first run routed 48 again). Sign-off's count, release run
   * - G4
     - One ring access makes one register access, so a refusal and a clear of bit 3 never meet in
       one cycle, and a base write taken while idle behaves the same on 1.3. Neither planned test
       could fail on 1.3.
     - low
     - The same-cycle case left the test list, and the interface says that a refusal and a clear
       are always separate accesses. The refusal, flag and clear runs (``base_refused``,
       ``base_clear``, ``base_core_reset`` and ``base_ring_reset``) are the ones that must fail on
       1.3's RTL. ``base_idle``, the write taken while idle, is left out of them.
     - ``make eco-bench-start``, which runs the tests of ``ECO_START_RUNS`` alone on 1.3's RTL
       and fails unless each of them fails. With the patched testbench of commit 165bed3, release
       1.3 fails all five (9, 25, 40, 7 and 6 check failures, ``base_held_responses`` being the
       fifth) and passes ``base_idle``
   * - G5
     - The planned runs reset only the core. Nothing showed that a ring reset alone, cutting off a
       refused write's response, leaves bit 3 set.
     - low
     - A run with a ring reset alone during a refused write, in which STATUS is then read at the
       node's first allowed access.
     - ``base_ring_reset`` of the patched bench, a phase of ``ring_reset`` and also run alone
       (``make eco-bench``). With the testbench of commit 165bed3, 9 of its 14 ring resets fell in
       the refused write's response at seed 7 as at seed 23, and each left bit 3 set. The test
       fails if fewer than eight do. It passes on the patched RTL and fails on 1.3's (``step 0:
       ring reset 1.3 ns into the response of a refused write, then base_refused 0``)

The reviewer also confirmed from the RTL that the idle flags are registered and that a fill reads
its base two or more cycles after its request is accepted, so taking idle in the access cycle
protects every transfer, and that the spare flops are already sinks of the clock tree.

Review of release 2.0
---------------------

Release 2.0 is the 1066 MHz speed grade, one layout closed at 937.5 ps and signed off at levels
``rfc_1066`` and ``rfc``. The specification's section on it, with the draft limits of ``rfc_1066``,
was given with the requirements and the release 1.3.1 build to a reviewer who had no part in it,
working by reading across the whole section. Five faults came back, four serious and one minor,
numbered F1 to F5. All were accepted and the specification was fixed. F3 was confirmed by running
the testbench at both periods. The first job of the release rolls ECO 2 into the RTL and testbench,
sets up level ``rfc_1066`` and lays out a trial at 937.5 ps with no timing change of the RTL, so the
runs named for F1, F2 and F4 are partly those of that trial and partly still to come with the
closure.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The draft let the hit path take a spare stage, but the testbench already takes a hit at the
       sixth edge after acceptance (six at most), and the response FIFO's six credits cover a
       six-cycle loop, so one more stage gives seven cycles and 6/7 x 2 = 1.71 rows per cycle
       against 2.0.
     - high
     - The hit path and the fetch port keep their cycle count and six credits. No stage is added
       there, and ``runs/trial_1066.rst`` checks each proposed fix against it.
     - The workload run of the rolled-in testbench at 0.9375 and 1.0 ns (hit latency and
       ``fetch_rows_per_cycle``), in sign-off's bench check of both levels; the closure's RTL is
       judged by the same run once the testbench is locked
   * - F2
     - The draft kept an input capture branch that release 1.3 tried and dropped (skew 84.9 to
       119 ps, 5,142 to 5,978 hold buffers), and a tap length cap tried in 1.3 moved the other SRAM
       taps and left 13.7 ps of insertion margin against the clock report's 15 ps.
     - medium
     - The tree is 1.3's as built. Only the SRAM gate on the 209 um tap wire is hung again, every
       other SRAM tap is kept, and the change is judged against the 15 ps margins.
     - The clock report, with the slew at every clock pin of the tree, at SS and TT, and its
       insertion and skew margins, on the closure's layout. The trial's clock report at global
       route is in ``runs/trial_1066.rst``
   * - F3
     - ECO 2's testbench assumed a 1 ns clock. At 0.9375 ns its registers run failed (seed 9, "B
       latency 57, hold tile 2 cycles later: base write refused"), while 1.3's testbench passed at
       both periods. Locked as it was, it would fail level ``rfc_1066`` with no way to mend it.
     - medium
     - The roll-in is a job of its own. The rolled-in testbench follows the clock period and passes
       at 0.9375 and 1.0 ns with checks of the same strength, and is locked before any timing change
       of the RTL. Each level's design description names its period.
     - The testbench's runs at 0.9375 and 1.0 ns, and once at 0.8 and 1.25 ns, with the failing
       seed traced (``runs/bench_periods.rst``), and sign-off's bench check of both levels
   * - F4
     - The draft named three path classes, but the worst path, the worst SRAM input and the worst
       clock gate enable all start at ``axi_wready``. It left out the ``axi_arready`` and
       ``axi_awready`` paths and the decompressor pointer loop (+49 to +57 ps at 1.0 GHz), a
       recurrence that a stage would halve. A block-wide cut of the SRAM lead would take the tile
       cache's 8.8 ps input hold at FF below the 5 ps goal.
     - medium
     - Register slices on AW, W and AR. The pointer loop is restructured or sized, not staged. The
       SRAM lead stays 28 ps unless the per-SRAM table after those fixes shows a miss, and is then
       changed per macro.
     - The trial's endpoint list by class at 937.5 ps, its per-SRAM table at 937.5 ps and the hold
       buffers by class (``runs/trial_1066.rst``)
   * - F5
     - Release 1.3.1's commit a36bb23 builds only in the machine's environment. CI from a bare
       shell failed in its ECO testbench, and the tool include's defaults came in b6383b9.
     - low
     - The README says how 1.3 and 1.3.1 are rebuilt, from which commit and in which environment.
     - The README's release table, with the rebuild command tried as written
       (``runs/trial_1066.rst``, Rebuilding 1.3.1)

The runs named for F1, F2 and F4 were made on the closure's layout (``runs/release_2_0.rst``). F1:
the locked testbench's workload run on the sliced RTL gives 2.00 rows a cycle and the hit at the
sixth edge at both levels. F2: the clock report on the routed layout keeps 30.6 ps and 22.4 ps in
hand, the SRAM gate of 1.3's 209 um tap now hangs within 60 um of its tap net's cells, and the slew
check at every clock pin fails at 60 ps (65.8 ps at TT on one gated tree of the response FIFO,
70.9 ps at SS), which ``signoff/pending`` lists. F4: the routed layout's endpoint classes and
per-SRAM table at 937.5 ps and the hold report by class beside 1.3's.

Review of the release 2.0 closure
---------------------------------

The plan's paragraphs on the trial at 937.5 ps and the closure order were given with the
requirements, the rest of the plan and the project as it stood (RTL, testbench, flow and the
trial's record) to a reviewer who had no part in them, working by reading. Four faults came back,
two high and two medium, numbered C1 to C4. All were accepted and the plan was fixed. The runs are
those of release 2.0 (``runs/release_2_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A header read started when the read master's AR register was free and its group had no
       header write pending. With an AR slice, a fill's last single-beat AR can wait in the slice
       under a low ARREADY while the next fill's header read passes its check and queues behind
       it. A header AW to a neighbour in that group then reaches the port first, and the read's
       ARVALID comes between that AW and its B.
     - high
     - A header read starts only with the AR register and the AR slice empty, and AW has the same
       depth as AR, so no later header write to the group reaches the port first.
     - ``make header-order`` (6 of 6 runs, 36 of 36 rounds reach the case) and
       ``make header-order-mutant`` (both mutants fail every run), in CI; the locked testbench at
       both levels
   * - C2
     - A slice of one entry with a registered ready passes a beat every second cycle, and a tile
       of the workload needs five W beats in its eight cycles; the AR slice would space a raw
       fill's single-beat reads two cycles apart.
     - high
     - Every slice has a main and a skid entry and passes one beat a cycle while ready stays high.
     - The workload run at 0.9375 and 1.0 ns (1.00 row pairs a cycle), ``make slice-bench`` (one
       beat a cycle over every stretch) and ``make slice-mutants`` (``single_entry`` killed)
   * - C3
     - The reset synchronizer lowers the block's reset two edges after core_rst_n falls. A slice
       after the masters' port_enable gate could keep axi_wvalid or axi_arvalid high at the first
       edges of a core reset.
     - medium
     - Each slice's output valid is gated by port_enable, and WLAST is held low with WVALID.
     - The locked runs ``core_reset`` and ``base_core_reset`` (a copy without the gate fails both at
       both periods), ``make slice-mutants`` (``valid_ungated`` killed), sign-off's gatesim check and
       ``make xcheck`` on the routed netlist
   * - C4
     - The plan judged the tree before hold repair against the limits less their margins, which
       would have rejected 1.3's own tree (366.2 and 77.5 ps at global route), and expected the
       slices to shrink the input hold class.
     - medium
     - The tree is judged at global route against 1.3 at the same stage and script, the margins
       apply to the routed layout, and the tree's recovery brings the hold buffers back.
     - Clock report on the tree, global-route and routed layouts beside 1.3's (355.6, 355.5 and
       319.4 ps insertion, 65.8, 65.8 and 57.6 ps skew), and ``make hold-report-compare``
       (4,163 buffers against 1.3's 4,739, by class)

The reviewer also checked and found sound that STATUS.idle, the drain and the base refusal already
counted what a slice would hold, that the memory model accepts W before AW, the power estimate with
the slices, the cell ceiling, CI time, and that the hit path, the fetch port and shift mode's
port_enable are untouched.
