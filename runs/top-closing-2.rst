Top timing: correlation with sign-off, and margin
=================================================

Layout top-final-e (commit 2470884) met sign-off's slack check with 0.8 ps
of setup at SS and 1.1 ps of hold at FF, while the flow's own report read
+15.5 ps and +3.6 ps. This record finds what the two count differently,
what layout e lost against layout d, and how the margin was then built
from those causes. All layouts here were built from a clean top build with
the bank of commit 058fb85 (unchanged since), at eight threads. Sign-off's
figures come from ``signoff run signoff/mpls_lookup.toml --only
slack,electrical,clocks``, one corner a session; flat timing from ``make
TOP=mpls_lookup flat-timing``.

Worst paths before
------------------

On layout e, in sign-off's check:

- setup at SS, +0.8 ps: ``hdr_data[94]`` into ``u_header.header[94]``. The
  register stands 177 um south of its port, near the context maps that its
  address feeds, and the path is a BUFx2, a BUFx4 and a hold buffer, 272 ps
  in all. The port budget counts from the reference register
  ``u_header.header[166]``, whose clock arrives 596.6 ps late at SS, against
  513.5 ps early at the capturing register: the 5% derates of both clock
  paths take 83 ps, and no common path is credited between a port's
  reference and the capture.
- hold at FF, +1.1 ps: ``pkt_in_data[259]`` into ``u_bus_stage1.out_data[259]``,
  the through-bus stage's gated clock arriving 58 ps after the reference.

Worst groups of endpoints in the same run: setup, the header inputs (173
endpoints, +0.8 ps), the result queue's indices from ``res_ready``
(+17.8 ps), the header clock gate from ``hdr_valid`` (+23.3 ps); hold, the
through-bus inputs (576 endpoints, +1.1 ps), then the scan inputs of the
resolver and issue registers from +10.8 ps.

What layout e lost against layout d
-----------------------------------

Layout d's worst setup path was also a header input, ``hdr_data[102]`` into
``u_header.header[102]`` (+14.6 ps). Term by term against layout e's:

================================ ============ ============
Term                             layout d     layout e
================================ ============ ============
Clock, reference late less       -85.3 ps     -83.1 ps
capture early
Port to D                        270.0 ps     272.4 ps
Library setup time               19.2 ps      32.7 ps
                                 (D falling)  (D rising)
Slack                            +14.6 ps     +0.8 ps
================================ ============ ============

Of the 13.8 ps, 13.5 ps are the scan flop's setup time for a rising rather
than a falling D on the worst path. The context-map straps and the kept
shift-enable tree do not appear on either path. In layout d the header
registers stood at their ports and the 270 ps were eight hold buffers; in
layout e they stood near the maps and the 272 ps were wire. Either way the
window between the derated reference and the capture, not the layout, set
the margin.

What the flow and sign-off count differently
--------------------------------------------

The same path of layout e, step by step:

================================================================ =========
Reading                                                          Setup
================================================================ =========
End of the repair at global routing (global-route estimates)     +24.3 ps
Flow's final report: both corners, the router's extraction       +15.5 ps
One corner (SS) alone, the router's extraction                   +9.2 ps
One corner alone, the router's extraction, via resistance set    +9.2 ps
One corner alone, sign-off's own SPEF read into the router       +0.5 ps
Sign-off's check                                                 +0.8 ps
================================================================ =========

- Extraction, 8.7 ps. The router's extractor gives the clock trunk's M6
  and M7 nets about 9% less capacitance than the extraction that sign-off
  runs (``clknet_1_0_0_clk``: 18.5 fF against 20.2 fF, with nearly the
  same resistance), so the trunk buffers read 48 ps where sign-off reads
  57 ps. Setting the kit's via resistances on the cut layers, as sign-off
  does, changes nothing in the router's extraction. The SRAM typical-view
  derate is the same 10% in both.
- Corners in one session, 6.3 ps. With both corners loaded, the port
  budgets' reference register is the one nearest the mean at both corners,
  not the one nearest the mean at SS alone: the flow's report counted the
  header inputs from a register whose clock arrives at 554.0 ps, the
  one-corner session from ``u_result_queue.count[2]`` at 560.3 ps.
