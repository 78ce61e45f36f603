MPLS label lookup: integration notes
====================================

``mpls_lookup`` is delivered as one hard macro of 440.64 by 749.52 um with
its eight ``mpls_bank`` instances merged in. It routes its signals on M2
to M7 and carries its own power mesh on M8 and M9, so the chip reaches it
only at the pins on its north and south edges and at the M9 supply
straps. What the ports do is specified in the interface specification
(MPLS label lookup: interface). These notes cover what the chip needs to
place, clock, reset, test, power and time the block.

The layout of record is top-final-i, built at commit 8896b68 with the
bank layout of records bank-signoff-3 and make-signoff-1. Figures below name the
layout and run they come from. Layout top-final-h is the top that
make-signoff-1 built at commit fc7dfd8. The block is not signed off yet
(Open items).

Outlines and layers
-------------------

=============== ================== ===================================================
Level           Outline (um)       Layers
=============== ================== ===================================================
``mpls_lookup`` 440.64 x 749.52    signals on M2 to M7, supply mesh on M8 and M9;
                                   signal pins on M5 and M7, supply pins on M9 and M8
``mpls_bank``   121.986 x 177.12   signals on M2 to M6, supplies brought up to M6;
                                   signal pins on M4 and M6
=============== ================== ===================================================

The chip sees only the top. Its outline is the die area fixed at RTL
freeze, and sign-off's goal check holds it there (330,268 um2 in
make-signoff-1). Inside, the banks stand in four mirrored pairs on each
side of the spine, the west bank of each pair placed MY and the east one
R0, and the pairs stand 10.08 um apart. The spine runs between
x = 121.986 and 318.654 um.

The bank master has its signal pins in the middle of its west edge,
between y = 58.5 and 128.1 um, alternating between M4 and M6 at 0.384 um
on each layer: clock and reset at the middle, requests, write data and
scan inputs above, responses and scan outputs below
(``flow/bank/pins.tcl``). The bank matters to the chip only through the
top's own views and the flat timing below.

Hand-off
--------

``make handoff`` collects the views in ``build/handoff`` from the final
databases of both levels as they stand, and ``MANIFEST`` there lists each
file with its size and checksum and the dates of the two databases.

=============================== =============================================================
File                            Contents
=============================== =============================================================
``mpls_lookup.gds``             layout of the top with the banks merged
``mpls_lookup.lef``             abstract of the top, with VDD and VSS on the spine's M9 straps
``mpls_lookup_CORNER.lib``      timing view of the top for ``slow``, ``fast`` and ``typical``
                                (SS, FF and TT)
``mpls_lookup.v``               logical netlist of the top, without taps, fill and decap
``mpls_lookup_CORNER.spef``     parasitics of the top's nets
``mpls_lookup_func.sdc``        constraints of the functional mode (741 ps)
``mpls_lookup_shift.sdc``       constraints of scan shift (10 ns)
``mpls_lookup_MODE_CORNER.sdc`` standalone constraints of each mode and corner, with the port
                                budgets as numbers
``mpls_bank.gds``, ``.lef``     layout and abstract of the bank
``mpls_bank_CORNER.lib``        timing view of the bank
``mpls_bank.v``,                netlist and parasitics of the bank, for flat timing
``mpls_bank_CORNER.spef``
``mpls_bank_func.sdc``,         constraints of the bank, and its standalone constraints
``mpls_bank_shift.sdc``,
``mpls_bank_MODE_CORNER.sdc``
=============================== =============================================================

The views in ``build/handoff`` were written from layout top-final-i (top
database of 20:54:24 in the manifest) and the bank of bank-signoff-3, by
the ``make handoff`` of commit 1c78caa. The abstract of the top is the
same file as that of layout top-final-h.

The SRAMs (``fakeram_256x128`` in the banks and ``fakeram7_256x32`` in the
spine) are empty cells in both GDS files, because the kit has no layout for
them. The chip's memory layouts must replace them at the final merge.

The kit's extraction rules have a single model, so the three SPEF files of
a level hold the same extraction. Each timing view was written in a session
with only its own corner loaded, from the functional constraints without
their ``set_driving_cell`` lines, so that no driver delay on ``clk`` is
counted into the arcs. ``scan_en`` is held at 0 in that mode, so the views
have no arcs on ``scan_en``. Timing of scan shift at the chip level must
therefore use the netlists and SPEF files.

