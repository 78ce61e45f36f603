Bank bench as the bank's own bench
==================================

In releases 1.0 and 1.1 the bank's sign-off configuration named the top's
bench as its own (``mpls_lookup_tb`` with the spine's sources, the bank
seen at ``dut.bank[0].u_bank``), and the bench at the bank's ports
(``tb/mpls_bank_tb.sv``) was an extra bench. With the release bars only a
configuration's own bench counts for coverage and mutants. The top's
bench drives the bank only through the spine, which takes a response only
with ``rsp_valid`` and reads ``rsp_hit`` only for lookups, so two bank
mutants stayed survivors in make-signoff-4: 23 (``rsp_err`` left out of
reset) and 100 (``rsp_hit`` set on a response that is not a lookup), for
96.7% and 95%. The bank bench catches both (run bank-mutants-xb).

Change
------

``designs/mpls_bank.json`` now names ``mpls_bank_tb`` as the bench, with
the runs ``workload``, ``responses``, ``errors``, ``reset`` and
``scrub``, and ``signoff/mpls_bank.toml`` has the top's bench with its
twelve runs as ``[[extra_bench]]``. The RTL did not change. Two runs were
added to the bank bench, both written from the bank interface and the
scrubber's rules in the interface specification. The testbench notes
(Testbench, Bank bench) describe them.

The top counts each bank at the power of the bank's own run, so the
bank's workload decides part of the top's power. A first workload (512
words, 2,000 back-to-back lookups, then 6,000 cycles with a lookup in one
of four) gave 89.064 mW against 85.103 mW from the top's ``workload`` run
on the same layout (runs bank-power-1.2b and bank-power-1.2a). Eight banks
at +3.96 mW would move the ECO top's recorded 728.8 mW by about 4.3%,
beyond the record check's 2%. The ``workload`` run now gives the bank the
traffic that bank 0 takes in the top's ``workload`` run: 24 words written,
1,336 lookups in 8,414 cycles with 86% hits, counted at the bank's ports
in a scratch copy of the top's bench that was not kept. The bank bench
holds the request fields between requests, as the spine's request
registers do. It gave 85.218 mW (run bank-power-1.2c), 0.14% above the
top's run, and the run also checks that 256 back-to-back lookups are
answered one a cycle (``FIGURE lookups_per_cycle``).

With the bank bench and its first four runs alone, the bank's own bench
caught 28 of 30 and 17 of 20 (93.3% and 85%, run bank-function-1.2a).
Mutants 1 (one column of the SEC-DED correction in way 2), 8 (the bucket
compare that cancels a scrub write-back), 101 and 109 (the write-back
enable) and 106 (the scrub pointer's advance) were caught only by the
top's ``sweep`` run. The ``scrub`` run plants a single-bit error at every
bit position of every way, lets the scrubber make its passes and then
requires every word repaired and the counters exact. It catches 1, 101,
106 and 109. Mutant 8 stays a survivor of the bank's own bench: to reach
it, a write must land in the three cycles between a scrub read of a
corrected word and its write-back, and the scrub pointer is not seen at
the bank's ports.

The draw of the twenty control mutants differed between runs of the same
sources in one place, number 102: the reset value of the request valid
register in bank-function-1.2b and bank-signoff-record-1.2, the write-back
enable in bank-release-1.2 (caught by ``scrub``), and the last
uncorrectable word's record in bank-signoff-record-1.2a, where only the
top's ``saturation`` run caught it. The ``scrub`` run now also plants two
uncorrectable ways in bucket 200 and checks the record (bucket 200, way
5), which no run of the bank bench checked before. No later draw put that
mutant at 102, so this check is not yet seen to catch it. A copy of the
bench that expects way 2 and at least 40 counts fails on the RTL at both
counter reads.

Runs
----

Every run read the bank's layout as the build folder held it (built at
20:27 that day, 11,727 synthesized cells as in the 1.1 row), and none
rebuilt it.

