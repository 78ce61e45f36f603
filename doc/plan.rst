MPLS label lookup: plan
=======================

``mpls_lookup`` is the incoming label lookup and stack processor of one
packet pipeline of a core router. It looks up the top four entries of
every MPLS stack at once in eight hashed table banks, walks past the
entries that only pop, and hands the first terminating action to the
header editor. The die holds six copies, one per pipeline. Its ports,
registers, commands and field layouts are in the interface specification
(MPLS label lookup: interface). This document covers the pipeline, the
memories, the floorplan, the clock and the budgets that follow from them.

Levels
------

============== ============ ===============================================================
Level          Module       Contents
============== ============ ===============================================================
top            mpls_lookup  the spine: header stage, context maps, hash, issue queue and
                            scheduler, request and response registers, resolver,
                            configuration, result and statistics queues, through-bus,
                            and eight bank instances
partition      mpls_bank    one table bank of 2,048 entries: eight way SRAMs, SEC-DED
                            correction and compare for every way, scrubber, counters
============== ============ ===============================================================

There is one clock, ``clk``, at 741 ps (1.35 GHz), and one synchronous
reset, ``rst_n``. The modes are ``func`` and ``shift`` (scan shift at
10 ns). The bank count is the parameter ``NUM_BANKS`` of ``mpls_lookup``,
8 as built and 4 to 8 accepted.

Pipeline
--------

Edges count from the one that takes the header. A packet's lookups go out
in two issue cycles, A and B, one request per bank in each.

======= ========================================== ==========================
Edge    Stage                                      Place
======= ========================================== ==========================
0       header register, entry classes             north spine
1       context-map SRAMs take their addresses     north spine
2       table IDs, hash, bank and bucket           north spine
2       issue queue, passed through when empty     spine middle
3, 4    issue cycles A and B                       spine middle
5, 6    request register beside the bank pair      spine, at each pair
6, 7    bank input register                        bank port band
7, 8    way SRAMs take the address                 bank
8, 9    SRAM data registered, each way             bank channels
9, 10   corrected words registered                 bank channels
10, 11  compare, select, bank output register      bank port band
11, 12  response register beside the bank pair     spine, at each pair
13      resolver has both A and B results          spine middle
14      result and statistics into their queues    south spine
======= ========================================== ==========================

The header-to-result latency is therefore 14 cycles without bank
conflicts, against a limit of 16. The bank is four cycles from port to
port. Every bank has the same request and response stages however far it
sits from the middle, so the latency is the same for all eight. A header
taken right behind others can wait up to two cycles in the issue queue,
as derived below, which uses the two cycles between 14 and the limit. No
pipeline stage can therefore be added to the spine without first
shortening that wait.

A packet whose lookups put three or four entries on one bank takes a third
or fourth issue cycle. Its banks are known only at edge 2, when the next
headers may already be taken, so the issue queue holds the headers in
flight while the scheduler catches up. ``hdr_ready`` falls while three
headers have been taken and not yet fully issued. Because the count
includes the headers still on their way to the queue, the queue never
holds more than three packets and has exactly three entries.

The same count bounds the wait in the queue. When a header is taken at
edge t, at most two earlier headers are not yet fully issued, and the one
before them issued its last cycle no later than edge t - 1. Without bank
conflicts the older of the two then issues by edges t + 1 and t + 2 and
the younger by t + 3 and t + 4, so the new header starts no later than
edge t + 5 instead of t + 3. Its result comes at most 16 cycles after it
was taken. A burst shows the worst case. Headers taken at edges 0, 1 and
2 issue at edges 3 and 4, 5 and 6, and 7 and 8, and their results come
14, 15 and 16 cycles after them. The first one leaves the count at edge 4,
so the fourth header is taken at edge 5, and from then on one is taken
every two edges with a result 15 cycles later. A limit of four let a
third packet wait ahead of a header, and every header from the fourth of
a burst on took 17 cycles.

The limit also sets the rate. A header counts from the edge that takes it
until its last issue cycle, at least edge 4, and the next header can be
taken at the following edge. Two would allow only one packet every 2.5
cycles, and counting only the queue's own entries, with a limit of two,
gave 2.29, because a header reaches the queue three cycles after the edge
that takes it. With three, the two packets that remain after a packet
leaves hold four or more issue cycles, enough to cover the three edges
before the next header reaches the queue. Four lookups a packet on one
bank therefore still keep that bank busy in every cycle. Random
four-label stacks ran at 2.061 cycles a packet with eight banks and 2.222
with four in the testbench's workload, against 2.1 and 2.25.

