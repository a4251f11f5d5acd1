.. ==========================================================================
.. design_review.rst  Plan review findings, fixes and their tests
.. ==========================================================================

=========================
Segamat-STC design review
=========================

1 Plan review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding is listed below with its failing case, severity, fix
and the test or run that covers it. Section numbers refer to the Segamat-STC
specification. The two Murphi models have been run without error
(section 13.2), the hit latency has been measured by the bench (section 7.1),
and the bank has been synthesized at both ``LANES`` values (sections 1.2
and 8.1). These are marked run. The eight bench runs pass on both levels at
commit d8fc197, in ``signoff run --only lock,design,bench``, and the cases
they hold are listed in the testbench's description. A bench run named
below is marked run where it holds the case. Every other test or run is
marked planned until its result is recorded here.

==== ======== ================================ ================================ ======================
No.  Severity Failing case                     Fix                              Covered by
==== ======== ================================ ================================ ======================
R1   serious  A block reads its set in A while Every tag write takes the tag    Murphi pipeline model,
              the block in B marks a clean     port for one cycle. The dirty    run; ``test=miss``,
              line dirty or a fill rewrites    bit is written in the cycle      run
              the set. It then evicts a dirty  after its block leaves B, and
              line as clean or hits a way that the block that read the set in
              now holds another tile.          that cycle takes the written
                                               word by a bypass. After a fill
                                               the missed block reads its set
                                               again (5.2).
R2   serious  A hit behind the other port's    Latency is defined for a hit     hit latency figure in
              reads or a miss in its bank      with no older block in its bank  ``test=random`` and
              returns in 14 to 27 cycles, so   and none outstanding on its      ``test=virus``, run,
              no 12-cycle bound holds for      port (7.1). The 12-cycle limit   10 cycles, 11 at most
              every hit.                       stays.                           (7.1)
R3   serious  The kit's tag and table models   The project's own behavioural    macro model test,
              OR each write into the old word, model of each macro is used in   run; gate-level BIST,
              and the 128x64 model has no      every simulation (4.1).          run on the bank's
              body, so sweeps and March C-                                      final netlist
              fail in simulation.
R4   serious  With the table macros in a       The table macros move to the     global route of the
              24 um spine, about 480 tracks    east end, turned R90 and         top, floorplan check,
              remain for about 760 link wires, stacked, and the spine keeps no  planned
              and slices fall under macros.    macro (8.2, 8.3).
R5   serious  A slice at every bank boundary   One slice per request and return ``test=stream`` in bank
              gives bank 3 a 15 to 17 cycle    link, at the channel between     3, hit latency per
              hit and a 10-cycle credit loop,  banks 1 and 2, and pad registers bank, run
              so one tile streams at 0.8       for banks 0 and 1 (6.3).
              blocks per cycle.
R6   serious  Sized from synthesis alone, the  The outline adds scan flops and  routed bank
              bank reaches about 56% once scan buffers, 1% at first and 16%     utilization, run,
              and hold buffers are added.      after the first routed run       51.7% (8.1)
                                               (8.1).
R7   serious  Nothing writes the table after   The table is swept after every   reset four-state
              power-up, so the first miss      core reset, with the ports       check, ``test=reset``,
              reads unknown flags and can      closed until the sweep ends      planned
              drive ``axi_arvalid`` unknown.   (3.2, 4.4).
R8   serious  A dirty victim held by           The lookup leaves only after     Murphi message model,
              ``axi_awready`` low is still in  both eviction beats are taken,   run; ``test=miss``,
              the bank when a later miss on    on the same in-order link as the run
              its tile reads the old L2 copy.  eviction update (5.3).
R9   serious  The 4 ns scan port budgets leave Each chain's ends are gated by   sign-off timing in
              about -3 ns of slack in ``func`` ``test_mode``, so case analysis  ``func`` and ``bist``,
              and ``bist`` at a 1 ns clock.    removes them outside ``shift``.  planned
                                               The top gates the bank chains 8
                                               to 27 at its own ports too,
                                               because the bank's timing model
                                               carries no gate (2.2).
R10  serious  With a toggle handshake, the     The core takes the toggle as     ``test=reset``,
              configuration after a reset of   seen after its reset, a ring     ``test=ring``, run
              one side depends on the parity   reset makes no edge, and
              of earlier writes, and a clear   commands cross as request and
              or BIST can repeat.              acknowledge (3.2, 3.3, 6.7).
