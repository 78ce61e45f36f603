Design review
=============

The findings below are those of the design review of the plan, held
against the requirements before design work. Each came with a concrete
failing case. The plan, and then the specification,
carry every fix. The last column names the bench run (``+test=NAME`` of
``mpls_lookup_tb``) or the flow step that covers the finding.

A second reading of the plan against the requirements gave findings 14
and 15. Both held for the plan as written and are fixed in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's SRAM models OR a write into the old word. Way 3 updated
       from label 0x00010 to 0x00001 would hold 0x00011 and miss, and the
       reset clear would leave unknown words behind.
     - serious
     - Own simulation models of both SRAMs, in which a write replaces the
       word, as the Liberty ``memory_write`` states. They are the macros'
       models in the sign-off configuration.
     - ``config`` (a word overwritten with one that clears bits, read back
       and looked up); the four-state reset simulation (``make
       reset-xcheck``), with no unknown output or result after the clear
   * - 2
     - With prefix 0xABC, the stack [7, EL 0xABC05, 3000] took the entropy
       label as a context label. In [context 0x00F42, 7, EL, 5000] the
       label 5000 was looked up in the interface's table.
     - serious
     - Each entry is classified once, when the header is taken, and the
       class travels with the packet. Map copy i is indexed by the nearest
       context label above entry i with only pop-only entries between.
     - ``classes``
   * - 3
     - Through-bus beats at edges 10 and 15: with both stages enabled by
       ``pkt_in_valid``, stage 2 took beat X at edge 15, not 11.
     - serious
     - Stage 2 is enabled by stage 1's valid. The valid flops are not
       gated.
     - ``throughbus`` (random gaps, every beat checked at exactly two
       cycles)
   * - 4
     - A packet with three entries on bank 3 needs edges 3 to 5. The next
       packet, taken before the first one's banks were known, also wants
       bank 3 at edge 5.
     - serious
     - An issue queue of three packets after the hash register, passed
       straight through when empty. ``hdr_ready`` falls while three headers
       are taken and not yet fully issued, which counts those still on
       their way to the queue. Four entries were first chosen, but then
       headers taken back to back waited three issue cycles and their
       results came 17 cycles after them. With three the wait is at most
       two cycles and the latency at most 16 (plan, Pipeline).
     - ``conflicts``; the bursts and the latency figure of ``workload``
   * - 5
     - A credit is held about 16 cycles, so eight queue entries just
       sustain two cycles a packet, and one more stage in the loop misses
       the rate.
     - serious
     - Result and statistics queues of 16 entries. The plan derives the
       depth from the latency and the credit return.
     - ``workload`` (``cycles_per_packet``); ``backpressure``
   * - 6
     - The rate limit of 2.1 cycles a packet cannot hold below eight banks
       (2 + (4N-2)/N^3 gives 2.10 at six and 2.14 at five).
     - serious
     - The limit holds for eight banks. A lower bank count after synthesis
       re-sets the limit for that count.
     - ``workload`` at the chosen ``NUM_BANKS``, and at four and six banks
       against 2.25 (``make bank-count``)
   * - 7
     - Banks draw about 2 W/mm2. Scaled from the kit's measured case, the
       top's drop over a bank reaches about 2%, above its planned share.
     - serious
     - Split of the 2% as 0.3% in the bank and 1.7% at the top, dense M8
       and M9 straps over the banks, supplies fed at the chip's bump
       sites.
     - sign-off ``ir`` at both levels. Bank: 0.187% against 0.3% (runs
       bank-ir-1 and bank-signoff-3; the first run, bank-signoff-1, read
       0.79% before the M5 straps were placed by the rows they feed).
       Top, fed at the requested bump grid: 1.44% on VDD and 1.23% on VSS
       against 1.7% (layout top-final-e; layout top-final-d read 2.49% at
       the context maps before their straps reached M8). Closed at both
       levels for that grid; the chip's real bump sites are not known.
   * - 8
     - A prefix write changed the class of packets already in flight at
       one stage but not at another.
     - minor
     - Covered by finding 2: classes are computed once and carried.
     - ``classes`` (CONTEXT written between two packets that use it)
   * - 9
     - A duplicate key in ways 2 and 5 and a single-bit error in way 6
       could not both be flagged in two error bits.
     - minor
     - Three error flags.
     - ``errors``
   * - 10
     - An uncorrectable word is counted on every scrub pass, so a 16-bit
       counter wraps and the word cannot be found.
     - minor
     - Saturating counters, and the bucket and way of the last
       uncorrectable word.
     - ``errors`` (planted double-bit error, repeated counter reads)
   * - 11
     - With fewer than eight banks, a command to a missing bank had no
       defined reply.
     - minor
     - The reply's status is NO_BANK.
     - ``config`` at four and six banks (``make bank-count``)
   * - 12
     - Placed utilization rises above the synthesized figure (scan flops,
       taps, hold buffers), so an outline set from synthesis gives about
       65%.
     - minor
     - Utilization is set and measured on the placed, scan-inserted
       design with taps.
     - the floorplan check (``make check-floorplan``) at placement, 62.5%
       after routing
   * - 13
     - With five to seven banks the multiply after the hash overruns the
       context-map cycle at SS.
     - minor
     - Register the hash before the multiply when ``NUM_BANKS`` is not a
       power of two.
     - placed timing at SS at the chosen ``NUM_BANKS``
   * - 14
     - After the reset clear every map entry is invalid with table ID 0.
       A packet on interface 5 with label 1000, where key {0, 1000} is
       loaded but map entry 5 is not, could either fall back to the
       platform space and be forwarded, or miss.
     - serious
     - An invalid map entry forces a miss for the entry it governs. That
       entry is not looked up. The platform space needs a valid map entry
       with table ID 0.
     - ``classes`` (invalid map entry, platform space with and without a
       valid entry)
   * - 15
     - A reset of this block alone, while the parser sends a packet word
       every cycle, cleared the through-bus valid flops and lost every
       word in the two stages and all words sent during reset. The bus has
       no ready, so the parser cannot be held off.
     - serious
     - The two valid flops are not reset, and the bus runs during reset
       and the clear.
     - ``reset`` (through-bus checked across resets of 1 to 20 edges)