Rate
----

With N banks and four random ORDINARY entries a packet, the expected issue
time is 2 + (4N - 2)/N^3 cycles a packet: 2.06 with eight banks, 2.10 with
six and 2.22 with four. The requirement of 2.1 holds for eight banks; 400
Gb/s of minimum frames needs 2.27.

Queues and credits
------------------

A header is taken only while the result and statistics queues have a free
entry for every header in flight. A credit is held from the edge that takes
the header (edge 0) until the record leaves the queue (edge 15 at the
earliest, with ``res_ready`` high). The freed credit is registered at the
south edge and again at the header port (edge 16), counted at edge 17,
and used by a header at edge 18. At the sustained rate of one packet every
two cycles this loop of 18 cycles needs 9 credits. A header that waits in
the issue queue holds its credit up to two cycles longer, so the loop is
at most 20 cycles. Bursts add to this. The issue queue takes headers at
consecutive edges only until three are waiting, and each later one needs
an earlier packet to leave, which happens at most once every two edges.
The (j + 1)th header taken in any window therefore comes at least 2j - 1
edges after the window's first edge, for j of three or more, and 20 edges
hold at most 11 headers. Queues of 16 entries cover that with 5 to spare. Free
credits, credits on their way back and records in flight always add up to
16, so no queue can overflow.

The reset is registered at the north edge and again beside each bank pair,
because the raw ``rst_n`` cannot cross the 750 um spine in one cycle
(230 ps short at the first placement). The banks therefore leave reset one
edge after the spine, and their clear ends one edge later. The first
request after a reset reaches a bank six edges after its clear is over.

Memories
--------

=============== ================= ====== ============== ======================================
Instance        Macro             Count  Size (um)      Place
=============== ================= ====== ============== ======================================
context map     fakeram7_256x32   4      8.36 x 42      north quarter of the spine
bank way        fakeram_256x128   64     16.72 x 84     eight in each bank, two rows of four
=============== ================= ====== ============== ======================================

Both macros have their pins on one long edge on M4 and block M1 to M4.
Their Liberty is typical only, so they get a 10% timing derate. Clock to
output is 218 ps, setup and hold 50 ps. Each sits behind a wrapper
(``sram_256x128``, ``sram_256x32``), as does each clock gate
(``clock_gate``). The kit's simulation models OR a write into the stored
word. The project's own models replace it, as the Liberty states, and
serve every simulation.

Clocking and scan
-----------------

The clock enters on the north edge. The top's tree runs down the spine
with a tap at each bank pair, and drives each bank's clock pin early by
the bank's own insertion delay, so that the bank's port registers and the
spine's request and response registers see the same arrival. Skew between
them stays within 30 ps, the sign-off rule for port registers on ASAP7.
Clock gates are ``ICGx1`` cells with ``scan_en`` on their test enable.

Every flop is a scan flop (``SDFH``, which has only an inverted output, so
chains invert). A chain holds at most 800 flops, and is stitched by
location to about 700. The bank has five chains and the top sixteen of its
own. Each bank's chains go to top-level ports without logic. The SRAMs'
chip enables are held off while ``scan_en`` is high, and a reset with its
clear follows any scan session.

Floorplan
---------

**Bank.** The master is drawn with its ports on the west edge. From the
west edge there is a port band, then four columns of two SRAMs. Columns 1
and 3 are mirrored (MY, pins east), columns 2 and 4 are not (pins west),
so each pair of columns faces a shared channel holding the correction and
compare logic of its four ways. Columns 2 and 3 stand back to back. Ports
sit in the middle of the west edge on M4 and M6, requests above responses.

The outline follows from the placed, scan-inserted area with taps, not
from synthesis. The first synthesis gave 11,727 cells (2,586 registers)
and about 1,530 um2 of cells. A first placement at 135 um width read
2,203 um2 of cells and taps next to the SRAMs' 11,236 um2, so 62%
utilization needs a core of 21,600 um2. The height is fixed by two rows
of 84 um SRAMs and a 9.12 um gap, 177.12 um, so the width is 121.986 um:
a 16 um port band, two channels of 19.55 um and the four SRAM columns of
16.72 um. The routed bank reads 62.6%.

