Top clock tree and routing
==========================

The top's clock tree drives each bank's clock pin early by the bank's own
insertion delay, so that the banks' port registers and the spine's
request and response registers see the same arrival. After routing (first
top-route run, layout of commit 5f72250) every bank's registers stood
within 25.5 ps of its port registers at SS and 20.4 ps at FF, inside the
30 ps rule. The top routed on M2 to M7 with no edge short of tracks and
no router violation.

The bank's new grid (record bank-ir-grid) raised its insertion delay from
209.6 to 220.8 ps at SS. The top's tree, built to the old views, then put
the banks late against the spine, and the routed setup slack fell. The
tree was rebuilt at the buffer spacing that gives the least latency, with
repairs kept a fifth under the slew and load limits (commit 240059f).

============================ ============= ============= =============
Figure                       5f72250       CI 635aa50    CI 44c94b5
============================ ============= ============= =============
Setup, SS, flow report       +4.7 ps       -41.0 ps      -34.8 ps
Hold, FF, flow report        -4.0 ps       +3.7 ps       +7.9 ps
Setup, SS, sign-off check    not run       -12.0 ps      -3.1 ps
Hold, worst, sign-off check  not run       +0.9 ps       +9.6 ps
Router violations            0             0             0
Unrouted signal nets         not counted   not counted   0
============================ ============= ============= =============

The flow's report loads both corners in one session and reads the port
paths against a shifted reference pin, so sign-off's check, one corner a
session, is the figure that counts. In CI 44c94b5 its two failing
endpoints were the header inputs::

    fail setup/func/SS: -0.003079 ns (at least 0), hdr_data[47] to u_header.header[47]$_DFF_P_/D;
         2 of 20578 endpoints miss, by 0.004772 ns in all

The header input budget is the specification's 330 ps, so the fix is in
the layout: the header register must stand closer to its pins, or the
tree must reach it earlier. The top's whole sign-off run has not been
made.
