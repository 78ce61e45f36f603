Respin of release 1.3
=====================

Release 1.3 lays out the bank, the eight-bank top and the four-bank
derivative again from the RTL that holds release 1.1's rule, with
clusters of spare cells at every level (plan, Spare cells) and the hold
buffers of 1.2 fixed at their causes. The layouts below were built with
``make TOP=... final`` or ``top-final`` and ``derivative-final`` in one
build folder on 2026-12-23 between 04:00 and 05:50 UTC; each line names the
commit whose flow scripts built it. Timing figures are the flow's own
two-corner report (``reports/*final_timing.txt``) unless sign-off is
named. Hold buffers are counted by ``make hold-groups``
(``scripts/hold_groups.tcl``) or, for the trials, by instance name.

Spare cells
-----------

The first draft of the stage ran after global placement, tied every
input low and left the flops' clock pins floating, since the clock pin
has clock use in the LEF. Its bank trial (bank-13a) passed 13 of sign-off's
layout and timing checks and failed two:

::

    FAIL  structure    fail undriven: 46 undriven nets and pins ... spare_c000_sdfh_0.CLK, ...
    FAIL  constrained  fail clock/func: 46 register clock pins have no clock: spare_c000_sdfh_0/CLK, ...
                       fail registers: 46 registers are clocked in no mode: ...

With the clock pins tied as well, check_setup still reports them as
unclocked registers, and neither case analysis nor a disabled arc
clears that. The report is true, so the fix is in the design: each
cluster got a clock gate whose enables are tied low (design review,
finding 30). The stage then moved after the last global placement
(finding 32), into the placement regions' groups (finding 33), and
gained the moves onto the farthest logic cell and the placement in the
nearest row.

============= ========= ===================================================== ========== ============
Layout        Commit    Change                                                Longest    Own check
                                                                              route (um)
============= ========= ===================================================== ========== ============
bank-13a      draft     after global placement, clock pins left open          not run    inputs fail
bank-13b      draft     clock gate per cluster, after the first repair        50.5       distance fail
bank-13c      ff8ff58   and chains grouped by clock gate (1e1ff1c)            40.1       pass (55 um)
bank-13f      c34e40f   recentring on anchored clusters, moves, ungated heads 27.8       pass
bank-13g      50458a5   clusters into the nearest row                         27.9       pass (40 um)
top4-13e      c34e40f   moves; two clusters at the spine's edges landed in    65.3       fail (60 um)
                        the channel between the bank pairs
top4-13f      50458a5   clusters into the nearest row                         63.9       pass (70 um)
top-final-13i 50458a5   clusters into the nearest row                         61.8       pass (70 um)
============= ========= ===================================================== ========== ============

The longest route is the own check's on the final layout, from a logic
cell's centre to the middle of the nearest complete cluster. At
insertion the stage read 26.0 um (bank-13g), 54.9 um (top-final-13i) and
42.4 um (top4-13f); the cells farther out in the final tops are slew and
repair buffers added after the stage (``rebuffer6210``,
``load_slew10767``).

Sign-off's checks on bank-13g, ``signoff run signoff/mpls_bank.toml
--only`` with the layout, logic and timing checks (out folder
build/try/bank_g): 21 passed, none failed, among them structure,
constrained, equiv, rtl, gatesim, lvs, routing, clocks, slack, power and
ir::

    figures: synth_cells=11727 cell_area_um2=2223.2 power_mw=85.303 setup_slack_ns=0.041707 hold_slack_ns=0.013189

Hold buffers
------------

``scripts/hold_groups.tcl`` follows each hold buffer to the endpoints it
feeds and groups them. On the 1.2 layouts scan took 5,432 of the
eight-bank top's 6,523 hold buffers and 5,331 of the derivative's 6,959:
chains stitched by location crossed 77 and 65 clock gates, and a link
between registers behind different gates needs 35 to 39 ps of hold. The
through-bus inputs, which the plan had named, took 41 and 227. The fixes,
each at the cause:

- Scan chains keep each clock gate's flops together (1e1ff1c): links
  across gates fell from 5,503 to 91 at eight banks and from 5,581 to 79
  at four.
- Each chain starts at a flop on the ungated clock (c34e40f): the bank's
  chain head behind a gate had left +4.4 ps of hold on ``scan_in`` at FF
  (bank-13e).
- Context maps are clocked two tree levels above their neighbours' leaf
  (c6eaee0), which takes the SRAM's 50 ps hold time off most map inputs.
- The route ECO takes hold buffers that an endpoint does not need off its
  setup paths, keeping 10 ps of hold (c25c42c, 2a94ae9): on top-final-13a
  five buffers in series on one branch of ``hdr_valid`` into
  ``u_admission.pending`` left -14.9 ps of setup while another branch
  had +39.8 ps of hold.

Two tries did not hold. Moving the through-bus stage's clock gate one
tree buffer up took its registers from 11 ps after the mean to 45 ps
before it at SS (top4-13b), past the 37 ps that sign-off allows port
registers, and was taken back (45917dd). The hold ECO priced its delay
cell at 22 ps at SS, and two of them took 66 ps and left
``u_stat_queue.count[1]`` at -15.9 ps of setup (top-final-13g); the cell
is now priced at 34 ps.

Hold buffers by group, 1.2 against 1.3 (bank-13g, top-final-13i,
top4-13f):

====================== ======= ======= ======= ======= ======= =======
Group                  Bank            Eight banks     Four banks
---------------------- --------------- --------------- ---------------
\                      1.2     1.3     1.2     1.3     1.2     1.3
====================== ======= ======= ======= ======= ======= =======
scan                   277     95      5,432   179     5,331   101
SRAM and context maps  960     758     323     78      228     27
header and admission   n/a     n/a     192     874     640     895
through-bus stages     n/a     n/a     41      666     227     50
request registers      334     384     20      50      n/a     6
output ports           156     245     194     1       1       1
other, reset, gather   19      6       321     176     532     923
all                    1,746   1,488   6,523   2,024   6,959   2,003
====================== ======= ======= ======= ======= ======= =======

The header, admission and through-bus inputs now carry most of the tops'
hold buffers. Their budgets have a minimum of 0 counted from the mean
clock arrival, and an input path gets no reconvergence credit against
its reference register, so the derates add 27 to 36 ps to their hold
requirement (median over each group's endpoints at FF). Without the
scan buffers beside them, the repair at global routing reached these
inputs with more of its own delay, and the buffered endpoints end with a
median of 34 to 40 ps of hold against the 14 ps kept. Why that repair
goes past its target is not found yet.
