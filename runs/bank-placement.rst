Bank placement at 741 ps
========================

The first placement of ``mpls_bank`` (run bank-place-1) missed setup at SS
by 42.6 ps, TNS -178 ps. The worst path ran from a corrected-word register
of way 1 to ``rsp_data``::

    Startpoint: g_way[1].corrected_word[108]
    Endpoint:   rsp_data[4]
    slack (VIOLATED)  -42.6

The placer had pulled the corrected-word registers and the way clock gates
towards the port band, up to 90 um from the correction logic that feeds
them. Holding only the flops in their channel made it worse (-545 ps),
since the gates then stretched. Holding each way's whole module
(``bank_way``) in the channel its SRAM faces fixed the cause, and a setup
repair after detailed placement, with the same barred cells as synthesis,
closed the rest.

============================ ============== ==============
Figure                       bank-place-1   bank-place-2
============================ ============== ==============
WNS at SS (ps)               -42.6          +48.3
TNS (ps)                     -178           0
Hold at SS (ps)              not read       +16.6
Utilization                  62.2%          62.2%
Scan chains                  5              5 (517 or 518 flops)
============================ ============== ==============

The outline, 121.986 x 177.12 um, was set from 62% measured on a first
placement at 135 um width. Worst paths of bank-place-2: correction
(``g_way[5].data_word[41]`` to ``corrected_word[17]``) +48.3 ps, compare
and select to ``rsp_data`` +70.8 ps, write data into the SRAMs +76.9 ps.
The slack is an estimate before the clock tree, with the SRAMs' typical
timing view derated by 10%.
