Bank power grid for the 0.3% drop
=================================

The first sign-off run of the bank (bank-signoff-1) read a static drop of
0.79% on VDD and 0.70% on VSS against the bank's share of 0.3%. The worst
cell was a BUFx12 clock leaf at (88.29, 100.71), at the west edge of the
second channel.

The whole M6 strap is a supply pin, so all of the drop lay below M6. The
M5 straps stood every 5.4 um counted from the die edge, not from the
channels, so the rows of channel 2 started at x = 87.75 um while the first
strap with a rail under it was at 92.29 um. The buffer's 37 uA hung on
4.5 um of M1 and M2 rail at about 28 ohm/um, which cost 3.8 of the 5.5 mV.
The via stack from M2 to M5 added 0.6 mV and the M5 strap 0.55 mV. The
split was found by timing the drop again with one layer's resistance set
to zero at a time, which reproduced sign-off's figures exactly.

The fix places the M5 strap pairs by the rows they feed. Each span of rows
(the port band and both channels) is found from the database, with a pair
0.3 um in from each end and pairs at most 2.7 um apart between them, so a
37 uA load halfway between two pairs drops about 0.7 mV on the rail. Each
SRAM column gets six pairs about 3.1 um apart, inside its edges and clear
of its pins. The M6 straps, their 5.4 um pitch and the via arrays are
unchanged.

=============================== ================ ================
Figure                          bank-signoff-1   bank-ir-1
=============================== ================ ================
Drop, VDD                       0.790%, 5.53 mV  0.187%, 1.31 mV
Drop, VSS                       0.699%, 4.89 mV  0.186%, 1.30 mV
Setup slack, SS (sign-off)      +48.4 ps         +52.8 ps
Hold slack, FF (sign-off)       +14.1 ps         +12.5 ps
Router violations               0                0
Global route overflow edges     19               34 (none short of tracks)
Placed cells                    14,543           15,001
=============================== ================ ================

Run bank-ir-1 is sign-off's power, ir, grid, routing, slack, placement and
macros checks on the layout of commit 2914b74. The SRAMs' worst drop
(1.31 mV) rests on the specification's estimate of 6 mW each, which
sign-off puts at each macro's centre line, so it is an estimate. The
bank's clock insertion grew from 209.6 to 220.8 ps at SS, so the top's
views of the bank were made again.