=========================== ======================================== ================================================
Run                         Command                                  Result
=========================== ======================================== ================================================
bank-power-1.2a, b, c       ``--only power``, -j 4                   85.103, 89.064 and 85.218 mW
bank-function-1.2a          ``--only lock,design,bench,coverage,     SIGNOFF PARTIAL, 5 passed; own bench alone
                            mutants``, -j 4                          93.3% and 85%
bank-gatesim-1.2a           ``--only gatesim``, -j 2                 8 of 8 runs pass on both netlists
bank-function-1.2b          as bank-function-1.2a, with ``scrub``    5 passed; own bench alone 96.7% and 100%
bank-gatesim-1.2b           as bank-gatesim-1.2a, with ``scrub``     10 of 10
bank-signoff-record-1.2a    ``--record``, -j 6                       SIGNOFF PASS, 28 passed; own bench alone 96.7%
                                                                     and 95% (8 and the record mutant)
bank-signoff-record-1.2     ``--record``, -j 6, with the record      SIGNOFF PASS, 28 passed; own bench alone 96.7%
                            check in ``scrub``                       and 100%; the row of ``runs/signoff.csv``
bank-release-1.2            ``--release``, -j 6                      SIGNOFF PASS, 29 passed; mutants 96.7% and 100%,
                                                                     branches 95.5%, record 15 of 15 within 2%
=========================== ======================================== ================================================

Each command is ``signoff run signoff/mpls_bank.toml`` with the options
given and its own ``--out`` folder. Both record runs wrote the same bank
row. Excerpt of bank-signoff-record-1.2::

    PASS  bench        8 of 8 items passed, 235 s
    PASS  power        3 of 3 items passed, 240 s
    PASS  gatesim      10 of 10 items passed, 365 s
    PASS  ir           2 of 2 items passed, 402 s
    PASS  mutants      2 of 2 items passed, 431 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mpls_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpt of bank-release-1.2, with the release bars::

    PASS  coverage     3 of 3 items passed, 325 s
    PASS  power        3 of 3 items passed, 375 s
    PASS  mutants      2 of 2 items passed, 412 s
            note: survivor 8 (all): rtl/mpls_bank.sv:266: request_bucket[0] inverted in 'request_bucket == access_scrub_bucket', in the logic of data_cancel (Yosys's $eq, pin A, bit 0 of 8)
    PASS  ir           2 of 2 items passed, 476 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mpls_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its coverage item reads ``95.455 % (at least 90), 42 of 44 covered; not
rtl/mpls_bank.sv:343 (cond_then), rtl/mpls_bank.sv:344 (cond_then)``: the
two counts held at 0xFFFF, which only the top's ``saturation`` and
``counters`` runs reach.

Before and after
----------------

=============================== ======================== ========================
Figure                          make-signoff-4           bank-signoff-record-1.2
                                (top's bench)            and bank-release-1.2
=============================== ======================== ========================
Mutants at the release bars     96.7% and 95%            96.7% and 100%
Mutants with both benches       100% and 100%            100% and 100%
                                (bank-mutants-xb)
Lines and branches              100% and 100%            100% and 100%
Branches at the release bars    100%                     95.5%
Power at TT                     85.1 mW                  85.2 mW
Static drop                     0.187%                   0.187%
Setup SS, hold FF               +35.5 and +6.1 ps        +35.5 and +6.1 ps
Bench figures in the row        the top's rate, latency  ``lookups_per_cycle`` 1
                                and workload window
=============================== ======================== ========================

The bank's row in ``runs/signoff.csv`` lost the top's five bench figures
(2.059 cycles a packet, 14 cycles, spread 0 and the workload window) and
gained ``bench_lookups_per_cycle``. Its power moved from 85.1029 to
85.2184 mW. Every other figure is unchanged.

Not run
-------

The top was not signed off again. Its next run counts each bank at
85.218 mW, about 0.9 mW more in all, which we expect within the record
check's 2% of the ECO top's row (728.8 mW). That is an estimate, not a
run. With the release bars the bank's own bench covers 95.5% of the branches,
above the 90% bar. The bank bench does not drive either count to 0xFFFF,
and it does not reach mutant 8; both are left to the top's bench.