**Top.** Four mirrored pairs of banks stand on each side of a vertical
spine. The west bank of each pair is placed MY and the east one R0, so all
bank ports face the spine. Channels between banks are 10.08 um (limit
12), a whole number of rows. The height is 4 x 177.12 + 3 x 10.08 plus
margins, 749.52 um, and an outline 1.7 times taller than wide is then
440.64 um wide, which leaves a spine of 196.67 um between the banks. A
middle band of 50 um carries the through-bus with its two register stages
at 70% and 30% of the height. The context maps and the hash sit at the
south edge of the north quarter, where the map-to-hash-to-issue path is
shortest. The header admission and the reset register stand at the north
edge beside their pins, each pair's reset and port registers at the
pair's height, and the queues and output registers along the south edge.

The spine holds about 7,200 um2 of cells and the context maps in
147,000 um2, so it is sparse: its width comes from the outline's aspect,
not from its cells.

**Bank port budgets.** Each bank port is timed against 330 ps outside the
bank, in and out, from the spine's request and response registers beside
each bank, which stand within 150 um of wire of its pins whether the bank
is mirrored or not. The write data (``req_wdata``) first came from one
register in the spine's middle that served all eight banks, and flat
timing across both levels read about 509 ps from it to the farthest bank,
so the budget did not hold as a contract. Each bank's port now has a write
data register of its own, loaded from the middle register with the
bank's write request one edge before the bank takes it; the middle
register holds for two edges, so the register beside the bank always
reads a stable word. Every request port then starts at a register beside
its bank, and the same 330 ps hold in all eight placements.

For hold, the bank keeps its responses and scan outputs at least 65 ps
after the edge, and takes scan inputs that may change 10 ps before it;
requests and reset have a minimum of 0. With a minimum of 0 everywhere,
flat timing read the response budget short by up to 56.6 ps in every
placement, because the spine's response registers are clocked up to
about 45 ps after the mean and need 6 ps of hold of their own (record
top-closing-3). With these minimums every budget holds in all eight
placements (record make-signoff-3).

Routing and power
-----------------

The bank routes on M1 to M6 and brings its supplies up as M6 pins. The top
routes signals on M1 to M7 and power on M8 and M9, with M7 straps over the
banks landing on their M6 pins. The static drop budget of 2% per rail is
shared as 0.3% in the bank and 1.7% at the top, since the banks draw about
2 W/mm2 and the top's thin M9 takes most of the drop. SRAM power for the
drop analysis is 6 mW for each 256x128 and 2 mW for each 256x32, both
estimates.

Port budgets
------------

In the functional mode, against the mean clock arrival at the registers:
header 330 ps in and out, result and statistics 330 ps, through-bus 300 ps
each way. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
5 fF.

Size
----

The specification's first estimate was 35,000 cells a bank and 38,000 in
the top, about 318,000 cells as placed with eight banks and 68 SRAMs. The
design as built holds about half of that. Cell counts below leave out the
SRAMs and banks as macros, and the taps, fill and decap cells.

=================================== ========= ========= ===================================
Count                               Bank      Top       Run
=================================== ========= ========= ===================================
First estimate                      35,000    38,000    the specification, before the RTL
Synthesized cells                   11,727    21,470    make-signoff-3 (``runs/signoff.csv``),
                                                        the same counts as make-signoff-1
Placed cells, routed layout         15,200    45,196    make-signoff-3 (``runs/signoff.csv``),
                                                        layouts top-final-k6 and its bank
=================================== ========= ========= ===================================

With eight banks the design has 8 x 11,727 + 21,470 = 115,286
synthesized cells and 8 x 15,200 + 45,196 = 166,796, about 166,800,
placed cells, 52% of the estimate. On layout top-final-h, which
make-signoff-1 built at commit fc7dfd8, the top had 49,850 placed cells,
and on layout top-final-j (make-signoff-2) 46,213. The top layouts differ
mainly in hold buffers. The bank of make-signoff-3, built to the tighter
hold budgets of its responses and scan ports, has 199 placed cells more
than that of make-signoff-2.