R11  serious  A core reset in mid-burst drops  ``rst_n`` is also the AXI link's ``test=reset`` with the
              ``axi_wvalid`` early and orphans reset, so the L2 port is reset   L2 model reset by
              reads, so later beats and fills  with the core (3.2).             ``rst_n``, run
              go to the wrong line.
R12  minor    At 8 lanes a peak run with one   The rate is stated, and the peak ``test=peak`` at the
              bank per port reaches 1.0 blocks run spreads each port over two   chosen ``LANES``,
              per cycle, not 1.98.             banks (7.2).                     run
==== ======== ================================ ================================ ======================

The review found sound the tag and table word widths, the macro sizes and
count, forwarding for one tile and for two tiles alternating, the unloaded
11-cycle hit, the 32-entry reorder buffers, the plane address and read
paths, the port budgets at each edge, the IR split and the bump count.

2 Second review
===============

A second review of the plan raised S1 to S5, whose rules are in the
Segamat-STC specification, section 12. The Murphi models then found P2, P3,
P6 and M5 in the plan's rules for the bank (section 13.2), and L1 notes the
choice of ``LANES`` at the first synthesis. All are listed below.

==== ======== ================================ ================================ ======================
No.  Severity Failing case                     Fix or reason                    Covered by
==== ======== ================================ ================================ ======================
S1   serious  A flush leaves uniform tiles     Flush writes every uniform tile  ``test=ring``, run
              only in the table, so after a    to the L2 as a full line, clears
              surface change they return the   its flag, invalidates every line
              old surface's data.              and ends after the last write
                                               response. A flush is required
                                               before the base changes (12.1).
S2   serious  A ring reset during BIST leaves  Every command drains and closes  ``test=ring``, run
              March patterns that read as      the request and depth ports,
              valid tags and table entries,    BIST ends with the reset sweeps,
              and BIST did not drain the       and a started command always
              ports.                           finishes (12.2).
S3   serious  A core reset during a ring       The acknowledge resets to 1, so  ``test=reset``, run
              command repeats the command or   a request still high is
              hangs the handshake.             acknowledged without running and
                                               reported in ``STATUS.aborted``.
                                               A new command is taken only
                                               after the request is seen low
                                               (12.3).
S4   serious  Nothing writes the depth-clear   The depth port writes a state,   ``test=depth``, run
              state.                           a clear sets
                                               ``CLEAR_VALUE.depth``, a reset
                                               sets 0, and the codes are the
                                               depth unit's (12.4).
S5   serious  Blocking misses cannot sustain   First kept, with the virus run   ``test=virus`` and its
              the AXI rate that the virus run  at 0.163 AXI beats per cycle,    two goals of block and
              needs.                           then replaced by misses under    AXI rate
                                               traffic, with a lookup ahead of
                                               the pipeline and several fills
                                               and evictions outstanding (5.3,
                                               5.4, 12.5), reviewed in section
                                               4.
P2   serious  Three writing blocks pass E back B holds for as long as E holds   Murphi pipeline model,
              to back while the block in B     a block that writes, up to three run; ``test=stream``,
              must read its line. Held for one cycles, and reads in the first   run
              cycle, its read meets the next   cycle in which E does not write
              write from E on the one plane    (5.2).
              port.
P3   serious  A block forwarded from F, behind F copies every block that was    Murphi pipeline model,
              a block on its tile that does    in E, whether or not it wrote    run; ``test=stream``,
              not write, takes a line that F   (5.1).                           run
              never held.
P6   serious  The missed block keeps the tag   The missed block stays in B, no  Murphi pipeline model,
              word it compared before the fill set is read in A during the      run; ``test=miss``,
              and misses again without end, or miss, and the block reads its    run
              it reads its set in the cycle of set again in the cycle after the
              the fill's tag write and fills   fill (5.2).
              its tile a second time.
M5   serious  A table answer that travels      ``stc_utt`` sends the answer on  Murphi message model,
              apart from the fill reaches the  the edge on which it queues the  run; ``test=miss`` at
              bank after the first fill beat,  read, at least four cycles ahead the L2 model's
              which the bank does not expect.  of the first beat (5.3).         shortest read latency,
                                                                                planned
L1   minor    The plan sets ``LANES`` at the   No change. The choice stands as  synthesis at both
              first synthesis to bring the     made at the first synthesis, and ``LANES`` values, run
              bank nearest 24,000 instances.   the current counts are noted
              That synthesis gave 24,006 at 16 (1.2, 8.1).
              lanes and 22,357 at 8, so 16
              lanes were chosen. The current
              RTL gives 26,270 and 24,740.
