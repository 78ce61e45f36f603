Top sign-off, first whole run
=============================

The first whole sign-off run of the top (``signoff run
signoff/mpls_lookup.toml -j 6``) was made on layout top-final-d, built
from commit 8b2f544, with the configuration of commit 8cdad35. It took
2 hours 11 minutes, most of it in the DRC deck, which ran on 675 of the
die's 3,375 windows. Verdict: SIGNOFF FAIL, 25 checks passed, 5 failed,
4 not applicable.

Failing lines, by class
-----------------------

Configuration and constraints::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input":
          hdr_data[169], hdr_data[170], hdr_data[171]
    FAIL  sdc          19 of 20 items passed
          fail input_delay/shift: rst_n: [0, 0.1] ns against the mean clock arrival at SS
          (min at most 0, max at least 0.2)

The three bits are reserved and ignored by the interface specification;
they are now listed under ``[[allow]]`` (commit 9342673). In the shift
mode every port keeps 200 ps, and ``rst_n`` had been given the functional
mode's 100 ps there too; the shift SDC is back at 200 ps (commit 1616c43).

Power grid::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.4906 % (at most 1.7), 17.4 mV at u_context_map.g_copy[3].u_sram.u_macro (249.5, 583.344)
          fail drop/VSS: 2.3444 % (at most 1.7), 16.4 mV at u_context_map.g_copy[3].u_sram.u_macro (249.5, 582.96)
          note: static, with ideal supplies: VDD at the 777 points of power.sources; VSS at the 660 points of power.sources

The feed points are the requested bump grid (``scripts/bump_sources.py``).
The worst drop of each 55 x 75 um tile, from ``ir/VDD.voltage.csv``, was
at most 7.3 mV (1.04%) over the whole spine except around the four
context maps (11 to 17 mV), which reached the mesh only through their thin
M5 straps. The maps' macro grid now has M6 and M7 straps up to M8 (commit
4cb26e0).

Hierarchy and records::

    FAIL  levels       0 of 1 items passed
          fail mpls_bank: build/signoff/mpls_bank/report.json says PASS, but changed since:
          rtl/spine_issue.sv, rtl/spine_output_queue.sv
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for mpls_lookup: run once with --record, and commit it

The bank's sign-off counts every RTL file of the design, so its pass must
be repeated after the spine's RTL changes, although the bank's layout is
unchanged. The record row is written by a run that passes.

Passing figures
---------------

================================= =============
Figure                            top-signoff-1
================================= =============
Setup slack, SS                   +14.6 ps
Hold slack, worst corner          +2.4 ps
Clock skew, port skew             41.3 / 22.6 ps
Static drop, worst rail           2.49% (failed)
Power at the workload             731.1 mW
Signal wire length                1,269,302 um
Cell area (spine)                 7,293 um2
Synthesized cells (spine)         21,470
================================= =============

LVS, DRC (with the bank's GDS merged and the context maps as black boxes
at their LEF pins), routing, grid, crossings, equivalence, the bench on
RTL and on the netlist, coverage and mutants all passed.
