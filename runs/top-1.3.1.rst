Release 1.3.1: fixed pin places, budgets in every placement, margins by cause
==============================================================================

Release 1.3.1 lays out the eight-bank top again on the pin places of
releases 1.0 to 1.2, and both tops with three flow changes found from the
layouts below. RTL, bench, bank and limits are those of 1.3. The layouts
were built with ``make TOP=mpls_lookup top-final`` and ``make
derivative-final`` in one build folder on 2026-12-23 between 12:04 and
15:33 UTC, at eight threads. Timing is flat timing's (``make flat-timing``,
``make derivative-flat-timing``): "flat" reads both levels' netlists and
parasitics, "top alone" reads the top with the bank's Liberty views, one
corner a session, as sign-off does. Release 1.3's top alone read +15.4 /
+14.0 ps here against sign-off's +14.3 / +14.0.

Layouts
-------

=============== ======= ====================================== ============= ============= ======== ======== =========
Layout          Commit  Change                                 Top alone     Flat          Response Classify Delay
                                                               setup / hold  setup / hold  hold     stage    cells for
                                                               (ps)          (ps)          budget   setup    hold
=============== ======= ====================================== ============= ============= ======== ======== =========
top-final-13i   68e4b73 release 1.3, rebuilt (same DEF)        +15.4 / +14.0 +21.4 / +12.2 +6.9     +105.9   2,024 + 50
top-1331a       73394d1 pins from the list of 1.0's places     +17.4 / +7.9  +28.7 / -0.1  -3.1     +47.3    not counted
top-1331b       (work)  global-route repair on missed ends     +19.2 / +4.8  +30.8 / -3.6  +23.5    +55.6    not counted
                        only, response gates a buffer up,
                        ECO up to five cells
top-1331c       c7cae3e ECO target 22 ps, 20 ps of setup kept  +19.8 / +8.5  +30.8 / +0.4  +23.5    +55.5    726 + 1,683
top4-13f        68e4b73 release 1.3 derivative                 +38.7 / +14.1 +41.5 / +11.8 -2.1     n/a      2,003
                                                               (sign-off)
top4-1331a      73394d1 pins drawn from the die's edge         +52.0 / +14.1 +41.5 / +10.6 +2.5     n/a      not counted
top4-1331b      (work)  as top-1331b                           +40.0 / +13.0 +41.5 / +6.6  +26.1    n/a      not counted
top4-1331c      c7cae3e as top-1331c                           +40.1 / +20.3 +41.5 / +14.5 +26.2    n/a      668 + 1,579
=============== ======= ====================================== ============= ============= ======== ======== =========

The response hold budget column is the least margin over all placements;
the classify stage is the worst setup path from ``u_header.header`` to
``u_header.stage`` at SS (``make worst-paths``). Delay cells are the
hold buffers of the repairs plus the route ECO's delay cells (``make
hold-groups``). The bank is not laid out again: its final DEF keeps
SHA-256 d5707d5721857f80... of release 1.3.

Pins
----

Both tops now draw their pins from ``flow/top/pin_places.tcl``, the
places of release 1.0's eight-bank top. Placed by its centre, an M7 pin
of 69 database units came out 70 tall and stood 1 nm past the die's
north edge in the derivative of 1.2 and 1.3; the pins are now drawn from
the edge inward, so the derivative is laid out again too. ``make
check-pins`` passes on both tops (1,675 pins of the eight-bank top, 1,635
of the derivative, place, layer, edge, size and order), and fails on the
clock pin moved (``make TOP=mpls_lookup check-pins-fault``).

