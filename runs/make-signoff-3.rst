make signoff, third run: release 1.0
====================================

``make signoff RECORD=1`` on a fresh clone of commit e4a4b7b, with an empty
build folder and an empty HOME, started 2026-12-22 00:53:37 UTC and ended
02:43:40 UTC (1 h 50 min, the last 10 minutes of make-signoff-2 and a CI
run beside it). It rebuilt both levels to GDS with the bank's tighter
hold budgets (commit a3a6ac8) and the top's flow changes of record
top-closing-3; the top is layout top-final-k6, whose DEF is byte for byte
that of the layout built for that record. Both levels gave SIGNOFF PASS,
every own check passed, and every bank budget holds in all eight
placements. This run is the sign-off of release 1.0.

Verdicts
--------

============================ ======== ====== ===========================================
Step                         Outcome  Time   Result
============================ ======== ====== ===========================================
bank_final                   pass     80 s   bank synthesis to GDS
bank_signoff                 pass     602 s  SIGNOFF PASS mpls_bank, 28 checks passed
lookup_final                 pass     294 s  top synthesis to GDS, hold ECO 174 cells
lookup_bumps                 pass     1 s    bump feed points match the final DEF
lookup_signoff               pass     5404 s SIGNOFF PASS mpls_lookup, 29 checks passed
reset_xcheck                 pass     0 s    four-state reset simulation
bank_scan_shift              pass     2 s    scan shift through every chain
lookup_scan_shift            pass     4 s    scan shift through every chain
bank_floorplan               pass     2 s    floorplan, pin, Vt and scan rules
lookup_floorplan             pass     9 s    floorplan, pin, Vt and scan rules
bank_equivalence             pass     4 s    netlist against RTL
lookup_equivalence           pass     11 s   netlist against RTL
flat_timing                  pass     68 s   setup +19.9 ps at SS, hold +4.2 ps at FF
handoff                      pass     61 s   hand-off views and manifest
============================ ======== ====== ===========================================

``14 passed, 0 failed``; nothing listed in ``signoff/pending``.

The bank (excerpt of ``build/signoff/mpls_bank``)::

    PASS  slack        36 of 36 items passed, 77 s
    PASS  ir           2 of 2 items passed, 562 s
    PASS  drc          3 of 3 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 599 s
    SIGNOFF PASS mpls_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the bank: setup +35.5 ps at SS (``rsp_data[65]``), hold +6.1 ps
at FF (``scan_in[4]`` into a way's data register, against the new 10 ps
scan budget), drop 0.187%, 85.1 mW, 62.7% utilization, 15,200 placed
cells, mutants 96.7% and 95% (29 of 30 and 19 of 20), lines and branches
100%. Against make-signoff-2 the bank lost 17.3 ps of setup and 6.4 ps of
hold to the budgets it now keeps.

The top (excerpt of ``build/signoff/mpls_lookup``)::

    PASS  slack        36 of 36 items passed, 978 s
    PASS  lvs          7 of 7 items passed, 1184 s
    PASS  clocks       10 of 10 items passed, 1844 s
    PASS  ir           2 of 2 items passed, 2546 s
    PASS  routing      6 of 6 items passed, 3912 s
    PASS  drc          3 of 3 items passed, 5390 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mpls_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the top: setup +38.5 ps at SS (``res_ready`` into the result
queue's output clock gate), hold +9.2 ps at FF (``pkt_in_data[100]`` into
``u_bus_stage1.out_data[100]``), drop 1.187% on VDD and 1.148% on VSS,
both at the clock buffer ``clkbuf_2_0_0_clk`` (217.5, 521.9), 728.8 mW at
TT (704.1 of them in the banks and maps), clock skew 56.2 ps, port skew
17.7 ps at SS, 45,196 placed cells, mutants 100% and 100%, lines and
branches 100%, rate 2.059 cycles a packet and latency 14 cycles in the
workload run. The DRC deck ran its 258 rules on the same 675 windows,
with no marker beyond a stock block's.

The run wrote both levels' figures to ``runs/signoff.csv`` with
``--record``, and they are committed from it.

Flat timing and the bank budgets
--------------------------------

Flat timing passed in both modes at both corners (setup +19.9 ps at SS,
hold +4.2 ps at FF, the latter on the through-bus input above, which
flat timing counts from the mean over the banks' registers too). Every
budget holds in all eight placements; the least margins are 14.0 ps on
response hold (``bank[3]``) and 10.2 ps on scan hold in scan shift
(``bank[0]``). The tables are in the integration notes, generated from
this run's report.

Against make-signoff-2
----------------------

=============================== ================== ==================
Figure                          make-signoff-2 (j) make-signoff-3 (k6)
=============================== ================== ==================
Bank setup SS / hold FF         +52.8 / +12.5 ps   +35.5 / +6.1 ps
Top setup SS / hold FF          +18.5 / +13.7 ps   +38.5 / +9.2 ps
Flat setup SS / hold FF         +18.4 / +9.1 ps    +19.9 / +4.2 ps
Top drop VDD / VSS              1.133 / 1.119%     1.187 / 1.148%
Top power at TT                 731.3 mW           728.8 mW
Least response hold margin      -56.6 ps           +14.0 ps
Bank budgets short              response, scan     none
=============================== ================== ==================

What was not run
----------------

The whole sign-off ran at both levels. DRC covered sign-off's 675 sample
windows of the top's 3,375. The views were written by the run's ``make
handoff``; their manifest in this run does not yet name the commit
(commit 4e0e5a4 adds that).
