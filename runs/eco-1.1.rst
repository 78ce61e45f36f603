ECO of release 1.1
==================

Release 1.1 drops a packet whose terminating entry's lookup reports an
uncorrectable word (interface specification, resolution, rule 4). The
change is made as an ECO on the routed top of release 1.0, layout
top-final-k6, and gives layout top-eco-1.1. The bank is untouched.

The figures below come from ``make eco`` at commit 5d6b031 in a build
folder that ``make TOP=mpls_bank final`` and ``make TOP=mpls_lookup
top-final`` had filled from the 1.0 sources at that commit (2026-12-22,
07:18 to 07:27 UTC), and from the sign-off run of the ECO configuration
named under each table. Every stage of the ECO is deterministic at its
pinned thread count.

Method
------

``scripts/eco.mk`` runs the stages; each is redone when the content of its
inputs changes.

============== ==============================================================
Stage          What it does
============== ==============================================================
eco-sources    copies the sources to ``build/eco/src`` and applies
               ``eco/rtl.patch`` and ``eco/bench.patch``
eco-synth      synthesizes the patched top with the 1.0 script and settings
               (21,420 cells)
eco-start      copies the 1.0 top's final database, DEF and SDC with their
               checksums, and writes its netlist; the frozen check's start
eco-difference compares the patched synthesis with the routed 1.0 netlist,
               registers paired by name, and checks the changed registers
               by 8,192 random vectors: both name the same 81 registers,
               ``u_resolver.result_data`` bits 28 to 43, 55 to 114, 118
               and 122 to 125
eco-patch      finds the fewest routed nets that, given one new function,
               mend every changed register and disturb no other point
eco-layout     applies the patch to the routed database, places the new
               cells incrementally, proves the patched netlist equal to the
               new synthesis before any wire changes, reroutes the touched
               nets, repairs timing on them and checks antennas
eco-final      writes fill, DEF, GDS and the final database as a stage of
               its own
eco-timing     times the 81 changed endpoints on the start and on the ECO
               database, and the whole top after the ECO
============== ==============================================================

What changed
------------

Two routed nets take the new function: ``_13523_`` (77 register inputs
downstream) and ``_15257_`` (4), both branches of the select that the
changed result bits share, which the 1.0 layout had split in two. The
new function is the old select combined with the gathered entry's
uncorrectable flag (``err[1]``), as the patched synthesis gives it.

==================== ============== =================================================
Cell                 Change         Connection
==================== ============== =================================================
eco11_cell_0         INVx2, SLVT    inverts ``_13521_``, a term of the 1.0 select
eco11_cell_1         INVx2, SLVT    inverts ``_03389_``, the QN output of
                                    ``u_gather.gathered[81]``, the gathered entry's
                                    uncorrectable flag
eco11_cell_2         OR3x4, SLVT    ORs the two with ``_13535_`` into
                                    ``eco11_net_2``
eco11_cell_3         OR2x6, SLVT    ``eco11_net_2`` OR ``_13517_``; drives
                                    ``_13523_`` in place of ``_24589_``
eco11_cell_4         OR2x2, RVT     the same function; drives ``_15257_`` in place
                                    of ``_26323_``
``_24589_``          removed        its net is driven by eco11_cell_3
``_26323_``          removed        its net is driven by eco11_cell_4
==================== ============== =================================================

Cells added 5, removed 2, resized 0, moved 0; nine fill cells gave way to
the new cells. Twelve nets were rerouted: ``_13521_``, ``_03389_``,
``_13535_``, ``_13517_``, ``_13522_``, ``_13523_``, ``_15223_``,
``net14355``, ``_15257_`` and the three new nets ``eco11_net_0`` to
``eco11_net_2``. Detailed routing of the touched nets ended with 0
violations, and the antenna check found none. The proof inside the stage
gave EQUIVALENT (mode replace, registers free, from a reset of four
cycles of ``rst_n``, scan enable held at 0).

.. image:: mpls_lookup_eco_region.png
   :width: 300

The changed region after the ECO (``make picture-eco``): the five new
cells, red, in a window 15 um round them in the spine, with their signal
nets drawn on every layer. ``mpls_lookup_eco_region_before.png`` shows
the same window of the 1.0 layout.

Timing before and after
-----------------------

The 81 changed endpoints, timed on the routed database with extracted
parasitics (``make eco-timing``, reports ``paths_before.txt`` and
``paths_after.txt``):

=================== ================================ ================================
Check               1.0 (top-final-k6)               1.1 (top-eco-1.1)
=================== ================================ ================================
setup at SS         +109.6 ps, result_data[40]       +60.8 ps, result_data[108]
hold at FF          +28.7 ps, result_data[124]       +28.6 ps, result_data[124]
setup at FF         +364.6 ps, result_data[67]       +323.3 ps, result_data[67]
hold at SS          +73.6 ps, result_data[55]        +73.6 ps, result_data[55]
=================== ================================ ================================

