Top timing closure on the routed layout
=======================================

Four routed top layouts were built from a clean build folder, each with
the bank of commit 058fb85 (whose layout repeats that of bank-signoff-2),
and judged by sign-off's slack check (``signoff run --only
slack,electrical``, one corner a session) and by flat timing across both
levels (``make TOP=mpls_lookup flat-timing``). The flow's own report loads
both corners in one session and is listed only for comparison.

========================== ============ ============ ============ ============
Figure                     top-final-a  top-final-b  top-final-c  top-final-d
========================== ============ ============ ============ ============
Commit (see below)         71019a2      1234f31      8284d7d      8b2f544
Setup, SS, flow report     -35.5 ps     -9.7 ps      -20.2 ps     +8.2 ps
Hold, FF, flow report      -0.6 ps      -1.6 ps      +3.9 ps      +9.5 ps
Setup, SS, sign-off check  -21.9 ps     -2.4 ps      -27.2 ps     +14.6 ps
Endpoints short of setup   14           1            30           0
Hold, worst, sign-off      +1.0 ps      +4.6 ps      +5.1 ps      +2.4 ps
Flat setup, SS             not run      -10.5 ps     -20.2 ps     +30.0 ps
Flat hold, FF              not run      -0.8 ps      +3.5 ps      +0.3 ps
========================== ============ ============ ============ ============

Layouts a and b were built from the working tree on top of the commit
named, with parts that were committed later: a had the grid of 72ae35e,
and b also the useful skew and kept delay cells of 8284d7d, with rst_n
still at 200 ps. Layouts c and d are those commits as they stand.

Layout a had the bank ports' own write data registers (the flat timing of
the earlier layout had read 509 ps from the one middle register to the
farthest bank, against the bank's 330 ps budget) and the M9 straps over
the banks. Its misses were of two kinds, both a late data path against an
early clock:

- ``stat_ready`` into the statistics and result queues' entry clock
  gates, 18.7 ps short. A clock gate is clocked at the top of its gated
  tree, about 230 ps before the registers, and the ready input comes with
  330 ps gone. The entries' gates now open on every arriving record
  (commit 1234f31).
- The issue pop into the issue count at the north edge, 21.9 ps short,
  launched by the issue queue's gated entries 117 ps after the count's
  clock. The count's registers now take their clock two buffers later
  (commit 8284d7d, useful skew).

Layout b left one endpoint 2.4 ps short in sign-off, the scheduling
decision into an issue register's clock gate. Flat timing also read the
port-to-port path from ``rst_n`` to ``hdr_ready`` 10.5 ps short of setup
and 0.8 ps short of hold: both ports count from the mean clock arrival,
and its 5% derate takes about 80 ps of the path's share at SS and asks
for about 56 ps of delay at FF, which left the path no window with
``rst_n`` at 200 ps. ``rst_n`` now has 100 ps outside, and the delay cells
in front of the ``hdr_ready`` gate are kept from the later repairs, which
had taken the first one out (commit 8284d7d).

Layout c moved the issue-register gate miss to 27.2 ps and added the header
inputs at 10.8 ps. The issue registers now load every edge (commit
8b2f544), which takes the scheduling decision off the gates' early clock.

Layout d meets both in sign-off's check::

    PASS  electrical   13 of 13 items passed
    figures: period_ns=0.741 setup_slack_ns=0.014602 hold_slack_ns=0.002361

and in flat timing::

    func   SS     setup       30.0       0.0      18.7       0.0     +11.3
    func   FF     hold         0.3       0.0       7.5       0.0      -7.2
    PASS flat timing: no negative slack in 4 modes and corners

Flat timing's hold at FF is 7.2 ps below the top's own view because it
counts the port budgets from the mean arrival over the banks' registers
as well; its worst path is ``pkt_in_data[517]`` into the first
through-bus stage. Hold at sign-off is 2.4 ps over, with no margin left
for the 4 to 6 ps by which hold inside a block reads worse flat than
alone; the banks' own hold paths read +12.5 ps alone.

The bank ports' write data registers took the top's synthesis from 19,510
to 21,470 cells (layout d's netlist), 8 x 120 registers and their gates;
with eight banks of 11,727 the design is 115,286 cells.

Layout e (commit 2470884)
-------------------------

The first whole sign-off run (record top-signoff-1) found the static drop
at the context maps 2.49% against 1.7%. Layout e adds M6 and M7 straps
over the maps (commit 4cb26e0). A first build of it failed sign-off's
electrical check: the repair at global routing had resized the shift
enable's tree down to BUFx2, and 51 enable pins read 336 ps of slew
against 320. With the tree kept as built (commit 2470884), sign-off's
check of slack, electrical, clocks and drop (``--only
slack,electrical,clocks,ir``) on layout e reads:

========================== ============
Figure                     top-final-e
========================== ============
Setup, SS, flow report     +15.5 ps
Hold, FF, flow report      +3.6 ps
Setup, SS, sign-off check  +0.8 ps
Hold, FF, sign-off check   +1.1 ps
Flat setup, SS             +10.3 ps
Flat hold, FF              +6.9 ps
Electrical, clocks         pass
Static drop, VDD and VSS   1.44%, 1.23%
========================== ============

A second partial run with the configuration of 2470884 (``--only
structure,sdc,constrained,exceptions``) passed all four, the three
reserved header bits now listed as unread inputs.

Setup at SS has 0.8 ps to spare in sign-off's check, against +14.6 ps on
layout d; hold has 1.1 ps at FF.
