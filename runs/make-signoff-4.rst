make signoff, fourth run: release 1.1
=====================================

``make signoff`` with the release bars on a fresh clone of commit e3b46e8,
with an empty build folder and an empty HOME, started 2026-12-22 16:56:14
UTC and ended 18:46:06 UTC (1 h 50 min; a bank mutant run and, for its
last 11 minutes, a CI trial ran beside it). It rebuilt both levels of
release 1.0 to GDS from the unpatched sources, applied the ECO of release
1.1 to the routed top (record eco-1.1), signed off the bank and the ECO
top with ``signoff run ... --release``, and ran the project's own checks
on what 1.1 releases. Both levels gave SIGNOFF PASS, with the record check
passing against ``runs/signoff.csv`` at both, and all 18 steps passed.
This run is the sign-off of release 1.1.

Verdicts
--------

============================ ======== ====== ================================================
Step                         Outcome  Time   Result
============================ ======== ====== ================================================
bank_final                   pass     77 s   bank synthesis to GDS
bank_signoff                 pass     676 s  SIGNOFF PASS mpls_bank, 29 checks passed,
                                             record 19 of 19 within 2%
lookup_final                 pass     371 s  1.0 top synthesis to GDS, hold ECO
eco                          pass     117 s  the 1.1 ECO on the routed 1.0 top: 5 cells
                                             added, 2 removed, 12 nets rerouted
eco_bumps                    pass     2 s    bump feed points match the ECO top's DEF
eco_signoff                  pass     5039 s SIGNOFF PASS mpls_lookup-eco, 31 checks passed,
                                             record 19 of 19 within 2%
reset_xcheck                 pass     0 s    four-state reset simulation, patched sources
eco_bank_count               pass     22 s   every patched bench run at four and eight banks
bank_scan_shift              pass     1 s    scan shift through every chain, 5 chains
eco_scan_shift               pass     12 s   scan shift through every chain, 56 chains
bank_floorplan               pass     3 s    floorplan, pin, Vt and scan rules, 8 checks
lookup_floorplan             pass     6 s    floorplan, pin, Vt and scan rules, 10 checks
bank_equivalence             pass     4 s    bank netlist proved equal to its RTL
eco_equivalence              pass     12 s   ECO top netlist proved equal to the patched
                                             RTL, 2,628 points compared
flat_timing                  pass     66 s   setup +21.8 ps at SS, hold +5.0 ps at FF
handoff                      pass     53 s   hand-off views from the ECO top and the bank,
                                             manifest naming commit e3b46e8e8afe
pictures                     pass     56 s   layout pictures of both levels
eco_picture                  pass     79 s   the ECO's changed region, before and after
============================ ======== ====== ================================================

``18 passed, 0 failed``; nothing listed in ``signoff/pending``. The
pictures that the run wrote are pixel for pixel those committed in
``runs/`` (ImageMagick's compare, 0 pixels apart); only their metadata
differs.

The bank (excerpt of ``build/signoff/mpls_bank``)::

    PASS  slack        36 of 36 items passed, 248 s
    PASS  ir           2 of 2 items passed, 437 s
    PASS  drc          3 of 3 items passed, 595 s
    PASS  mutants      2 of 2 items passed, 673 s
            note: survivor 23 (all): rtl/mpls_bank.sv:395: g_way[0].u_way.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of rsp_err
            note: survivor 100 (control): rtl/mpls_bank.sv:402: check_lookup stuck at 1 in 'check_lookup & (|way_match)', in the logic of rsp_hit
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mpls_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the bank, the same as in make-signoff-3: setup +35.5 ps at SS,
hold +6.1 ps at FF, drop 0.187%, 85.1 mW, 11,727 synthesized cells, cell
area 2,202.7 um2, mutants 96.7% and 95% (29 of 30 and 19 of 20), lines and
branches 100%. The two survivors are the misses listed in the README;
the bank bench added after this run (commit 3cfff80) catches both, which
counts only without the release bars (run bank-mutants-xb).

The ECO top (excerpt of ``build/signoff/mpls_lookup_eco``)::

    PASS  frozen       7 of 7 items passed, 332 s
    PASS  mutants      2 of 2 items passed, 702 s
    PASS  slack        36 of 36 items passed, 995 s
    PASS  lvs          7 of 7 items passed, 1267 s
    PASS  ir           2 of 2 items passed, 2064 s
    PASS  clocks       10 of 10 items passed, 2329 s
    PASS  routing      6 of 6 items passed, 3796 s
    PASS  drc          3 of 3 items passed, 5028 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mpls_lookup-eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures of the ECO top, each equal to the row ``mpls_lookup-eco`` of
``runs/signoff.csv`` (run eco-record): setup +40.0 ps at SS (``res_ready``
into the result queue's output clock gate), hold +9.3 ps at FF
(``pkt_in_data[100]`` into ``u_bus_stage1.out_data[100]``), drop 1.187%
on VDD and 1.148% on VSS at the clock buffer ``clkbuf_2_0_0_clk``, 728.8 mW
at TT, port skew 17.7 ps at SS, 21,420 synthesized cells, cell area
7,266.4 um2, mutants 100% and 100% (30 of 30, 20 of 20), lines and
branches 100% (588 and 178), rate 2.059 cycles a packet and latency 14
cycles in the workload run. The frozen check against the 1.0 top that the
run rebuilt: 0 changes in ports, pins, pin order, outline, clock tree and
placement, with the two removed cells listed under its exceptions; goals:
no start cell moved, the outline's area kept, and recorded without a
bound: 5 cells added, 2 removed, 0 resized, 12 nets rerouted. The level check read the
bank's report of this run.

Flat timing and the bank budgets
--------------------------------

Flat timing of the ECO top with the bank passed in both modes at both
corners: setup +21.8 ps at SS, hold +5.0 ps at FF, as in run eco-record
(the 1.0 top gives +19.9 and +4.2 ps; ``runs/eco-1.1.rst`` gives the
reason). Every budget that carries data holds in all eight placements; the
least margins are 14.0 ps on response hold (``bank[3]``), 11.0 ps on
scan hold and 30.0 ps on request hold (``bank[3]``, FF). The scan inputs'
functional-mode setup budget misses in 5 of 8 placements (least margin
-63.5 ps at ``bank[7]``); in that mode the scan ports carry no data, the
table shows it without a verdict, and the integration notes give the
reason.

Against make-signoff-3
----------------------

=============================== ================== ==================
Figure                          make-signoff-3     make-signoff-4
                                (1.0, k6)          (1.1, top-eco-1.1)
=============================== ================== ==================
Bars                            record run         release bars
Bank setup SS / hold FF         +35.5 / +6.1 ps    +35.5 / +6.1 ps
Top setup SS / hold FF          +38.5 / +9.2 ps    +40.0 / +9.3 ps
Flat setup SS / hold FF         +19.9 / +4.2 ps    +21.8 / +5.0 ps
Top drop VDD / VSS              1.187 / 1.148%     1.187 / 1.148%
Top power at TT                 728.8 mW           728.8 mW
Own steps                       14 of 14           18 of 18
=============================== ================== ==================

What was not run
----------------

The whole sign-off ran at both levels. DRC covered sign-off's sample
windows only: 47 of the bank's 234 and 675 of the top's 3,375. Markers in
the rules that stock blocks break too are not judged by sign-off (28,370
in 11 rules at the bank, 601,697 in 14 at the top); they were not
examined one by one. The bank sign-off's ``rtl`` check is not a full proof
(1,106 of 8,998 compare points rest on 20,000 random cycles); the
project's own equivalence step proves the bank's netlist against its RTL.
Five to seven banks were not built.