The estimate was given as totals, with no count of registers, gates or
wrappers by function, and no document of the project derives it. What it
counted can therefore not be traced, and which of its parts differ from
the design cannot be said. It also gave the bank about 3,500 um2 of
cells, from which the first bank outline of about 135 um width was drawn.
Placement measured 2,203 um2 of cells and taps, which set the width to
121.986 um (Floorplan). The design review of the plan, counting from the
plan before the RTL was written, came to about 13,000 synthesized cells
a bank and 20,000 in the top, close to what synthesis then gave.

Where the measured cells are can be read from the RTL and from the
synthesis reports of the netlists that make-signoff-1 read:

- Each of the eight ways (``bank_way``) has 1,144 to 1,165 cells, 9,259
  in all: 260 registers (the 128-bit read word, the 128-bit corrected
  word, two error flags and two read-tracking bits), two clock gates and
  about 900 gates of SEC-DED correction.
- The rest of the bank has 2,468 cells: 506 registers in the request,
  access, data, check and response stages, the counters, the last
  uncorrectable record, the scrubber and the clear, with the write
  encoder, the eight key compares, the lowest-match select and the
  120-bit response multiplexer.
- The top has 10,424 registers of its 21,470 cells: 2,104 in the eight
  bank ports, 2,062 in the result queue, 1,550 in the statistics queue,
  1,580 in the issue queue, 1,360 in the resolver, 1,154 in the
  through-bus, 461 in the header stage and 153 elsewhere. The other
  11,046 cells are logic, 76 of them clock gates.

Nothing that the estimate may have counted separately adds cells here.
The SRAM wrappers (``sram_256x128``, ``sram_256x32``) hold only their
macro and the clock gate wrapper one ``ICGx1`` cell. Scan insertion
swaps each flop for a scan flop one for one, so it adds area (about 25%
a flop) but no cells beyond its enable and chain buffers. The synthesis
register report lists every register of the RTL as kept, 2,586 in the
bank and 10,424 in the top, none removed.

Placement, the clock tree, routing and their repairs added 3,274 cells to
the bank and 24,218 to the top. By the repair that put them in:

=========================================== ========= =========
Added cells                                 Bank      Top
=========================================== ========= =========
Hold buffers                                1,675     6,032
Delay cells of the hold ECO after routing   0         181
Setup repair, buffers and inverters         1,075     9,609
Slew repair buffers                         7         5,827
Port buffers                                293       1,418
Clock tree buffers                          158       701
Scan enable and chain buffers               61        273
Other, from resizing and long wires         5         177
=========================================== ========= =========

The bank grows by 28% from synthesis to the routed layout, the top by
113%. The top's 21,470 cells are spread over a spine 750 um long, and
nearly nine tenths of what was added there are buffers and delay cells of
the setup, slew and hold repairs. The placed top is therefore 20% above
its own estimate, while the bank is 57% below it.

The planned size is corrected to the measured one, with ``NUM_BANKS`` at
its largest value, 8, the count for which the rate limit of 2.1 cycles a
packet stands (Rate):

=================================== ============ ============
Planned size, eight banks           Synthesized  Placed
=================================== ============ ============
Bank                                11,700       15,000
Top                                 21,500       45,700
Design                              115,300      165,700
SRAMs                               68           68
=================================== ============ ============

The design is neither padded towards the first estimate nor cut. The
locked cell limits, 70,000 for the bank and 76,000 for the top, stay at
twice the first estimate. Sign-off's size check in make-signoff-1 read
11,721 and 21,452 cells against them, buffers and ties aside.

Four-bank derivative
--------------------

Release 1.2 adds a second product from the same sources, the top at
``NUM_BANKS`` = 4 for a line card with half the label table (8,192
entries). Its function is that of release 1.1. Its design description
defines the macro ``MPLS_NUM_BANKS=4``, which sets the default bank count
of the top, its testbench and the four-state reset bench, so synthesis,
equivalence and every simulation read the common sources. The rate falls
to one packet per 2.25 cycles (Rate), which still covers 400 Gb/s of
minimum frames. Latency stays at 14 cycles, since the request and response
registers sit beside each bank as before.

