make signoff, first run from a clean checkout
=============================================

``make signoff RECORD=1`` on a fresh clone of commit fc7dfd8, with an empty
build folder and an empty HOME, started 2026-12-21 19:15:25 UTC and ended
21:21:10 UTC (2 h 6 min). It rebuilt both levels to GDS (the top is layout
top-final-h, whose DEF is byte for byte that of record top-closing-2), ran
the whole sign-off at each level and then the project's own checks.

Verdicts
--------

============================ ======== ====== ===========================================
Step                         Outcome  Time   Result
============================ ======== ====== ===========================================
bank_final                   pass     151 s  bank synthesis to GDS
bank_signoff                 pass     806 s  SIGNOFF PASS mpls_bank, 28 checks passed
lookup_final                 pass     450 s  top synthesis to GDS, hold ECO 113 cells
lookup_bumps                 pass     2 s    bump feed points match the final DEF
lookup_signoff               fail     6021 s SIGNOFF FAIL mpls_lookup, 28 passed, ir failed
reset_xcheck                 pass     1 s    four-state reset simulation
bank_scan_shift              pass     1 s    scan shift through every chain
lookup_scan_shift            pass     3 s    scan shift through every chain
bank_floorplan               pass     1 s    floorplan, pin, Vt and scan rules
lookup_floorplan             pass     6 s    floorplan, pin, Vt and scan rules
bank_equivalence             pass     3 s    netlist against RTL
lookup_equivalence           pass     11 s   netlist against RTL
flat_timing                  pass     49 s   setup +43.7 ps at SS, hold +3.5 ps at FF
handoff                      pass     40 s   hand-off views and manifest
============================ ======== ====== ===========================================

``13 passed, 1 failed``.

The bank (excerpt of ``build/signoff/mpls_bank``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 230 s
    PASS  drc          3 of 3 items passed, 744 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 801 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS mpls_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +52.8 ps at SS, hold +12.5 ps at FF, drop 0.187%, 85.295 mW,
mutants 96.7% and 95% (29 of 30 and 19 of 20), lines and branches 100%.

The top (excerpt of ``build/signoff/mpls_lookup``)::

    PASS  lvs          7 of 7 items passed, 2684 s
    FAIL  ir           0 of 2 items passed, 3588 s
            fail drop/VDD: 2.0784 % (at most 1.7), 14.5 mV at clkbuf_8_5__f_clk (198.288, 583.47)
            fail drop/VSS: 1.7283 % (at most 1.7), 12.1 mV at clkbuf_8_5__f_clk (198.288, 583.74)
    PASS  routing      6 of 6 items passed, 4472 s
    PASS  drc          3 of 3 items passed, 6012 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL mpls_lookup (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +37.0 ps at SS, hold +8.6 ps at FF, 731.98 mW (705.6 of them
in the banks), mutants 100% and 100% (30 of 30, 20 of 20), lines and
branches 100%, clock skew 56.8 ps, port skew 38.8 ps. The DRC deck ran on
675 of the die's 3,375 windows, as sign-off draws them.

The run wrote the top's figures to ``runs/signoff.csv`` with ``--record``.
Since the run failed, only the bank's row (power 85.2951 mW against
85.3027) is committed; the top has no row until a passing run writes one.

The drop, and layout top-final-i
--------------------------------

The worst drop sat at a BUFx16f clock buffer at the west end of a row
beside the west context-map column. The maps' grid takes the spine's M5
straps out over each map and its 2 um halo, so that row ran 5.6 um on M1
and M2 to the nearest strap; on layout top-final-e the worst point had been
the maps' own clock buffer at a similar row end (1.44%). Commit 8896b68
puts an M5 strap pair 0.3 um outside the halo on both sides of each map
column. Its layout, top-final-i, was checked by sign-off's ``--only
slack,electrical,clocks,ir,grid,routing`` (``build/so_I``): ir, grid,
clocks, electrical, slack and routing pass, with the drop at 1.16% on VDD
and 0.96% on VSS.

The new grid also moved placement and the clock tree. On layout i, setup
is +13.7 ps at SS and hold +3.2 ps at FF in sign-off's check, both at
``hdr_valid`` into ``u_admission.pending[2]``, and flat timing reads that
path's hold -1.5 ps at FF (FAIL; listed in ``signoff/pending``). The
register's clock is taken two buffers late for the issue-pop path (commit
8284d7d). In sign-off's check of layout i, with the derates, it arrives
54 ps before the port's reference register at SS (a bank port register)
and 75 ps after it at FF (a statistics-queue register), so the path's
window closed from both sides, and the repair at global routing put seven
hold buffers on it. On
layout h the same path had 39.3 ps of setup and 13.3 ps of hold in the ECO's
view.

The routing check of that run passed as well (6 of 6 checks). Sign-off's
``--only drc,lvs`` on layout i (``build/so_I2``, 21:33 to 22:38 UTC)::

    PASS  lvs          7 of 7 items passed, 729 s
    PASS  drc          3 of 3 items passed, 3822 s

The whole sign-off and make signoff have not run on layout i.
