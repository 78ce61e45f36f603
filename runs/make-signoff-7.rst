make signoff, seventh run: release 1.4
======================================

``make signoff`` with the release bars on a fresh clone of commit 943f6c8,
with an empty build folder and an empty HOME, started 2026-12-24 03:11:50
UTC and ended 06:02:02 UTC (2 h 50 min; the CI trial ci-1.4b ran beside it for 32
minutes). It built the bank, the eight-bank top and the four-bank
derivative from the sources of release 1.4 and signed off each with
``signoff run ... --release``. All three gave SIGNOFF PASS with the record check passing against the rows of the recorded runs rec-bank-14, rec-top-14 and rec-top4-14 (commit 943f6c8), and all 36 steps passed. This run is the sign-off of
release 1.4.

The derivative was built by ``make derivative-final`` in the same clone
while the top's sign-off ran, to save time, so its step in the table
found every stage up to date. Its final DEF, like the bank's and the
top's, has the same SHA-256 as the layouts of the repository's build
(bank-14b ``f57ae40731cc2ca1``, top-14f ``7c2f103602b12841``, top4-14d
``f9ec35010d7b4f51``).

============================ ======== ====== ================================================
Step                         Outcome  Time   Result
============================ ======== ====== ================================================
bank_final                   pass     96 s   bank synthesis to GDS (layout bank-14b)
bank_signoff                 pass     571 s  PASS mpls_bank, 29 checks, record 15 of 15;
                                             setup +44.4 ps, hold +14.3 ps
lookup_final                 pass     350 s  top synthesis to GDS (layout top-14f)
lookup_bumps                 pass     2 s    bump feed points match the top's DEF
lookup_signoff               pass     5494 s PASS mpls_lookup, 30 checks, record 19 of 19;
                                             setup +28.7 ps, hold +14.4 ps
reset_xcheck                 pass     0 s    four-state reset simulation at eight banks
bank_count                   pass     23 s   every bench run at four and six banks
bank_scan_shift              pass     3 s    PASS scan_shift mpls_bank: 5 chains shift with
                                             their length and polarity
lookup_scan_shift            pass     14 s   PASS scan_shift mpls_lookup: 56 chains shift
                                             with their length and polarity
bank_floorplan               pass     3 s    PASS spare_flops: 38 spare flops, 0 with a scan
                                             input off their tie net
lookup_floorplan             pass     7 s    PASS spare_flops: 100 spare flops, 0 with a scan
                                             input off their tie net
bank_vt_share                pass     3 s    PASS slvt_share: mpls_bank final.def, 13.33%
                                             SLVT, 1860 of 13953 cells (limit 28%)
lookup_vt_share              pass     20 s   PASS slvt_share: mpls_lookup final.def, 24.88%
                                             SLVT, 10793 of 43375 cells (limit 28%)
lookup_pins                  pass     2 s    PASS pin_places: 1675 pins of
                                             /work/ms7/build/mpls_lookup/final.def at the
                                             list's places and in its order, 0 of the list's
                                             1675 pins not in the design
bank_spares                  pass     6 s    PASS distance: median 11.7, 90% 19.8, 99% 27.2,
                                             max 32.3 um (limit 40) at
                                             scan_en_chain0_run480_buffer, nearest cluster
                                             c010
lookup_spares                pass     29 s   PASS distance: median 24.4, 90% 39.3, 99% 50.1,
                                             max 65.1 um (limit 70) at load_slew13168,
                                             nearest cluster c038
bank_equivalence             pass     3 s    PASS equivalence mpls_bank: final.odb equal to
                                             the RTL
lookup_equivalence           pass     12 s   PASS equivalence mpls_lookup: final.odb equal to
                                             the RTL
flat_timing                  pass     60 s   PASS flat timing: no negative slack in 4 modes
                                             and corners
