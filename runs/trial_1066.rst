Trial layout at 937.5 ps
========================

This trial takes the rolled-in RTL of release 1.3.1 through synthesis, floorplan, placement, clock
tree and global route at the 1066 MHz grade's period of 937.5 ps, with no change of the RTL for
timing. It measures which endpoints the closure of release 2.0 must work on. Everything but the
period is release 1.3's flow: the floorplan, pins, outline and macro placement, scan flops and
chains, the SRAM clock gates, 5% OCV, the 30 ps setup uncertainty and every repair setting.

The run was ``make trial-1066`` (8 threads) on the RTL of commit 4066539 with the constraints and
flow of commit d870b9d, in ``build/trial_1066``. Each stage saved its database (``2_floorplan``,
``3_place``, ``4_1_tree``, ``4_cts`` and ``5_1_grt``, as .odb and .def). Release 1.3's figures
come from its layout as rebuilt by the release run of 1.3.1 (commit a36bb23, DEF sha256 851b4f24)
and its stage databases.

.. image:: ../doc/trial_1066_layout.png
   :alt: Trial layout at global route: macros by unit, cell density, trunk buffers and pins

The trial at global route, drawn by ``scripts/layout_image.py --unrouted`` from
``build/trial_1066/5_1_grt.def``. Floorplan, pins and macros are 1.3's; grey shows the cells'
share of the rows and orange the 104 spare cell groups.

Figures by stage
----------------

The layout tool's own reports, at SS with 5% derates and 30 ps uncertainty. Placement times ideal
clocks, the later stages propagated clocks on estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - Trial at 937.5 ps
     - 1.3 at 1.0 ns
   * - Cells after synthesis
     - 59,188
     - 58,958
   * - Placed, WNS / TNS
     - +20.0 / 0 ps
     - +29.9 / 0 ps
   * - Tree built, before repair, setup / hold
     - -77.8 / -78.0 ps
     - -31.6 / -53.3 ps
   * - After the tree's repair, setup / hold
     - +23.1 / +6.2 ps
     - +45.7 / +6.3 ps
   * - Global route, after repair, setup / hold
     - +24.2 / +8.0 ps, TNS 0
     - +40.4 / +7.9 ps, TNS 0
   * - Global route overflow
     - 0
     - 0
   * - Wire length
     - 758,041 um
     - 749,855 um
   * - Standard cells at global route
     - 73,293 (12,620.1 um2)
     - 72,337 (12,532.7 um2)
   * - Hold buffers
     - 5,458 (3.68%)
     - 4,739 (3.22%)
   * - SLVT cells
     - 2,589 (3.53%)
     - 2,453 (3.39%)

Placement meets 937.5 ps with ideal clocks, and synthesis and repair at the shorter period
absorb most of the 62.5 ps. The cost shows at the tree and in hold: the tree step leaves setup 46 ps
worse than 1.3's, and hold repair adds 719 buffers to 1.3's 4,739, which the plan does not allow
(the count may not grow).

The floorplan check and the spare report, each with its self-test, passed on the trial's placed
layout (``make check-floorplan spare-report`` and their self-tests with
``BUILD_DIR=build/trial_1066``): utilization 0.557, 1,381 of 1,381 pins at their table places,
eight chains of 2,241 and 2,240 flops with 17,926 scan flops (the flag of STATUS bit 3 is now an
RTL flop), and 102 spare groups of 1,734 cells (1.56% of the standard-cell area, farthest register
21.8 um), none used.

The early sign-off run of level ``rfc_1066`` on the trial's placed layout (``signoff run
signoff/rfc_1066.toml --early build/trial_1066/3_place.def``, 3 minutes 24 seconds) passed lock,
placement, constrained, exceptions and sdc, with 75,559 timed endpoints, 18 exceptions and a
longest maximum delay of 0.9375 ns. CI runs the same check on its placed layout at 1.0 GHz
(``make early-1066``).

Endpoints by class
------------------

