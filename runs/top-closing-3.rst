Top timing: the admission window, and bank budgets that hold
=============================================================

Layout top-final-i (commit 8896b68) passed sign-off's slack check with
+13.7 ps of setup at SS and +3.2 ps of hold at FF, both on ``hdr_valid``
into ``u_admission.pending[2]``, and flat timing failed that path by 1.5 ps
of hold at FF. Flat timing of the next layout then showed that the bank's
response budget did not hold in any placement. This record follows both
to their causes. Every layout here was built from a clean top build at
eight threads; sign-off's figures come from ``signoff run
signoff/mpls_lookup.toml --only slack,electrical`` (with ``clocks`` where
named), flat timing from ``make TOP=mpls_lookup flat-timing``.

The admission window
--------------------

The issue count registers ``u_admission.pending`` took their clock two
BUFx2 later than their leaf (commit 8284d7d), to give the issue pop from
mid-spine more time. On layout i, sign-off's hold path at FF::

    u_stat_queue.out_data[70]/CLK (reference)   353.5 ps
    hdr_valid to pending[2]/D, 6 hold buffers     87.6 ps
    pending[2]/CLK, after the two skew buffers  428.8 ps
    slack                                        +3.2 ps

and its setup path at SS went through seven hold buffers on the other
input of the same OAI22, 271 ps from port to D. Each picosecond that a
hold buffer gives at FF costs about three at SS, while the clock's buffers
scale by about 1.3, so the port's window (setup at SS over 3.1 plus hold at
FF, about 7.6 ps on layout i) widens by about 0.58 ps for each picosecond
that the capture clock moves earlier. The issue pop into the same
registers had +34.1 ps of setup at SS with the skew, about -2 ps without
it before any repair.

Commit 1255591 sets the stage count (``ISSUE_COUNT_SKEW_STAGES``) to 0:

================================= ============ ============ ============
Layout                            i            j            j1
================================= ============ ============ ============
Skew buffers at the issue count   2            0            1
Hold ECO cells                    181          284          144
Sign-off, setup SS                +13.7        +18.5        +27.8
Sign-off, hold FF                 +3.2         +13.7        +10.7
Flat timing, setup SS / hold FF   +19.8/-1.5   +18.4/+9.1   not run
================================= ============ ============ ============

Layout j1 (one buffer) was built beside j for comparison only. On layout
j the worst setup path is ``u_spine_reset.reset_out_n`` into
``u_result_queue.read_index[3]`` (+18.5 ps) and the worst hold path is
again ``hdr_valid`` into ``u_admission.pending[2]`` (+13.7 ps), now with
its window open on both sides. The flat timing row of
``signoff/pending`` was removed (commit 996314d).

Bank budgets in every placement
-------------------------------

Flat timing now reports each bank port group in each placement against
the bank alone (commit 9328f00). On layout j the response budget missed
hold in all eight placements, least margin -56.6 ps at ``rsp_way[2]`` of
``bank[4]`` at SS: flat hold there was +28.3 ps only because the bank
alone kept 54.1 ps against a minimum of 0. On the worst path the spine's
response register is clocked 43.4 ps after the bank's, against 21.9 ps in
the bank's own check, needs 6.0 ps of hold time, and the budget's 5 fF
load made the bank's output buffer 64.8 ps against 37.2 ps on the real
wire. Scan hold missed by 4.8 ps at the chain heads of ``bank[0]`` and
``bank[1]``.

Commit a3a6ac8 makes the bank keep 65 ps of hold on ``rsp_*`` and
``scan_out*`` and 10 ps on ``scan_in*``. The bank rebuilt with them passed
sign-off's ``--only sdc,slack`` (setup +35.5 ps at SS, hold +6.1 ps at FF
on ``scan_in[4]``). Its clock tree came out deeper (insertion at SS
183 to 194 ps against 173 to 176), and the top built around it, layout
k1, lost setup on ``hdr_valid`` into the header clock gate: the mean
arrival moved 13 ps later, the gate's clock pin 17 ps earlier, and the
enable took a rebuffer, so the top's own check read -7.2 ps at SS and
flat timing -0.2 ps. Flat timing also read -10.1 ps of hold at FF in the
shift mode on ``scan_en`` into a scan flop behind that gate, a path that
no repair had seen, since the flow's constraints hold ``scan_en`` at 0.

Three fixes followed, each at its cause:

- the hold ECO times ``scan_en`` with the shift mode's minimum in the same
  session and adds the enable pins short of 14 ps to its list (commit
  5328756; 14 pins on layout k2);
- the ECO also takes output ports, with delay cells in front of the buffer
  that drives the port alone (commit 5328756), since ``rst_n`` to
  ``hdr_ready`` read +3.4 ps of hold flat on layout k3;
- the header clock gate's setup: first a BUFx2 in front of its clock pin
  (commit 412acb3, layouts k3 and k4), then, since that put the header
  registers 41.9 ps after the mean at SS and sign-off's clock check allows
  port registers 37 ps, the SLVT gate in its place (commit e4a4b7b, layout
  k6), which sets up in about 50 ps against 70. Layout k5 took the SLVT
  cell for all four gates enabled from ports; that moved the through-bus
  stage's registers earlier and left ``pkt_in_data[198]`` at +4.0 ps of
  setup, so only the header gate takes it.

=============================== ========== ========== ========== ========== ========== ==========
Layout                          k1         k2         k3         k4         k5         k6
=============================== ========== ========== ========== ========== ========== ==========
Bank budgets of a3a6ac8         yes        yes        yes        yes        yes        yes
Scan enable in the hold ECO     no         yes        yes        yes        yes        yes
Output ports in the hold ECO    no         no         no         yes        yes        yes
Header gate                     RVT        RVT        RVT, later RVT, later all four   SLVT
                                                      clock      clock      SLVT
Flat, setup SS                  -0.2       -0.2       +31.5      +24.5      +11.3      +19.9
Flat, hold FF (shift mode)      -10.1      +7.4       +3.4       +5.7       +9.8       +4.2
Top alone, setup SS             -7.2       -7.2       +28.0      +23.8      +2.4       +22.9
Top alone, hold FF              -6.8       +10.6      +5.0       +11.5      +14.0      +9.4
Sign-off, setup SS              not run    not run    not run    +28.0      +4.0       +38.5
Sign-off, hold FF               not run    not run    not run    +10.7      +13.9      +9.2
Sign-off clock check            not run    not run    not run    fail       pass       pass
Bank budgets short              none       none       none       none       none       none
=============================== ========== ========== ========== ========== ========== ==========

"Top alone" is flat timing's session of the top with the banks' Liberty
views. On layout k6 sign-off's worst setup path is ``res_ready`` into the
result queue's output clock gate (+38.5 ps at SS), and its worst hold path
``pkt_in_data[100]`` into ``u_bus_stage1.out_data[100]`` (+9.2 ps at FF);
flat timing reads that path at +4.2 ps, since it counts the ports from the
mean over the banks' registers too. Every budget holds in all eight
placements. The scan ports' functional-mode setup margins stay negative
(down to -64.5 ps on k6), which says nothing: ``scan_en`` holds the scan
flops on their functional inputs in that mode, so the budget table shows
those rows without a verdict (commit 7794cb2).

What was not run
----------------

Layouts j1, k1, k2 and k3 had no sign-off run. Layouts k4, k5 and k6 had
sign-off's slack, electrical and clock checks only, before the whole
``make signoff``.