Release 1.1
-----------

Release 1.1 drops a packet whose terminating entry's lookup reports an
uncorrectable word (rule 4 of the interface specification's resolution),
and is made as an ECO on the routed 1.0 top. Before the RTL patch was
written, the new rule and the ECO's method were read against the
requirements and the interface specification, with the same aim of
finding concrete failing cases. Findings 16 to 22 came from that reading,
with the patched and the 1.0 synthesis, an equivalence run between them,
and a random simulation of both netlists. The ECO targets named below are
those of release 1.1 (commit e3b46e8); main no longer has them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - Random simulation finds the changed registers only by chance. A
       changed result bit differs on one random vector in 64, and 64
       vectors flagged 33 of the 81 changed registers.
     - serious
     - The changed registers come from the equivalence checker, with
       registers paired by name, and the simulation (8,192 vectors) must
       name exactly the same ones, or the ECO stops.
     - ``make eco-difference`` and ``make eco-patch`` (81 registers,
       ``u_resolver.result_data`` bits 28 to 43, 55 to 114, 118 and 122
       to 125)
   * - 17
     - A net of the routed design taken as equal to a new net on its
       simulated values alone can be wrong: with 64 vectors, 69 of the
       144 new functions matched some old net. Nets that are almost
       always 0, tie nets and the scan enable (0 in the comparison)
       match far too easily.
     - serious
     - Only nets whose 8,192 simulated values hold at least one in 64 of
       either value are reused, never a scan-enable or clock net, and the
       patched netlist is proved equal to the new synthesis before any
       wire changes.
     - the proof inside the ECO stage (``flow/eco/eco_apply.tcl``), and
       sign-off's equiv and rtl checks of the ECO configuration
   * - 18
     - Both syntheses number gates and nets from one counter, and the
       patched one renumbers the whole netlist: 21,738 of its net names
       exist in the routed database on other nets. A copy under the new
       names would join unrelated nets.
     - serious
     - Every new cell and net takes the prefix ``eco11_``, and both the
       patch generator and the layout script stop if a name they create
       exists.
     - ``make eco-patch`` and ``make eco-layout`` (no clash; no fault
       case was run)
   * - 19
     - Copying the changed registers' whole fan-in cones takes 236 cells
       and select nets of fanout 126, which the layout has split into
       buffered branches.
     - minor
     - The patch is found as substitutions: the fewest routed nets that,
       given one new function, mend every changed register and disturb no
       other point. Two nets (the select that the 81 registers' gates
       share, split in two by the layout) take the new function; five
       cells are added and two removed.
     - ``make eco-patch``; sign-off's frozen check (cells added 5,
       removed 2, moved 0, nets rerouted 12)
   * - 20
     - The start database was rewritten while it was read, and an older
       layout had hold delay cells in front of five of the changed
       registers, which a patch that reconnects at the register input
       would remove.
     - minor
     - The ECO copies the 1.0 top's final database with its checksum into
       its own folder and starts from that copy, which is also the frozen
       check's start. The patch reconnects at the select net's driver,
       ahead of every register input and delay cell.
     - ``make eco-start`` (``SHA256SUMS``); sign-off's slack check at FF
       in both modes
   * - 21
     - Two cases of the bench's ``errors`` run expected the 1.0 result, a
       forward with an uncorrectable way beside the matching word.
     - serious
     - Both now expect DROP with hit 0 and the error flags, and the
       statistics record with the lookup's hit and way.
     - ``errors`` and ``uncorrectable`` of the patched bench
   * - 22
     - The new rule's wording took the error flags "as they came back"
       also for an invalid map entry, where nothing is looked up, and
       left the result's hit against the statistics record's unstated.
     - minor
     - The specification gives zero flags when entry k was not looked up,
       and states that the record keeps the lookup's hit and way while
       the result's hit is 0.
     - ``classes`` (invalid map entries) and ``uncorrectable``