``make endpoint-classes`` timed the global-route layout in OpenSTA, at SS in functional mode with
the constraints' derates and uncertainty, clocks propagated and wires estimated from placement,
one path to each of the 37,910 setup endpoints. Its worst slack is +9.3 ps, 15 ps below the layout
tool's figure for the same database. The first column lists the trial's endpoints below +20 ps.
The second is 1.3's global-route layout at 1.0 ns with the limit moved up by the 62.5 ps, so that
it holds the endpoints that would fall below +20 ps at 937.5 ps, and the third is that same
layout timed at 937.5 ps. Each cell gives the count and the worst slack in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Trial, 937.5 ps, below +20
     - 1.3, 1.0 ns, below +82.5
     - 1.3, 937.5 ps, below +20
   * - Inputs, ``axi_*``
     - 17, +9.3
     - 64, +39.9
     - 64, -22.6
   * - of which from ``axi_wready``
     - 11, +9.3
     - 29, +39.9
     - 29, -22.6
   * - of which from ``axi_arready``
     - 0 (worst +24.3)
     - 34, +40.8
     - 34, -21.7
   * - of which from ``axi_awready``
     - 6, +10.3
     - 1, +56.3
     - 1, -6.2
   * - Inputs, ``fetch_*``, ``recon_*``, ``ring_in*``, ``scan_*``
     - 0
     - 0
     - 0
   * - Outputs
     - 0
     - 1, +66.3 (``recon_ready``)
     - 1, +3.8
   * - Clock gate enables (all fed from ``axi_wready``, counted as inputs)
     - 2, +9.3
     - 7, +52.0
     - 7, -10.5
   * - SRAM inputs (fed from ``axi_wready``, counted as inputs)
     - 0 (worst +31.9)
     - 1, +43.7
     - 1, -18.8
   * - SRAM outputs
     - 0
     - 0
     - 0
   * - Register to register, ``u_dec_lane0`` and ``u_dec_lane1``
     - 0 (worst +45.9)
     - 13, +54.9
     - 13, -7.6
   * - Register to register, ``u_stage``
     - 0 (worst +40.9)
     - 12, +47.5
     - 12, -15.0
   * - Register to register, ``u_axi_rd``
     - 0 (worst +49.0)
     - 2, +56.8
     - 2, -5.7
   * - Decompressor pointer loop (``pointer_q`` to ``pointer_q``)
     - 0 (worst +45.9)
     - 7, +54.9
     - 7, -7.6
   * - Read master address registers
     - 0 (worst +44.9)
     - 29, +56.7
     - 29, -5.8
   * - Write master address registers (``aw_address_q``)
     - 3, +10.9
     - 3, +69.9
     - 3, +7.4
   * - All classes
     - 17, +9.3, TNS 0
     - 92, +39.9
     - 92, -22.6, TNS -252.8

A worst slack in brackets comes from the same script run with a limit of +60 ps on the trial. On
1.3's routed layout at 1.0 ns with extracted wires the same script gives +50.9 ps, sign-off's
figure, with the same classes in the same order: ``axi_wready`` 22 endpoints at +50.9, ``axi_arready``
30 at +56.1, the pointer loop 7 at +60.7 and the read master's addresses 29 at +63.7.

All 17 of the trial's endpoints start at two AXI ready inputs. The worst ends at the read clock gate
of staging register file 0, the staging reader's read enable, which the gate takes about 138 ps
before the mean clock arrival because it sits ahead of the macro. The next ends at the write
master's B counter, through a four-bit adder, and three at the AW address register. Short excerpts
of the two worst paths and the pointer loop:

