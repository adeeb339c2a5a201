Routed layouts
==============

Both runs go from the same RTL (58,151 synthesized cells, DEC_LANES = 2)
through the clock tree of the clock tree record, repair, global and detailed
route to ``final.def`` and a GDS streamed with KLayout. The checks are
sign-off's slack, electrical, clocks, placement and routing, and the
project's ``make clock-report``. Each stage from the tree on takes under a
minute on 8 threads, and the five sign-off checks about 17 minutes.

First route
-----------

Global route ended without overflow. About 0.9% of the die was estimated
above its routing capacity, most crowded at 86.6, 107.2 um. The detailed route
stopped with 10 markers, all metal spacing on M4 at y 50.16 um::

    violation type: Metal Spacing
        srcs: net:_017353_ inst:u_sched.g_slice\[0\].u_slice.g_bank\[0\].u_sram.u_macro
        bbox = (69.6800, 50.1600) - (69.7040, 50.2080) on Layer M4

That is the edge where the two macros of a column abutted. The upper macro's
``rd_out[0]`` lies 48 nm above its edge, so the router reached it only within
spacing of the lower macro's obstruction (the router's log named the pin). The upper
macro now sits 0.96 um higher, inside both halos, and the next route ended
with no marker. The router also left one ring of wire on a clock leaf net,
which ``finish_route`` does not open. A ring is no open or short, so the
final step lists it and goes on.

Sign-off then passed placement, routing and clocks and failed two checks::

    fail port_buffers: 536 ports meet logic with no buffer or pad between: axi_arready, ...
    fail hold/shift/SS: -0.044321 ns (at least 0), scan_in[4] to u_stage.g_comp[0].u_comp_lane.g_raw[6].row_q[54]$_DFF_P_/SI

Placement put no buffer on the ports, and now runs ``buffer_ports`` before
its repair. The functional constraints dropped hold from ``scan_in`` and to
``scan_out``, so layout never saw the shift-mode hold of the chain ends. In
the layout setting they now keep those checks, which equal shift mode's.

Second route
------------

With both fixes, sign-off's electrical check names one port left, and slack
one miss in shift mode::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
    fail setup/shift/SS: -0.036822 ns (at least 0), ring_in[4] to u_ring_node.ring_out[3]$_DFF_P_/D

In shift mode the ring node runs on core_clk and the functional inputs are
bounded by a 1 ns max delay. The layout constraints drop ring_in's paths on
core_clk, so repair never shortened this one, and its port buffer made it
longer. Keeping that bound in the layout setting would let repair see it.
ring_rst_n is an asynchronous reset, which ``buffer_ports`` leaves out.
Neither is fixed yet.

Results
-------

================================ ============== ==============
Figure                           First route    Second route
================================ ============== ==============
Setup WNS, func SS               n/a            +25.6 ps
Setup WNS, any mode and corner   +9.4 ps        -36.8 ps (shift SS)
Hold, func SS / FF               n/a            +8.4 / +3.8 ps
Hold, any mode and corner        -44.3 ps       +3.8 ps
Insertion, SS with derate        322.7 ps       329.5 ps
Skew across flops and SRAMs      56.0 ps        60.3 ps
Hold buffers, standard-cell area 8.59%          8.10%
SLVT cells                       4.15%          3.56%
Global overflow                  0              0
Router markers                   0              0
Standard-cell area               12,316 um2     12,361 um2
================================ ============== ==============

Hold buffers
------------

Hold repair added about 10,700 buffers after the tree and 1,600 more on the
global routes, at a margin of 5 ps over both corners. At a 10 ps margin it
had added 12,300 after the tree alone, so we lowered it. Of the endpoints
that missed before repair about half were scan inputs (Q to SI of the next
flop in a chain), where neighbours in a chain sit on different branches of
the tree. Most of the others are registers behind the 500 ps and 400 ps
inputs, whose hold counts from the mean clock arrival with a minimum delay
of 0. Stitching each chain along the leaves of the tree would remove the first
kind. That was not tried.

Paths for the RTL
-----------------

The worst functional setup paths at the slow corner run from
``u_sched.u_queue.head`` through about 14 levels of logic to the bank write
data registers ``u_sched.g_slice[*].u_slice.g_bank[*].write_data_q`` (slack
+26 ps after repair, with SLVT on most of the path). A registered bank write
select would give them room. The decompressor's sample adder into
``out_data_q`` and the paths from ``axi_wready`` come next.

Not run
-------

DRC and LVS of the GDS, antennas, power and IR drop were not run by sign-off
here, nor the whole sign-off. The GDS streamer warns that the DEF's units
(1000 per um) differ from the technology's database unit; the GDS was not
compared with the DEF.