The eight-bank top's abstract equals release 1.2's hand-off in every PIN
section (``scripts/lef_pins.py``, 1.2's abstract from ``make
eco-handoff`` on a checkout of 062f4c8, 1.3.1's from layout top-1331c)::

    PASS lef_pins: 1677 pins with 2436 rectangles equal in both abstracts

Response hold budget
--------------------

On top-1331a the response hold budget missed by 3.1 ps at
``rsp_err[0]`` of ``bank[4]`` at SS, although the flat path kept 168.6 ps.
The bank promises that its outputs change no sooner than 65 ps after its
own mean clock arrival; the top needed 68.1 ps there. Flat timing of the
path shows why::

    532.1 ^ bank[4].u_bank/rsp_err[0]$_SDFF_PP0_/CLK     (mean at SS 583.2)
    571.6 ^ bank[4].u_port.u_response_gate.u_icg/GCLK
    621.1 ^ bank[4].u_port.response[80]$_DFF_P_/CLK

The port's response registers stand behind their clock gate and a leaf
buffer of their own, 38 ps after the mean (48 ps at ``bank[6]``), and
``bank[4]``'s registers 51 ps before it. The capturing register's clock
was the cause. Each port's response gate now takes its clock one tree
buffer above its leaf (``RESPONSE_GATE_FEED_LEVELS``): the least margin
rose to +23.5 ps at eight banks and +26.2 ps at four, and the response
setup margin, 135 ps before, is still 97.4 ps. The flat-timing step now
fails on a budget miss (``make flat-budget-fault`` shows it).

Setup
-----

The 20 worst setup paths of release 1.3 (top alone at SS) all start at
input ports: ``res_ready`` and ``stat_ready`` into the queues' indexes
(+15.4 to +32.7 ps), ``hdr_valid`` into the admission credits, and
``hdr_data`` and ``pkt_in_data`` into the header and first through-bus
registers. Release 1.2 had the same paths at +48 to +58 ps. The path that
lost most::

    release  slack   hold cells on the path                         capture clock
    1.2      +50.2   hold28563 (29.0 ps)                            544.7 ps
    1.3      +15.4   hold16402, hold28282, eco_hold_3432909         525.7 ps
                     (31.2 + 42.9 + 31.5 ps)

Two hold cells came from the repair at global routing, which also pads
ends that already meet its margin: in its own view the buffered header
and through-bus inputs ended at 25.6 and 31.8 ps (medians) against the
6 ps asked, 355 of the 439 through-bus ends having had 6 ps or more
before it started. That is the cause; loading both corners adds nothing,
the port reference frozen into the tree stage's SDC adds about 5 ps, and
global-route parasitics differ from the routed ones by at most 0.4 ps a
net. The repair at global routing now takes only ends under its margin
(``tools/top_route.tcl``).

Its hold buffers at global routing fell from 1,920 to 109. The inputs'
hold is then what the route ECO leaves, and flat timing counts the port
budgets from the mean over the banks' registers too, whose reference
arrives 8.8 ps before the top's alone at FF (8.2 ps at four banks):
top-1331b read -3.6 ps flat at ``u_admission.ready``, which the ECO had
left at 10.8 ps in its own view. With a target of 22 ps and 20 ps of setup
kept (top-1331c), flat hold is +0.4 ps, at ``u_result_queue.count[2]``,
which the ECO left at 14.7 ps to keep its setup (49.5 ps).

The worst setup path of top-1331c is the header gate's enable from
``hdr_valid`` (+19.8 ps, SLVT gate, clock pin 405.9 ps), then the ready
inputs into the queues (+28.6 to +33.2 ps). The classify stage keeps
+55.5 ps (header[95] to stage[43]); on top-1331a it had +47.3 ps and on
release 1.3 +105.9 ps, so the placement of the header logic, not a flow
setting, sets it. That is short of the 85 ps that a spare at the tops'
70 um limit costs at SS (plan, Spare cells), which release 1.4 must take
into account.

Hold cells (``make hold-groups`` on each final layout; the repairs'
buffers, then the route ECO's delay cells):

================= ================ ================ ==================================
Level             1.3              1.3.1            Largest groups of buffers, 1.3.1
================= ================ ================ ==================================
Eight-bank top    2,024 + 50       726 + 1,683      header and admission 371, other
                                                    271, scan 64
Four-bank top     2,003 + n/a      668 + 1,579      header and admission 564, scan 75
================= ================ ================ ==================================

At eight banks the count of cells that serve hold rose from 2,074 to
2,409, because the ECO's delay cells, 11 ps each at FF, now give the
inputs the hold that the padding at global routing gave before; their
buffers' area fell from 175.1 to 59.2 um2. The derivative's 1.3 ECO cells
were not counted.

Sign-off figures
----------------

The record rows of both layouts come from ``signoff run --record --only
bench,size,placement,routing,slack,power,exceptions`` (runs
rec-top-1331c and rec-top4-1331c). Their first power figures were 48.25
and 39.86 mW: the top counts each bank copy with the power of the bank's
own sign-off run, and build/signoff held none. After a full sign-off of
the unchanged bank (SIGNOFF PASS, 29 checks, power 85.303 mW) ``--only
power`` was recorded again::

    mpls_lookup         setup +19.2 ps  hold +8.8 ps   power 730.67 mW  wire 1.320e6 um
    mpls_lookup_4banks  setup +40.4 ps  hold +20.3 ps  power 381.07 mW  wire 6.490e5 um

With those rows, ``signoff run signoff/mpls_lookup_4banks.toml --release``
on top4-1331c in the repository (run rel-top4-1331c, 16:36 to 17:27 UTC)
gave::

    PASS  slack        36 of 36 items passed
    PASS  record       19 of 19 items passed
    drop/VDD 1.4377 % (at most 1.7), drop/VSS 1.2531 % (at most 1.7)
    SIGNOFF PASS mpls_lookup_4banks: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This is not the release run, which must come from a clean checkout
with every own check; the eight-bank top was not judged with the
release bars.

Both tops' final DEFs from a clean clone (CI trial ci-1.3.1a) have the
same SHA-256 as the builds here (483be07c310b4896... and
a4cd3fedaada505d...).

The derivative's spare check fails on top4-1331c: the buffer
``load_slew7685`` on ``scan_out[17]``, which a repair adds after the spare
stage, stands at the spine's south-west corner (124.1, 22.7 um), 86.2 um
from the nearest complete cluster (limit 70 um); the eight-bank top
passes at 61.8 um. A trial that counts the port pins among the points
the clusters must reach passed at 58.5 um (sp-top4-trial, four threads),
but changes every top's clusters, so it waits for the next layout.

Not done
--------

- Sign-off has not judged these layouts with the release bars; the
  record runs of this session (runs table) wrote the figures.
- Flat hold on the ready inputs is +0.4 ps at FF: their window is narrow
  because their registers stand before the mean and the ECO keeps their
  setup. The header gate's enable has +19.8 ps of setup.
- The tree stage's repair has the same padding setting as before; it was
  not measured.
