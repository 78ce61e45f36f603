MPLS label lookup: interface
============================

``mpls_lookup`` takes the top four label entries of a packet's MPLS stack
from the parser, looks every entry up in hashed tables, walks past the
entries that only pop, and returns the action of the first terminating
entry to the header editor. A statistics record for every packet names the
table entries it used. Configuration commands travel in band, on the same
header port, and their replies leave on the result port. A 576-bit packet
data bus passes through the block with a fixed delay of two cycles.

Everything here is seen at the ports of ``mpls_lookup`` or, for the bank,
at the ports of ``mpls_bank``. Bit 0 is the least significant bit of every
field.

Clock, reset and handshakes
---------------------------

There is one clock, ``clk``, and one reset, ``rst_n``, which is
synchronous and active low. It resets the whole design, which is a single
reset domain.

A transfer on a valid/ready port happens at a rising edge of ``clk`` at
which both valid and ready are high. Valid never waits for ready. Once
valid is high, the data holds until the transfer.

Ports
-----

============== ===== ============================== =========================================
Port           Dir   Width                          Use
============== ===== ============================== =========================================
clk            in    1                              clock, 741 ps
rst_n          in    1                              synchronous reset, active low
hdr_valid      in    1                              header offered
hdr_ready      out   1                              header taken when both are high
hdr_data       in    176                            header or command
res_valid      out   1                              result or reply offered
res_ready      in    1                              header editor can take it
res_data       out   128                            result or reply
stat_valid     out   1                              statistics record offered
stat_ready     in    1                              statistics block can take it
stat_data      out   96                             statistics record
pkt_in_valid   in    1                              packet data word, no ready
pkt_in_data    in    576                            packet data
pkt_out_valid  out   1                              the same word two cycles later
pkt_out_data   out   576                            packet data
scan_en        in    1                              scan shift enable
scan_in        in    16 + 5 x NUM_BANKS             scan chain inputs
scan_out       out   16 + 5 x NUM_BANKS             scan chain outputs
============== ===== ============================== =========================================

The parameter ``NUM_BANKS`` (4 to 8) sets the number of table banks. Two
products are built: the top with eight banks (56 scan chains) and the
four-bank derivative (36 scan chains). The parameter's default is the
macro ``MPLS_NUM_BANKS``, or 8 where it is not defined, so a build sets
the count in its design description and the module keeps its name. The
derivative's description defines ``MPLS_NUM_BANKS=4``. Scan chains 0 to
15 are the top's own, and chains 16 + 5b to 20 + 5b belong to bank b.

Header
------

A header with bit 168 clear is a packet to look up.

=========== ======================================================
Bits        Field
=========== ======================================================
31:0        label entry 0, the top of the stack
63:32       label entry 1
95:64       label entry 2
127:96      label entry 3
135:128     ingress interface
151:136     packet length in bytes
167:152     tag
168         0: packet, 1: configuration command
175:169     reserved, ignored
=========== ======================================================

Each label entry is in the wire format:

=========== =========
Bits        Field
=========== =========
31:12       label
11:9        TC
8           S, bottom of stack
7:0         TTL
=========== =========

The stack depth ``d`` seen by the block is one more than the index of the
first entry with S set, or 4 if none of the four has S set. Entries at
index ``d`` and below are absent: they are never classified, looked up or
reported.

Entry classes
-------------

Each present entry gets one class when the header is taken. The first rule
that matches, in this order, gives the class:

============ ================================================================
Class        Rule
============ ================================================================
ELI          the label is 7, the entropy label indicator
EL           the entry above it is of class ELI (the entropy label)
NULL         the label is 0 or 2 (explicit null)
CONTEXT      context labels are enabled and label bits 19:8 equal the prefix
ORDINARY     every other label
============ ================================================================

ELI, EL, NULL and CONTEXT are pop-only: they are removed and the walk goes
on below them. An entropy label is never a context label, whatever its
value. The prefix and its enable are the register CONTEXT. The class uses
the register's value at the time the header is taken, so a write to it
changes only packets taken after the command.

Context map and table
---------------------

The context map has four copies of 256 entries, one for each stack
position. Copy i gives the table of entry i. It is indexed by bits 7:0 of
the label of the nearest CONTEXT entry above entry i such that every entry
between the two is pop-only, or else by the ingress interface.