==== ======== ================================ ================================ ======================

3 First top layout
==================

The first clock trees, routes and sign-off runs of the top, and the trial
runs of the 6:1 outline, raised the findings below, each with the run that
showed it. The fixes of T1 and T2 change the floorplan of the plan (section
8.2). The first routed tops were 3.8:1, and the floorplan scripts now draw
the 6:1 outline with wider banks.

==== ======== ================================ ================================ ======================
No.  Severity Failing case                     Fix or reason                    Covered by
==== ======== ================================ ================================ ======================
T1   serious  Turned by 90 degrees as R4       The table macros stand upright   detailed route of the
              places them, the table SRAMs     in the east end. The core is as  top, run
              give the detailed router no      tall as a macro and its margins, 2026-12-25-top-route-2,
              access point on any pin          about 172 um, and the banks are  0 markers; outline
              (DRT-0073), in every turned      drawn wide so that the top is    runs 2026-12-26-outline
              orientation, since their pins    6:1 (8.1, 8.2).
              are 24 nm squares on M4.
T2   serious  The banks block M1 to M6 and M7  The spine above the banks takes  global route of the
              runs north-south, so every       the height that T1 adds, about   top, run
              east-west wire passes the 24 um  64 um (8.3).                     2026-12-25-top-route-2,
              spine on M2, M4 and M6. Global                                    no overflow
              routing ended with 64,674
              overflows, 2,492 gcells of them
              in the spine.
T3   serious  ``axi_wready`` and               The W buffer holds three entries placed top at SS with
              ``axi_awready`` reach clock-gate read under registered selects,   ideal clocks, worst
              enables and registers in         and every grant is decided from  input path +105.9 ps
              ``stc_axi`` through about 250 ps registered occupancy. No AXI     against +3.8 ps
              of logic after the 550 ps        input reaches a clock-gate       before; top sign-off,
              budget, and the gates are        enable, and each reaches         run
              clocked up to 150 ps ahead of    registers through at most three  2026-12-25-top-route-3
              the port registers, so setup     cells (6.6).
              misses by 50 to 110 ps at SS.
T4   serious  The tree builder's tree over the A trunk that splits in two at    clock tree and global
              whole top spread the registers   each level feeds eight taps      route of the top, run
              over 225 ps at SS as built and   along the spine, with a local    2026-12-25-top-route-3
              256 ps once routed, one clock    tree at each tap, gates cloned
              gate over 30 registers along 100 per 16 registers within 24 um,
              um of the spine had a clock slew and clocks routed on M6 and M7
              of 436 ps, and the port          (10).
              registers sat up to 201 ps from
              their mean.
T5   serious  The top's grid of 1.6 um M8 and  M8 and M9 at the deck's width    grid study on the
              M9 straps dropped 12.1% on VDD   and spacing limits, and the      routed top, 1.05%; top
              against its share of 1.6%, with  bank's supply straps written as  sign-off, run
              31 mA along one M9 strap beside  segments in its abstract (9.2).  2026-12-25-top-route-3
              a bump over a bank, which draws
              about 4 W/mm2.
T6   minor    The vias from the bank's M5      The flow trims those vias' M4    DRC of the top, run
              straps to the SRAMs' 96 nm M4    enclosure to 88 nm after the     2026-12-25-top-route-3
              rails had an M4 shape 96 nm      grid is built
              tall, an even multiple of the    (``trim_rail_vias``).
              minimum width, which broke
              M4.W.3 3,055 times in the merged
              top GDS, where the SRAMs are
              empty stubs.
T7   serious  Extracted wires broke slew       An ECO on the routed database    sign-off of both
              limits that the global route's   repairs slew, setup and hold on  levels, runs
              estimate passed: one buffer over the extracted parasitics and     2026-12-25-bank-route-9
              58 loads in the bank reached 353 routes the changed nets again,   and 2026-12-25-top-route-4
              ps, and long nets to the banks'  in two rounds at the top
              control pins at the top 597 ps,  (``flow/eco_route.tcl``).
              against 320 ps. Seven bank
              outputs wired straight to
              registers missed hold by 8 ps
              with no cell to swap.
T8   serious  The tree builder hung the ring   Each leaf that breaks the clock  sign-off of the top,
              registers in the channel east of gates' groups is replaced by one run
              bank 3 on leaves up to 106 um    driver copy per group, and long  2026-12-25-top-route-4
              from their drivers, whose long   clock wires are buffered after
              wires it then buffered: 238 ps   that (10).
              of clock slew at TT against 60
              ps.