Four-bank derivative
--------------------

Release 1.2 adds the top at ``NUM_BANKS`` = 4 around four released banks,
on an outline of 440.64 by 374.76 um, and before its floorplan script was
written the plan's section on it was read against the requirements, the
interface specification, the integration notes, the top's RTL and layout
scripts, the floorplan check, the bank's abstract and the derivative's
limits. Nothing was built, simulated or timed at four banks for this
reading, so the figures below are computed from those files and from the
eight-bank runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The top's geometry (``flow/top/geometry.tcl``) fixes four pairs and
       takes the die's width from the aspect of 1.7. With two pairs the
       height is 374.76 um and the width 221.184 um (128 steps of
       1.728 um), less than the two bank columns (2 x 121.986 =
       243.972 um), so the spine comes out 22.8 um negative and the core
       inverted. Left at four pairs, the four banks stand at the two
       northern pair heights (y = 566.784 and 379.584 um) of a die of
       330,268 um2, outside the goal of 163,000 to 167,500 um2.
     - serious
     - The derivative's geometry counts the pairs from the ``mpls_bank``
       instances, keeps the width at 440.64 um (255 steps of 1.728 um)
       and derives only the height: 2 x 5.184 + 187.2 + 177.12 =
       374.688 um, or 374.76 um in 347 rows of 1.08 um. The spine stays
       between x = 121.986 and 318.654 um, and the pairs stand at
       y = 192.384 and 5.184 um. With eight banks the same rules give
       440.64 by 749.52 um, as before.
     - sign-off's ``die_area_um2`` goal of the four-bank configuration
       (165,134 um2); ``make derivative-floorplan``
       (outline 440.640 x 374.760 um); the eight-bank floorplan and
       placed DEFs equal by checksum to a build of 33f9744
   * - 24
     - The floorplan check passes the top's aspect only between 1.6 and
       1.8. The derivative's outline is 374.76 / 440.64 = 0.85 times as
       tall as wide, so ``make check-floorplan`` fails on the correct
       floorplan.
     - moderate
     - The check takes the expected outline from each level, 440.64 by
       374.76 um with four banks for the derivative
       (``LEVEL=mpls_lookup_4banks``), and its fault case runs on the
       derivative's placed DEF.
     - ``make derivative-floorplan`` and ``derivative-floorplan-fault``
       (a turned bank fails ``macro_orientation``)
   * - 25
     - The plan keeps the parser and the header editor at the eight-bank
       top's pin positions, but the pin script gives only regions (spine
       x = 122.986 to 317.654 um, band 195.32 to 245.32 um, centre 218.32
       to 222.32 um) and the pin placer sets each pin after placement.
       Between layouts top-final-j and top-final-k6 the pins moved by up
       to 17 um on the same floorplan, so a new placement puts
       ``hdr_data``, ``res_data`` and ``stat_data`` bits elsewhere. The
       regions do hold the pins. The north edge has 794 (``hdr_*`` 178,
       ``pkt_in_*`` 577, ``clk``, ``rst_n``, ``scan_en`` and 36
       ``scan_in``) and the south edge 841, against 814 and 861 at eight
       banks, and the band has 1,041 M5 and 781 M7 tracks for the 577
       bus pins.
     - moderate
     - The derivative places every signal pin on the layer and at the x
       of the released top's abstract (layout top-eco-1.1). Scan chains 0
       to 35 keep the pins of chains 0 to 35, and the places of chains 36
       to 55 stay empty.
     - ``make check-derivative-pins`` (1,635 pins at the top's places,
       the list checked against the top's final DEF) and its fault case,
       ``check-derivative-pins-fault`` (``clk`` moved)
   * - 26
     - At eight banks the mean clock arrival at the top's registers is
       591.7 ps at SS (make-signoff-3), set by a trunk that reaches the
       south pair's bank clock pins (y = 93.75 um, about 752 um of route
       from ``clk``) 220.3 ps ahead of that mean. At four banks the
       farthest bank clock pin is about 378 um away, and at the same
       0.49 ps a micron the mean falls to about 407 ps at SS, an
       estimate. A chip that keeps the eight-bank block's early edge in
       the same column then clocks our registers about 185 ps ahead of
       the parser's, which takes that much from the 389 ps that the input
       ports have inside (``hdr_data`` had +0.8 ps on layout
       top-final-e), and the same from the header editor's hold at our
       outputs.
     - moderate
     - The derivative's integration notes give its own mean arrival at
       SS, TT and FF from sign-off's clock check, its timing views carry
       their own insertion delays, and the notes state that the chip's
       tree must be balanced again for the derivative.
     - sign-off's clock check of the four-bank configuration, its
       hand-off views, and the derivative's section of the integration
       notes (MPLS label lookup: integration notes, Four-bank
       derivative)
   * - 27
     - The bump feed points are written and checked only in the
       eight-bank sign-off configuration (``make bump-sources``, ``make
       check-bump-sources``). At the requested grid the derivative's die
       holds 63 VDD bumps (9 by 7, rows at y = 25 to 325 um) and 56 VSS
       bumps (8 by 7, rows at y = 50 to 350 um). VDD's last row stands
       49.76 um from the north edge, against 24.52 um at eight banks,
       below the north end of the northern banks and the upper context
       maps (y = 324.24 to 366.24 um), so the eight-bank drop of 1.187%
       on VDD does not carry over.
     - minor
     - Feed points of the four-bank layout go into the derivative's
       sign-off configuration, with their own check and its fault case,
       and the drop is read there against 1.7%.
     - ``make check-derivative-bump-sources`` and its fault case;
       sign-off's ``ir`` of the four-bank configuration, which read 1.89%
       on layout top4-a and 1.41% on layout top4-b
   * - 28
     - The interface specification says the bank is placed eight times,
       that ``NUM_BANKS`` is 8 as built, and that NO_BANK comes only from
       a block built with fewer banks. The four-bank product answers
       every WORD_WRITE, WORD_WRITE_RAW, WORD_READ and COUNTER_READ with
       a bank field of 4 to 7 (address bit 14 set) with NO_BANK, its INFO
       reads 4, and bit 13 of each bank field in its statistics records is
       0. The integration notes give 56 scan chains, the outline of
       440.64 by 749.52 um, 135 and 112 bumps and the eight-bank clock
       figures.
     - minor
     - The specification names both builds, eight banks and four in the
       derivative. The derivative gets integration notes of its own with
       36 chains (0 to 15 the spine's, 16 + 5b to 20 + 5b those of bank
       b), its outline, pins and clock figures.
     - ``config`` at four banks (``make bank-count`` and ``make
       derivative-bank-count``) and the derivative's own bench in
       sign-off; the interface specification (Ports, Commands, Bank
       interface) and the integration notes name both builds
   * - 29
     - Found after release 1.2. The gather stage read the bank responses
       by the descriptor's three-bit bank number, so at four banks
       ``response[arriving.bank]`` could read past the end of the four
       responses, and past the fifth to seventh at five to seven banks.
       No lookup or command reaches it, because a captured bank number is
       always below the bank count, but the RTL left the value there
       undefined. The reference written from the RTL for equivalence held
       an x there, and the derivative's equivalence with x held to every
       value stayed undecided after 600 s, so it was proved only with x
       taken as don't-care.
     - minor
     - The bank number is read only as wide as the bank count needs (two
       bits at four banks, three from five to eight), over the responses
       padded to a power of two, whose slots above the last bank hold
       zero. At eight banks the stage is unchanged, and a formal
       comparison of the old and new stage at eight banks proved them
       equal.
     - The reference written from the RTL at 4, 5, 6, 7 and 8 banks has no
       undefined read (it named the gather stage at 4 and 6 banks before
       the fix); the derivative's equivalence with x held to every value
       (``make derivative-equivalence``); the bench at four and six banks
       (``make bank-count``), and sign-off's bench at eight banks and in
       the derivative