For example, with the stack [CONTEXT 0x00F42, ELI 7, EL, 5000], entry 3
uses copy 3 at index 0x42. With [7, EL 0xABC05, 3000] and prefix 0xABC
enabled, entry 2 uses copy 2 at the ingress interface, since entry 1 is an
entropy label and not a context label.

Map entry:

=========== ==========================================
Bits        Field
=========== ==========================================
15:0        table ID; table 0 is the platform space
30:16       reserved, stored and read back
31          valid
=========== ==========================================

An entry whose map entry is invalid is not looked up, and resolves as a
miss. The platform space therefore needs a valid map entry with table ID
0, like any other table. The reset clear leaves every map entry zero,
which is invalid.

Hash
----

The key of an entry is ``{table ID, label}``, 36 bits with the table ID in
bits 35:20. Its hash ``h`` is the CRC with polynomial 0x04C11DB7, start
value zero, no reflection and no final inversion, over the 36 key bits
from bit 35 down to bit 0:

.. code-block:: systemverilog

   h = 32'h0;
   for (int b = 35; b >= 0; b--) begin
     feedback = h[31] ^ key[b];
     h = {h[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
   end

   bank   = (h[31:16] * NUM_BANKS) >> 16;
   bucket = h[7:0];

The bank is taken from the upper half of the hash by a multiply rather
than a bit slice, so that every count from 4 to 8 spreads keys evenly. With
eight banks it is ``h[31:29]`` and with four ``h[31:30]``. For example, key
``{0x0001, 1000}`` has ``h`` = 0x8CC05C62, so it lies in bucket 0x62 and
on bank 4 of eight, bank 3 of six or bank 2 of four.

A key can be stored only in its own bank and bucket, in any of the eight
ways. Software places keys with the same hash.

Lookup and issue
----------------

Every present ORDINARY entry with a valid map entry is looked up, even
when an entry above it terminates the walk. Each packet has two issue
cycles, and a bank takes one request in each cycle. A command also takes
two issue cycles. When three or four of
a packet's lookups fall on one bank, the packet takes a third or fourth
issue cycle, and every later packet is delayed by the same number of
cycles. Pop-only entries are not looked up.

Table word
----------

A bank holds 256 buckets of eight ways, one 128-bit word in each.

=========== ==================================================
Bits        Field
=========== ==================================================
15:0        next-hop index
35:16       push label 1
55:36       push label 0
75:56       swap label
79:76       action
82:80       reserved
102:83      label
118:103     table ID
119         valid
127:120     check bits
=========== ==================================================

Bits 119:0 are the payload. The check bits are a Hsiao SEC-DED code over
the payload. Each payload bit j has an 8-bit column ``c[j]``: the 56 values
of weight 3 in increasing order for j = 0 to 55, the 56 values of weight 5
in increasing order for j = 56 to 111, and the 8 values of weight 7 in
increasing order for j = 112 to 119. Check bit k is the XOR of the payload
bits j whose column has bit k set. For example c[0] = 0x07, c[1] = 0x0B,
c[55] = 0xE0, c[56] = 0x1F and c[119] = 0xFE.

On a read, the syndrome is the stored check bits XOR those computed from
the stored payload:

=================================== =====================================
Syndrome                            Outcome
=================================== =====================================
zero                                no error
weight 1                            check bit error, payload used as read, corrected
odd weight, equal to c[j]           payload bit j inverted, corrected
even weight, not zero               uncorrectable
=================================== =====================================

Every odd syndrome is one of the 128 columns, so every single-bit error is
corrected. A way matches a lookup when its corrected payload has valid
set, its table ID and label equal the key, and it is not uncorrectable. An
uncorrectable word never matches.

A lookup reads all eight ways of its bucket. The lowest matching way wins.
The lookup's error flags are:

====== ================ =================================================
Bit    Flag             Set when
====== ================ =================================================
0      corrected        some way of the bucket had a corrected error
1      uncorrectable    some way of the bucket was uncorrectable
2      duplicate        two or more ways matched
====== ================ =================================================

Result actions
--------------

============ ================ =================================================
Action       Name             Meaning
============ ================ =================================================
0            DROP             discard the packet
1            POP              pop the terminating entry too, forward by next hop
2            SWAP             swap the terminating label
3            SWAP_PUSH1       swap, then push push label 0
4            SWAP_PUSH2       swap, then push push labels 0 and 1
5 to 12      (table)          passed as stored
13           TTL_EXPIRED      the top entry's TTL is 0 or 1
14           PAYLOAD          the stack ends in pop-only entries
15           STACK_EXCEPTION  four pop-only entries and no bottom of stack
============ ================ =================================================

Codes 13 to 15 are made by the resolver. A table word should not hold
them. If it does, they are passed as stored.

Resolution
----------

The resolver walks from entry 0. ``k`` is the number of leading pop-only
entries, at most ``d``. When ``k < d``, entry k is the terminating entry.
The first rule that applies gives the result:

1. The TTL of entry 0 is 0 or 1: TTL_EXPIRED.
2. ``k = d`` and one of the four entries has S set: PAYLOAD.
3. ``k = 4`` and none of the four has S set: STACK_EXCEPTION.
4. The label of entry k is 3 (implicit null): DROP.
5. Entry k missed, its map entry is invalid, or its lookup reports an
   uncorrectable word (error flag 1): DROP.
6. Entry k hit and its lookup reports no uncorrectable word: the action and
   fields of the matching word.

The lookups of entries below the terminating one are discarded, so an
uncorrectable word in their buckets changes nothing.

Rule 4 takes label 3 as of release 1.4. A downstream router advertises
implicit null but never sends it on a link, so a packet whose terminating
entry carries it is malformed. Releases 1.0 to 1.3.1 resolved it like
any other label. A DROP under rule 4 carries error flags 0, hit 0, and
zero swap, push and next-hop fields, whatever the lookup of entry k gave.
The statistics record is not affected: it consumes entries 0 to k and
reports entry k's lookup as it came back, so a stored key with label 3
shows hit 1 and its way in the record and hit 0 in the result. Label 3 in
a pop-only class is not terminating, and the walk goes on below it as
before. That is an entropy label after ELI, or a context label when the
prefix is 0 and context labels are enabled, so in the stack [7, 3, 5000]
entry 2 terminates. The other reserved labels (1, 4 to 6 and 8 to 15)
keep the class that the table gives and are never dropped by rule 4.

Rule 5 (rule 4 before release 1.4) takes an uncorrectable lookup as of
release 1.1. Release 1.0 forwarded on entry k's matching word even when
its bucket held an uncorrectable word, although the matching word may
itself be the damaged one, or the damaged way may hide a lower-numbered
match. A DROP under rule 5 carries the error flags of entry k's lookup as
they came back (zero when entry k was not looked up because its map entry
is invalid), hit 0, and zero swap, push and next-hop fields. A corrected
error alone (flag 0) still forwards. The statistics record is not
affected: it reports entry k's lookup as it came back, so a bucket with a
matching way and an uncorrectable word shows hit 1 and that way in the
record and hit 0 in the result.

Result
------

=========== ====================================================================
Bits        Field
=========== ====================================================================
15:0        tag
27:16       zero
43:28       next-hop index (rule 6, else zero)
46:44       TC of entry 0
54:47       TTL of entry 0 minus one, or zero if it was zero
74:55       push label 1 (rule 6, else zero)
94:75       push label 0 (rule 6, else zero)
114:95      swap label (rule 6, else zero)
117:115     error flags of entry k's lookup (rules 5 and 6, else zero)
118         hit (rule 6)
121:119     pop count, ``k``
125:122     action
127:126     kind: 0 for a result, 1 for a command reply
=========== ====================================================================

Statistics record
-----------------

Every packet, and no command, sends one record. The consumed entries are
entries 0 to k, or 0 to d - 1 when ``k = d``. The record is sent for
TTL_EXPIRED packets too, with the same consumed entries.

=========== ============================================
Bits        Field
=========== ============================================
15:0        entry 0
31:16       entry 1
47:32       entry 2
63:48       entry 3
79:64       packet length
95:80       tag
=========== ============================================

Each entry field is:

=========== ===================================================
Bits        Field
=========== ===================================================
2:0         way of the matching word, zero unless hit
10:3        bucket ``h[7:0]`` of the entry's key
13:11       bank of the entry's key
14          hit
15          consumed
=========== ===================================================

An entry that is not consumed reports zero in all 16 bits. A consumed
entry reports the bank and bucket of its key even when it was not looked
up. An entry whose map entry is invalid forms its key with the table ID
stored in that entry. A consumed entry reports the hit and way of its own lookup whatever the action, so a
TTL_EXPIRED packet reports the lookup of entry k as it came back. The key of a pop-only entry uses the table that its map copy gives, as
for any entry.

Commands
--------

A header with bit 168 set is a command. Commands travel through the same
pipeline as packets, in order with them, and each returns one reply on the
result port. A command takes effect after every header taken before it and
before every header taken after it.

=========== ======================================
Bits        Field
=========== ======================================
127:0       data
151:128     address
167:152     tag
168         1
171:169     reserved, ignored
175:172     opcode
=========== ======================================

======= ================ ================================== ==================================
Opcode  Name             Address                            Effect
======= ================ ================================== ==================================
1       MAP_WRITE        9:8 copy, 7:0 index                map entry = data[31:0]
2       MAP_READ         9:8 copy, 7:0 index                reply data[31:0] = map entry
3       WORD_WRITE       14:12 bank, 10:8 way, 7:0 bucket   payload = data[119:0], check bits computed
4       WORD_WRITE_RAW   14:12 bank, 10:8 way, 7:0 bucket   word = data[127:0], check bits as given
5       WORD_READ        16 half, 14:12 bank, 10:8 way,     reply data = corrected payload half,
                         7:0 bucket                         flags of that way
6       REG_WRITE        7:0 register                       register = data[31:0]
7       REG_READ         7:0 register                       reply data[31:0] = register
8       COUNTER_READ     16 clear, 14:12 bank               reply data = the bank's counters
======= ================ ================================== ==================================

Other address bits are ignored. The bank field has three bits, so a
command names banks 0 to 7, and bit 15 does not make a bank number of 8
or more. WORD_READ with half 0 gives payload bits
63:0 in reply data 63:0. With half 1 it gives payload bits 119:64 in reply
data 55:0, and zero above. Its flags are bit 0 (corrected) and bit 1
(uncorrectable) of that one way. An uncorrectable way gives its payload as
stored.

COUNTER_READ reply data:

=========== ==========================================================
Bits        Field
=========== ==========================================================
15:0        corrected count, saturating at 0xFFFF
31:16       uncorrectable count, saturating at 0xFFFF
39:32       bucket of the last uncorrectable word
42:40       way of the last uncorrectable word
43          a last uncorrectable word is recorded
63:44       zero
=========== ==========================================================

With the clear bit set, both counts and the record are zero after the
read. The counts come from the scrubber alone, and every error is counted
at most once in each pass over its bucket. A scrub read adds one to a
count for each way with a corrected or an uncorrectable error. A scrub
read that is repeated (see below) counts only the way that it hands to
the write-back buffer and the ways that a request wrote in the three
cycles after the read, and the repeat counts the rest that it finds. An
error that a command overwrites between a read and its repeat is not
counted. A corrected word is written back before the scrubber moves on,
so it is counted in one pass only, while an uncorrectable word is counted
in every pass. When one scrub read finds several uncorrectable ways, the
highest way is recorded.

Registers:

======= ========= ====== ===================================================
Index   Name      Reset  Fields
======= ========= ====== ===================================================
0x00    CONTEXT   0      11:0 context prefix, 12 context labels enabled
0x01    INFO      -      3:0 NUM_BANKS, read only
======= ========= ====== ===================================================

Unused register bits read as zero.

Reply:

=========== ==========================================================
Bits        Field
=========== ==========================================================
15:0        tag
79:16       data (zero for writes and for every status but OK)
116:80      zero
119:117     flags (WORD_READ only, else zero)
121:120     status
125:122     opcode
127:126     kind, 1
=========== ==========================================================

====== ============= ===========================================================
Status Name          Cause
====== ============= ===========================================================
0      OK
1      NO_BANK       bank number not below NUM_BANKS; nothing changes
2      BAD_ADDRESS   register index not in the table, or a write to INFO
3      BAD_OPCODE    opcode 0 or above 8; nothing happens
====== ============= ===========================================================

A command whose bank field names a bank at or above ``NUM_BANKS``
(WORD_WRITE, WORD_WRITE_RAW, WORD_READ or COUNTER_READ) replies with status
NO_BANK, zero data and zero flags. No word is written, no count or record
is cleared, and the command keeps its place in the order of replies. With
eight banks every bank field names a bank, so NO_BANK is returned only by
a block built with fewer, such as the four-bank derivative for bank fields
4 to 7.

Order and timing
----------------

Results and replies leave in the order their headers were taken.
Statistics records leave in the order their packets were taken. The two
outputs are independent: either may stall without stopping the other
until the block runs out of room.

With no bank conflict and ``res_ready`` high, a header taken at edge 0 on
an idle block shows its result on ``res_data`` with ``res_valid`` high
from edge 14, whichever banks its entries fall on. A command's reply shows
at the same edge. A packet with a third or fourth issue cycle shows its
result one or two cycles later. A packet's statistics record shows from
the same edge as its result.

A header taken shortly after others can wait up to two cycles for their
issue cycles, so its result shows from edge 15 or 16. Headers offered in
every cycle, for example, are taken at edges 0, 1, 2, 5, 7, 9 and so on,
one every two edges, and their results show 14, 15, 16 and then always 15
cycles after them. Where neither the header nor the two taken before it
has a bank conflict, the result shows no later than 16 cycles after the
header. A bank conflict (three or four entries of a packet on one bank)
delays that packet's result by one cycle for each entry beyond two on the
bank, and can delay the packets behind it by as much.

Every header holds an entry of the result queue, and every packet one of
the statistics queue, until its item leaves. No header is taken while
either queue has all its entries held, so a stalled ``res_ready`` or
``stat_ready`` stops the header port and nothing is lost. Each queue holds
16 entries.

With eight banks, random four-entry stacks of ORDINARY labels, and both
outputs always ready, the block takes a header every 2.06 cycles on
average (at most 2.1). With four banks it takes one every 2.22 cycles
(at most 2.25). The requirement gives no figure for five to seven banks,
and they are held to the four-bank limit of 2.25, since more banks only
remove conflicts.

Packets whose lookups all fall on one bank are taken every two cycles with
one lookup each and every four cycles with four, whichever the bank, once
the issue queue is full. With four lookups a packet the bank serves one
lookup in every cycle.

Where requests meet
-------------------

======================================================== ===============================================
Case                                                     Outcome
======================================================== ===============================================
A command writes a word or map entry that a lookup uses  acceptance order: a packet taken before the
                                                         command sees the old value, one taken after
                                                         it the new one
A command writes CONTEXT                                 classes of packets taken after it use the new
                                                         value
A scrub write-back is waiting and a request takes the    the request goes first, and the write-back
bank's cycle                                             waits for the next cycle without a request
The scrubber has read a corrected way and not yet        the command wins and the write-back is
written it back, and a command writes that way           cancelled, so the next scrub pass reads the
                                                         new word. A write to another way of the
                                                         bucket cancels nothing
A lookup reads a word with a single-bit error before     the result is the same either way, only the
or after the scrubber repairs it                         corrected flag differs: the order is free
Three or four of a packet's entries on one bank          extra issue cycles, no result is wrong
Back-to-back packets that conflict on one bank           each waits its turn, results stay in order
res_ready or stat_ready low for a long time              header port stops, nothing is dropped
A command to a bank at or above NUM_BANKS                reply with NO_BANK, nothing else happens
======================================================== ===============================================

The scrubber reads one bucket (all ways) in each cycle in which its bank
has no request and no write-back is waiting, in increasing bucket order
from bucket 0 after the clear, wrapping after 255. Three cycles after the
read, the lowest way with a corrected error is taken into a one-word
write-back buffer, provided the buffer is empty or is written in that
cycle. The buffer is written back in the next cycle in which the bank has
no request, through the write path of a request, so the check bits are
computed again. When a scrub read finds a corrected way that the buffer
can't take, or two or more such ways, the younger scrub reads in flight
are dropped and the bucket is read again once the buffer is free. A
bucket with k corrected ways is therefore read k times or more.

The repair bound is counted in idle cycles of the bank, which are the
cycles after the clear that follow an edge at which the bank sampled no
request. A word with a single-bit error is written back corrected, unless
a command overwrites it first, within 260 idle cycles from the edge that
stored the error, plus 5 for every other word that the buffer takes in
that time. Requests add cycles but never idle cycles, so the bound holds
whatever the pattern of requests. The 260 cover the reads of the other
255 buckets and of the word's own bucket, up to three idle cycles before
that read's corrected flags are known, and the write-back itself. Each other word adds its own write-back and at
most one repeated read, with up to three younger reads dropped. Unless
commands plant new errors, at most 2,047 other words can be taken, so no
word waits more than 10,495 idle cycles. For example, with a lookup in
every second cycle and no other error in the bank, a single-bit error is
repaired within 520 cycles.

With no traffic, a pass over all buckets takes 256 cycles, plus one for
each word written back and four for each write-back after the first in
one bucket. That is 512 cycles with one corrected way in every bucket and
at most 9,472 cycles with every word corrected.

Reset
-----

``rst_n`` is registered at the north edge before it reaches the logic,
and again beside each bank pair. The block is therefore reset at edge R,
the edge after the first edge at which ``rst_n`` is sampled low, and the
banks one edge after R. ``hdr_ready`` is gated by ``rst_n`` itself and is
low from the cycle in which ``rst_n`` falls until the clear is over, so no
header is taken at an edge at which ``rst_n`` is low, nor at edge R.

A result or statistics record can still be taken at the first edge at
which ``rst_n`` is low and at edge R. After edge R, ``res_valid`` and
``stat_valid`` stay low until the clear is over and new headers have come
through, and nothing taken before the reset is ever sent. The reset must
last at least one edge.

The clear starts when ``rst_n`` rises and lasts 256 cycles. It writes
every word of every bank to zero (valid clear, check bits zero) and every
map entry to zero. CONTEXT and the error counters are zero after reset.
``hdr_ready`` stays low through the clear and rises within 264 cycles of
the first edge at which ``rst_n`` is high.

The through-bus is not reset and keeps running during reset and the
clear, so the parser is never held off and no word is lost.

A header offered in the first cycle that ``hdr_ready`` is high after the
clear is taken like any other.

Packet data through-bus
-----------------------

The bus has two register stages, so a word reaches the output two cycles
after it is offered. A word taken with ``pkt_in_valid`` high at edge t is
on ``pkt_out_data``, with ``pkt_out_valid`` high, in the cycle after edge
t + 1, and the header editor takes it at edge t + 2. When ``pkt_in_valid``
is low at edge t, ``pkt_out_valid`` is low after edge t + 1 and
``pkt_out_data`` keeps its last value. The bus has no ready and
never stalls. ``pkt_out_valid`` is known from the second edge after
``pkt_in_valid`` is first driven.

Scan
----

With ``scan_en`` high the chains shift, every clock gate is open and the
SRAMs are disabled, so no table word changes. A scan session leaves the
state undefined: a reset, with its clear, must follow before traffic.

Bank interface
--------------

``mpls_bank`` is one table bank, hardened once and placed eight times in
the top and four times in the four-bank derivative. A
request sampled at edge t gives its response after edge t + 4, one
response per request, in order. Requests may come in every cycle.
At an edge at which ``rst_n`` is sampled low, ``rsp_valid``, ``rsp_hit``,
``rsp_way`` and ``rsp_err`` become zero, and no request sampled before
it responds. In every cycle without a response these four ports are
zero; ``rsp_data`` keeps its last value.

=============== ===== ===== ==================================================
Port            Dir   Width Use
=============== ===== ===== ==================================================
req_valid       in    1     request
req_op          in    2     0 lookup, 1 read, 2 write, 3 read counters
req_bucket      in    8     bucket
req_way         in    3     way (read and write)
req_key         in    36    lookup key; for a write, bit 8 raw and bits 7:0 check bits;
                            for read counters, bit 0 clear
req_wdata       in    120   payload to write
rsp_valid       out   1     response
rsp_hit         out   1     a way matched (lookup)
rsp_way         out   3     matching way (lookup), zero on a miss
rsp_err         out   3     error flags
rsp_data        out   120   lookup: the matching corrected payload, zero on a miss;
                            read: the corrected payload; read counters: the counters
                            in bits 63:0; write: zero
scan_en         in    1     scan shift enable
scan_in         in    5     chain inputs
scan_out        out   5     chain outputs
=============== ===== ===== ==================================================

A write with ``req_key[8]`` clear stores the payload with check bits
computed by the bank. With it set, the bank stores ``req_key[7:0]`` as the
check bits, unchanged, so single and double-bit errors can be planted. A
write is seen by every request sampled after it. For a read, ``rsp_err``
holds the corrected and uncorrectable flags of that way. A read, a write
and a read-counters request return ``rsp_hit`` and ``rsp_way`` zero, and a
write and a read-counters request return ``rsp_err`` zero.

After reset the bank clears its 256 buckets, one bucket (all ways) a
cycle, and the spine sends no request until the clear is over. During the
clear, and with ``scan_en`` high, the bank ignores ``req_valid``.