The project's SDC files take their port references from the sign-off
command's procedure ``at_mean_arrival`` (``/opt/signoff/sdc.tcl``), which
a chip's timing tool does not have. The standalone files state each
budget against the edge at ``clk``, with the reference register's clock
latency at that corner as a number, and source nothing.
``make handoff-sdc-check`` found the same worst slack with both, within
0.001 ps, at both levels in every mode and corner (commit 1c78caa). A
chip that times with its own constraints can take the budgets below
instead.

Ports and budgets
-----------------

A budget is the part of the 741 ps cycle that lies outside the top,
counted from the mean clock arrival at the top's registers. Every input is
taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with
5 fF. The minimum delay outside is 0 ps at every port, so the chip needs
no hold margin of its own on these paths.

Pins stand on the north edge (y = 749.52 um) or the south edge (y = 0),
all within the spine, between x = 123.0 and 317.7 um. The positions below
are those of layouts top-final-h and top-final-i, which are the same. The
through-bus keeps to the middle band (x = 195.3 to 245.3 um), and
``clk``, ``rst_n``, ``hdr_valid`` and ``hdr_ready`` to within 2 um of the
middle, x = 220.32 um (``flow/top/pins.tcl``).

=================== ===== ===== ====== ======= ================ ========== ==========
Port                Dir   Width Edge   Layer   x (um)           Budget     Shift mode
=================== ===== ===== ====== ======= ================ ========== ==========
``hdr_valid``       in    1     north  M7      218.4            330 ps     330 ps
``hdr_data``        in    176   north  M5, M7  202.6 to 316.8   330 ps     330 ps
``hdr_ready``       out   1     north  M5      218.4            330 ps     330 ps
``res_valid``       out   1     south  M5      234.7            330 ps     330 ps
``res_data``        out   128   south  M5, M7  219.1 to 292.8   330 ps     330 ps
``res_ready``       in    1     south  M5      234.8            330 ps     330 ps
``stat_valid``      out   1     south  M7      196.6            330 ps     330 ps
``stat_data``       out   96    south  M5, M7  161.3 to 213.1   330 ps     330 ps
``stat_ready``      in    1     south  M7      196.4            330 ps     330 ps
``pkt_in_valid``    in    1     north  M5      234.6            300 ps     300 ps
``pkt_in_data``     in    576   north  M5, M7  197.8 to 240.9   300 ps     300 ps
``pkt_out_valid``   out   1     south  M7      236.0            300 ps     300 ps
``pkt_out_data``    out   576   south  M5, M7  200.4 to 242.3   300 ps     300 ps
``rst_n``           in    1     north  M5      218.4            100 ps     200 ps
``clk``             in    1     north  M5      220.7            741 ps     10 ns
                                                                clock      clock
``scan_en``         in    1     north  M7      154.8            held at 0  3,000 ps
``scan_in``         in    56    north  M5, M7  123.0 to 317.6   10 ps      3,000 ps
``scan_out``        out   56    south  M5, M7  123.0 to 317.6   10 ps      3,000 ps
=================== ===== ===== ====== ======= ================ ========== ==========

The scan ports carry no data in the functional mode and keep a token
10 ps there. In the shift mode every functional port keeps its
functional budget, and ``rst_n`` has 200 ps.

Clock
-----

The clock enters at ``clk``. The top's own tree drives every spine
register, and drives each bank's clock pin early by the bank's insertion
delay, so that the bank's port registers and the spine's request and
response registers beside it see the same arrival.

Sign-off's clock check gives the mean clock arrival at the top's
registers from ``clk``, with the port's ``BUFx4`` driver, extracted wires
and the 5% derate:

=========== ======================= ======================= =====================
Corner      top-final-i             top-final-h             Bank alone
            (commit 8896b68)        (make-signoff-1)        (make-signoff-1)
=========== ======================= ======================= =====================
SS          579.1 ps                577.3 ps                221.4 ps
TT          452.4 ps                455.2 ps                159.1 ps
FF          379.8 ps                384.8 ps                124.2 ps
Port skew   within 28.1, 24.7 and   within 30.5, 26.4 and
            22.3 ps of the mean     23.0 ps of the mean