The rest of the derivative held in this reading. The spine's rows cover
196.668 x 372.6 = 73,278 um2, and even the eight-bank top's 7,266 um2 of
cells (make-signoff-3) would fill under a tenth of them, far below the
placement density of 0.60. Placed by the eight-bank rules, the context
maps stand in two columns against the middle band (x = 186.96 to 195.32
and 245.32 to 253.68 um) from y = 281.088 to 366.24 um, with their 2 um
halos 5.44 um below the core's top edge and clear of the header admission
region (x = 205.32 to 235.32 um, y = 360.76 to 372.76 um). The power
script stops unless the maps stand in exactly two such columns. The
middle of the spine falls in the channel between the pairs (y = 182.304
to 192.384 um), the lower maps' south edges stand 94 um above it, and no
bank's port registers stand more than about 137 um from it vertically,
against about 324 um at eight banks. The through-bus stages at 70% and 30% of the
height come to y = 262.3 and 112.4 um, each 112.4 um from its pins and
149.9 um apart, so the bus keeps its two cycles on shorter wires. Its
inputs had the eight-bank top's least hold margin (+4.2 ps flat on
layout top-final-k6, with 225 um of wire), and the shorter wire takes
part of it, which the first four-bank flat timing will show. The pins
of ``rst_n`` and ``hdr_ready`` and the admission region keep their places
at the north edge's centre, so the path between them is unchanged. In
function, the hash gives ``h[31:30]`` as the bank (key ``{0x0001,
1000}``, bank 2), the latency is 14 cycles on every bank, and random
stacks ran at 2.218 cycles a packet against 2.25 (``make bank-count`` at
commit 9fb80f4).

