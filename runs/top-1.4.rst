Release 1.4: label 3 in the RTL, scrubber write-back buffer, issue queue of three
=================================================================================

Release 1.4 lays out the bank and both tops again from RTL that carries
the label 3 rule, the bank's write-back buffer and the issue queue of
three packets (design review rows 51 to 55). The layouts were built in
one build folder on 2026-12-24 between 00:26 and 02:22 UTC, at eight
threads, with ``make TOP=mpls_bank final``, ``make TOP=mpls_lookup
top-final`` and ``make derivative-final``. "Flow" is the flow's own
final report (both corners in one session, the router's extractor).
"Flat" and "top alone" are flat timing's (``make flat-timing``, ``make
derivative-flat-timing``), one corner a session with the sign-off
extraction, the top alone with the bank's Liberty views as sign-off
reads it.

Layouts
-------

=========== ======= ========================================= ============= ============= =============
Layout      Commit  Change                                    Flow          Top alone     Flat
                                                              setup / hold  setup / hold  setup / hold
                                                              (ps)          (ps)          (ps)
=========== ======= ========================================= ============= ============= =============
bank-14a    84170ac release 1.4 RTL; placed SLVT 28.1%, fails +27.8 / +12.3 n/a           n/a
                    the floorplan check
bank-14b    2742812 SLVT given back to LVT after placement    +29.9 / +12.5 n/a           n/a
                    (placed 26.0%, final 13.3%)
top-14a     (work)  release 1.4 RTL on bank-14a               -34.3 / +5.9  not run       not run
top-14b     c41ce37 route ECO's delay cells at their load's   +3.0 / +6.0   not run       not run
                    pin
top-14c     7ce8493 spare cover of the port pins; delay cells +18.4 / +10.2 +9.0 / +13.1  +16.9 / +7.2
                    before SRAM pins at their own cost
top-14d     2742812 on bank-14b                               +21.7 / +3.3  +26.4 / -1.4  +36.1 / -11.1
top-14e     (work)  ECO cells on one short branch             +21.7 / +3.3  +29.9 / -3.2  +36.1 / -12.9
top-14f     76f1ef5 ECO cells on the short branches, in       +18.0 / +3.2  +26.9 / +2.4  +36.1 / +2.4
                    rounds
top4-14a    7ce8493 derivative on bank-14a                    +35.5 / +18.4 +42.2 / +17.8 +39.1 / +13.9
top4-14b    2742812 on bank-14b                               +25.3 / +16.2 +27.4 / +17.7 +27.4 / +14.3
top4-14d    76f1ef5 as top-14f (same flat figures)            +25.3 / +16.2 +27.4 / +17.7 +27.4 / +14.3
=========== ======= ========================================= ============= ============= =============

Final DEFs: bank-14b ``f57ae40731cc2ca1``, top-14f ``7c2f103602b12841``,
top4-14d ``f9ec35010d7b4f51`` (first 16 digits of SHA-256).

SRAM pins in the route ECO
--------------------------

On top-14a the worst setup path ended at a context map's address pin,
-34.3 ps at SS, behind a delay cell of the route ECO that took 134 ps:

::

     1    9.4  217.6  134.2 1206.4 ^ eco_hold_126938364/Y (HB1xp67_ASAP7_75t_R)
               163.4    4.6 1211.0 ^ u_context_map.g_copy[3].u_sram.u_macro/addr_in[1]

The ECO placed each delay cell at its load's origin, and an SRAM's origin
lies up to 40 um from its pins (14 cells before context map pins). At
the pins (top-14b) the same cell still took 85 ps at SS and 31 at FF
against the register steps of 34 and 11 ps, so the ECO spent 50 ps more
setup than it counted. Before SRAM pins it now counts 31 and 85 ps, and
those pins keep +8 to +19 ps of hold at FF without a cell.

SLVT after placement
--------------------

The bank's placed repair, with ideal clocks, took bank-14a to 28.1% SLVT
(limit 28%), which the floorplan check failed, while its final layout
held 14.9%. The bank now runs the top's give-back after the placed
repair (``flow/bank/placed_thresholds.tcl``): 272 SLVT cells with over
120 ps of slack became LVT, placed share 26.0%, setup at placement
+40.0 ps.

Hold at the queue inputs
------------------------

With bank-14b the eight-bank top read -1.4 ps of hold at FF alone and
-11.1 ps flat at ``u_result_queue.read_index[3]``, from ``res_ready``. The
register sees the clock 70 ps after the ports' reference, and its setup
allowed one delay cell of the four that its hold needed:

::

     0.0  359.9 v input external delay
    12.6  415.6 v eco_hold_044266/Y (HB1xp67_ASAP7_75t_R)
          429.9   clock network delay (propagated)
          -11.1   slack (VIOLATED)

The short path leaves the long one at ``_31791_``, and the input
``remap15815/A2`` on the short branch had 96.5 ps of setup. The ECO now
gives an endpoint what its own setup allows and puts the rest, one
branch a round, on the input nearest the endpoint on its current
shortest path whose setup keeps the 20 ps margin. A single round
(top-14e) moved the short path to the next branch (-12.9 ps flat); with
rounds, 11 endpoints took cells on branches and flat hold is +2.4 ps
(top-14f), 1,863 delay cells in all (2,277 in top4-14d).

Checks on the final layouts
---------------------------

Own checks run in the build folder on bank-14b, top-14f and top4-14d:

=========================== ============ ============ ============
Check                       Bank         Top          Derivative
=========================== ============ ============ ============
SLVT, placed                26.0%        8.1%         4.1%
SLVT, final                 13.33%       24.88%       9.76%
Scan shift, final database  5 chains,    56 chains,   36 chains,
                            534 flops    636 flops    556 flops
                            longest      longest      longest
Spare clusters, longest     32.3 um (40) 65.1 um (70) 55.6 um (70)
route (limit)
Pins                        n/a          1,675 at the 1,635 at the
                                         list         list
=========================== ============ ============ ============

The classify stage reads +44.7 ps of setup at SS on top-14f (``make
worst-paths``); the worst paths of the top alone are the queue and
admission inputs from ``res_ready``, ``stat_ready`` and ``hdr_valid``,
from +26.9 ps.

Not run here: hold-groups on the new layouts, and the drop analysis
outside sign-off.