=========== ======================= ======================= =====================

The figures of layout i come from sign-off's partial run on it
(``--only slack,electrical,clocks,ir,grid,routing``, in ``build/so_I``),
which passed all six checks. Port skew is that of the 1,623 port
registers (1,622 on layout h) at SS, TT and FF, against 37.05 ps. Flat
timing's sessions of the top with the banks' views give the same means
to 0.1 ps on both layouts. The flow's final report of layout i, with
both corners in one session and the router's own extraction, reads the
spine's registers from 539.4 to 583.1 ps at SS (mean 555.4) and from
338.0 to 381.1 ps at FF (mean 359.7), the banks' registers from 556.7 to
571.7 ps and from 355.8 to 373.8 ps, and each bank's registers within
26.4 ps (SS) and 18.7 ps (FF) of the spine's port registers beside it.

Because every budget counts from the mean, the chip's tree must bring the
edge to ``clk`` earlier than to the registers of the parser, the header
editor and the statistics block that face our ports, by the mean above at
each corner. The timing views give the insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``, with the derate, which
a chip-level tree builder can balance against. The views of layout i give
529 and 608 ps at SS, 409 and 480 ps at TT, and 340 and 406 ps at FF, for
a sharp rising edge at the pin.

Reset and scan
--------------

``rst_n`` is synchronous and active low, and must come from the chip's
reset synchronizer on ``clk``, placed beside the pin at the middle of the
north edge. Its budget is only 100 ps because it also gates ``hdr_ready``
in the same cycle: 100 ps outside, 289 ps inside, the 330 ps of
``hdr_ready`` and 22 ps of uncertainty make up the cycle. Both ports count
from the mean clock arrival, and the 5% derate on that arrival takes about
80 ps of the inside share at SS and asks the path for about 56 ps at FF,
for hold; with 200 ps outside the path had no window left. In the shift
mode, at 10 ns, ``rst_n`` has 200 ps. Inside, the reset is registered at
the north edge and again beside each bank pair. After ``rst_n`` rises the
block clears its tables for 256 cycles, and ``hdr_ready`` rises within 264
cycles. The reset must last at least one edge.

Scan is full scan in 56 chains. Chains 0 to 15 belong to the spine and
hold at most 652 flops each, and chains 16 + 5b to 20 + 5b belong to bank
b and hold at most 518 (CI fc7dfd8, floorplan check and scan shift), so
no chain holds more than 800 flops. Every scan flop has only an inverted
output, so the value inverts at each flop along a chain, and the pattern
tool must take each chain's order and length from the netlist. The chip
connects ``scan_in``, ``scan_out`` and ``scan_en`` to its scan controller
without logic and holds ``scan_en`` at 0 outside a scan session. ``scan_en`` is also the test enable of every clock gate, and
it disables the SRAMs while it is high, so shifting never changes a table
word. Shift runs at 100 MHz. A scan session leaves the state undefined, so
a reset with its clear must follow it before traffic.

Supplies and grid
-----------------

The block has one supply pair, ``VDD`` and ``VSS``. Its mesh covers the
whole die, banks included, with straps 1.6 um wide on M8 (horizontal) and
M9 (vertical), each net every 8 um and the two nets 4 um apart.
Underneath, M7 straps over the banks land on the banks' M6 supply pins,
the spine's M1 and M2 rails reach the mesh through M5 to M7 straps, and
the context maps are strapped on M5 to M7 up to M8, with an M5 strap pair
beside each map column (commit 8896b68).

The supply pins of the LEF are the spine's M9 straps, which run the full
height of the die: 24 VDD straps with centres from x = 127.986 to
311.986 um and 25 VSS straps from 123.986 to 315.986 um. The ends of the
M8 straps at the west and east edges are pins too. Over the banks the M9
straps are separate pieces, one per bank, joined to the spine's through
the M8 straps. They are in the GDS but are not pins of the LEF, which
blocks every layer from M1 to M9 over the whole die, so no chip wire may
cross the block (Open items).

