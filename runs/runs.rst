Runs
====

One row a run, newest last. Slack is setup at SS (0.63 V, 100 C) with 5% OCV
and 22 ps uncertainty, hold at SS, both with ideal clocks until a clock
tree is built. Areas are standard cells and taps, without macros. A run
that decided something has a record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - bank-place-1
     - a096be6
     - mpls_bank
     - placed
     - -42.6
     - -178
     - n/a
     - not run
     - not run
     - n/a
     - bank-placement
   * - bank-place-2
     - fee481e
     - mpls_bank
     - placed
     - +48.3
     - 0
     - +16.6
     - not run
     - not run
     - 2,203
     - bank-placement
   * - top-place-1
     - a725718
     - mpls_lookup
     - placed
     - -230.1
     - -2,875
     - +35.9
     - not run
     - not run
     - 5,921
     - top-placement-reset
   * - top-place-2
     - 247b0f9
     - mpls_lookup
     - placed
     - +35.4
     - 0
     - +32.9
     - not run
     - not run
     - n/a
     - top-placement-reset
   * - bank-route-1
     - 2fbfb2d
     - mpls_bank
     - routed, filled, GDS
     - +41.5 (SS), +218.7 (FF)
     - 0
     - +40.0 (SS), +11.9 (FF)
     - 7 edges, one track each
     - 0
     - 2,266
     - bank-signoff-1
   * - bank-signoff-1
     - 53d2501
     - mpls_bank
     - sign-off, all checks
     - +48.4 (SS)
     - 0
     - +14.1 (FF)
     - n/a
     - 0
     - 2,266
     - bank-signoff-1
   * - bank-ir-1
     - 2914b74
     - mpls_bank
     - routed; sign-off power, ir, grid, routing, slack
     - +52.8 (SS)
     - 0
     - +12.5 (FF)
     - 34 edges, none short of tracks
     - 0
     - n/a
     - bank-ir-grid
   * - bank-signoff-2
     - 2914b74
     - mpls_bank
     - sign-off, all checks: SIGNOFF PASS
     - +52.8 (SS)
     - 0
     - +12.5 (FF)
     - 34 edges, none short of tracks
     - 0
     - 2,181
     - bank-signoff-2
   * - top-route-1
     - 5f72250
     - mpls_lookup
     - routed
     - +4.7 (SS, flow)
     - 0
     - -4.0 (FF, flow)
     - none short of tracks
     - 0
     - 7,184
     - top-route
   * - ci-635aa50
     - 635aa50
     - both
     - CI: routed, layout checks
     - -12.0 (top, SS, sign-off)
     - n/a
     - +0.9 (top, sign-off)
     - none short of tracks
     - 0
     - n/a
     - top-route
   * - ci-44c94b5
     - 44c94b5
     - both
     - CI: routed, layout checks
     - -3.1 (top, SS, sign-off)
     - -4.8
     - +9.6 (top, sign-off)
     - none short of tracks
     - 0
     - 7,232
     - top-route
   * - bank-signoff-3
     - 058fb85
     - mpls_bank
     - sign-off, all checks: SIGNOFF PASS
     - +52.8 (SS)
     - 0
     - +12.5 (FF)
     - not recorded
     - 0
     - 2,181
     - bank-signoff-3
   * - top-final-a
     - 71019a2
     - mpls_lookup
     - routed, filled, GDS
     - -21.9 (SS, sign-off)
     - n/a
     - +1.0 (sign-off)
     - not recorded
     - 0
     - n/a
     - top-closing
   * - top-final-b
     - 1234f31
     - mpls_lookup
     - routed, filled, GDS
     - -2.4 (SS, sign-off)
     - n/a
     - +4.6 (sign-off)
     - not recorded
     - 0
     - 7,519
     - top-closing
   * - top-final-c
     - 8284d7d
     - mpls_lookup
     - routed, filled, GDS
     - -27.2 (SS, sign-off)
     - -197
     - +5.1 (sign-off)
     - not recorded
     - 0
     - n/a
     - top-closing
   * - top-final-d
     - 8b2f544
     - mpls_lookup
     - routed, filled, GDS
     - +14.6 (SS, sign-off)
     - 0
     - +2.4 (sign-off)
     - 0 after rerouting
     - 0
     - 7,293
     - top-closing
   * - top-final-e
     - 2470884
     - mpls_lookup
     - routed, filled, GDS
     - +0.8 (SS, sign-off)
     - 0
     - +1.1 (sign-off)
     - 0 after rerouting
     - 0
     - 7,298
     - top-closing
   * - top-signoff-1
     - 8b2f544
     - mpls_lookup
     - sign-off, all checks: SIGNOFF FAIL, 25 passed, 5 failed
     - +14.6 (SS)
     - 0
     - +2.4
     - not recorded
     - 0 (DRC deck, 675 windows)
     - 7,293
     - top-signoff-1
   * - top-final-f
     - 3d8e3b2 with the margins of 6e4c19d, no ECO
     - mpls_lookup
     - routed, filled, GDS; repair margins 40 and 6 ps
     - +37.0 (SS, sign-off)
     - 0
     - +2.8 (sign-off)
     - not recorded
     - 0
     - not recorded
     - top-closing-2
   * - top-final-f2
     - as f, hold margin 12 ps
     - mpls_lookup
     - routed, filled, GDS
     - +35.5 (SS, sign-off)
     - 0
     - -1.5 (sign-off)
     - not recorded
     - 0
     - 7,446
     - top-closing-2
   * - top-final-g
     - as f, hold ECO to 10 ps
     - mpls_lookup
     - routed, hold ECO, filled, GDS
     - +37.0 (SS, sign-off)
     - 0
     - +5.5 (sign-off)
     - not recorded
     - 0
     - not recorded
     - top-closing-2
   * - top-final-h
     - 6e4c19d
     - mpls_lookup
     - routed, hold ECO (113 cells), filled, GDS
     - +37.0 (SS, sign-off)
     - 0
     - +8.6 (sign-off)
     - not recorded
     - 0
     - 7,630
     - top-closing-2
   * - make-signoff-1
     - fc7dfd8
     - both
     - make signoff RECORD=1, clean checkout: bank SIGNOFF PASS; top SIGNOFF FAIL, 28 passed, ir failed (2.08%)
     - +37.0 (top, SS)
     - 0
     - +8.6 (top, FF)
     - not recorded
     - 0 (DRC deck, 675 windows)
     - 7,630
     - make-signoff-1
   * - top-final-i
     - 8896b68
     - mpls_lookup
     - routed, hold ECO (181 cells), filled, GDS
     - +13.7 (SS, sign-off)
     - 0
     - +3.2 (sign-off)
     - not recorded
     - 0 (DRC deck, 675 windows)
     - 7,224
     - make-signoff-1
   * - top-final-j
     - 1255591
     - mpls_lookup
     - routed, hold ECO (284 cells), filled, GDS
     - +18.5 (SS, sign-off)
     - 0
     - +13.7 (sign-off)
     - not recorded
     - 0
     - 7,222
     - top-closing-3
   * - top-final-j1
     - 1255591 with one skew stage
     - mpls_lookup
     - routed, hold ECO (144 cells)
     - +27.8 (SS, sign-off)
     - 0
     - +10.7 (sign-off)
     - not recorded
     - not run
     - not recorded
     - top-closing-3
   * - make-signoff-2
     - 996314d
     - both
     - make signoff RECORD=1, clean checkout: SIGNOFF PASS at both levels, 14 own steps passed
     - +18.5 (top, SS)
     - 0
     - +13.7 (top, FF)
     - not recorded
     - 0 (DRC deck, 675 windows)
     - 7,222
     - make-signoff-2
   * - top-final-k1
     - a3a6ac8
     - mpls_lookup
     - routed, hold ECO (90 cells)
     - -7.2 (SS, top alone in flat timing)
     - -7.2
     - -6.8 (shift, FF, top alone)
     - not recorded
     - not run
     - not recorded
     - top-closing-3
   * - top-final-k4
     - 5328756
     - mpls_lookup
     - routed, hold ECO (112 cells); clock check failed
     - +28.0 (SS, sign-off)
     - 0
     - +10.7 (sign-off)
     - not recorded
     - not run
     - not recorded
     - top-closing-3
   * - top-final-k5
     - e4a4b7b with four SLVT gates
     - mpls_lookup
     - routed, hold ECO (78 cells)
     - +4.0 (SS, sign-off)
     - 0
     - +13.9 (sign-off)
     - not recorded
     - not run
     - not recorded
     - top-closing-3
   * - top-final-k6
     - e4a4b7b
     - mpls_lookup
     - routed, hold ECO (174 cells), filled, GDS
     - +38.5 (SS, sign-off)
     - 0
     - +9.2 (sign-off)
     - not recorded
     - 0 (make-signoff-3)
     - 7,266
     - top-closing-3, make-signoff-3
   * - make-signoff-3
     - e4a4b7b
     - both
     - make signoff RECORD=1, clean checkout: SIGNOFF PASS at both levels, 14 own steps passed; release 1.0
     - +38.5 (top, SS)
     - 0
     - +9.2 (top, FF)
     - not recorded
     - 0 (DRC deck, 675 windows)
     - 7,266
     - make-signoff-3
   * - top-eco-1.1
     - 5d6b031
     - mpls_lookup
     - release 1.1 ECO on routed top-final-k6: 5 cells added, 2 removed, 12 nets rerouted, filled, GDS
     - +20.9 (SS, flow report; changed endpoints +60.8)
     - 0
     - +8.8 (FF, flow report; changed endpoints +28.6)
     - not recorded
     - 0 (router, touched nets)
     - not recorded
     - eco-1.1
   * - eco-record
     - 5d6b031
     - mpls_lookup
     - sign-off of the ECO configuration with --record: SIGNOFF PASS, 30 checks passed
     - +40.0 (top, SS)
     - 0
     - +9.3 (top, FF)
     - not recorded
     - 0 (DRC deck, 675 windows)
     - 7,266
     - eco-1.1
   * - bank-mutants-xb
     - 3cfff80
     - mpls_bank
     - ``signoff run signoff/mpls_bank.toml --only mutants`` with the bank bench as extra bench: 100% and 100% (30 of 30, 20 of 20); mutants 23 and 100 caught by ``mpls_bank_tb`` run ``reset``; bench and coverage pass, 15 bench items
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tb/README.rst, Bank bench
   * - make-signoff-4
     - e3b46e8
     - both
     - make signoff with the release bars, clean checkout: 1.0 rebuilt, 1.1 ECO applied, SIGNOFF PASS at the bank and the ECO top with the record check, 18 of 18 steps passed; release 1.1
     - +40.0 (top, SS)
     - 0
     - +9.3 (top, FF)
     - not recorded
     - 0 (DRC deck, 675 windows)
     - 7,266
     - make-signoff-4
   * - bank-power-1.2a
     - 33f9744 and working tree
     - mpls_bank
     - ``signoff run signoff/mpls_bank.toml --only power`` with the top's bench as the bank's bench: 85.103 mW at TT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank-bench-1.2
   * - bank-power-1.2b
     - 33f9744 and working tree
     - mpls_bank
     - the same with the bank bench as the bank's bench and a first workload run (2,000 back-to-back lookups): 89.064 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank-bench-1.2
   * - bank-power-1.2c
     - 33f9744 and working tree
     - mpls_bank
     - the same with the workload run giving the traffic of bank 0 in the top's workload: 85.218 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank-bench-1.2
   * - bank-function-1.2a
     - 33f9744 and working tree
     - mpls_bank
     - ``--only lock,design,bench,coverage,mutants`` with the bank bench as the bank's bench (runs workload, responses, errors, reset): 5 passed; with both benches lines and branches 100%, mutants 100% and 100%; own bench alone branches 95.5%, mutants 93.3% and 85%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank-bench-1.2
   * - bank-gatesim-1.2a
     - 33f9744 and working tree
     - mpls_bank
     - ``--only gatesim`` with the same bench: 8 of 8 runs pass on the synthesized and final netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank-bench-1.2
   * - bank-function-1.2b
     - 33f9744 and working tree
     - mpls_bank
     - as bank-function-1.2a with the ``scrub`` run added: 5 passed; own bench alone mutants 96.7% and 100%, mutant 8 caught by the top's bench alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank-bench-1.2
   * - bank-gatesim-1.2b
     - 33f9744 and working tree
     - mpls_bank
     - as bank-gatesim-1.2a with the ``scrub`` run: 10 of 10
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank-bench-1.2
   * - bank-signoff-record-1.2a
     - 33f9744 and working tree
     - mpls_bank
     - ``signoff run signoff/mpls_bank.toml --record``: SIGNOFF PASS, 28 passed; own bench alone mutants 96.7% and 95%; bank row of ``runs/signoff.csv`` rewritten
     - +35.5 (SS)
     - 0
     - +6.1 (FF)
     - n/a
     - 0 (DRC deck, 47 windows)
     - 2,202.7
     - bank-bench-1.2
   * - bank-signoff-record-1.2
     - 33f9744 and working tree
     - mpls_bank
     - the same with the record check of the ``scrub`` run: SIGNOFF PASS, 28 passed; own bench alone 96.7% and 100%; the same bank row, 85.218 mW, drop 0.187%
     - +35.5 (SS)
     - 0
     - +6.1 (FF)
     - n/a
     - 0 (DRC deck, 47 windows)
     - 2,202.7
     - bank-bench-1.2
   * - bank-release-1.2
     - 33f9744 and working tree
     - mpls_bank
     - ``signoff run signoff/mpls_bank.toml --release``: SIGNOFF PASS, 29 passed; mutants 96.7% and 100% (29 of 30, 20 of 20, survivor 8), lines 100% and branches 95.5%, record check 15 of 15 within 2%
     - +35.5 (SS)
     - 0
     - +6.1 (FF)
     - n/a
     - 0 (DRC deck, 47 windows)
     - 2,202.7
     - bank-bench-1.2
   * - top4-a
     - working tree on 023f57d, stages at 70% and 30%
     - mpls_lookup_4banks
     - routed; whole sign-off: SIGNOFF FAIL, 27 passed, failed ir (1.891% on VDD), levels (no bank run beside it) and record (no row yet)
     - +29.0 (flow, SS); +47.1 (sign-off)
     - 0
     - +12.9 (flow, FF); +14.0 (sign-off)
     - not recorded
     - 0 (router); 0 (DRC deck, sign-off's windows)
     - 5,719
     - top4-floorplan
   * - top4-b
     - 28e25c7
     - mpls_lookup_4banks
     - routed, stages at 40% and 20%; ``signoff run --only ir``: 1.412% on VDD; flat timing +31.5 ps and +9.6 ps
     - +30.9 (flow, SS)
     - 0
     - +13.9 (flow, FF)
     - 2 gcell edges at global routing
     - 0 (router)
     - 5,739
     - top4-floorplan
   * - top4-c
     - scratch copy of 28e25c7's files, maps at 50%
     - mpls_lookup_4banks
     - routed; ``signoff run --only ir``: 1.785% on VDD at a clock leaf buffer between the maps, fails
     - +48.8 (flow, SS)
     - 0
     - +13.4 (flow, FF)
     - not recorded
     - 0 (router)
     - 5,396
     - top4-floorplan
   * - top4-record
     - 28e25c7 (layout top4-b)
     - mpls_lookup_4banks
     - ``signoff run signoff/mpls_lookup_4banks.toml --record``: SIGNOFF PASS, 29 checks, row written to ``runs/signoff.csv``; drop 1.422% VDD and 1.326% VSS, mutants 100% and 100%
     - +35.8 (sign-off, SS)
     - 0
     - +13.0 (sign-off, FF)
     - 2 gcell edges at global routing
     - 0 (DRC deck, sign-off's windows)
     - 5,739
     - top4-floorplan
   * - ci-1.2a
     - 28e25c7
     - all
     - ``.ci/run`` on a clean clone with an empty HOME: 60 of 61 steps passed in 27 minutes; reset_xcheck_fault failed (its copy lacked tests/), fixed in 3f6c084
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-1.2b
     - 3f6c084
     - all
     - ``.ci/run`` on a clean clone with an empty HOME: 61 of 61 steps passed in 28 minutes, with make-signoff-5 running beside it for its last 10 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - make-signoff-5
     - 062f4c8
     - all
     - make signoff with the release bars, clean checkout: 1.0 rebuilt, 1.1 ECO applied, derivative built; SIGNOFF PASS at the bank, the ECO top and the derivative with the record check, 30 of 30 steps passed; release 1.2
     - +35.8 (derivative, SS)
     - 0
     - +13.0 (derivative, FF)
     - 2 gcell edges at global routing (derivative)
     - 0 (DRC deck, sign-off's windows)
     - 5,739 (derivative)
     - make-signoff-5
   * - bank-13a
     - draft
     - mpls_bank
     - final; first spare stage, clock pins left open; sign-off --only, 13 layout and timing checks passed, structure and constrained failed on the 46 spare clock pins
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 2,236
     - respin-1.3
   * - bank-13c
     - 1e1ff1c
     - mpls_bank
     - final; spare clusters with their clock gates, chains by clock gate; sign-off --only, 20 of 20 checks passed; 1,097 hold buffers
     - +46.4 (sign-off, SS)
     - 0
     - +14.7 (sign-off, FF)
     - n/a
     - not run
     - 2,200
     - respin-1.3
   * - bank-13g
     - 50458a5
     - mpls_bank
     - final; layout of release 1.3; sign-off --only, 21 of 21 checks passed; record written (--record --only); 1,488 hold buffers
     - +41.7 (sign-off, SS)
     - 0
     - +13.2 (sign-off, FF)
     - n/a
     - not run
     - 2,223
     - respin-1.3
   * - top-final-13a
     - c2cb431
     - mpls_lookup
     - final; anchored clusters; five hold buffers in series on hdr_valid into u_admission.pending
     - -14.9 (flow, SS)
     - -36.9
     - +11.7 (flow, FF)
     - n/a
     - not run
     - n/a
     - respin-1.3
   * - top-final-13i
     - 50458a5
     - mpls_lookup
     - final; layout of release 1.3; sign-off --only slack, clocks, electrical, constrained, structure, sdc all passed; record written (--record --only); 2,024 hold buffers
     - +14.3 (sign-off, SS)
     - 0
     - +14.0 (sign-off, FF)
     - n/a
     - not run
     - 6,950
     - respin-1.3
   * - top4-13b
     - 1e7e37b
     - mpls_lookup_4banks
     - final; through-bus stage moved one tree buffer up, 45 ps before the mean at SS; taken back in 45917dd
     - +32.4 (flow, SS)
     - 0
     - +14.3 (flow, FF)
     - n/a
     - not run
     - n/a
     - respin-1.3
   * - top4-13f
     - 50458a5
     - mpls_lookup_4banks
     - final; layout of release 1.3; sign-off --only slack, clocks, electrical, constrained, structure, sdc all passed; record written (--record --only); 2,003 hold buffers
     - +38.7 (sign-off, SS)
     - 0
     - +14.1 (sign-off, FF)
     - n/a
     - not run
     - 5,349
     - respin-1.3
   * - ci-1.3a
     - a14003d
     - all
     - ``.ci/run`` on a clean clone with an empty HOME: 58 of 59 steps passed in 37 minutes, beside make-signoff-6; derivative_pins failed (the eight-bank top placed its pins again), listed open since
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-1.3b
     - 037717c
     - all
     - ``.ci/run`` on a clean clone with an empty HOME: 59 of 59 steps passed in 24 minutes, derivative_pins open as listed in signoff/pending, beside make-signoff-6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - make-signoff-6
     - 68e4b73
     - all
     - make signoff with the release bars, clean checkout: bank, eight-bank top and derivative built from the 1.3 sources; SIGNOFF PASS at the bank (29 checks), the top (30) and the derivative (30) with the record check; 30 of 31 steps passed, derivative_pins failed; release 1.3
     - +14.3 (top, SS)
     - 0
     - +14.0 (top, FF)
     - n/a
     - 0 (DRC deck, sign-off's windows)
     - 6,950 (top)
     - make-signoff-6
   * - top-1331a
     - 73394d1
     - mpls_lookup
     - routed on the list of 1.0's pin places; flat timing: response hold budget -3.1 ps at bank[4], flat hold -0.1 ps
     - +17.4 (top alone)
     - 0
     - +7.9 (top alone, FF); -0.1 flat
     - n/a
     - 0 (router)
     - 7,010
     - top-1.3.1
   * - top4-1331a
     - 73394d1
     - mpls_lookup_4banks
     - routed, pins drawn from the die's edge; response hold budget +2.5 ps
     - +52.0 (top alone)
     - 0
     - +14.1 (top alone, FF); +10.6 flat
     - n/a
     - 0 (router)
     - 5,273
     - top-1.3.1
   * - top-1331b
     - c7cae3e (before the ECO target)
     - mpls_lookup
     - repair at global routing on missed ends only, response gates a buffer up, ECO up to five cells; flat hold -3.6 ps at the inputs
     - +19.2 (top alone)
     - 0
     - +4.8 (top alone, FF); -3.6 flat
     - n/a
     - 0 (router)
     - 6,870
     - top-1.3.1
   * - top4-1331b
     - c7cae3e (before the ECO target)
     - mpls_lookup_4banks
     - as top-1331b
     - +40.0 (top alone)
     - 0
     - +13.0 (top alone, FF); +6.6 flat
     - n/a
     - 0 (router)
     - n/a
     - top-1.3.1
   * - top-1331c
     - c7cae3e
     - mpls_lookup
     - ECO target 22 ps with 20 ps of setup kept; every budget holds, pins at the list's places
     - +19.8 (top alone)
     - 0
     - +8.5 (top alone, FF); +0.4 flat
     - n/a
     - 0 (router)
     - 6,952
     - top-1.3.1
   * - top4-1331c
     - c7cae3e
     - mpls_lookup_4banks
     - as top-1331c; spare check fails at 86.2 um (listed)
     - +40.1 (top alone)
     - 0
     - +20.3 (top alone, FF); +14.5 flat
     - n/a
     - 0 (router)
     - 5,341
     - top-1.3.1
   * - bank-so-1331
     - 592c413
     - mpls_bank
     - full sign-off of the unchanged bank (layout bank-13g) into build/signoff, whose power the tops count per bank copy; SIGNOFF PASS, 29 checks
     - +41.7
     - 0
     - +13.2
     - n/a
     - 0
     - 2,223
     - top-1.3.1
   * - rec-top4-1331c
     - c7cae3e
     - mpls_lookup_4banks
     - signoff --record --only bench,size,placement,routing,slack,power,exceptions, then --only power again with the bank's report; 7 checks passed
     - +40.4
     - 0
     - +20.3
     - n/a
     - n/a
     - 5,341
     - top-1.3.1
   * - rec-top-1331c
     - c7cae3e
     - mpls_lookup
     - as rec-top4-1331c; 7 checks passed, power 730.67 mW
     - +19.2
     - 0
     - +8.8
     - n/a
     - n/a
     - 6,952
     - top-1.3.1
   * - ci-1.3.1a
     - 6d1efc5
     - all
     - CI trial, clean clone, empty HOME, beside the record runs: 59 of 60 steps, derivative_spares failed (not yet listed); final DEFs equal to the repository's builds; 35 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - sp-top4-trial
     - (work)
     - mpls_lookup_4banks
     - spare stage counting the port pins too, four threads: spare check passes at 58.5 um; not taken into the flow
     - +24.2 (flow report)
     - 0
     - +18.2 (flow report)
     - n/a
     - 0 (router)
     - n/a
     - top-1.3.1
   * - ci-1.3.1b
     - 592c413
     - all
     - CI trial, clean clone, empty HOME, beside a derivative sign-off: 60 steps, none failed, derivative_spares open as listed; 26 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rel-top4-1331c
     - 5a777d8
     - mpls_lookup_4banks
     - signoff --release on top4-1331c in the repository, after the record rows: SIGNOFF PASS, 30 checks, record 19 of 19; drop 1.438% VDD, 1.253% VSS
     - +40.4
     - 0
     - +20.3
     - n/a
     - 0 (DRC deck, sign-off's windows)
     - 5,341
     - top-1.3.1
   * - bank-14a
     - 84170ac
     - mpls_bank
     - final, release 1.4 RTL (flow report); placed SLVT 28.1% fails the floorplan check
     - +27.8
     - 0
     - +12.3
     - n/a
     - n/a
     - n/a
     - top-1.4
   * - bank-14b
     - 2742812
     - mpls_bank
     - final, SLVT given back after the placed repair (flow report); placed SLVT 26.0%, final 13.33%
     - +29.9
     - 0
     - +12.5
     - n/a
     - n/a
     - 2,137
     - top-1.4
   * - top-14a
     - (work)
     - mpls_lookup
     - final on bank-14a (flow report): route ECO delay cells at SRAM origins
     - -34.3
     - -55.2
     - +5.9
     - n/a
     - n/a
     - n/a
     - top-1.4
   * - top-14b
     - c41ce37
     - mpls_lookup
     - final (flow report): delay cells at their load's pin
     - +3.0
     - 0
     - +6.0
     - n/a
     - n/a
     - n/a
     - top-1.4
   * - top-14c
     - 7ce8493
     - mpls_lookup
     - final (flow report); SRAM pins at their own delay cell cost; flat +16.9 / +7.2
     - +18.4
     - 0
     - +10.2
     - n/a
     - n/a
     - n/a
     - top-1.4
   * - top-14d
     - 2742812
     - mpls_lookup
     - final on bank-14b (flow report); flat +36.1 / -11.1, top alone -1.4 hold
     - +21.7
     - 0
     - +3.3
     - n/a
     - n/a
     - n/a
     - top-1.4
   * - top-14e
     - (work)
     - mpls_lookup
     - final (flow report), ECO cells on one short branch; flat hold -12.9
     - +21.7
     - 0
     - +3.3
     - n/a
     - n/a
     - n/a
     - top-1.4
   * - top-14f
     - 76f1ef5
     - mpls_lookup
     - final (flow report), ECO cells on the short branches in rounds; flat +36.1 / +2.4
     - +18.0
     - 0
     - +3.2
     - n/a
     - n/a
     - n/a
     - top-1.4
   * - top4-14a
     - 7ce8493
     - mpls_lookup_4banks
     - final on bank-14a (flow report); flat +39.1 / +13.9
     - +35.5
     - 0
     - +18.4
     - n/a
     - n/a
     - n/a
     - top-1.4
   * - top4-14b
     - 2742812
     - mpls_lookup_4banks
     - final on bank-14b (flow report); flat +27.4 / +14.3
     - +25.3
     - 0
     - +16.2
     - n/a
     - n/a
     - n/a
     - top-1.4
   * - top4-14d
     - 76f1ef5
     - mpls_lookup_4banks
     - final (flow report), as top-14f; flat +27.4 / +14.3
     - +25.3
     - 0
     - +16.2
     - n/a
     - n/a
     - n/a
     - top-1.4
   * - rec-bank-14
     - afd733d
     - mpls_bank
     - signoff run --record, every check, on bank-14b in the repository: SIGNOFF PASS, 28 checks; power 84.55 mW
     - +44.4
     - 0
     - +14.3
     - n/a
     - 0 (DRC deck, sign-off's windows)
     - 2,137
     - top-1.4
   * - rec-top4-14
     - 76f1ef5, afd733d
     - mpls_lookup_4banks
     - signoff run --record --only size,placement,routing,slack,exceptions,constrained, then bench,power: all passed; power 377.86 mW
     - +28.6
     - 0
     - +17.7
     - n/a
     - n/a
     - 5,211
     - top-1.4
   * - rec-top-14
     - 76f1ef5, afd733d
     - mpls_lookup
     - signoff run --record --only size,placement,routing,slack,exceptions,constrained on top-14f, then bench,power with rec-bank-14's report: all passed; power 725.07 mW, latency 16, 2.053 cycles a packet
     - +28.7
     - 0
     - +14.4
     - n/a
     - n/a
     - 7,039
     - top-1.4
   * - ci-1.4a
     - afd733d
     - all
     - CI trial, clean clone, empty HOME, beside the record runs: 63 of 64 steps passed in 32 min; bank_count_fault failed (its edit of the admission limit no longer matched the RTL), mended in 4fb3974
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-1.4b
     - 943f6c8
     - all
     - CI trial, clean clone, empty HOME, beside make-signoff-7: 64 of 64 steps passed in 32 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - make-signoff-7
     - 943f6c8
     - all
     - make signoff with the release bars on a clean clone, empty HOME: SIGNOFF PASS at the bank (29 checks), the top (30) and the derivative (30), record checks passing, 36 of 36 steps, 2 h 50 min; top drop 1.179% VDD, derivative 1.474% VDD
     - +28.7 (top)
     - 0
     - +14.4 (top)
     - n/a
     - 0 (DRC deck, sign-off's windows)
     - 7,039 (top)
     - make-signoff-7
