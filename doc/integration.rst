MPLS label lookup: integration notes
====================================

``mpls_lookup`` is delivered as one hard macro of 440.64 by 749.52 um with
its eight ``mpls_bank`` instances merged in. It routes its signals on M2
to M7 and carries its own power mesh on M8 and M9, so the chip reaches it
only at the pins on its north and south edges and at the M9 supply
straps. What the ports do is specified in the interface specification
(MPLS label lookup: interface). These notes cover what the chip needs to
place, clock, reset, test, power and time the block.

Hand-off
--------

``make handoff`` collects the views in ``build/handoff`` from the final
databases of both levels as they stand, and ``MANIFEST`` there lists each
file with its size and checksum and the dates of the two databases.

=============================== =============================================================
File                            Contents
=============================== =============================================================
``mpls_lookup.gds``             layout of the top with the banks merged
``mpls_lookup.lef``             abstract of the top, with VDD and VSS on the M9 straps
``mpls_lookup_CORNER.lib``      timing view of the top for ``slow``, ``fast`` and ``typical``
                                (SS, FF and TT)
``mpls_lookup.v``               logical netlist of the top, without taps, fill and decap
``mpls_lookup_CORNER.spef``     parasitics of the top's nets
``mpls_lookup_func.sdc``        constraints of the functional mode (741 ps)
``mpls_lookup_shift.sdc``       constraints of scan shift (10 ns)
``mpls_bank.gds``, ``.lef``     layout and abstract of the bank
``mpls_bank_CORNER.lib``        timing view of the bank
``mpls_bank.v``,                netlist and parasitics of the bank, for flat timing
``mpls_bank_CORNER.spef``
``mpls_bank_func.sdc``,         constraints of the bank
``mpls_bank_shift.sdc``
=============================== =============================================================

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

The SDC files take their port references from the sign-off command's
procedure ``at_mean_arrival`` (``/opt/signoff/sdc.tcl``). A chip that
times with its own constraints can take the budgets below instead.

Ports and budgets
-----------------

A budget is the part of the 741 ps cycle that lies outside the top,
counted from the mean clock arrival at the top's registers. Every input is
taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with
5 fF. The minimum delay outside is 0 ps at every port, so the chip needs
no hold margin of its own on these paths. All pins lie within the spine,
between x = 123 um and x = 318 um.

=============================== ===== ============ ============ ============ ============
Port                            Dir   Width        Edge, layer  Budget       Shift mode
=============================== ===== ============ ============ ============ ============
``hdr_valid``, ``hdr_data``     in    1, 176       north, M5/M7 330 ps       330 ps
``hdr_ready``                   out   1            north, M7    330 ps       330 ps
``res_valid``, ``res_data``     out   1, 128       south, M5/M7 330 ps       330 ps
``res_ready``                   in    1            south, M7    330 ps       330 ps
``stat_valid``, ``stat_data``   out   1, 96        south, M5/M7 330 ps       330 ps
``stat_ready``                  in    1            south, M7    330 ps       330 ps
``pkt_in_valid``,               in    1, 576       north, M5/M7 300 ps       300 ps
``pkt_in_data``
``pkt_out_valid``,              out   1, 576       south, M5/M7 300 ps       300 ps
``pkt_out_data``
``rst_n``                       in    1            north, M7    100 ps       100 ps
``clk``                         in    1            north, M7    741 ps clock 10 ns clock
``scan_en``                     in    1            north, M5    held at 0    3,000 ps
``scan_in``                     in    56           north, M5/M7 10 ps        3,000 ps
``scan_out``                    out   56           south, M5/M7 10 ps        3,000 ps
=============================== ===== ============ ============ ============ ============

``clk``, ``rst_n``, ``hdr_valid`` and ``hdr_ready`` stand together at the
middle of the north edge (x = 221 um). The scan ports carry no data in
the functional mode and keep a token 10 ps there.

Clock
-----

The clock enters at ``clk``. The top's own tree drives every spine
register, and drives each bank's clock pin early by the bank's insertion
delay, so that the bank's port registers and the spine's request and
response registers beside it see the same arrival. The final layout gives
these arrivals from ``clk``, with the port's ``BUFx4`` driver:

======= ==================== ================ ======================= =================
Corner  Mean at registers    Range            Port registers to mean  Bank registers
======= ==================== ================ ======================= =================
SS      562 ps               551 to 587 ps    within 12 ps            558 to 571 ps
FF      362 ps               352 to 381 ps    within 9 ps             359 to 369 ps
======= ==================== ================ ======================= =================

Because every budget counts from the mean, the chip's tree must bring the
edge to ``clk`` earlier than to the registers of the parser, the header
editor and the statistics block that face our ports, by the mean above at
each corner. The timing views give the insertion delay as
``max_clock_tree_path`` (580 ps at SS and 382 ps at FF for a sharp edge at
the pin), which a chip-level tree builder can balance against.

Reset and scan
--------------

``rst_n`` is synchronous and active low, and must come from the chip's
reset synchronizer on ``clk``, placed beside the pin at the middle of the
north edge. Its budget is only 100 ps because it also gates ``hdr_ready``
in the same cycle: 100 ps outside, 289 ps inside, the 330 ps of
``hdr_ready`` and 22 ps of uncertainty make up the cycle. Both ports count
from the mean clock arrival, and the 5% derate on that arrival takes about
80 ps of the inside share at SS and asks the path for about 56 ps at FF,
for hold; with 200 ps outside the path had no window left. Inside, the reset is registered at
the north edge and again beside each bank pair. After ``rst_n`` rises the
block clears its tables for 256 cycles, and ``hdr_ready`` rises within 264
cycles. The reset must last at least one edge.

Scan is full scan in 56 chains. Chains 0 to 15 belong to the spine, and
chains 16 + 5b to 20 + 5b to bank b. No chain holds more than 800 flops.
Every scan flop has only an inverted output, so the value inverts at each
flop along a chain, and the pattern tool must take each chain's order and
length from the netlist. The chip connects ``scan_in``, ``scan_out`` and
``scan_en`` to its scan controller without logic and holds ``scan_en`` at
0 outside a scan session. ``scan_en`` is also the test enable of every
clock gate, and it disables the SRAMs while it is high, so shifting never
changes a table word. Shift runs at 100 MHz. A scan session leaves the
state undefined, so a reset with its clear must follow it before traffic.

Supplies and grid
-----------------

The block has one supply pair, ``VDD`` and ``VSS``. Its mesh covers the
whole die, banks included, with straps 1.6 um wide on M8 (horizontal) and
M9 (vertical), each net every 8 um and the two nets 4 um apart. The LEF
gives the M9 straps as the supply pins. Underneath, M7 straps over the
banks land on the banks' M6 supply pins, and the spine's M1 and M2 rails
reach the mesh through M5 to M7 straps. The LEF blocks every layer over the
die, so no chip wire may cross the block.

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
straps under 16 um pads and 2.7% when fed at one point a bump. The top's
drop has not yet been analysed at the chip's real bump sites. Their coordinates must reach us before the floorplan freezes, and
the top's sign-off drop analysis is then run with them as the feed
points.

Through-bus
-----------

The parser's 576-bit packet data bus crosses the block from north to south
in exactly two cycles, in the middle band of the spine. ``pkt_in_valid``
and ``pkt_in_data`` enter on the north edge between x = 197 and 241 um,
and ``pkt_out_valid`` and ``pkt_out_data`` leave on the south edge between
x = 199 and 243 um, on M5 and M7. The two register stages stand in the
band at about 30% and 70% of the height. The first takes a word when
``pkt_in_valid`` is high, and the second when the first holds a valid
word. The bus has no ready and never stalls. It is not reset and keeps
running through reset and the clear. Each side has 300 ps of the cycle
outside, so the parser's drivers and the header editor's receivers should
face these pin ranges directly.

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
and lies about 4 ps earlier, which moves paths between ports. And the
banks' views have no ``scan_en`` arcs, so only the flat run times
``scan_en`` into the banks in the shift mode.