Power at the bench's workload was 732 mW at TT on layout h
(make-signoff-1), with each bank counted at the 85.3 mW of its own run.
It rests on the SRAM power estimates below, so it is an estimate.

Bump sites for IR drop
----------------------

The static drop budget is 2% per rail, shared as 0.3% inside the banks and
1.7% in the top's grid. The banks draw about 2 W/mm2 and M9 is thin, so the
top's share holds only when the M9 straps are fed from bumps spread over
the whole block. We ask for VDD and VSS bumps each on a grid of 50 um or
less over the full die, banks included, each bump joined to the M9 straps
under it over its whole width (about 16 um). The request rests on a case
in the sign-off tool's notes for ASAP7 (closing, ASAP7 at 20,000 cells and
more), where such a grid at 1.6 W/mm2 dropped 1.3% when fed along the
straps under 16 um pads and 2.7% when fed at one point a bump.

The chip's bump sites are not known, so the top's drop has been analysed
at this grid alone. VDD bumps stand at x, y = 25 + 50i, 25 + 50j um and
VSS bumps at 50 + 50i, 50 + 50j um, the two grids offset by half a pitch
in both directions: 135 VDD and 112 VSS bumps of 16 um that lie wholly on
the die. Each bump feeds every M9 strap of its net under it at three
points 6 um apart along the strap, over the banks as well as the spine.
``scripts/bump_sources.py`` writes these feed points from the final DEF
into the power sources of ``signoff/mpls_lookup.toml``, 777 on VDD and 660
on VSS for layout top-final-i. The analysis is static, with ideal supplies
at those points, so no bump, package or redistribution resistance is
counted.

==================== ========================= ==========================================
Layout               Static drop               Run
==================== ========================= ==========================================
top, top-final-h     2.08% VDD, 1.73% VSS      make-signoff-1, fails against 1.7%
top, top-final-i     1.16% VDD, 0.96% VSS      sign-off's partial run on layout i,
                                               commit 8896b68 (``build/so_I``)
bank                 0.187%, worst rail        bank-signoff-3 and make-signoff-1
==================== ========================= ==========================================

On layout i the two levels add up to 1.35% on VDD, within the 2%. The
bank's figure and the top's rest on the SRAM power estimates of the
specification (6 mW for each 256x128 and 2 mW for each 256x32). The
coordinates of the chip's real bump sites must reach us before the
floorplan freezes, and the top's sign-off drop analysis is then run with
them as the feed points.

Through-bus
-----------

The parser's 576-bit packet data bus crosses the block from north to south
in exactly two cycles, in the middle band of the spine. ``pkt_in_valid``
and ``pkt_in_data`` enter on the north edge between x = 197.8 and
240.9 um, and ``pkt_out_valid`` and ``pkt_out_data`` leave on the south
edge between x = 200.4 and 242.3 um, on M5 and M7. The two register stages
stand in the band at about 30% and 70% of the height. The first takes a
word when ``pkt_in_valid`` is high, and the second when the first holds a
valid word. The bus has no ready and never stalls. It is not reset and
keeps running through reset and the clear. Each side has 300 ps of the
cycle outside, so the parser's drivers and the header editor's receivers
should face these pin ranges directly.

Latency and rate of each bank
-----------------------------

Every bank gives the same latency and the same rate, wherever it is
placed, so the chip can treat the banks alike. The testbench's workload
run measures each bank alone: the header-to-result latency of one lookup
on an empty pipeline, the spacing of a stream of one-lookup packets on the
bank, and the bank's lookups a cycle in a stream of packets whose four
lookups all fall on it. Both streams are measured once the issue queue has
filled. The last column is the bank's share of the 2,000 random
four-label stacks that follow, which the block took at 2.049 cycles a
packet against the limit of 2.1.

The figures come from ``make bank-count BANK_COUNTS=8 RUNS=workload`` at
commit 9fb80f4, which runs the workload with eight banks in the four-state
simulator at its seed 1 and with the bench's default seed (no ``+seed``).
They are copied from the run's ``BANK`` lines.

====== ========= ================= ================== ==================
Bank   Latency   One-lookup        Lookups a cycle,   Workload lookups
       (cycles)  packets (cycles   four a packet      a cycle
                 a packet)