Release 1.3: spare cells
------------------------

Release 1.3 lays out the bank, the top and the derivative again with
clusters of spare cells. The plan's section on them and the first draft
of the insertion stage were read against the requirements, the plan's
respin section, the interface specification and sign-off's rules before
the stage was committed. The figures come from short timing runs on the
kit's Liberty, from the 1.2 layouts and from a first trial bank with the
draft stage (``build/bank13``, cluster clock pins tied low). Each fix is
in the plan and the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - A spare flop whose clock pin is tied low has no clock, and
       sign-off's constrained check needs check_setup to be clean. The
       trial bank read 46 register clock pins without a clock in both
       modes, and neither case analysis nor a disabled arc on the pin
       cleared it. The report is true, so it is no tool fault.
     - serious
     - Each cluster gets a clock gate (``ICGx1``) on the clock net before
       the tree, with its enables tied low, and the cluster's two flops
       take its gated clock. They are timed but never see an edge, and an
       ECO that takes a flop ties the gate's enable to the one it needs.
     - Sign-off's constrained check on the second trial bank (19 of 19
       items) and in every whole run; the own spare check follows each
       gated clock to its two flops
   * - 31
     - The draft tied only pins of signal use, and the flop's ``CLK`` has
       clock use in the LEF, so 46 clock pins floated (the router's
       repair log: 46 floating pins). LVS cannot see a pin without a net.
     - serious
     - Every input is connected, clock pins included.
     - Own spare check, rule ``inputs`` (no spare input without a net)
   * - 32
     - In the bank the channel-release step places globally once more
       after the stage had run, and the clusters moved with it: 9 of 23
       clusters had no logic cell within 5 um, and the longest route to a
       cluster was 44 um against the 40 planned.
     - serious
     - The stage runs after the last global placement and the first
       repair, before detailed placement, at every level.
     - Own spare check on each final layout (median and longest route)
   * - 33
     - The top keeps exclusive placement regions until the tree (bus
       stages, admission, bank port strips, output queues). A cluster
       anchored in one is in no group, so the legaliser must push it out.
       K-means on the 1.2 top put 8 of 76 centres in the output queues'
       region alone.
     - serious
     - A cluster anchored in a region joins that region's group.
     - The stage's log (clusters in placement regions) and the own spare
       check's distances on both tops
   * - 34
     - The floorplan check required every scan flop on a chain, and the
       scan-shift check counted every ``SDFH``, spares included (46 in the
       bank, 478 at the top with the banks').
     - serious
     - Both count spare flops apart, and the floorplan check requires
       their scan inputs on their tie nets. Stitching skips spare names.
     - ``make check-floorplan`` and ``make scan-shift`` at each level
   * - 35
     - The plan froze M1 for a metal-only ECO, but the router routes on
       M1 too: the 1.2 bank has M1 wiring on 15,799 nets, and every tie
       net of the trial bank has some. At the top M8 and M9 carry only
       power.
     - major
     - An ECO may change signal routing on M1 to M7 (M1 to M6 in the bank)
       with V1 to V6; everything below M1 and the cells' own M1 shapes
       stay, and M8, M9 and their vias are named as frozen.
     - Plan, Spare cells; the metal-only ECO of release 1.4
   * - 36
     - "The router is kept off the other nets" cannot be enforced, since
       fixed wires stall the router and the detailed router rips up
       neighbours in its repair windows.
     - minor
     - Other nets may be rerouted; their count is held to sign-off's
       ``nets_rerouted`` figure and their wires are compared with the
       start in the ECO's own step.
     - Release 1.4's ECO record
   * - 37
     - Clocking a spare flop from "the nearest leaf": 95.7% of the bank's
       flops and 94.3% of the top's sit behind clock gates, so the nearest
       leaf would give a new flop an unrelated enable. The nearest ungated
       leaf driver stands up to 99.6 um from a logic cell in the bank, and
       a BUFx4 leaf slows all its sinks by about 4 ps at SS for 3.5 fF.
     - major
     - The cluster's own gate clocks its flops (finding 30). The gate is a
       balanced sink of the tree, and no leaf gains load in an ECO.
     - Plan, Spare cells; the own spare check's gated-clock rule
   * - 38
     - The own check's fault case, one cluster removed, passes when the
       cluster removed is not the one serving the farthest cells: only 6
       of 23 single removals broke the bank's distance limit.
     - minor
     - The check also holds each cluster's exact mix and the cluster count
       that the stage's formula gives on the logged placement count, and
       the fault case removes the cluster whose loss lengthens the longest
       route most.
     - ``make check-spares-fault`` at each level
   * - 39
     - The plan mapped 1.1's fix onto two inverters, a NOR2 and a NAND2
       for the OR3, and a NOR2 or NAND2 with an inverter for each OR2,
       which needs four inverters and up to three NOR2 against a
       cluster's two and one.
     - minor
     - The plan gives a mapping that fits one cluster with six spares.
     - Plan, Spare cells
   * - 40
     - The plan gave 1.3 um2 for a scan flop and 85 um2 for the bank's
       spares. ``SDFHx1`` is 0.36 um2 and 23 clusters of the draft took
       42.6 um2, and the cell area then rises about 1.9% against the
       record check's 2%.
     - minor
     - Figures corrected; the 1.3 rows of the record are written again by
       a recorded run before any run is compared with them.
     - Own spare check (utilisation with and without the spares);
       ``make signoff RECORD=1``
   * - 41
     - The draft left the spares' supply pins unconnected until the final
       stage's global connection, so checks on the placed, tree and routed
       databases saw them off the supplies.
     - minor
     - The stage connects the supplies when it has placed the clusters.
     - The stage's log; sign-off's grid and placement checks

Release 1.3.1: pins and budgets
-------------------------------

Two faults passed their steps in release 1.3 and were found by reading
its results.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - The eight-bank top's pin placer set its pins again from the 1.3
       placement (median 9.6 um, up to 82 um, 727 of 1,675 pins on the
       other of M5 and M7), while the pin check compared the derivative
       with the top, not each top with the places handed over with 1.0.
     - serious
     - Both tops draw their pins from the one list of 1.0's places, box by
       box from the die's edge; the check holds each top to the list.
     - ``make check-pins`` on both tops and its fault case; the abstract's
       PIN sections against 1.2's hand-off (record top-1.3.1)
   * - 43
     - The derivative's response hold budget missed by 2.1 ps at
       ``bank[1]`` at SS, and flat timing passed on flat slack alone. The
       capturing registers stand behind the port's response clock gate,
       38 to 48 ps after the mean at SS.
     - serious
     - Flat timing fails on any budget miss that signoff/pending does not
       list. Each response gate takes its clock one tree buffer up.
     - ``make flat-timing``, ``make derivative-flat-timing`` and
       ``make flat-budget-fault``; layouts top-1331c and top4-1331c
   * - 44
     - The M7 pins of the derivative, placed by their centre, were 70
       database units tall against the list's 69 and stood 1 nm past the
       die's north edge.
     - minor
     - Pins are drawn from the die's edge inward.
     - ``make check-pins`` (pin size)

Release 1.4: metal-only ECO, before the script
----------------------------------------------

The plan's sections on spare cells and on the 1.4 ECO, the interface
specification's rule as of 1.4 and the patches in eco/ were read against
the requirements before any ECO script was written. The figures come from
the 1.3 netlists, the kit's SS Liberty (NAND2x1 about 5.1 ps a fF, one
spare level with its local wire about 26 ps) and the spare clusters of
1.3. Release 1.4 was then laid out again at every level from RTL that
carries the rule in the form of row 47, so no ECO stage was written. The
rows stand as found, and those marked "not needed" close with the
respin, since every register of the RTL, the four compares included, is
scanned and placed by the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - The netlist compares no label with 3, so the fix takes about 22
       spare gates at eight banks (8 NAND2, 8 NOR2, 3 INV, 2 AOI22, 1
       OAI22) and 24 at four. A cluster holds one NOR2: even with AOI22,
       OAI22 and AO22 standing in, three clusters give 18 two-input cells
       for 19 functions, so at least four clusters are needed, five at
       four banks.
     - serious
     - Map onto the clusters' complex gates and count the complete
       clusters within reach of ``u_header.stage[44]`` on the 1.3.1
       database before choosing a mapping.
     - not needed (respin)
   * - 46
     - The fix lies six to seven spare levels deep, about 150 to 190 ps
       before routes, and 300 ps or more with legs near the 70 um limit,
       against a classify stage with +55.5 ps (top-1331c). A single spare
       at 70 um also costs 110 to 130 ps at SS rather than the plan's 85.
     - serious
     - The flag cannot be formed in the classify stage. Re-derive the
       spare costs from Liberty in the plan.
     - not needed (respin)
   * - 47
     - The plan's fallback, a spare flop carrying the finished flag one
       stage later, saves only the final OR and one leg. A fallback that
       closes flops the four per-entry compares with label 3 (shallow,
       about +265 ps of slack) and selects with the registered pop count
       in the next stage, into ``side_entry.early``. It needs four spare
       flops, two clock gates with a constant-high enable and five to six
       clusters, and the RTL patch must register the compares on the
       clock alone, with no enable and no reset, or equivalence fails on
       those registers.
     - serious
     - eco/rtl.patch is rewritten in that form: four compares registered
       on the clock alone beside the header stage, selected by the
       registered pop count and ORed into ``side_entry.early`` in the
       hash stage. ``stage[44]`` stays as in 1.3.1.
     - The bench, coverage and mutants at both bank counts, with the
       rule in ``rtl/`` from release 1.4
   * - 48
     - Moving the driver of the ``early`` net instead of the single
       ``stage[44]/D`` pin also changes ``stage[42]`` and ``stage[43]``
       (early action bits), which share the net: a label 3 packet would
       get action 12.
     - serious
     - The script moves only the D pin. The patched bench checks the
       action field of every label 3 case.
     - the bench checks the action field of every label 3 case
   * - 49
     - Four working flops outside the scan chains break full scan, and
       no check would show it, since the shift simulation walks only the
       existing chains.
     - serious
     - Stitch them into a chain in metal (an even count per chain keeps
       the inversion), or list them open with the reason.
     - ``make scan-shift`` on each level's final database
   * - 50
     - Sign-off's frozen layers are whole layers, and M1 to M7 and V1 to
       V6 carry power shapes as well as signals, so only M8, M9, V7 and V8
       can be named frozen. Taken clusters are no longer complete, so the
       spare check's distance rule no longer holds near the fix.
     - serious
     - Name M8, M9, V7 and V8 frozen and compare the power wiring below
       them in the ECO's own step. State the spare rule after an ECO.
     - not needed (respin)