The worst setup path after the ECO runs from ``u_resolver.read_pointer[2]``
through the entry select, ``eco11_cell_2`` (67.5 ps) and ``eco11_cell_3``
(44.2 ps, fanout 15) and the 1.0 buffer tree to ``result_data[108]``;
the ECO adds about 49 ps to the slowest of these paths, within the 109.6
ps that they had.

The whole top in the flow's own timing (``top_final_timing.txt``) is
unchanged by the ECO: setup +20.9 ps at SS, hold +8.8 ps at FF, on both
databases. Sign-off's figures follow.

Sign-off of the ECO configuration
---------------------------------

Run eco-record: ``signoff run signoff/mpls_lookup_eco.toml -j 6 --record``
at commit 5d6b031 in the build folder above, after a whole run of the
bank at its own level with the release bars (``signoff run
signoff/mpls_bank.toml --release``: SIGNOFF PASS, 29 checks passed, record
check within 2% of the 1.0 row). The ECO top gave SIGNOFF PASS, 30 checks
passed, in 1 h 28 min; its 17 figures were written to ``runs/signoff.csv``
as the row ``mpls_lookup-eco``. A record run compares nothing, so its
record check is N/A; the release bars were not applied to the ECO top in
this run.

============================ ===================== =====================
Figure                       1.0 (make-signoff-3)  1.1 (eco-record)
============================ ===================== =====================
Setup slack at SS            +38.5 ps              +40.0 ps
Hold slack at FF             +9.2 ps               +9.3 ps
Static drop VDD / VSS        1.187 / 1.148%        1.187 / 1.148%
Power at TT                  728.8 mW              728.8 mW
Synthesized cells            21,470                21,420
Placed cells                 45,196                45,199
Frozen: ports, pins, pin     kept                  0 changes each
order, outline, clock tree,
placement
Cells added / removed /      n/a                   5 / 2 / 0 / 0
resized / moved
Nets rerouted                n/a                   12
============================ ===================== =====================

Excerpt of the run's verdicts (``build/signoff/mpls_lookup_eco``)::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  bench        15 of 15 items passed, 111 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  design       14 of 14 items passed, 196 s
    PASS  crossings    4 of 4 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 223 s
    PASS  frozen       7 of 7 items passed, 337 s
    PASS  gatesim      24 of 24 items passed, 454 s
    PASS  rtl          7 of 7 items passed, 653 s
    PASS  mutants      2 of 2 items passed, 672 s
    PASS  placement    4 of 4 items passed, 800 s
    PASS  parasitics   3 of 3 items passed, 906 s
    PASS  electrical   13 of 13 items passed, 906 s
    PASS  slack        36 of 36 items passed, 908 s
    PASS  corners      11 of 11 items passed, 908 s
    PASS  lvs          7 of 7 items passed, 1025 s
    PASS  grid         7 of 7 items passed, 1247 s
    PASS  power        3 of 3 items passed, 1734 s
    PASS  exceptions   3 of 3 items passed, 1740 s
    PASS  clocks       10 of 10 items passed, 1741 s
    PASS  constrained  19 of 19 items passed, 1741 s
    PASS  sdc          20 of 20 items passed, 1742 s
    PASS  macros       11 of 11 items passed, 1937 s
    PASS  ir           2 of 2 items passed, 2631 s
    PASS  routing      6 of 6 items passed, 4090 s
    PASS  drc          3 of 3 items passed, 5252 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_packet=2.059 bench_latency_cycles=14 bench_latency_spread_cycles=0 bench_workload_start_ns=3164.4 bench_workload_end_ns=6214.4 synth_c
    SIGNOFF PASS mpls_lookup-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat timing across both levels with the ECO top (``make
eco-flat-timing``, same build): PASS, setup +21.8 ps at SS, hold +5.0 ps
at FF; the same command on the 1.0 top gives +19.9 and +4.2 ps. The
difference is not in the ECO's cells: the port constraints count from the
register clocked nearest the mean arrival, and after the ECO another
register of the same latency is taken (``bank[5].u_port.req_wdata[71]``
in place of ``u_result_queue.g_entry[1].value[68]`` at FF), which moves
every port-referred path by about 2 ps. Every bank budget holds in all
eight placements as in 1.0, except the scan inputs' functional-mode setup
(least margin -63.5 ps at ``bank[7]``), where the scan ports carry no
data; the integration notes give the reason. Also run in that build:
``check-eco-bump-sources``, ``eco-scan-shift`` (56 chains),
``eco-equivalence`` (EQUIVALENT, netlist against the patched RTL),
``TOP=mpls_lookup check-floorplan``, ``TOP=mpls_bank scan-shift`` and
``eco-reset-xcheck``: all passed.

Later runs
----------

Nothing beyond the runs named above ran in that build. ``make signoff``
with the release bars on a clean checkout of e3b46e8, the run that signs
off 1.1 and writes its hand-off views, ran later as make-signoff-4 and
gave the same figures (``runs/make-signoff-4.rst``).
