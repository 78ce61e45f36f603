MPLS label lookup: integration notes
====================================

``mpls_lookup`` is delivered as one hard macro of 440.64 by 749.52 um with
its eight ``mpls_bank`` instances merged in. It routes its signals on M2
to M7 and carries its own power mesh on M8 and M9, so the chip reaches it
only at the pins on its north and south edges and at the M9 supply
straps. What the ports do is specified in the interface specification
(MPLS label lookup: interface). These notes cover what the chip needs to
place, clock, reset, test, power and time the block. Release 1.2 adds a
four-bank derivative in an outline of its own, 440.64 by 374.76 um, with
the same pins (Four-bank derivative).

Releases
--------

Release 1.1 changes one rule of the result: a packet whose terminating
entry's lookup reports an uncorrectable word is dropped (interface
specification, resolution). It was made as an ECO on the routed top of
release 1.0, layout top-final-k6. The ECO added five cells and removed
two in the resolver's select logic, moved no other cell and kept the
ports, pins, outline and clock tree (record eco-1.1). The bank and its
views stayed those of release 1.0, and the top's layout of record became
top-eco-1.1. Release 1.1 is commit e3b46e8, signed off by run
make-signoff-4 (``make signoff`` with the release bars on a clean
checkout), which rebuilt both levels of 1.0 from their sources and
applied the ECO to the routed top. In that run sign-off's frozen check
found no change in ports, pins, pin order, outline, clock tree or
placement against the rebuilt 1.0 top, with five cells added, two
removed, none resized and twelve nets rerouted.

Layout top-final-k6 is the top that ``make signoff`` built at commit
e4a4b7b (run make-signoff-3), with the bank built by the same run; release
1.0 is commit 21db89d, whose design files are those of e4a4b7b. Figures
below name the layout and run they come from. Layout top-final-j is the
top that make-signoff-2 signed off at commit 996314d, before the bank's
response and scan budgets were tightened.

Release 1.2 adds the four-bank derivative as a second product (Four-bank
derivative), built around the same bank. Its function is that of 1.1,
and the bank, the 1.0 top and the 1.1 ECO top were built as before: the
floorplan scripts that the derivative shares with the top gave the
eight-bank databases bit for bit as before (record top4-floorplan).
Release 1.2 is commit 062f4c8, signed off by run make-signoff-5.

Release 1.3 changes no function. The RTL and the testbench now hold 1.1's
rule themselves, and the gather stage reads the bank responses by a bank
number no wider than the bank count needs (design review, finding 29).
The bank, the eight-bank top and the derivative are laid out again from
these sources with clusters of spare cells, so that a later fix of the
size of 1.1's can change only the routing metals and vias (plan, Spare
cells). Names, ports, outlines and the locked limits stay those of 1.2.
Release 1.3 is commit 68e4b73, signed off by run make-signoff-6, with
layouts bank-13g, top-final-13i and top4-13f (record respin-1.3). Figures
below name the layout and run they come from. The earlier releases are
rebuilt from their own commits.

``make signoff`` builds the bank, the eight-bank top and the derivative
from the sources to GDS, signs off each with the release bars
(``signoff run ... --release``) and runs the project's own checks on
each, with flat timing across both levels and the hand-off views, in 31
steps.

RTL freeze was declared at commit 8b2f544, and the RTL as it stands there
is frozen. The outlines below follow from it (the plan derives them), and
the locked limits hold both as goals on the die area. Since then an RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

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
make-signoff-2 and make-signoff-3). Inside, the banks stand in four mirrored pairs on each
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
``mpls_lookup.lef``             abstract of the top, with VDD and VSS on every M9 strap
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

The views of release 1.0 are those that ``make handoff`` wrote in run
make-signoff-3 from layout top-final-k6 and its bank. Those of release
1.1 were written in run make-signoff-4 from the ECO's final database,
layout top-eco-1.1, and the same bank, and their manifest names commit
e3b46e8. ``make signoff`` on a checkout of a release writes its views
again.