flat_budget_fault            pass     6 s    the budget fault case fails as it must
handoff                      pass     51 s   views in build/handoff
pictures                     pass     131 s  pictures into build/pictures
derivative_final             pass     1 s    derivative synthesis to GDS (layout top4-14d)
derivative_bumps             pass     1 s    feed points match the derivative's DEF
derivative_pins              pass     0 s    PASS pin_places: 1635 pins of
                                             /work/ms7/build/mpls_lookup_4banks/final.def at
                                             the list's places and in its order, 40 of the
                                             list's 1675 pins not in the design
derivative_signoff           pass     3105 s PASS mpls_lookup_4banks, 30 checks, record 19 of
                                             19; setup +28.6 ps, hold +17.7 ps
derivative_reset_xcheck      pass     0 s    four-state reset simulation at four banks
derivative_bank_count        pass     12 s   every bench run at four banks
derivative_scan_shift        pass     8 s    PASS scan_shift mpls_lookup: 36 chains shift
                                             with their length and polarity
derivative_floorplan         pass     4 s    PASS spare_flops: 70 spare flops, 0 with a scan
                                             input off their tie net
derivative_vt_share          pass     11 s   PASS slvt_share: mpls_lookup_4banks final.def,
                                             9.76% SLVT, 2933 of 30056 cells (limit 28%)
derivative_spares            pass     14 s   PASS distance: median 18.3, 90% 32.4, 99% 43.8,
                                             max 55.6 um (limit 70) at load_slew10661,
                                             nearest cluster c032
derivative_equivalence       pass     10 s   PASS equivalence mpls_lookup: final.odb equal to
                                             the RTL
derivative_flat_timing       pass     42 s   PASS flat timing: no negative slack in 4 modes
                                             and corners
derivative_handoff           pass     39 s   views in build/handoff_4banks
derivative_pictures          pass     78 s   pictures into build/pictures
============================ ======== ====== ================================================

The bank (excerpt of ``build/signoff/mpls_bank``)::

    PASS  drop/VDD  0.20971 % (at most 0.3), 1.47 mV at clkbuf_leaf_0_clk (20.736, 90.45)
    PASS  drop/VSS  0.186 % (at most 0.3), 1.3 mV at g_way[1].u_way.u_sram.u_macro (24.36, 135.024)
    PASS  all       100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 3 set aside)
    PASS  control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
    PASS  lines     100 % (at least 90), 171 of 171 covered
    PASS  branches  100 % (at least 90), 53 of 53 covered
    figures: {'cell_area_um2': 2136.96144, 'wire_length_um': 176386.807, 'power_mw': 84.55261705278863, 'setup_sla

The top (excerpt of ``build/signoff/mpls_lookup``)::

    PASS  drop/VDD  1.1793 % (at most 1.7), 8.25 mV at clkbuf_leaf_3__11376_ (211.086, 521.91)
    PASS  drop/VSS  1.157 % (at most 1.7), 8.1 mV at output1213 (219.348, 218.16)
    PASS  all       100 % (at least 85), 30 of 30 caught (4 others proved equivalent, 1 set aside)
    PASS  control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    PASS  lines     100 % (at least 90), 613 of 613 covered
    PASS  branches  100 % (at least 90), 191 of 191 covered
    figures: {'cell_area_um2': 7039.1511, 'wire_length_um': 1344460.694, 'power_mw': 725.0665057112085, 'setup_sla

The derivative (excerpt of ``build/signoff/mpls_lookup_4banks``)::

    PASS  drop/VDD  1.4744 % (at most 1.7), 10.3 mV at clkbuf_0_clk (218.7, 372.87)
    PASS  drop/VSS  1.154 % (at most 1.7), 8.08 mV at clkbuf_leaf_4__09582_ (217.026, 151.2)
    PASS  all       100 % (at least 85), 30 of 30 caught (5 others proved equivalent)
    PASS  control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see build/signoff/mpls_looku
    PASS  lines     100 % (at least 90), 615 of 615 covered
    PASS  branches  100 % (at least 90), 192 of 192 covered
    figures: {'cell_area_um2': 5210.77536, 'wire_length_um': 640291.304, 'power_mw': 377.8575235583318, 'setup_sla

Not checked here: the pictures that the run drew were not compared with
the committed ones. The derivative's survivor is the mutant that the
test of commit 34c8122, added after this run, catches.