.. code-block:: text

   Startpoint: axi_wready (input port clocked by core_clk)
   Endpoint: u_stage.g_lane[0].u_regfile.u_gate_read_clock.u_icg (clock gating-check)
           360.6  360.6   clock network delay (propagated)
           500.0  860.6 ^ input external delay
    1       16.6  880.8 ^ input6527/Y (BUFx6f_ASAP7_75t_SL)
    ...      6 gates of the reader's read-enable logic
    4       25.5 1016.6 ^ rebuffer4729/Y (BUFx4f_ASAP7_75t_SL)
             4.7 1021.3 ^ u_icg/ENA (ICGx4DC_ASAP7_75t_L)
           222.9 1160.4   clock network delay (propagated), gate clock pin
           -99.8 1030.6   library setup time
                    9.3   slack (MET)

   Startpoint: axi_awready (input port clocked by core_clk)
   Endpoint: u_stage.u_axi_wr.b_count_q[4]
           500.0  860.6 v input external delay
    1       49.3  912.2 v input6266/Y (BUFx4_ASAP7_75t_R)
    3       34.6  946.8 v _087632_/Y (AND3x4_ASAP7_75t_SL)
    ...      five full adders of the B counter, 203 ps
             0.0 1180.6 v b_count_q[4]/D
                   10.3   slack (MET)

   Startpoint: g_dec[1].u_dec_lane.pointer_q[6]
   Endpoint: g_dec[1].u_dec_lane.pointer_q[4]
    7       59.9  411.9 ^ pointer_q[6]/QN (SDFHx4_ASAP7_75t_SL)
    44      64.5  476.4 ^ rebuffer5639/Y (BUFx5_ASAP7_75t_SL)
    ...      shifter select and the next-pointer sum
                   45.9   slack (MET)

Fixes proposed
--------------

No fix is made here; the closure follows on the locked testbench. The estimates are from the
trial's paths and are checked at global route after each change.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Class
     - Fix at the cause
     - Expected gain and cost
   * - ``axi_wready`` into the staging readers, their read clock gates, read enables and load
       counters
     - A register slice on W that registers the ready (a skid buffer of one beat, 289 bits), so
       that the readers advance on the slice's own room and not on ``axi_wready``.
     - The input then ends at the slice's flops, about 330 ps of slack, and the reader paths start
       at a flop about 440 ps earlier than the input's 500 ps budget, so all 11 endpoints and the two
       gate enables leave the list. About 300 flops. W beats leave one cycle later, which the
       compressor's rate tolerates because writes are answered within about 24 cycles.
   * - ``axi_awready`` into the B counter, AW address and burst registers
     - A register slice on AW (about 50 bits).
     - The 6 endpoints and the three address registers leave the list. About 60 flops, one
       more cycle from tile to AW handshake.
   * - ``axi_arready`` into the read master's descriptor and burst counters and address registers
     - A register slice on AR (about 50 bits).
     - Nothing is below +20 ps in the trial, but 34 endpoints lie between +24 and +60 ps and
       routed 1.3 had them within 6 ps of the worst. The slice takes them out with the other two,
       at the cost of one cycle on a miss, which is not on the hit path.
   * - Decompressor pointer loop
     - Sizing first. If the routed layout takes it below +20 ps, the next pointer is computed one
       cycle ahead from the width codes already decoded. No stage, because the loop is a
       recurrence and a stage would halve a lane's row rate.
     - The trial has it at +45.9 ps (1.3 at 937.5 ps: -7.6 ps), so no change is planned yet.
   * - Masters' address adders
     - None beyond the slices. The AW address register is below +20 ps only through
       ``axi_awready``; the read addresses are at +44.9 ps.
     - Covered by the AW and AR slices.
   * - Outputs, SRAM inputs and outputs, other register paths
     - None. Sizing and SLVT (3.53% now, 32% allowed) stay as the last means.
     - ``recon_ready`` and ``u_stage`` paths are above +40 ps in the trial.

None of these fixes touches the hit path or the fetch port. A fetch request goes through the queue,
the tag compare, the bank read and the response FIFO to ``fetch_rsp_*``, and none of the slices
lies on that path, so the hit still takes its valid 5 cycles after acceptance, at the sixth edge,
and the six response credits still cover the six-cycle loop (F1). The slices add one cycle to a
fill's AR handshake and to a write's AW and W handshakes only. The fetch inputs keep +41.4 ps and
``recon_*`` +21.7 ps in the trial.

