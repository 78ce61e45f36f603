First sign-off run of the bank
==============================

The routed bank (run bank-route-1, layout from commit 2fbfb2d) went
through the whole sign-off run at commit 53d2501 in 16.5 minutes. Every
check passed but two::

    FAIL  ir     0 of 2 items passed
          fail drop/VDD: 0.79029 % (at most 0.3), 5.53 mV at clkbuf_leaf_4_clk (88.29, 100.71)
          fail drop/VSS: 0.69914 % (at most 0.3), 4.89 mV at clkbuf_leaf_20_clk (88.29, 177.12)
    ERROR record 0 of 1 items passed
          error run: runs/signoff.csv has no row for mpls_bank

The worst cell sat at the west edge of the second channel, between SRAM
columns 2 and 3. Power was 85.3 mW
at the workload, 78.1 mW of it in the eight SRAMs (6 mW each from the
specification's estimate, on top of their Liberty power), so the figure is
an estimate. The cause and the grid that fixed it are in the record
bank-ir-grid. The record file is written once the layout stops moving.

Figures of the run:

============================= ==========
Figure                        Value
============================= ==========
Setup slack, func, SS / FF    +48.4 / +216.4 ps
Hold slack, func, SS / FF     +38.8 / +14.1 ps
Clock skew, port skew         14.2 / 8.6 ps
Clock slew at the registers   27.7 ps
Utilization                   62.5%
Router and deck violations    0 (19,663 stock markers not judged)
Mutants caught                passed both bars
Cells (synthesized, placed)   11,727 / 14,543
============================= ==========

The rtl check rests partly on random cycles: 1,107 of 8,998 compare points
(the SRAM write data of way 7, which the scrubber's corrected write-back
drives) were not proved. The SRAMs have no layout in the kit, so DRC and
LVS took them as black boxes at their LEF pins.