The derivative has no bank of its own. It is built around four instances
of the bank that the eight-bank top uses, with its GDS, abstract and
timing views, and the bank's own sign-off stands for the levels check.
Like every level, it carries spare clusters, with the share and route
limit of the tops (Spare cells).

**Outline.** The derivative takes the same column of the chip as the
eight-bank top, so that the parser above it and the header editor below
it keep their pin positions. It is therefore 440.64 um wide, the width
that the eight-bank outline gives, and two bank pairs high with the same
channels and margins:

=============================== =================================================
Figure                          Derivation
=============================== =================================================
pair pitch                      177.12 + 10 rounded up to the 0.192 um grid, 187.2 um
channel                         187.2 - 177.12 = 10.08 um
margin                          5 um rounded up to the grid, 5.184 um
height                          2 x 5.184 + 187.2 + 177.12 = 374.688 um,
                                347 rows of 1.08 um, 374.76 um
width                           as at eight banks, 749.52 / 1.7 on the 1.728 um
                                grid, 440.64 um
area                            165,134 um2
=============================== =================================================

The outline is 0.85 times as tall as wide. The two pairs stand at 192.384
um (banks 0 and 1) and 5.184 um (banks 2 and 3), west bank MY and east
bank R0, ports facing the spine. The spine is 196.67 um wide, as before,
and 372.6 um tall. The top's floorplan scripts serve both products. They
count the bank instances in the netlist and derive the pairs and the
height from them, and take the heights of the through-bus stages from the
derivative's settings (Spine), so that the eight-bank databases come out
bit for bit as before. Both tops draw their pins from one list of the
places of release 1.0 (``flow/top/pin_places.tcl``), each box from the
die's edge inward; the derivative leaves out the pins of scan chains 36
to 55.

**Spine.** The data flow runs from the header pins at the north edge to
the result and statistics pins at the south edge, as at eight banks, and
most places follow from it as there. Only the through-bus stages move.

- The header admission registers and the spine's reset register stay at
  the north edge beside ``hdr_valid``, ``hdr_ready`` and ``rst_n``, since
  the header port has part of the cycle inside and the reset gates
  ``hdr_ready`` in the same cycle.
- The context maps stay at the south edge of the north quarter, beside
  the through-bus band, from 281.1 to 366.2 um. The header register has a
  whole cycle to bring the address down to them, and their read data and
  the hash reach the issue queue in the cycle after the 218 ps read. The
  issue queue settles beside and below them, and no bank's port strip
  lies more than about 137 um above or below the spine's middle, against
  324 um at eight banks.
- Each bank's request and response registers stay in a strip along its
  port pins, and each pair's reset register in the band at the height of
  the pair's ``rst_n`` pins.
- The first through-bus stage stands at 40% of the height (149.9 um),
  225 um from the north pins as at eight banks, since hold at FF on the
  bus inputs needs about the delay of that wire between the pins and the
  stage. At 70%, 112 um from the pins, the hold repair filled the north
  band with buffers beside those of the issue queue, and sign-off read a
  static drop of 1.89% on VDD there (layout top4-a). The second stage
  stands at 20% (75.0 um), so the middle and output segments have 75 um
  each for a whole cycle and for the 441 ps that the 300 ps budget
  leaves. The bus still takes exactly two cycles from edge to edge.
- The queues and the output registers stay along the south edge.

With the maps moved to the middle of the height as well, the hold
buffers fell by half, but a clock buffer between the two map columns read
a drop of 1.78% (layout top4-c), so the maps keep their eight-bank place.

**Clock and power.** The clock still enters at the north edge beside the
header pins, and its trunk runs half the distance. The spine's registers
see about 435 ps at SS on layout top4-b, against 564 ps at eight banks,
so a chip that swaps one product for the other must balance its clock
again (Integration notes). The power grid is the
top's. The M8 and M9 mesh covers the smaller die, the bank grids the four
banks, and the bump feed points are written for the derivative's own
outline.

**Size.** In release 1.2 synthesis gave 18,301 cells at four banks,
against 21,470 at eight. The routed layout top4-b holds 34,569 cells, taps
included, against 45,196 in the eight-bank top, and its cells and taps
fill 8.2% of the spine's rows.

Spare cells
-----------

Release 1.1's fix needed five new cells (two inverters, an OR3 and two
OR2 drivers, one of them driving a net that fans out to 77 register
inputs), so it changed every mask. From release 1.3 every level carries
clusters of spare cells, so that a fix of that size changes only routing
metals and vias.