``make signoff`` draws the layout pictures into ``build/pictures`` and
leaves the checkout as it was, so a run on a clean checkout writes a
manifest that names a clean commit. ``make update-pictures`` then copies
the pictures of record into ``runs/``.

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
0.001 ps, at both levels in every mode and corner: 156 comparisons on
layout top-final-k6 and its bank. ``make TOP=mpls_lookup
handoff-sdc-check-fault`` shows the check failing on a budget moved by
20 ps. A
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
are those of layout top-final-k6. The pin placer sets them after
placement, so they moved by up to 17 um against layout top-final-j. The
through-bus keeps to the middle band (x = 195.3 to 245.3 um), and
``clk``, ``rst_n``, ``hdr_valid`` and ``hdr_ready`` to within 2 um of the
middle, x = 220.32 um (``flow/top/pins.tcl``).

=================== ===== ===== ====== ======= ================ ========== ==========
Port                Dir   Width Edge   Layer   x (um)           Budget     Shift mode
=================== ===== ===== ====== ======= ================ ========== ==========
``hdr_valid``       in    1     north  M5      218.4            330 ps     330 ps
``hdr_data``        in    176   north  M5, M7  200.6 to 316.8   330 ps     330 ps
``hdr_ready``       out   1     north  M7      218.5            330 ps     330 ps
``res_valid``       out   1     south  M5      218.0            330 ps     330 ps
``res_data``        out   128   south  M5, M7  220.0 to 292.3   330 ps     330 ps
``res_ready``       in    1     south  M5      218.1            330 ps     330 ps
``stat_valid``      out   1     south  M7      182.6            330 ps     330 ps
``stat_data``       out   96    south  M5, M7  161.1 to 213.9   330 ps     330 ps
``stat_ready``      in    1     south  M5      182.4            330 ps     330 ps
``pkt_in_valid``    in    1     north  M7      235.2            300 ps     300 ps
``pkt_in_data``     in    576   north  M5, M7  198.1 to 240.3   300 ps     300 ps
``pkt_out_valid``   out   1     south  M5      237.3            300 ps     300 ps
``pkt_out_data``    out   576   south  M5, M7  200.1 to 242.4   300 ps     300 ps
``rst_n``           in    1     north  M7      218.4            100 ps     200 ps
``clk``             in    1     north  M5      218.7            741 ps     10 ns
                                                                clock      clock
``scan_en``         in    1     north  M7      154.8            held at 0  3,000 ps
``scan_in``         in    56    north  M5, M7  123.0 to 317.6   10 ps      3,000 ps
``scan_out``        out   56    south  M5, M7  123.0 to 317.6   10 ps      3,000 ps
=================== ===== ===== ====== ======= ================ ========== ==========

Both tops take these places from one list, ``flow/top/pin_places.tcl``,
and the derivative has the same pins less scan chains 36 to 55. Release
1.3 was the exception: its pin placer set the eight-bank top's pins again
from the new placement (median 9.6 um, at most 82 um for ``res_data``, 727
of 1,675 pins on the other of M5 and M7). That change held for one
release only. Release 1.3.1 returns to the places above, which have been
the contract since 1.0: its abstract has the same PIN sections as the
hand-off of 1.2 (record top-1.3.1). A chip that was routed to 1.3's
places must move those routes back. In the derivative the M7 pins are
now 69 nm tall, as in the eight-bank top, where 1.2 and 1.3 gave them 70
nm and 1 nm past the die's edge.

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
Corner      top-final-k6            top-final-j             Bank alone, bank of
            (make-signoff-3)        (make-signoff-2)        make-signoff-3
=========== ======================= ======================= =====================
SS          591.7 ps                574.7 ps                220.3 ps
TT          462.5 ps                448.4 ps                160.2 ps
FF          388.2 ps                376.0 ps                126.8 ps
Port skew   within 17.7, 13.9 and   within 18.6, 14.9 and   within 7.3, 8.1 and
            11.9 ps of the mean     16.6 ps of the mean     8.4 ps of the mean
=========== ======================= ======================= =====================

Port skew is that of the top's port registers (1,622 on layout k6, 1,623
on layout j) and the bank's 382, at SS, TT and FF, against 37.05 ps. The
bank of make-signoff-3 has a deeper tree than that of make-signoff-2,
which moved the top's mean 17 ps later at SS.