Release 1.4: faults found in the delivered design
-------------------------------------------------

Each row below was found in the layouts of release 1.3.1 or in the
checks around them, with the input that shows it. Release 1.4 mends all
of them in one new layout of every level.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 51
     - A scrub write-back had one slot, three cycles after its read, and
       the corrected words wait in registers that the next read
       overwrites. With a lookup in every second cycle that slot always
       holds a request, so a single-bit error was never repaired (the
       corrected count of such a word rose by one each pass).
     - serious
     - A one-word write-back buffer written in the bank's next idle
       cycle, a command write to the word cancelling it, and a repeated
       read of a bucket whose corrected ways the buffer can't take. The
       interface specification states the repair bound in idle cycles.
     - ``errors`` (``+test=scrub_lookups`` alone) at eight and four banks;
       the bank bench's ``scrub`` run
   * - 52
     - Headers offered back to back gave their conflict-free results 17
       cycles after they were taken (row 4).
     - serious
     - Three headers taken and not fully issued at most (plan, Issue
       queue).
     - the bursts and the latency figure of ``workload``
   * - 53
     - The bench's latency figure timed one header on an idle block per
       bank, so a result that waited in the issue queue was never judged.
     - serious
     - The figure is the worst latency over every conflict-free result
       of the run, a stream of headers offered in every cycle on every
       bank included.
     - ``workload``
   * - 54
     - The SLVT share was counted on the placed layout only, and the
       repairs after placement may choose SLVT freely.
     - moderate
     - The share is counted on each level's final layout and fails above
       28%.
     - ``make check-vt-share`` in CI and ``make signoff``
   * - 55
     - Scan shift ran on the bank's placed database, at the bank and
       inside both tops, not on the bank that is handed off.
     - moderate
     - Scan shift runs on the final database of every level, with the
       bank's final netlist inside both tops.
     - ``make scan-shift`` and ``derivative-scan-shift``