T9   serious  The bank's timing model carries  The views are written at stated  flat timing, runs
              scalar setup and hold            late edges, 150 ps on data       2026-12-25-top-route-4
              constraints, taken at an ideal   inputs and 60 ps on clocks, and  and 2026-12-26-baseline;
              input edge, while the top's long carry that max_transition, which not yet measured on a
              nets reach the bank pins at up   the top's repair meets (2.5).    final top
              to 296 ps at SS. Flat timing
              misses setup on top-to-bank
              paths by up to 44.8 ps where the
              top's own run passes them.
T10  serious  In the trial runs of the 6:1     Every level between the ends     ``test=reset`` and the
              outline (run 2026-12-26-trial),  passes a register in the middle  two assertions of 6.3
              levels that ran the whole length of the spine and one at its      in every bench run,
              with logic at the sending end    receiving end, and the east      run at commit 7c87801;
              and a register only at the       end's levels one behind their    placed and routed top,
              receiving end missed setup. The  logic. The reset passes two      planned
              AXI unit's idle level into the   stages after its synchronizer,
              west end missed by 51.0 ps at    each bank's commands a middle
              placement, with 274 ps of logic  register, the eviction links of
              and 724 ps of wire. On an        banks 0 to 2 a second slice in
              overflowing global route the     the AXI column with one grant
              sequencer's levels to the east   copy for each 32 bits, bank 0's
              end missed by 397.5 ps, the      table requests a second slice,
              eviction grant and bank 0's      and the table answers of banks 0
              eviction link by 294.3 ps, the   and 1 and bank 0's fill credit a
              reset to the east end by 182.4   middle register. The sequencer
              ps and the table links of banks  reads an idle level of the east
              0 to 2 by 177.5 ps.              end only six cycles after its
                                               last action that can make an
                                               east unit busy (3.1, 6.3).
==== ======== ================================ ================================ ======================

4 Review of misses under traffic
================================

The change that replaces the blocking miss (Segamat-STC specification,
sections 5.3, 5.4, 6.4 to 6.6 and 12.5) was reviewed before its RTL was
written, against the requirements and the changed specification only. The
review worked collisions on one tile and one set, each queue when full, an
eviction racing a fill of the same tile, commands and each reset with
misses outstanding, and the rate claims through the rules, and raised V1 to
V8 below. Every fix is in the specification.

==== ======== ================================ ================================ ======================
No.  Severity Failing case                     Fix                              Covered by
==== ======== ================================ ================================ ======================
V1   serious  ``axi_rready``, a register set   The register's next value is     ``test=miss``, reads
              while the head read's first beat computed from the current R      back to back for one
              was taken, let the first beat of handshake, and a read's first    bank while its E
              the next read through without    beat is taken only with a credit stage writes; Murphi
              checking its bank's fill credit, for its bank (6.6).              message model
              so a bank given lines every two
              cycles overran its two fill
              buffers.
V2   serious  An eviction buffer that held a   The buffer of an evict uniform   ``test=miss`` and
              uniform victim was freed only    is free after its compare, and   ``test=ring``, uniform
              when beats that never leave were only line evictions offer beats  evictions in banks 0
              taken, so two uniform evictions  (5.3, interface description,     and 3 and a flush
              stopped the bank, and in banks 0 section 10).                     after a clear
              and 1 stopped W for all banks.
V3   serious  The models and the verification  The Murphi models were rebuilt   ``make model``
              plan still described the         on the rules of 5.2 and 5.3 and
              blocking miss.                   run again (13.2), and 13.1 to
                                               13.3 were brought up to date.
V4   minor    The table unit checked the AXI   An operation reserves its queue  Murphi message model;
              read queue when a lookup was     entry when it is taken, counting ``test=miss`` with
              taken, three cycles before its   those held by operations still   ``axi_arready`` held
              read was queued, so three        in the unit, and depth           low
              lookups could queue three reads  operations their response entry
              into one free entry.             (6.5, 6.8).
V5   minor    The request queue's space was    The request fields are kept in   Murphi pipeline model;
              checked at allocation, before    the eight-entry miss queue and   ``test=miss`` with the
              the victim read, so three        sent from it in order, and B     table link held
              requests could reach one free    holds when it is full (5.3).
              entry.
V6   minor    With 8 lanes a tile takes nine   The 8-lane rate, about 4/11      rate table (7.2)
              cycles in the virus pattern, so  blocks per cycle a bank, is
              the design reaches 1.78 blocks   stated, and the goals hold only
              per cycle, not 2.                with 16 lanes (5.4, 7.2).