====== ========= ================= ================== ==================
0      14        2.000             1.000              0.241
1      14        2.000             1.000              0.249
2      14        2.000             1.000              0.249
3      14        2.000             1.000              0.244
4      14        2.000             1.000              0.243
5      14        2.000             1.000              0.235
6      14        2.000             1.000              0.248
7      14        2.000             1.000              0.245
====== ========= ================= ================== ==================

The latency is below the limit of 16 cycles, and its spread over the banks
is zero. Built with four or six banks, the block gives the same latency
and stream figures on every bank, and takes the random stacks every 2.218
and 2.101 cycles against 2.25 (``make bank-count`` at the same commit).

Timing across the levels
------------------------

``make flat-timing`` times the top with all eight banks as netlists, each
with its own parasitics read under its instance, in one session for each
mode (``func``, ``shift``) and corner (SS, FF) with propagated clocks. It
then times the same top with the banks' Liberty views, as the top's own
timing does, and writes both with their difference into
``build/flat/flat_timing.txt``. The report gives worst and total slack,
the worst paths, and for every bank placement the worst request path
(spine request register to bank input register), response path (bank
output register to spine response register), reset path and scan path.
It also times the bank alone against its own budgets, and gives for every
placement the least difference between the flat slack and the bank's own
slack at each port register. Below zero, the top takes more of the cycle
than the bank's budget leaves it, and the path holds only on the bank's
inside slack. The target fails on negative flat slack and on any missing input, and ``make
flat-timing-fault`` shows it failing on a copy of the functional
constraints with a 700 ps clock.

Two effects separate the two results. In the flat run the mean clock
arrival, from which the port budgets count, includes the banks' registers
and lies about 5 ps earlier, which moves paths between ports. And the
banks' views have no ``scan_en`` arcs, so only the flat run times
``scan_en`` into the banks in the shift mode.

================ ============ ============ =========================================
Layout           Setup, SS    Hold, FF     Run
================ ============ ============ =========================================
top-final-h      +43.7 ps     +3.5 ps      make-signoff-1
top-final-i      +19.8 ps     -1.5 ps      flat timing of commit 8896b68, fails
================ ============ ============ =========================================

On layout i the hold miss is ``hdr_valid`` into
``u_admission.pending[2]``, which sign-off's own check of the top alone
reads at +3.2 ps.

Bank port budgets
-----------------

The bank is signed off alone, against budgets at its ports, and one
layout serves all eight placements. Like the top's, the budgets count
from the mean clock arrival at the bank's registers, with every input
driven by ``BUFx4_ASAP7_75t_R``, every output loaded with 5 fF and a
minimum delay of 0 ps outside every port. They are set in the bank's
constraints of each mode and checked by the bank's sign-off.

=========== ============================================ ============ ==========
Group       Bank ports                                   Functional   Scan shift
=========== ============================================ ============ ==========
Request     ``req_valid``, ``req_op``, ``req_bucket``,   330 ps       330 ps
            ``req_way``, ``req_key``
Write data  ``req_wdata``                                330 ps       330 ps
Response    ``rsp_valid``, ``rsp_hit``, ``rsp_way``,     330 ps       330 ps
            ``rsp_err``, ``rsp_data``
Reset       ``rst_n``                                    330 ps       330 ps
Scan        ``scan_in``, ``scan_out``, and ``scan_en``   330 ps       5,000 ps
            in scan shift
=========== ============================================ ============ ==========

A budget holds in a placement when the top leaves the bank at least that
share of the cycle on every path across the bank's edge. Flat timing
measures this at each of the bank's port registers. It keeps the worst
flat path through each group's pins to or from every register inside
every bank, and the worst path of the bank alone against its budgets at
the same registers. The bank's cells and wires are the same in both, so
the flat slack less the bank's own slack is what the top's wires, loads
and clock arrivals leave of the budget, and the least of it over a
group's registers is the group's margin in that placement. Below zero the
top takes more than the budget and the path holds only on the bank's
inside slack. A port in no group, a group without a timed path, or a
register timed in one run and not in the other fails flat timing.