**Cluster.** A cluster holds the kinds that small fixes use, a clock gate
for its flip-flops and one tie cell that holds every other input low.
The combinational spares are LVT, as on most of the spine's timing paths,
and the flip-flops and the gate are the design's own RVT cells.

============== ===================== ===== ===================================================
Kind           Cell                  Count Use
============== ===================== ===== ===================================================
NAND2          ``NAND2x1``, LVT      2     AND and OR terms with an inverter
NOR2           ``NOR2x1``, LVT       1     OR terms
INV            ``INVx2``, LVT        2     polarity
BUF            ``BUFx4``, LVT        1     drives a long route or a wide net
AOI22          ``AOI22x1``, LVT      1     AND-OR terms
OAI22          ``OAI22x1``, LVT      1     OR-AND terms
XOR2           ``XOR2x1``, LVT       1     parity and compare bits
Multiplexer    ``AO22x1``, LVT       1     a two-input select, with an INV for the select
Flip-flop      ``SDFHx1``, RVT       2     a new register bit
Clock gate     ``ICGx1``, RVT        1     clocks the two flip-flops, enable tied low
Tie            ``TIELOx1``, RVT      1     holds the other 31 inputs low
============== ===================== ===== ===================================================

1.1's fix maps onto six of these spares: the select term is
``~p | ~q | r | s``, which is ``NAND2(INV(NAND2(p, q)), NOR2(r, s))``, the
cluster's BUFx4 drives the 77 register inputs and the AO22, with both
inputs of each pair joined, serves as the second OR2 for the net of four
loads. At SS with 7 fF input legs and 20 fF of load the chain has about
59 ps of cell delay, against 68 ps for 1.1's SLVT cells, so the route to
the cluster, not the spares' drive, sets the cost. Where one cluster lacks
a kind, the next nearest cluster supplies it. A cluster keeps its cells
in rows of about 6 um from its anchor.

Spare instances are named ``spare_cNNN_KIND_I`` (``spare_c017_nand2_0``),
the gate ``spare_cNNN_icg_0``, the tie ``spare_cNNN_tie``, its net
``spare_cNNN_low`` and the gated clock ``spare_cNNN_clock``. Cells and tie
nets are marked do-not-touch, so repair neither sizes, buffers nor removes
them. Outputs have no net. The flip-flops take ``D``, ``SE`` and ``SI``
from the tie net, so they are in no scan chain. The gate's ``CLK`` is on
the clock net before the tree is built, and the tree builder takes it as
one of its sinks. Its enables are tied low, so the flops are timed but
never see an edge. Sign-off's constrained check needs every register to
have a clock, and a flop whose clock pin is tied low has none.

**Count.** The count is 2% of each level's logic cells after the last
global placement, in clusters of thirteen spares, rounded down. We take
the top end of the range the plan allows because the spine is sparse
(about 7,200 um2 of cells in 147,000 um2), so its clusters stand further
apart than the bank's for the same share. Each build takes the count
from its own placement, and the layout records give the figures. On the
layouts of 1.3 this is 20 clusters in the bank, 51 in the eight-bank top
and 36 in the derivative, so a cluster serves about 520, 2,880 and
2,040 um2 of rows: a pitch of about 23, 54 and 45 um.

**Placement.** A flow stage after the last global placement and the
first repair, and before detailed placement, finds the places by query:
the logic cells' centres are split into as many groups as there are
clusters by k-means, which puts clusters where the logic is dense, and
further rounds move each group's centre to the middle of its Manhattan
spread, which shortens the longest route. Each cluster stands on the
logic cell of its group nearest the group's centre, so never on a macro.
Last, while it helps, the cluster whose cells the others cover best
moves onto the logic cell farthest from any cluster, which reaches the
sparse corners of the spine.
A cluster whose anchor lies in one of the top's placement regions joins
that region's group, since the region keeps every other cell out.
Detailed placement then legalises the clusters with the rest. The same
stage serves the bank, the top and the derivative. In the bank it runs
after the global placement that releases the way channels, which would
otherwise move the clusters away from the logic.