Because every budget counts from the mean, the chip's tree must bring the
edge to ``clk`` earlier than to the registers of the parser, the header
editor and the statistics block that face our ports, by the mean above at
each corner. The timing views give the insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``, with the derate, which
a chip-level tree builder can balance against. The views of layout k6 give
547 and 626 ps at SS, 430 and 492 ps at TT, and 359 and 415 ps at FF, for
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
b and hold at most 518 (make-signoff-3, floorplan check and scan shift), so
no chain holds more than 800 flops. Every scan flop has only an inverted
output, so the value inverts at each flop along a chain, and the pattern
tool must take each chain's order and length from the netlist. From release
1.3 the chains keep the flops behind each clock gate together, and the
spare flip-flops stand in no chain, their scan inputs tied low. The chip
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

Every M9 strap is a supply pin of the LEF: the spine's straps, 24 of
VDD with centres from x = 127.986 to 311.986 um and 25 of VSS from
123.986 to 315.986 um, run the full height of the die, and over each bank
the straps are pieces a bank long, joined to the spine's through the M8
straps (192 M9 shapes on VDD and 195 on VSS in the view of layout k6). The
ends of the M8 straps at the west and east edges are pins too. The banks'
macro grid gives its straps no pins in the database, so the abstract
session adds them to the view (commit 0927cdf). The LEF blocks every layer
from M1 to M9 over the whole die, so no chip wire may cross the block.

Power at the bench's workload was 728.8 mW at TT on layout k6
(make-signoff-3), with each bank counted at the 85.1 mW of its own run.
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
on VSS for layouts top-final-i to k6. The analysis is static, with ideal supplies
at those points, so no bump, package or redistribution resistance is
counted.

==================== ========================= ==========================================
Layout               Static drop               Run
==================== ========================= ==========================================
top, top-final-h     2.08% VDD, 1.73% VSS      make-signoff-1, fails against 1.7%
top, top-final-i     1.16% VDD, 0.96% VSS      sign-off's partial run on layout i,
                                               commit 8896b68
top, top-final-j     1.133% VDD, 1.119% VSS    make-signoff-2
top, top-final-k6    1.187% VDD, 1.148% VSS    make-signoff-3
top, top-eco-1.1     1.187% VDD, 1.148% VSS    make-signoff-4
bank                 0.187%, worst rail        make-signoff-2, make-signoff-3 and
                                               make-signoff-4
==================== ========================= ==========================================

On layout k6 the two levels add up to 1.37% on VDD, within the 2%. The
bank's figure and the top's rest on the SRAM power estimates of the
specification (6 mW for each 256x128 and 2 mW for each 256x32). The
coordinates of the chip's real bump sites must reach us before the
floorplan freezes, and the top's sign-off drop analysis is then run with
them as the feed points.

Through-bus
-----------

The parser's 576-bit packet data bus crosses the block from north to south
in exactly two cycles, in the middle band of the spine. ``pkt_in_valid``
and ``pkt_in_data`` enter on the north edge between x = 198.1 and
240.3 um, and ``pkt_out_valid`` and ``pkt_out_data`` leave on the south
edge between x = 200.1 and 242.4 um, on M5 and M7. The two register stages
stand in the band at about 30% and 70% of the height. The first takes a
word when ``pkt_in_valid`` is high, and the second when the first holds a
valid word. The bus has no ready and never stalls. It is not reset and
keeps running through reset and the clear. Each side has 300 ps of the
cycle outside, so the parser's drivers and the header editor's receivers
should face these pin ranges directly. The inputs may change from 0 ps
after the mean clock arrival, and the first stage stands about 8 to 14 ps
after it, so its inputs carry hold buffers. Moving the stage one tree
buffer earlier took it 45 ps before the mean, past the 37 ps allowed for
port registers, so the stage stays on the tree as built (record
respin-1.3).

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
is zero. With headers offered in every cycle, a conflict-free result
shows within 16 cycles on every bank, the worst that the workload run's
bursts give from release 1.4 on (interface specification, Order and
timing). Built with four or six banks, the block gives the same latency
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
top-final-j      +18.4 ps     +9.1 ps      make-signoff-2
top-final-k6     +19.9 ps     +4.2 ps      make-signoff-3
top-eco-1.1      +21.8 ps     +5.0 ps      make-signoff-4
top-final-13i    +21.4 ps     +12.2 ps     make-signoff-6
================ ============ ============ =========================================