``make TOP=mpls_lookup budget-table`` writes the tables below from
``build/flat/flat_timing.txt`` into ``doc/bank_port_budgets.inc``. The
figures are those of layout top-final-i (commit 8896b68) with the bank of
bank-signoff-3, timed by the flat timing scripts of commit 9328f00. Scan
gets a row for each mode, because its budget differs by mode, and the
other groups' margins are the same in both modes.

.. include:: bank_port_budgets.inc

On layout i the request, write data and reset budgets hold in every
placement, with at least 36.2 ps to spare, and so does the response
budget for setup. In these four groups mirroring makes no difference of
note: the mirrored west bank of a pair often has the smaller setup
margin, by up to 21 ps, and hold margins go either way.

The response budget misses on hold in every placement, by 19.4 to
55.5 ps. The flat paths still meet hold, by 26.3 ps at the least, because
the bank alone keeps 54.1 ps on its responses. At ``rsp_way[2]`` of
``bank[5]`` at SS, where the miss is largest, the path reported alone and
flat with the same inputs shows three assumptions of the budget falling
short together:

- The 5 fF load makes the bank's output buffer slower alone than on its
  short wire in place, 64.8 ps against 37.2 ps.
- The spine's response register needs 6.0 ps of hold time, which the
  0 ps minimum leaves out.
- The top clocks that register 84.0 ps after the bank's register, or
  43.4 ps after common-path pessimism is removed, while the bank alone
  counts from a reference 21.9 ps after it.

The budgets have not been changed. A response budget that holds needs
either a negative minimum delay outside the response ports, about
-56 ps, which the bank must then meet alone, or a hold margin on the
spine's response registers in the top.

Scan misses in the functional mode on setup in every placement, by up to
84.4 ps at the head of a chain in ``bank[7]``. The top's own scan ports
keep only a token 10 ps in that mode, and the top's scan wires are long:
from the ``scan_in`` pins on the north edge to the chain heads of the
southern banks, and from the chain ends of the northern banks to the
``scan_out`` pins on the south edge. These paths carry no data in the
functional mode. In both modes scan misses on hold by 2.0 and 5.7 ps at
the head of chain 2 of ``bank[0]`` and ``bank[1]``, the pair nearest the
``scan_in`` pins, and flat scan hold slack stays at 18.3 ps or more. In scan
shift the setup budget holds with at least 709.8 ps to spare.

What was not analysed
---------------------

- The chip's real bump sites. The drop above is static, at the requested
  grid, with ideal supplies.
- The SRAMs beyond their typical-only models. Their Liberty is typical
  only, so every path through them takes a 10% derate at every corner,
  and their power is the specification's estimate, so slack around them,
  power and drop are estimates. They have no layout: DRC and LVS take
  them as black boxes at their LEF pins.
- DRC beyond sign-off's sample. On layout h the deck ran on 675 of the
  die's 3,375 windows, and markers in the rules that stock blocks also
  break were not judged (make-signoff-1). The kit has no LVS deck, so LVS
  traced the metal to the cells' pins without extracting devices, and the
  banks inside the top only to their pins. The kit has no antenna rules.
- The whole sign-off on layout top-final-i. Its partial runs covered
  slack, electrical rules, clocks, drop, grid and routing, and DRC (the
  same 675 windows) and LVS, all passing.
- Glitch power. The workload's activity comes from a run without cell
  delays.

Open items
----------

- The top is not signed off. Run make-signoff-1 failed it on the static
  drop alone, on layout top-final-h. Layout top-final-i passes the drop in
  sign-off's partial run, and a whole ``make signoff RECORD=1`` on it is
  the next step.
- Flat timing on layout i misses hold by 1.5 ps at FF, the one item of
  ``signoff/pending``. The admission register's window is to be widened
  before the whole run.
- The hand-off views are those of layout i, and are to be written again
  from the layout that signs off if it differs.
- The chip's bump sites are to be given, and the top's drop run at them.
- The LEF names only the spine's M9 straps as supply pins, while the drop
  analysis also feeds the M9 straps over the banks. Either the abstract
  gives those straps as pins, or the chip's bumps over the banks are
  joined to them from the GDS.
- The chip's SRAM layouts and views are to replace the kit's empty cells
  and typical-only models, and slack, power and drop are then to be
  checked again.
