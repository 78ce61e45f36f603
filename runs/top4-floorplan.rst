Four-bank derivative: floorplan and the through-bus stages
==========================================================

Layouts top4-a, top4-b and top4-c are the four-bank derivative of release
1.2, built with ``make TOP=mpls_lookup VARIANT=4banks top-final`` around
the bank of 33f9744 on the outline that ``flow/top/geometry.tcl`` now
derives from the bank count, 440.64 x 374.76 um. All three keep the
eight-bank top's pins (1,635 of its 1,675 signal pins, scan chains 36 to
55 left out) and its power grid. They differ only in where the context
maps and the two through-bus stages stand.

Layout top4-a placed everything by the eight-bank shares of the height:
maps at 75%, through-bus stages at 70% and 30%. It routed without router
DRC faults, with +29.0 ps of setup at SS and +12.9 ps of hold at FF in the
flow's report, and its whole sign-off run passed every check but three.
``levels`` and ``record`` failed only because that run had no bank run
beside it and no row of its own yet. ``ir`` failed on VDD::

    FAIL  ir           1 of 2 items passed, 1187 s
            fail drop/VDD: 1.8907 % (at most 1.7), 13.2 mV at input735 (210.465, 328.05)

The drop sat in the north part of the band. Counted in 25 um tiles there,
the tiles held 750 to 1,050 hold buffers each, next to the through-bus's
input buffers (``input735`` drives ``pkt_in_data[545]``) and the issue
queue. The layout had 7,555 hold buffers in all, against 6,523 in the
eight-bank top, and 2,990 of them stood in the band's north 30%, against
925 there at eight banks. The first through-bus stage stood 112 um from
its pins, against 225 um at eight banks, and hold at FF on the bus inputs
was met by buffers where the eight-bank top had wire.

Layout top4-b moves the first stage to 40% of the height, 225 um from the
pins again, and the second to 20%. Sign-off's ``ir`` alone then read
1.41% on VDD. Layout top4-c also moved the context maps to the middle of
the height, which halved the hold buffers (3,558), but a clock leaf
buffer between the two map columns read 1.78%::

    FAIL  ir           1 of 2 items passed, 723 s
            fail drop/VDD: 1.7846 % (at most 1.7), 12.5 mV at clkbuf_leaf_4_clk (218.052, 215.73)

The maps therefore keep their eight-bank place, and top4-b is the layout
of record (``flow/top_4banks/config.mk``).

====================== ============ ============ ============ ============ ===========
Layout                 Setup SS     Hold FF      Hold buffers Drop VDD     Cell area
                       (flow)       (flow)                    (sign-off)   (um2)
====================== ============ ============ ============ ============ ===========
top4-a, stages 70/30   +29.0 ps     +12.9 ps     7,555        1.891%, fails 5,719
top4-b, stages 40/20   +30.9 ps     +13.9 ps     6,959        1.412%       5,739
top4-c, b + maps 50%   +48.8 ps     +13.4 ps     3,558        1.785%, fails 5,396
====================== ============ ============ ============ ============ ===========

On top4-b global routing ended with 2 overflowing gcell edges and
detailed routing with none. Flat timing across both levels read +31.5 ps
of setup at SS and +9.6 ps of hold at FF, and every bank port budget
holds in all four placements (``make derivative-flat-timing``).

The top4-c run and the ``ir`` runs of top4-b and top4-c were made in
scratch copies of the working tree with their own build folders, which
shared the bank's and the eight-bank top's databases. Rebuilt in the
repository from commit 28e25c7, layout top4-b came out with the same
placed and final DEF checksums as in its scratch copy.

Eight-bank databases unchanged
------------------------------

The floorplan scripts that the derivative shares with the eight-bank top
now count the bank pairs and read the through-bus stage heights from the
settings. The CI trial on a clean clone of commit 28e25c7, with an empty
build folder, rebuilt the bank, the eight-bank top and the 1.1 ECO from
scratch, and every database below came out with the same SHA-256 as in a
build of commit 33f9744 (``make TOP=mpls_bank final``, ``make
TOP=mpls_lookup top-final`` and ``make eco``) before the change::

    a5b6b32557d42e928da9ad8054ec6bb874d048141e778dfafd95c5a384c4e54c  mpls_bank/final.def
    3c920a52db2c450c4b64ae633b3803e777547b9cc919369dfbaaaedd7901438a  mpls_lookup/floorplan.def
    a8af000a54faf4e38b6cb5657c8926214352e237e82b41194b7bd3db454e4dcb  mpls_lookup/placed.def
    a5936eb0436f5db5bb0be49696af9bfbc7e013fce6d9eb29b0366d37d19e8ca4  mpls_lookup/cts.def
    bc9703e5defbfa3fddc035045e372b6a766ff9e0795814880b0c26be792e3a63  mpls_lookup/global_routed.def
    d4049899892149fbe4cbe3b9e5d2b484229fec1de2fc0d23c0f802a4978f606b  mpls_lookup/routed.def
    a54f46602f4a886c2d5a25aaa8f8fc07fb4db080a1184226d1d553ca4f616b6f  mpls_lookup/final.def
    54b8be783b0f84d507270371febb2634174696ed5e8acbd77a08f4a2f7390824  mpls_lookup_eco/final.def
    d8e6a2f4e4465bee3f875bed7106617a8a815c7392243087b8fb7b1cf3bcf05c  mpls_lookup/synth/mpls_lookup.v
