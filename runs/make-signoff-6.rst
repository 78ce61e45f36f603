make signoff, sixth run: release 1.3
====================================

``make signoff`` with the release bars on a fresh clone of commit 68e4b73,
with an empty build folder and an empty HOME, started 2026-12-23 06:52:53
UTC and ended 09:21:35 UTC (2 h 29 min; the CI trials ci-1.3a and ci-1.3b ran
beside it for 37 and 24 minutes). It built the bank, the eight-bank top
and the four-bank derivative from the sources of release 1.3, with their
spare clusters, and signed off each with ``signoff run ... --release``.
All three gave SIGNOFF PASS with the record check passing against the
rows that the recorded runs on layouts bank-13g, top-final-13i and
top4-13f had written (commit 68e4b73). 30 of the 31 steps passed. The
derivative's pin check failed: the eight-bank top had placed its pins
again from its new placement, while the derivative keeps the places of
releases 1.0 to 1.2 (``30 passed, 1 failed``; the step was listed in
``signoff/pending`` after this run, in commit 2819846). This run is the
sign-off of release 1.3.

============================ ======== ====== ================================================
Step                         Outcome  Time   Result
============================ ======== ====== ================================================
bank_final                   pass     100 s  bank synthesis to GDS (layout bank-13g)
bank_signoff                 pass     510 s  SIGNOFF PASS mpls_bank, 29 checks, record 15 of
                                             15; mutants 100% and 100%
lookup_final                 pass     361 s  top synthesis to GDS (layout top-final-13i)
lookup_bumps                 pass     1 s    bump feed points match the top's DEF
lookup_signoff               pass     5092 s SIGNOFF PASS mpls_lookup, 30 checks, record 19
                                             of 19; setup +14.3 ps, hold +14.0 ps
reset_xcheck                 pass     0 s    four-state reset simulation at eight banks
bank_count                   pass     15 s   every bench run at four and six banks
bank_scan_shift              pass     1 s    5 chains of at most 518 flops shift
lookup_scan_shift            pass     9 s    56 chains of at most 652 flops shift
bank_floorplan               pass     2 s    9 rules, spare flops off the chains
lookup_floorplan             pass     5 s    11 rules, spare flops off the chains
bank_spares                  pass     5 s    20 clusters, longest route 27.9 um (limit 40)
lookup_spares                pass     25 s   51 clusters, longest route 61.8 um (limit 70)
bank_equivalence             pass     3 s    routed netlist equal to the RTL, 1,306 points
lookup_equivalence           pass     8 s    routed netlist equal to the RTL, 2,628 points
flat_timing                  pass     55 s   setup +21.4 ps at SS, hold +12.2 ps at FF
handoff                      pass     47 s   views in build/handoff, manifest of 68e4b7361a69
pictures                     pass     107 s  pictures into build/pictures
derivative_final             pass     189 s  derivative synthesis to GDS (layout top4-13f)
derivative_bumps             pass     1 s    feed points match the derivative's DEF
derivative_pins              fail     1 s    pin_places.tcl does not match the eight-bank
                                             top's final DEF (Open items of the README)
derivative_signoff           pass     2243 s SIGNOFF PASS mpls_lookup_4banks, 30 checks,
                                             record 19 of 19; setup +38.7 ps, hold +14.1 ps
derivative_reset_xcheck      pass     1 s    four-state reset simulation at four banks
derivative_bank_count        pass     6 s    every bench run at four banks
derivative_scan_shift        pass     3 s    36 chains shift with their length and polarity
derivative_floorplan         pass     3 s    outline, channels, pins, layers, chains
derivative_spares            pass     9 s    36 clusters, longest route 63.9 um (limit 70)
derivative_equivalence       pass     6 s    routed netlist equal to the RTL, x held free
derivative_flat_timing       pass     30 s   setup +41.5 ps at SS, hold +11.8 ps at FF
derivative_handoff           pass     27 s   views in build/handoff_4banks
derivative_pictures          pass     57 s   pictures into build/pictures
============================ ======== ====== ================================================

The bank's and the top's final DEFs have the same SHA-256 as layouts
bank-13g and top-final-13i built in the repository (d5707d5721857f80...,
f0ada5354224980c...), the derivative's that of layout top4-13f
(df9f8e15866865bc...), and every picture the run drew is pixel
for pixel the committed one (ImageMagick's compare, 0 pixels apart). The
checkout was left as it was: the hand-off manifests name the commit
without uncommitted changes.

The top (excerpt of ``build/signoff/mpls_lookup``)::

    PASS  drop/VDD  1.3269 % (at most 1.7), 9.29 mV at clkbuf_4_1_0_clk (219.456, 218.97)
    PASS  drop/VSS  1.3586 % (at most 1.7), 9.51 mV at clkbuf_4_1_0_clk (219.456, 218.7)
    PASS  mutants   all 100 % (30 of 30), control 100 % (20 of 20)
    PASS  lines 100 % (588 of 588), branches 100 % (178 of 178)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mpls_lookup: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: cell_area_um2=6949.5 wire_length_um=1.307e+06 power_mw=731.41
      setup_slack_ns=0.014345 hold_slack_ns=0.014008

The derivative (excerpt of ``build/signoff/mpls_lookup_4banks``)::

    PASS  drop/VDD  1.4417 % (at most 1.7), 10.1 mV at input421 (211.032, 314.55)
    PASS  drop/VSS  1.2231 % (at most 1.7), 8.56 mV at clkbuf_leaf_53_clk (210.006, 280.8)
    PASS  mutants   all 100 % (30 of 30), control 100 % (20 of 20)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mpls_lookup_4banks: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: cell_area_um2=5348.6 power_mw=381.16 setup_slack_ns=0.038715 hold_slack_ns=0.014072

The bank (excerpt of ``build/signoff/mpls_bank``)::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mpls_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: cell_area_um2=2223.2 power_mw=85.303 setup_slack_ns=0.041707 hold_slack_ns=0.013189

Flat timing of the derivative found the response budget's hold short by
2.1 ps at ``rsp_err[0]`` of ``bank[1]`` at SS, where the flat path keeps
+30.4 ps; the step passes on flat slack and the budget table shows the
miss (``doc/bank_port_budgets_4banks.inc``).