On layout i the hold miss was ``hdr_valid`` into
``u_admission.pending[2]``, whose clock was then taken two buffers late
(record top-closing-3). On layout k6 the least hold is
``pkt_in_data[100]`` into ``u_bus_stage1.out_data[100]`` at FF, which
sign-off's own check of the top alone reads at +9.2 ps. On layout
top-final-13i it is ``hdr_data[6]`` into ``u_header.header[6]`` at FF,
+12.2 ps flat and +14.0 ps with the banks' views.

Bank port budgets
-----------------

The bank is signed off alone, against budgets at its ports, and one
layout serves all eight placements. Like the top's, the budgets count
from the mean clock arrival at the bank's registers, with every input
driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF. They
are set in the bank's constraints of each mode and checked by the bank's
sign-off. The minimum is the earliest that a signal may change outside
the bank after the edge: 0 ps for requests and reset, 10 ps before the
edge at the scan inputs, and 65 ps after it at the responses and scan
outputs, which the bank keeps in hold margin of its own (commit a3a6ac8).

=========== ============================================ ============== ================
Group       Bank ports                                   Functional     Scan shift
                                                         (max, min)     (max, min)
=========== ============================================ ============== ================
Request     ``req_valid``, ``req_op``, ``req_bucket``,   330, 0 ps      330, 0 ps
            ``req_way``, ``req_key``
Write data  ``req_wdata``                                330, 0 ps      330, 0 ps
Response    ``rsp_valid``, ``rsp_hit``, ``rsp_way``,     330, -65 ps    330, -65 ps
            ``rsp_err``, ``rsp_data``
Reset       ``rst_n``                                    330, 0 ps      330, 0 ps
Scan        ``scan_in``                                  330, -10 ps    5,000, -10 ps
            ``scan_out``                                 330, -65 ps    5,000, -65 ps
            ``scan_en``, in scan shift                   held at 0      5,000, 0 ps
=========== ============================================ ============== ================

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
figures are those of layout top-14f and its bank (bank-14b), from
flat timing in the repository (record top-1.4). Scan gets a row for
each mode, because its budget differs by mode, and the other groups'
margins are the same in both modes. Flat timing fails when a judged
budget misses in any placement, unless signoff/pending lists it.

.. include:: bank_port_budgets.inc

Every budget holds in all eight placements, mirrored or not. The least
margins are 41.7 ps for requests (hold, ``bank[4]``), 36.8 ps for write
data (hold, ``bank[4]``), 23.5 ps for responses (hold at SS, ``bank[2]``),
73.2 ps for reset (hold, ``bank[4]``) and 10.6 ps for scan in scan shift
(hold, ``bank[0]``). Mirroring makes no consistent difference: within a
pair either bank can have the smaller margin. On layout top-final-13i
(release 1.3) the response hold margin was 6.9 ps at ``bank[4]``, and on
the top laid out on the fixed pins before the fix below it missed by 3.1
ps there. The port's response registers stand behind their clock gate,
and each gate now takes its clock one tree buffer above its leaf, so that
they see the clock about 30 ps sooner at SS.

On layout top-final-j, with a minimum of 0 ps at every port, the response
budget missed hold in every placement, least margin -56.6 ps at
``rsp_way[2]`` of ``bank[4]`` at SS, and the scan budget missed hold by
4.8 ps at chain heads in ``bank[0]`` and ``bank[1]``; the flat paths still
met, on the bank's inside slack (make-signoff-2). On the worst response
path the spine's register was clocked 43.4 ps after the bank's, against
21.9 ps in the bank's own check, needed 6.0 ps of hold time, and the
budget's 5 fF load made the bank's output buffer 64.8 ps against 37.2 ps
on the real wire. Record top-closing-3 gives the change and its cost to
the top.

In the functional mode ``scan_en`` holds every scan flop on its
functional input, so the scan ports carry no data there, and their
functional-mode rows are shown without a verdict. Their setup margins in
that mode are negative in five placements (down to -64.5 ps at
``bank[7]``), because the top's scan wires from the ``scan_in`` pins on
the north edge to the chain heads of the southern banks are long, and
the top's own scan ports keep only a token 10 ps in that mode.

Four-bank derivative
--------------------

