Top placement and the registered reset
======================================

The first placement of ``mpls_lookup`` (run top-place-1) met every
register-to-register path (+19.9 ps), but 36 endpoints that start at
``rst_n`` failed, the worst by 230 ps::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint:   bank[6].u_bank (rising edge-triggered flip-flop clocked by clk)
         200.0  200.0 v input external delay
    ...  (13 repeaters along the spine)
                680.0   data arrival time
        -269.1  449.9   library setup time
    slack (VIOLATED)  -230.1

The pin sits on the north edge and the reset crossed the 750 um spine to
the southern banks and the south queues in one cycle. No floorplan or
buffering can close that. The fix was in the RTL: ``rst_n`` is registered
at the north edge and again beside each bank pair, and ``hdr_ready``
keeps the raw pin so that no header is taken in reset. The specification
was changed to match (the block is reset at edge R, one edge after the
first low edge). The freed credits from the south queues are now also
registered at the header port, as the plan intended.

============================ ============== ==============
Figure                       top-place-1    top-place-2
============================ ============== ==============
WNS at SS (ps)               -230.1         +35.4
TNS (ps)                     -2,875         0
Hold at SS (ps)              +35.9          +32.9
Worst reset path (ps)        -230.1         +89
============================ ============== ==============

Run top-place-2 was made outside the committed flow, from the RTL at
247b0f9. Its tightest paths were the new reset register to ``hdr_ready``
(+65 ps) and the credit return (+62 ps), since the placer left those
registers 150 to 230 um south of the north edge.