Clock tree
----------

The clock report fails the trial at global route. On estimated wires the same script gives 1.3's
global-route layout 366.2 ps and 77.5 ps, and 1.3's routed layout met its limits with 332.6 ps and
64.1 ps, so the trial is about 47 ps later and 35 ps wider than 1.3 at the same stage.

.. code-block:: text

   layout build/trial_1066/5_1_grt.def
   Sinks                   count  least   mean   most
   flops                   17935  323.6  349.3  413.4
   SRAM clock pins            26  300.9  332.9  386.3
   latest sink   u_axi_rd.u_hdr_cache.group_tag_q[50]$_DFFE_PP_/CLK 413.4
   insertion_delay_ps     413.4  limit 350.0  FAIL
   skew_ps                112.5  limit  80.0  FAIL

The latest sink hangs from the branch ``clkbuf_2_1__f`` to ``clkbuf_3_2_0`` (BUFx12f, 68 ps into
45 fF) to ``clkbuf_4_6_0`` to ``clkbuf_5_24__f`` to ``clkbuf_leaf_198``, which the tree step
reports at 377.8 ps and keeps, where 1.3's latest branches were at 341 to 348 ps and were trimmed.
The tree script is 1.3's, so the difference comes from the new placement under it. Its cause was
not traced further here. It is the first item of the closure, with the one SRAM gate on the 209 um
tap (F2), and is judged with the clock report's margins of 15 ps and 5 ps. In the trial the
longest tree net from a tap to an SRAM gate is 182.0 um (slice 4, bank 0), with two more at 156 um.

SRAM table at 937.5 ps
----------------------