Release 1.2 adds a second product, ``mpls_lookup`` built with four banks
(``NUM_BANKS`` = 4, 8,192 entries) for a line card with half the label
table. Its function is that of release 1.1, and its ports are those of
the top with 36 scan chains instead of 56. It is built from the same
sources, with the bank count set by the macro ``MPLS_NUM_BANKS=4`` in its
design description (``designs/mpls_lookup_4banks.json``), and laid out
anew around four instances of the bank that the eight-bank top uses. It
is delivered as a hard macro of its own.

================================ ===================================================
Item                             Four-bank derivative, layout top4-13f
================================ ===================================================
Outline                          440.64 x 374.76 um, two mirrored bank pairs
                                 (``bank[0]`` and ``bank[1]`` north, MY and R0)
Pins                             the eight-bank top's x, edge and layer for every
                                 pin, ``scan_in`` and ``scan_out`` 0 to 35 only
Layers                           as the top: signals on M2 to M7, supply mesh on M8
                                 and M9
Scan chains                      36: 0 to 15 the spine's, 16 + 5b to 20 + 5b bank b's
Through-bus stages               at 40% and 20% of the height
Rate, random stacks (bench)      2.203 cycles a packet, limit 2.25 (sign-off's bench)
Latency and spread (bench)       16 cycles, the worst over every conflict-free result,
                                 spread 0
Mean clock arrival at registers  455.7 ps at SS (443.2 on layout top4-b)
Static drop at the bump grid     1.442% on VDD, 1.223% on VSS (estimate)
Flat timing across both levels   +27.4 ps setup at SS, +14.3 ps hold at FF
================================ ===================================================

Rate and latency come from the record run rec-top4-14 of release 1.4
(layout top4-14d), flat timing from ``make derivative-flat-timing`` on
that layout (record top-1.4). The mean clock arrival and the drop are
those of release 1.3 (layout top4-13f, run make-signoff-6).

Because the derivative stands in the eight-bank top's column of the chip,
the parser's drivers and the header editor's receivers meet the same pins
at the places that releases 1.0 to 1.2 of the eight-bank top have; the
1.3 eight-bank top moved its pins (Ports and budgets). The clock, however,
reaches the derivative's registers about 118 ps earlier at SS than the
eight-bank top's (455.7 against 573.2 ps on layouts top4-13f and
top-final-13i, sign-off's mean arrivals), since its trunk is half as
long. A chip that takes the derivative in place of the top must
therefore balance its clock tree again against the arrivals above, which
the derivative's timing views give as its insertion delay.

The drop was analysed at the requested bump grid laid over the
derivative's own outline: VDD bumps at x, y = 25 + 50i, 25 + 50j um and
VSS bumps at 50 + 50i, 50 + 50j um, 63 and 56 bumps that lie wholly on the
die, with 378 VDD and 330 VSS feed points on the M9 straps
(``make derivative-bump-sources``). The top row of VDD bumps stands about
50 um below the north edge, against 25 um at eight banks.

``make derivative-handoff`` writes the derivative's views into
``build/handoff_4banks``, with the files and manifest of the eight-bank
hand-off above and the bank's views beside them.

Every bank gives the same latency and rate in the derivative. From ``make
derivative-bank-count`` (the four-state simulator, the bench's default
seed):

====== ========= ================= ================== ==================
Bank   Latency   One-lookup        Lookups a cycle,   Workload lookups
       (cycles)  packets (cycles   four a packet      a cycle
                 a packet)
====== ========= ================= ================== ==================
0      14        2.000             1.000              0.429
1      14        2.000             1.000              0.461
2      14        2.000             1.000              0.457
3      14        2.000             1.000              0.457
====== ========= ================= ================== ==================

That run took the 2,000 random stacks at 2.218 cycles a packet. On layout
top4-13f (release 1.3) the response budget's hold, whose minimum is 65
ps before the edge, missed by 2.1 ps at ``rsp_err[0]`` of ``bank[1]`` at
SS, where the flat path itself kept +30.4 ps, and flat timing passed. On
layout top4-14d every budget holds in all four placements, the response
hold with +28.8 ps at ``rsp_way[2]`` of ``bank[2]``:

.. include:: bank_port_budgets_4banks.inc

In release 1.2 the derivative's equivalence check took an x of the RTL
as don't-care. Its gather stage read the bank responses by a three-bit
bank number, so the RTL read past the end of its four responses where
that number was 4 to 7, and gave x there, although no lookup reaches
that read. With x held to every value the checker stopped undecided
after its 600 s budget. From release 1.3 the gather stage reads by a
two-bit number at four banks (design review, finding 29), and ``make
derivative-equivalence`` holds every x to every value, as at the other
levels.

Mutants left by the benches
---------------------------

In releases 1.0 and 1.1 the bank's sign-off configuration had the top's
bench as its own bench, which drives and checks the bank only through the
spine. The spine takes a bank's response only with ``rsp_valid`` and reads
``rsp_hit`` only for lookups, so two bank mutants never reach the top's
ports: ``rsp_err`` left out of reset, and ``rsp_hit`` set on a response
that is not a lookup. With the release bars only a configuration's own
bench counts, so the bank's figures stayed at 96.7% and 95% (29 of 30 and
19 of 20, make-signoff-4), although the bench at the bank's ports, then an
extra bench, catches both (run bank-mutants-xb).