- Routing, 8.5 ps: the remainder, from detailed routing against the global
  routes on which the repair worked.

The flow now aims at these: the repair keeps 40 ps of setup (23.5 ps of
gap and margin) and 6 ps of hold, flat timing and the hand-off take their
parasitics from an OpenROAD extraction of each level's DEF with the kit's
via resistances (commit 3d8e3b2), and a hold ECO after detailed routing
works on such an extraction (commit 6e4c19d).

Layouts
-------

================================= ========== ========== ========== ========== ==========
Figure                            e          f          f2         g          h
================================= ========== ========== ========== ========== ==========
Setup margin kept by repair       20 ps      40 ps      40 ps      40 ps      40 ps
Hold margin kept by repair        0          6 ps       12 ps      6 ps       6 ps
Hold ECO target after routing     none       none       none       10 ps      14 ps
ECO delay cells                   0          0          0          14         113
Flow report, setup SS / hold FF   +15.5/+3.6 +41.1/+3.9 +27.7/+1.5 +41.1/+3.9 +41.1/+7.1
Sign-off, setup SS                +0.8       +37.0      +35.5      +37.0      +37.0
Sign-off, hold FF                 +1.1       +2.8       -1.5       +5.5       +8.6
Sign-off electrical               pass       pass       fail       pass       pass
Flat timing, setup SS / hold FF   +10.3/+6.9 +40.3/-0.9 not run    not run    +43.7/+3.5
================================= ========== ========== ========== ========== ==========

Flat timing on layout e used the router's extraction; on f and h, the
OpenROAD extraction. Layout f2 keeps 12 ps of hold in the repair at global
routing: the repair removed 1,496 buffers, the input buffer of
``hdr_valid`` among them (sign-off's electrical check: a port meets logic
with no buffer), and could not reach its hold margin on the path from
``rst_n`` to ``hdr_ready`` (4.5 ps); after routing, ``pkt_in_valid`` into
``u_bus_stage1.out_valid`` was 1.5 ps short of hold in sign-off's check.
It was not kept.

Layout g's ECO found 14 register inputs under 10 ps in its own view and
left sign-off's hold at +5.5 ps on the through-bus inputs: with both corners
loaded, the ECO's port budgets count from another reference register than
sign-off's one-corner session, which reads those inputs about 4.5 ps
better. Layout h aims at 14 ps, which covers that and the 3 to 4 ps by
which flat timing reads the port paths below the top alone. Its ECO found
113 register inputs under 14 ps (worst 2.8 ps), put one delay cell before
each of 112 and left ``u_admission.pending[2]`` (13.3 ps, with 39.3 ps of
setup) for setup; it took 4,868 decap and filler cells out around the new
cells, and the router finished with 0 violations.

Worst paths after
-----------------

On layout h (commit 6e4c19d), in sign-off's check (excerpt of
``build/so_D``)::

    PASS  electrical   13 of 13 items passed, 581 s
    PASS  slack        36 of 36 items passed, 582 s

- setup at SS, +37.0 ps: ``res_ready`` into the result queue's output clock
  gate ``u_result_queue.u_out_gate.u_icg/ENA``; then ``hdr_valid`` into the
  header clock gate (+39.1 ps) and the header inputs (+46.6 ps).
- hold at FF, +8.6 ps: ``hdr_valid`` into ``u_admission.pending[2]``, the
  one input that the ECO left for setup; then the through-bus inputs
  (+9.3 ps) and the header inputs (+9.6 ps). Hold at TT +11.0 ps, at SS
  +13.7 ps.

Flat timing on layout h::

    func   SS     setup       43.7       0.0      36.8       0.0      +6.9
    func   FF     hold         3.5       0.0       6.5       0.0      -3.0
    PASS flat timing: no negative slack in 4 modes and corners

Its hold at FF is 3.5 ps: flat timing counts the port budgets from the mean
arrival over the banks' registers as well, 5.4 ps earlier at FF than over
the spine's alone.

The margins follow from fixed causes: setup from the repair's margin over
the measured gap, hold from the ECO on extracted wires. Both are limited
by the port-budget window (the reference's derated clock path against the
capture's), which no placement removes.