From ``scripts/sram_table.tcl`` on the trial's global-route layout at SS and FF, estimates on the
SRAMs' abstract views. Lead is the launching flops' mean clock arrival less the SRAM pin's.
Slacks are in ps on the SRAM's inputs. At SS the lead runs from -32.6 to 43.3 ps (mean 19.5, 1.3 at
global route 20.7), the worst input setup is +31.9 ps at the staging register file's read port and
the worst input hold at FF +4.6 ps at slice 3, bank 3. On the same stage 1.3 had +43.7 ps and
-10.6 ps, and its routed layout passed hold, so the input hold figures before routing are not
final. The plan keeps the 28 ps lead until the table after the fixes shows a miss.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 8 8 8 8

   * - SRAM clock pin
     - Lead SS
     - Setup in SS
     - Hold in SS
     - Lead FF
     - Setup in FF
     - Hold in FF
   * - ``u_axi_rd.u_hdr_cache.g_sram[0].clk``
     - 22.8
     - 200.1
     - 105.4
     - 17.5
     - 490.8
     - 26.0
   * - ``u_axi_rd.u_hdr_cache.g_sram[1].clk``
     - 19.7
     - 217.9
     - 79.0
     - 17.0
     - 501.7
     - 22.3
   * - ``u_sched.g_slice[0].g_bank[0].clk``
     - -6.8
     - 499.2
     - 109.2
     - -8.4
     - 693.9
     - 17.5
   * - ``u_sched.g_slice[0].g_bank[1].clk``
     - 26.8
     - 496.1
     - 94.5
     - 13.4
     - 691.1
     - 14.9
   * - ``u_sched.g_slice[0].g_bank[2].clk``
     - 17.9
     - 501.3
     - 97.2
     - 12.8
     - 685.4
     - 23.4
   * - ``u_sched.g_slice[0].g_bank[3].clk``
     - 26.9
     - 524.2
     - 76.1
     - 18.2
     - 698.3
     - 14.1
   * - ``u_sched.g_slice[1].g_bank[0].clk``
     - -21.8
     - 502.9
     - 97.5
     - -22.7
     - 700.6
     - 5.3
   * - ``u_sched.g_slice[1].g_bank[1].clk``
     - 39.7
     - 603.0
     - 81.5
     - 27.3
     - 722.3
     - 16.1
   * - ``u_sched.g_slice[1].g_bank[2].clk``
     - 29.8
     - 534.3
     - 85.1
     - 19.2
     - 702.1
     - 11.3
   * - ``u_sched.g_slice[1].g_bank[3].clk``
     - 33.3
     - 580.9
     - 90.4
     - 21.2
     - 714.3
     - 18.6
   * - ``u_sched.g_slice[2].g_bank[0].clk``
     - 26.4
     - 571.0
     - 88.6
     - 15.5
     - 720.3
     - 16.7
   * - ``u_sched.g_slice[2].g_bank[1].clk``
     - 35.2
     - 553.9
     - 91.0
     - 23.3
     - 704.6
     - 20.2
   * - ``u_sched.g_slice[2].g_bank[2].clk``
     - 31.8
     - 633.9
     - 72.8
     - 28.1
     - 733.2
     - 13.2
   * - ``u_sched.g_slice[2].g_bank[3].clk``
     - -18.1
     - 549.5
     - 88.8
     - -15.7
     - 713.9
     - 7.0
   * - ``u_sched.g_slice[3].g_bank[0].clk``
     - 39.9
     - 609.5
     - 75.0
     - 27.6
     - 720.7
     - 13.2
   * - ``u_sched.g_slice[3].g_bank[1].clk``
     - 30.3
     - 511.3
     - 102.7
     - 14.4
     - 691.7
     - 18.9
   * - ``u_sched.g_slice[3].g_bank[2].clk``
     - 30.5
     - 630.3
     - 75.8
     - 19.7
     - 742.2
     - 12.7
   * - ``u_sched.g_slice[3].g_bank[3].clk``
     - -14.4
     - 537.0
     - 93.2
     - -18.1
     - 713.6
     - 4.6
   * - ``u_sched.g_slice[4].g_bank[0].clk``
     - -32.6
     - 472.9
     - 134.4
     - -39.3
     - 702.4
     - 7.5
   * - ``u_sched.g_slice[4].g_bank[1].clk``
     - 35.5
     - 575.0
     - 91.1
     - 24.4
     - 710.9
     - 20.8
   * - ``u_sched.g_slice[4].g_bank[2].clk``
     - 30.4
     - 526.5
     - 107.4
     - 17.8
     - 691.8
     - 24.3
   * - ``u_sched.g_slice[4].g_bank[3].clk``
     - -11.7
     - 552.0
     - 92.1
     - -15.6
     - 720.2
     - 5.4
   * - ``u_stage.g_lane[0].u_regfile.rclk``
     - 15.5
     - 31.9
     - 115.3
     - 0.4
     - 179.3
     - 20.7
   * - ``u_stage.g_lane[0].u_regfile.wclk``
     - 42.8
     - 528.7
     - 60.5
     - 39.7
     - 684.4
     - 21.5
   * - ``u_stage.g_lane[1].u_regfile.rclk``
     - 43.3
     - 82.8
     - 86.2
     - 27.1
     - 193.4
     - 28.8
   * - ``u_stage.g_lane[1].u_regfile.wclk``
     - 33.7
     - 430.6
     - 76.9
     - 19.5
     - 612.1
     - 16.0


Rebuilding 1.3.1
----------------

Releases 1.3 and 1.3.1 are rebuilt from their own commits (F5). The command of the README's
release table was run as written for commit b6383b9 from a bare shell (``env -i`` with only
``PATH`` and an empty ``HOME``, on a fresh clone) while this trial ran. It rebuilt release 1.3's DEF
(sha256 851b4f24) and the ECO layout (27059770) bit for bit, and sign-off ended SIGNOFF PASS for
``rfc`` and for ``rfc_eco2``, 29 checks passed each, with the lock check not applicable in a clone
that stands alone. The whole command took 62 minutes 45 seconds beside the trial.

What was not done
-----------------

The trial stops at global route, so no figure here rests on extracted wires, and no sign-off run
was made on it. Hold was timed by the layout tool only. The cause of the tree's later branch was
not traced to a placement change. Shift mode was not timed.