From release 1.2 the bench at the bank's ports is the bank's own bench,
and the top's bench is its extra bench (record bank-bench-1.2). With the
release bars the bank then gave 96.7% and 100% (29 of 30 and 20 of 20,
run bank-release-1.2). The one survivor was caught by the top's bench
alone: a flipped bit in the bucket compare that cancels the scrubber's
write-back when a request meets it (``data_cancel`` in the bank's RTL).
To reach it, a write must land in the cycles between a scrub read of a
corrected word and its write-back, and the scrub pointer is not seen at
the bank's ports. The bank bench also left the two counts short of
0xFFFF, so its branches reached 95.5% in that run, against the bar of
90%.

Release 1.3 adds two runs to the bank bench. The scrubber reads one
bucket in each idle cycle, in increasing order from bucket 0 after the
clear, so the ``writeback`` run counts idle cycles to know which bucket
comes next, plants a corrected word there and writes that bucket between
the scrub read and its write-back. It catches the survivor (commit
e023d90). The ``saturation`` run drives both counts to 0xFFFF, which
brings the bank bench's branches to 100% (commit a6a6dd7).

In the top's bench the corrected count is driven to saturation on banks 7
and 0 only (run ``counters``), so that mutant survives where a draw puts
it in banks 1 to 6.

What was not analysed
---------------------

- The chip's real bump sites. The drop above is static, at the requested
  grid, with ideal supplies.
- The SRAMs beyond their typical-only models. Their Liberty is typical
  only, so every path through them takes a 10% derate at every corner,
  and their power is the specification's estimate, so slack around them,
  power and drop are estimates. They have no layout: DRC and LVS take
  them as black boxes at their LEF pins.
- DRC beyond sign-off's sample. The deck ran on 675 of the die's 3,375
  windows, as sign-off draws them, and markers in the rules that stock
  blocks also break were not judged (make-signoff-2 and make-signoff-3).
  The kit has no LVS deck, so LVS traced the metal to the cells' pins
  without extracting devices, and the banks inside the top only to their
  pins. The kit has no antenna rules.
- Glitch power. The workload's activity comes from a run without cell
  delays.
- Builds with five to seven banks. The bench runs at four and six banks
  on the RTL (``make bank-count``, part of ``make ci``), where every run
  passes and commands to a missing bank reply NO_BANK, but only eight
  banks and the four-bank derivative are built and timed. The design
  review's fix for five to seven banks (register the hash before the
  multiply) is not in the RTL.

Open items
----------

- The chip's bump sites are to be given, and the top's drop run at them.
- The chip's SRAM layouts and views are to replace the kit's empty cells
  and typical-only models, and slack, power and drop are then to be
  checked again.
- A build at five to seven banks needs the design review's fix 13 and a
  timing run at that count.
- Hold margins are thin at the eight-bank top's ready inputs: flat
  timing reads +2.4 ps at FF at ``u_result_queue.write_index[3]``, whose
  register sees the clock about 70 ps after the ports' reference
  (top-14f). The derivative reads +14.3 ps flat.
- A chip that takes the four-bank derivative in place of the top must
  balance its clock tree again, about 118 ps earlier at SS (Four-bank
  derivative).
- The spare clusters have not yet served a fix. Release 1.4 was laid
  out again instead of made as a metal-only ECO (plan, Release 1.4).
