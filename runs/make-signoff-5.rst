make signoff, fifth run: release 1.2
====================================

``make signoff`` with the release bars on a fresh clone of commit 062f4c8,
with an empty build folder and an empty HOME, started 2026-12-22 22:48:09
UTC and ended 2026-12-23 01:27:34 UTC (2 h 39 min; the CI trial ci-1.2b
ran beside it for its first 10 minutes). It rebuilt both levels of
release 1.0, applied the ECO of release 1.1, built the four-bank
derivative around the same bank, and signed off the bank, the ECO top
and the derivative with ``signoff run ... --release``. All three gave
SIGNOFF PASS with the record check passing against ``runs/signoff.csv``,
and all 30 steps passed. This run is the sign-off of release 1.2.

============================ ======== ====== ================================================
Step                         Outcome  Time   Result
============================ ======== ====== ================================================
bank_final                   pass     93 s   bank synthesis to GDS
bank_signoff                 pass     437 s  SIGNOFF PASS mpls_bank, 29 checks, record 15 of
                                             15; mutants 96.7% and 100%, survivor 8
lookup_final                 pass     312 s  1.0 top synthesis to GDS
eco                          pass     95 s   the 1.1 ECO on the routed 1.0 top
eco_bumps                    pass     2 s    bump feed points match the ECO top's DEF
eco_signoff                  pass     5423 s SIGNOFF PASS mpls_lookup-eco, 31 checks, record
                                             19 of 19; setup +40.0 ps, hold +9.3 ps
reset_xcheck to eco_picture  pass     313 s  the 1.1 checks of make-signoff-4, 12 steps
derivative_final             pass     222 s  derivative synthesis to GDS (layout top4-b)
derivative_bumps             pass     1 s    feed points match the derivative's DEF
derivative_pins              pass     4 s    1,635 pins at the eight-bank top's places
derivative_signoff           pass     2552 s SIGNOFF PASS mpls_lookup_4banks, 30 checks,
                                             record 19 of 19
derivative_reset_xcheck      pass     0 s    four-state reset simulation at four banks
derivative_bank_count        pass     7 s    every bench run at four banks
derivative_scan_shift        pass     4 s    36 chains shift with their length and polarity
derivative_floorplan         pass     3 s    outline, channels, pins, layers, chains
derivative_equivalence       pass     7 s    routed netlist equal to the patched RTL
derivative_flat_timing       pass     36 s   setup +31.5 ps at SS, hold +9.6 ps at FF
derivative_handoff           pass     28 s   views in build/handoff_4banks
derivative_pictures          pass     25 s   picture and bank pair view of top4-b
============================ ======== ====== ================================================

``30 passed, 0 failed``; nothing is listed in ``signoff/pending``. The
derivative's final DEF has the same SHA-256 as layout top4-b built in the
repository (3afb99d7...), and every picture the run wrote is pixel for
pixel the committed one (ImageMagick's compare, 0 pixels apart).

The derivative (excerpt of ``build/signoff/mpls_lookup_4banks``)::

    PASS  ir           2 of 2 items passed, 1294 s
    PASS  mutants      2 of 2 items passed, 1595 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mpls_lookup_4banks: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: bench_cycles_per_packet=2.189 bench_latency_cycles=14 bench_latency_spread_cycles=0
      die_area_um2=1.6513e+05 power_mw=381.31 setup_slack_ns=0.035783 hold_slack_ns=0.012983

The eight-bank hand-off's manifest names commit 062f4c8. The derivative's
manifest names it "with uncommitted changes": the pictures step, which
runs before the derivative's hand-off, had redrawn the committed pictures
in the clone. They differ from the committed files only in their
metadata, so the views come from 062f4c8's sources.