**Allowed route.** Every logic cell must lie within 40 um (bank) or
70 um (both tops) of a complete cluster, measured in Manhattan distance
from the cell's centre to the middle of the cluster's cells. Among the
cells that exist when the stage runs, it reaches about 28 um in the
bank, 55 um in the eight-bank top and 42 um in the derivative. Slew and
repair buffers that later stages add on long nets across the sparse
spine stand up to about 64 um from a cluster, hence the tops' limit.

A fix that takes a spare adds up to twice that distance of wire. At SS,
wire costs 0.17 fF and 32 ohm a micron, an x1 LVT gate slows by about
5 ps a femtofarad and the BUFx4 by 1.3. A fix at the tops' median
distance of about 20 to 25 um adds 50 um of wire, about 9 fF: 45 ps
through an x1 spare, or 15 ps where the BUFx4 drives the long leg. At the
70 um limit the 140 um of wire add about 24 fF and 55 ps of wire delay on
the lower metals (35 ps on M4 and M5), so a fix that far out must drive
with the BUFx4 and costs about 85 ps. A result path with less setup slack
than that takes its spares from a nearer cluster.

**Clocking a spare flip-flop.** Most registers sit behind clock gates
(about 95% in the bank and 94% at the top), so the nearest leaf net of
the tree would most likely give a new flop an unrelated enable. A spare
flop therefore keeps its own gate: an ECO that takes one connects the
gate's ``ENA`` to the enable it needs, or to logic 1 from the cluster's
inverter with its input on the tie net, and ``D`` to its data. The
gate's clock pin is already a balanced sink of the tree, so the new flop
sees the clock within the tree's local skew, about as its neighbours
do, and no leaf gains load. Hold on the new flop's paths is timed in the
ECO at FF and SS, and a miss is repaired there with a spare buffer or
inverter pair. ``SE`` and ``SI`` stay on the tie net, so the new flop is
not scanned.

**Area.** The bank keeps its RTL-freeze outline, so its utilisation rises
by the spares' share. A cluster takes about 2.1 um2 (the scan flop is
0.36 um2 and the gate 0.29 um2), so the bank's 20 clusters take about
42 um2, 0.2% of its core, and the bank's utilisation and SLVT share are
reported with and without them.

**Metal-only ECO (release 1.4).** On ASAP7 the router also uses M1, so the
ECO may change signal routing on M1 to M7 at the top (M1 to M6 in the
bank) and the vias V1 to V6 (V1 to V5). Everything below M1 (wells,
implants, active, gate, the local interconnect and V0) keeps its shapes,
with the cells' own M1 shapes, and every cell, spare or not, keeps its
place. M8 and M9 and their vias carry only power at the top and are named
as frozen layers too. Sign-off's frozen check compares the cells' places
and the base layers with the released layout, with the spares taken
listed under its exceptions. The router cannot be held off the other
nets, since fixed wires stall it, so other nets may be rerouted where
the repaired nets pass; the count is held to sign-off's
``nets_rerouted`` figure and each other net's wires are compared with the
start in the ECO's own step.

**Release 1.3.1.** Both tops draw their pins from the list of release
1.0's places, and flat timing fails on any bank budget that misses in a
placement. Each bank port's response clock gate takes its clock one tree
buffer above its leaf, since the response registers behind it stood 38 to
48 ps after the mean at SS while a bank's outputs may change 65 ps after
the bank's mean. The repair at global routing takes only ends under its
hold margin, and the route ECO gives the port inputs their hold, 22 ps at
FF in its own view, which covers the 8.8 ps by which flat timing's
reference (the mean over the banks' registers too) comes earlier. The
layouts and their figures are in the record top-1.3.1.

**Release 1.4.** The classify stage cannot form the label 3 flag through
spares, since the netlist compares no label with 3 and the fix there is
six to seven spare levels deep against about 55 ps of slack (design
review rows 45 to 50). Release 1.4 therefore carries the rule in the RTL.
The four compares of each entry's label with 3 are registered on the
clock alone beside the header stage, and the hash stage selects the
terminating entry's compare with the registered pop count and ORs it
into the early flag that the side queue takes. With the bank's
write-back buffer and the issue queue of three packets, the bank and
both tops are laid out again from these sources. The patches in ``eco/``
and ``scripts/eco.mk`` are kept outside the build and run at commit
500219f.
