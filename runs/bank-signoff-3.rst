Bank sign-off on a clean rebuild
================================

The bank was rebuilt from an empty build folder at commit 058fb85, whose
bank sources are those of bank-signoff-2, and its whole sign-off run
(``signoff run signoff/mpls_bank.toml -j 4``) gave SIGNOFF PASS in 19
minutes::

    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS mpls_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The layout repeats that of bank-signoff-2: setup +52.8 ps at SS, hold
+12.5 ps at FF, static drop 0.187%, clock skew 23.7 ps and port skew
13.0 ps, 15,001 placed cells at 62.6% utilization; only the power at the
workload moved, from 85.303 to 85.295 mW. The flow's
own final report read setup +44.3 ps at SS and hold +12.8 ps at FF.

The bank's sources did not change after this run: the write data
registers that the top's flat timing asked for stand in the top's bank
ports, outside the bank, whose port budgets stay 330 ps in and out.

A trial with a 560 ps budget on ``req_wdata`` instead (not committed)
left the bank's write data registers 8.8 ps short of hold at FF in the
flow's final report: with 159 ps inside, the setup margin bounded the
hold buffers that the repair could add.

The top's sign-off counts the bank's pass only while the RTL files that
the bank's run read are unchanged, and the spine's files are among them.
The bank's whole run was therefore made again at commit 2470884, on the
same layout: SIGNOFF PASS, 28 passed, with the same figures (setup
+52.8 ps, hold +12.5 ps, drop 0.187%, 85.295 mW).
