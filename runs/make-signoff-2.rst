make signoff, second run: both levels signed off
=================================================

``make signoff RECORD=1`` on a fresh clone of commit 996314d, with an empty
build folder and an empty HOME, started 2026-12-21 23:24:31 UTC and ended
2026-12-22 01:03:21 UTC (1 h 39 min). It rebuilt both levels to GDS (the
top is layout top-final-j of record top-closing-3, the same DEF as that
layout's build), ran the whole sign-off at each level and then the
project's own checks. Both levels gave SIGNOFF PASS, and every own check
passed.

Verdicts
--------

============================ ======== ====== ===========================================
Step                         Outcome  Time   Result
============================ ======== ====== ===========================================
bank_final                   pass     72 s   bank synthesis to GDS
bank_signoff                 pass     551 s  SIGNOFF PASS mpls_bank, 28 checks passed
lookup_final                 pass     317 s  top synthesis to GDS, hold ECO 284 cells
lookup_bumps                 pass     2 s    bump feed points match the final DEF
lookup_signoff               pass     4867 s SIGNOFF PASS mpls_lookup, 29 checks passed
reset_xcheck                 pass     1 s    four-state reset simulation
bank_scan_shift              pass     1 s    scan shift through every chain
lookup_scan_shift            pass     3 s    scan shift through every chain
bank_floorplan               pass     2 s    floorplan, pin, Vt and scan rules
lookup_floorplan             pass     5 s    floorplan, pin, Vt and scan rules
bank_equivalence             pass     4 s    netlist against RTL
lookup_equivalence           pass     9 s    netlist against RTL
flat_timing                  pass     56 s   setup +18.4 ps at SS, hold +9.1 ps at FF
handoff                      pass     45 s   hand-off views and manifest
============================ ======== ====== ===========================================

``14 passed, 0 failed``; nothing listed in ``signoff/pending``.

The bank (excerpt of ``build/signoff/mpls_bank``)::

    PASS  slack        36 of 36 items passed, 152 s
    PASS  ir           2 of 2 items passed, 484 s
    PASS  drc          3 of 3 items passed, 512 s
    PASS  mutants      2 of 2 items passed, 549 s
    SIGNOFF PASS mpls_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bank is that of make-signoff-1 (its constraints and scripts did not
change), with the same figures: setup +52.8 ps at SS, hold +12.5 ps at
FF, drop 0.187%, 85.3 mW, mutants 96.7% and 95%, lines and branches 100%.

The top (excerpt of ``build/signoff/mpls_lookup``)::

    PASS  lvs          7 of 7 items passed, 817 s
    PASS  slack        36 of 36 items passed, 1030 s
    PASS  ir           2 of 2 items passed, 2143 s
    PASS  clocks       10 of 10 items passed, 2217 s
    PASS  routing      6 of 6 items passed, 3375 s
    PASS  drc          3 of 3 items passed, 4859 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mpls_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the top: setup +18.5 ps at SS (``u_spine_reset.reset_out_n``
into ``u_result_queue.read_index[3]``), hold +13.7 ps at FF (``hdr_valid``
into ``u_admission.pending[2]``), drop 1.133% on VDD at a clock buffer of
the header's gated tree and 1.119% on VSS at ``bank[5]``, 731.3 mW at TT
(705.6 of them in the banks and maps), clock skew 46.5 ps, port skew
23.9 ps, mutants 100% and 100% (30 of 30, 20 of 20), lines and branches
100%. The DRC deck ran its 258 rules on the same 675 windows as in
make-signoff-1, with no marker beyond a stock block's.

The run wrote both levels' figures to ``runs/signoff.csv`` with
``--record``; the bank's row did not change and the top's row is new.

Flat timing and the bank budgets
--------------------------------

Flat timing passed in both modes at both corners (setup +18.4 ps at SS,
hold +9.1 ps at FF). Its budget report shows the bank's response budget
short on hold in all eight placements (least margin -56.6 ps at
``rsp_way[2]`` of ``bank[4]``, SS), and the scan budget short on hold by
4.8 ps in two placements; flat slack stays positive on every such path.
The cause and the change that followed are in record top-closing-3, and
the next run, make-signoff-3, takes them.