V7   minor    The virus window began with an   The window begins once every     ``test=virus``
              empty cache, whose first 512     bank has sent a write on AW
              misses evict nothing, so a short (7.2).
              run could not reach 1.9 AXI
              beats per cycle.
V8   minor    The spine's wire count did not   The count was redone for the new floorplan check of the
              follow the new bank ports.       ports (8.3).                     top
==== ======== ================================ ================================ ======================

The review found sound the sizes against their derivations, the plane port
schedule at 16 lanes, the collisions on one tile and one set, the order of an
eviction and a later fill of its tile in every case, the order of the victim
read between the last write-back and the fill, the hold of P while a fill or
victim read waits, each queue when full apart from V2, V4 and V5, the
commands, each reset, the table unit's order on one word and the W path.

The combined write-backs of section 5.1, which the RTL brought in to hold the
rate, and the line states as the RTL keeps them were reviewed in the same
way and raised V9 to V12.

==== ======== ================================ ================================ ======================
No.  Severity Failing case                     Fix                              Covered by
==== ======== ================================ ================================ ======================
V9   serious  Counted by the write rule, the   One write enable per plane, set  ``test=virus`` rate;
              blocks whose write-backs are     as the block leaves D, is what   Murphi pipeline model
              left out still took the plane    takes the port and holds P, so a
              port and held P, so a missing    block with every plane left out
              tile took nine cycles and the    takes no cycle (5.1, 5.2, 5.3).
              virus run 1.78 blocks a cycle.
V10  serious  A block covering no pixel behind The next block counts as writing ``test=miss``, a block
              a writing block on one tile      a plane only by the full write   covering no pixel
              left the writer's planes out     rule, wmask and a covered pixel  behind a writing block
              while writing nothing itself, so (5.1).                           on one tile
              the result was lost.
V11  minor    The users of a line were still   The missed block's FIFO entry    document
              described as a counter with no   gives the line its user (5.3).
              decrement.
V12  minor    The dirty-bit row gave a reason  The reason names every block on  document
              that a left-out write-back no    the line and the last write-back
              longer supports.                 (5.2).
==== ======== ================================ ================================ ======================

5 Command handshake across the resets
=====================================

After release 1.0 the crossing of the command handshake between ``clk`` and
``ring_clk`` was worked through for a ring reset during a command and for a
core reset just after an acknowledge, and the hand-off views for hold at the
level above the top. This raised H1 to H4 below. Every fix is in the
Segamat-STC specification and in the RTL or the flow.

==== ======== ================================ ================================ ======================
No.  Severity Failing case                     Fix                              Covered by
==== ======== ================================ ================================ ======================
H1   serious  A ring reset clears the node's   After a ring reset the node      ``test=reset`` and
              request. When the command ended, raises its request with code 0   ``test=fault``, a ring
              the core raised its acknowledge  when it sees a command running   reset during a BIST;
              and dropped it in the next cycle without an acknowledge. The core ``test=handshake``, a
              for want of a request, and the   acknowledges the end of a        ring reset released
              node, which recorded the result  command only while it sees the   around a clear's end
              on a rising synchronized         request high, and answers code
              acknowledge, saw that pulse      0 with the acknowledge alone
              about one time in ten, so        (6.7, 3.3).
              ``STATUS`` lost the outcome of a
              BIST, faults included.
H2   serious  A core reset loaded the aborted  The result holds from the rise   assertion in
              code while the acknowledge stood of the acknowledge until its     ``stc_ctrl``;
              high, so the node could take old fall. A core reset loads the     ``test=handshake`` and
              and new result bits together,    aborted code only with the       ``test=fault``, a core
              and a failing BIST could read as acknowledge low or the core's    reset after the
              a pass.                          ring reset flag asserted (6.7).  acknowledge
H3   serious  A core reset cleared a bank's    The BIST engine's fault bits     assertion in
              fault bits on the edge on which  have no reset and change only    ``stc_bank``;
              it dropped their valid level,    when the next BIST starts        ``test=fault``, a core
              while the bank's node could      (6.9).                           reset while a node
              still see that level high and                                     takes its result
              load the cleared bits.
H4   serious  The top's timing models give     Early views of the top at SS     ``make views-check``
              each output the arc of its       and FF, as for the bank, and a
              latest path, so a level above    check that times each level's
              that reads them times hold       early view against its netlist
              against late arrivals.           for hold (integration notes,
                                               section 9).
==== ======== ================================ ================================ ======================
