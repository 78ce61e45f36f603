Bank sign-off pass
==================

The second whole sign-off run of the bank, on the layout built at commit
2914b74 (the grid of record bank-ir-grid), gave SIGNOFF PASS in 14
minutes and wrote the bank's row of ``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mpls_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================= ================ ================
Figure                        bank-signoff-1   bank-signoff-2
============================= ================ ================
Static drop (worst rail)      0.790%           0.187%
Setup slack, SS               +48.4 ps         +52.8 ps
Hold slack, FF                +14.1 ps         +12.5 ps
Clock skew, port skew         14.2 / 8.6 ps    23.7 / 13.0 ps
Utilization                   62.5%            62.6%
Placed cells                  14,543           15,001
Power at the workload         85.3 mW          85.3 mW
Lines, branches covered       n/a              100%, 97.7%
Mutants caught, all, control  passed           90%, 95%
============================= ================ ================

What the run leaves out: the SRAMs have no layout and are taken as black
boxes at their LEF pins in DRC and LVS; their timing is the typical-only
view with a 10% derate and their power is the specification's 6 mW
estimate, so slack, power and drop are estimates around them; the deck
ran on 47 of the die's 234 windows; the rtl check rests partly on random
cycles for the SRAM write data of the scrubber's write-back path. The
bank's checks are made through the top's testbench, with the bank
standing at ``bank[0..7].u_bank``.
