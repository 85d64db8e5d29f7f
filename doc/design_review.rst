Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
against the requirements. Each finding below came with a failing case.
Findings R1 to R10 are those of that review, and the plan was changed for
each. M1 to M4 were found later by the model checking of the operations and
the pipeline (M4 with the completion lane), and are answered in the
specification.

Bench runs are those of the top-level testbench (selected with ``+test=``).
Model runs are those of ``make model``, and model tests those of
``make model-test``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - An ordered add-work of entry 12 to group 40, whose tail entry 7 also
       links flow 300 on to entry 15, rewrote row 7 without its flow link, and
       flow 300 lost every entry from 15 on.
     - high
     - Every row that an operation rewrites is read first. A partial write
       waits in its write buffer until the macro row has been read and merged.
       The pipeline chapter lists every row that each operation reads and
       writes.
     - Bench run ``review`` (R1 case). Model test
       ``test_r1_append_keeps_the_old_tail_flow_link``. Model runs
       ``pipeline_flows`` and ``pipeline_groups`` (partial links writes
       merged in the write buffer).
   * - R2
     - An add-work writing links row 9 and a get-work reading links row 5,
       both in bank 1, met in one cycle after issue, where no stall decoded
       at issue could prevent it.
     - high
     - Writes go through a write buffer for each table, which retires only
       into idle banks and answers reads of its rows, so a read fed from a
       macro output always gets its bank. The only stalls are decided at
       issue (bank rule of the pipeline chapter).
     - Bench runs ``review`` (R2 case) and ``back_to_back``, with the stall
       prediction checked in every run. Model runs ``pipeline_flows`` and
       ``pipeline_groups`` (no two reads of one bank in a cycle, every read
       equal to the sequential tables).
       Model test ``test_r2_pop_and_append_in_one_links_bank``.
   * - R3
     - A get-work popping atomic entry 12 learned its flow only from the
       entry store and a hash, and answered in cycle 7, past the bound of 6.
     - high
     - Each entry keeps its flow index and type from add-work on, and atomic
       work is queued only at the head of its flow, so get-work decides
       nothing about flows before it answers. The response leaves at edge
       *t+4*.
     - Latency of every get-work and grant without contention, checked in
       every bench run. Model test
       ``test_r3_atomic_head_popped_with_its_type_and_tag``.
   * - R4
     - Context 2 switched entry B behind head A of flow 300 and waited.
       Context 1 released A, but nothing could finish B's move, so context 2
       never got its grant and flow 300 stayed stuck.
     - high
     - Completions found by the successor match issue as operations of their
       own. A release behind the head frees its context at once.
     - Bench runs ``review`` (R4 case) and ``ordering``. Model runs
       ``protocol_order`` and ``protocol_classes``. Model tests
       ``test_r4_waiting_switch_completes_after_head_release`` and
       ``test_r4_release_behind_the_head_frees_its_context_at_once``.
   * - R5
     - With atomic A1 to A49 in one flow of one group, contexts 1 to 47 got
       A2 to A48 and waited, context 0 descheduled A1 and got A49, and every
       context waited while A1 sat in the group.
     - high
     - Atomic work joins its group only at the head of its flow. The wider
       case of M1 needs the software rule of the operations chapter.
     - Bench run ``review`` (R5 case). Model runs ``protocol_order`` and
       ``protocol_classes`` (atomic work queued or held only at the head, and
       every switch can complete). Model test
       ``test_r5_atomic_work_behind_the_head_is_never_handed_out``.
   * - R6
     - Context 0 switched atomic head X out of flow f while context 1 waited
       for the head behind it. Both were owed a grant in one cycle, and the
       grant port carried one.
     - high
     - The grant port has two lanes.
     - Bench run ``review`` (R6 case, with a third context's switch one cycle
       later). Model runs ``protocol_order`` and ``protocol_classes`` (at most
       two grants per operation). Model test
       ``test_r6_one_switch_owes_two_grants``.
   * - R7
     - A flow row cleared to zero could not tell an empty flow from a flow
       holding only entry 0, so a later append dropped entry 0 or overwrote
       its links row.
     - high
     - The flow row has a non-empty flag, cleared at initialization and when
       the last entry leaves.
     - Bench run ``review`` (R7 cases). Model run ``pipeline_flows`` (head and
       tail of an empty row are undefined, and reading them is an error). Model
       test ``test_r7_entry_zero_in_a_new_flow_then_drained_and_refilled``.
   * - R8
     - Group g2 was moved from class A to class B while on A's ready list,
       so a context masked to A alone got class-B work and contexts masked to
       B found B empty.
     - medium
     - First a get-work that found a group under an old class moved it and
       picked again. That left a group stranded once its old class was in
       no mask (S1 below), so the class write now moves the group to its
       new class before it is acknowledged, and no ready list holds a group
       of another class.
     - Bench runs ``review`` (R8 and S1 cases) and ``registers``. Model run
       ``protocol_classes``. Model test
       ``test_r8_class_change_moves_the_group_at_the_write``.
   * - R9
     - A core reset just after the core acknowledged a counter read cleared
       the read data, and the bridge sampled zero or a changing bus.
     - medium
     - The core's read-data register has no reset and holds until the
       synchronized request falls. The register-port chapter gives the
       handshake cut by either reset at each phase.
     - Bench runs ``core_reset`` (R9 cases) and ``reg_reset``. The models do
       not cover the register port. Model test
       ``test_r9_register_access_replayed_after_core_reset`` covers only the
       replayed access.
   * - R10
     - Sizing the outline at 52% of the area after repair gave a starting
       utilization near 49%, and the south-east quarter could not hold the
       group, links and flow macros with their channels.
     - medium
     - The outline is sized at 52% of the synthesized cells and macros over
       the L's core, and the flow-table macros sit beside the context table.
     - Floorplan check of the flow (``floorplan-check``: utilization,
       regions, orientation, halos), and the overflow column of the table of
       layout runs.
   * - M1
     - An ordered entry is queued at the head of a flow. Each of three
       contexts gets other work and switches it to atomic work in that flow,
       so every context waits for the queued head and no context is left to
       fetch it. A deschedule of an ordered head followed by switches of the
       entries behind it does the same.
     - high
     - No hardware fix keeps the interface. Software must keep one context
       that never switches, has every class in use in its mask and finishes
       its work with a release or a deschedule (operations chapter).
     - Model runs ``protocol_order`` and ``protocol_classes`` (every switch
       can complete under the rule) and ``protocol_no_spare`` (must find the
       case). Model tests
       ``test_switches_to_atomic_can_leave_every_context_waiting``,
       ``test_ordered_deschedule_can_leave_every_context_waiting`` and
       ``test_context_that_never_switches_drains_the_blocked_flow``. Bench
       run ``review`` (M1 case, under the rule).
   * - M2
     - With port operations issued strictly in transfer order, four untagged
       add-works fill the store and a fifth waits for an entry. Every later
       request, the releases included, waits behind it, so no entry is ever
       freed.
     - high
     - Requests of other ports taken after a waiting add-work issue ahead of
       it (pipeline chapter, issue).
     - Model runs ``protocol_order`` (passes with the fix) and
       ``protocol_strict_order`` (must find the case). Model test
       ``test_store_full_add_waits_while_others_pass``. Bench run ``limits``
       (full store).
   * - M3
     - Two add-works to two empty groups of one class issue in consecutive
       cycles. The second writes the ready link of the first group in the
       cycle in which the first writes that group's row, and if the row lands
       last the second group falls off the ready list. A get-work that keeps
       its group, just before or after such an add-work, meets it the same
       way.
     - high
     - When two writes meet on one row in one cycle, the write buffer merges
       the younger operation's fields last.
     - Model runs ``pipeline_groups`` (passes) and ``pipeline_merge`` (must
       find the case). Model test
       ``test_two_groups_join_one_ready_list_back_to_back`` gives the outcome
       at the ports. Bench run ``back_to_back`` (M3 case) and unit bench
       ``wqm_pipeline_tb +case=same_row``.
   * - M4
     - Entry 1, the held ordered head of flow 0, is released with atomic
       entry 0 of group 1 parked behind it. Entry 1 goes at once to an
       add-work into empty group 1, which puts group 1 on the one class's
       empty ready list. In the next cycle the join completion of entry 0
       into group 1 issues beside an add-work of entry 2 into empty group
       0, in another group bank. In P2 the port lane links group 0 behind
       tail group 1, but the completion's P2 row of group 1 arrives without
       that link and its full P3 row lands over it, so group 0 and entry 2
       fall off the ready list.
     - high
     - The case of L1, found on the text before its fix. The direct path of
       the port lane's P2 ready link onto the completion lane's P2 row
       answers it, and the model follows that path.
     - Model runs ``pipeline_lane_groups`` (passes with the path) and
       ``pipeline_lane_link`` (must fail without it, with a group read that
       differs from the sequential tables). Bench run ``directed`` (L1's
       case). The class-write form is not run, because the model has one
       class and no register operations.

Review of the three-stage pipeline
----------------------------------

The specification later changed the architecture (three stages after the
port buffers, issue in transfer order, one write buffer for each table, new
links fields, no atomic-holder field). That change was reviewed the same
way, by a reviewer who read only the requirements, the plan, its review and
the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - 48 contexts each hold untagged work and switch it to atomic work of
       flow 5, whose ordered head is queued in a group: every context waits
       and nothing can fetch the head.
     - high
     - The software rule of the interface chapter (Progress), as for M1.
     - As M1.
   * - F2
     - Two add-works join groups 8 and 16 of one class on consecutive
       edges; the P3 row of group 8 and the P2 ready link meet in one cycle.
     - medium
     - None needed in the RTL: the younger ready link is merged last. The
       pipeline chapter now states the rule.
     - As M3.
   * - F3
     - Two releases of one flow's head and a get-work: the second release's
       flow row merges into a buffer entry in the cycle in which it retires.
     - medium
     - None needed in the RTL: the entry stays and retires again. The
       pipeline chapter states it.
     - Unit bench ``wqm_pipeline_tb +case=retire_merge``.
   * - F4
     - A get-work that moves a group of a changed class, and a tag-switch
       request sent before its context's grant, make issue wait without a
       bank conflict.
     - low
     - The interface chapter names both waits. They occur only outside
       ordinary operation.
     - Bench runs ``registers`` and ``random`` (early requests).
   * - F5
     - The mix behind the stated raw rate cannot be sustained, since
       releases are fewer than get-works.
     - low
     - The rate is measured on the bench's sustained workload: 959.3
       operations per 1,000 cycles.
     - Bench run ``workload``.
   * - F6
     - With more than 32 classes, classes 32 and up cannot be put in a
       mask.
     - low
     - The interface states that one mask word holds 32 classes; this
       revision has 20.
     - None needed at 20 classes.
   * - F7
     - The stall path and the links-to-class-pick path run from macro
       outputs in one cycle but are not listed as loops.
     - low
     - Both are timed with the loops at placement (restructuring notes).
     - Placement runs of the restructuring notes.

The reviewer's ambiguities A1 to A8 are answered in the interface and
pipeline chapters (context state at issue, completion order, ready timing,
register-port cases, the successor-atomic bit and retirement in a stall),
each with a directed case in the unit benches or the testbench.

Second review of the plan
-------------------------

A second reading of the plan and the requirements, with no run behind it,
gave three more cases, S1 to S3. Each was turned into a bench case and run
on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Group 5 holds work on class 3's ready list. A class write moves it to
       class 4, and class 3 is then cleared from every mask. No get-work
       reaches class 3 any more, so the group, and all work ordered behind
       it, waited for ever, and new work for group 5 did not help. The case
       held on the design: the class-4 context was told that there was no
       work.
     - high
     - The class write moves the group before it is acknowledged. Move
       steps rotate the old class's ready list until the group is found and
       sent to the tail of its new class, and nothing else issues meanwhile.
       No ready list holds a group of another class, so the get-work's
       move-and-replay path was removed. The operations and pipeline
       chapters and the reference model state the rule.
     - Bench run ``review`` (the stranded group, and a move's issue window
       checked to the cycle), and ``registers``. Model test
       ``test_stranded_group_reaches_its_new_class`` and protocol model run
       ``protocol_classes``. Unit bench ``wqm_pipeline_tb`` (move length,
       class heads and tails).
   * - S2
     - 300 flows each hold A, B and C, with B and C released behind A. While
       the A entries are fetched and released and both add-work ports
       stream, 600 completions arise and compete with the ports for the
       issue slot. A finite completion queue that drops one blocks a flow,
       and one that stalls after issue hangs the block.
     - high
     - Already handled. A flow has at most one completion pending, every
       operation makes at most one, and the completion queue of six takes
       the issue slot while it holds four or more, so it cannot overflow and
       nothing after issue waits for it. An assertion in the issue unit
       checks the bound.
     - Bench run ``review`` (300 flows drained in 2,808 cycles, 600
       completions, every entry free afterwards, ports 76.1% of the issued
       operations meanwhile), and ``directed`` (the queue's high mark).
   * - S3
     - Atomic flows with work always waiting. Each item costs add-work,
       get-work and release at the ports and a join completion, so ports
       wait in about a quarter of the cycles without a bank conflict, while
       the plan's throughput figure counts completions and reads 1,000.
     - medium
     - Answered by the completion lane. Completions and class reads and
       writes issue in a second lane beside the port operation (pipeline
       chapter, Issue), so they take no cycle from the ports. The lane's
       timing is not closed. A placement of its RTL gives a setup WNS of
       -290.3 ps at the slow corner, and synthesis gives 75,100 cells
       against 50,343 for the frozen RTL. That placement is not one of the
       recorded layout runs. The bench reports port operations alone.
     - Bench runs ``workload`` (``port_ops_per_kcycle`` 908.4 with one
       slot and 1000.0 with the lane, ``raw_port_ops_per_kcycle`` 950.4
       with the lane) and ``review`` (``atomic_port_ops_per_kcycle`` 752.6
       with one slot and 1000.0 with the lane,
       ``atomic_raw_port_ops_per_kcycle`` 971.9 with the lane). Both rate
       goals are still open items of the sign-off configuration.

Review of the completion lane
-----------------------------

The completion lane (two issue lanes, bank rules 1 to 6, a completion queue
of eight and a grant backlog) was reviewed by a reviewer who had no part in
it and read only the requirements and the revised specification. Its
findings L1 to L11 each came with a worked case, L12 comes from a review of
the frozen text, and the specification was changed for each, with L2 kept
as a stated deviation.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - Class *K*'s ready list holds groups *g1* and *g*. A join completion of
       entry *x* into group *g* issues beside an untagged add-work into
       empty group *gp* of class *K*. In P2 the port lane links *gp* behind
       *g*, but the completion's P2 row of *g* arrives without that link and
       its full P3 row restores the old one, so *gp* falls off the list. A
       class write of *g* beside such an add-work does the same.
     - high
     - The port lane's P2 ready link reaches the completion lane's P2 row of
       the same group by a direct path (pipeline chapter, Bypasses), so the
       completion's P3 row carries it. Order of the lanes lists the meeting
       and states that rule 5 does not cover a write made without a read of
       its row, and the interface's Meeting cases has both operations take
       effect, the port operation first. The path feeds only the completion
       lane's P3 registers and lies on no loop (Loop timing).
     - Bench run ``directed`` (completion-lane case of group 412, the
       class's tail, with an add-work into empty group 417). Model runs
       ``pipeline_lane_groups`` (passes with the path) and
       ``pipeline_lane_link`` (must fail without it). Nothing covers the
       class-write form, because the bench cannot time the register access
       to the cycle and the pipeline model has no register operations.
   * - L2
     - Six flows each have a held head with 100 released entries behind
       it, and the holders release their heads in cycles 0 to 5. Five or
       more completions then stay queued and rule 6 holds every switch or
       release of tagged work. With such a request at the head of the
       tag-switch port, no port operation issues for about 588 cycles,
       although no bank conflict arises.
     - high
     - None. Rule 6 is kept as the bound of the completion queue (pipeline
       chapter, Completion queue), as a stated deviation. The pipeline
       chapter (Bank rule) and the interface (Stalls and throughput) state
       the wait, the latter with this example and its figure of about 588
       cycles. A completion store with one pending flag per flow would
       remove the wait and is not part of this revision.
     - Bench run ``directed`` (the completion queue at its high mark, where
       rule 6 holds releases and the bench's lower bound of completions
       queued at a release must not exceed four). Model run
       ``pipeline_lane_banks`` reaches a port operation held by rule 6. No
       run measures the long wait, and the figure of 588 cycles is worked
       out, not measured.
   * - L3
     - The pipeline model followed one issue lane, so no model checked the
       completion lane or two operations issued in one cycle.
     - high
     - The pipeline model follows both lanes (specification, Verification
       models). It has bank rules 2 to 6 with a held row for each lane, the
       completion queue with its precedence and the grant backlog, and it
       compares every read of either lane with a sequential copy applied in
       the order of the lanes. Each lane run must reach its cover cases.
       The model found M4.
     - Model runs ``pipeline_lane_banks`` and ``pipeline_lane_groups``, the
       lane cases of ``pipeline_flows`` and ``pipeline_switches``, and the
       must-fail runs ``pipeline_lane_link``, ``pipeline_lane_bank_rule``
       and ``pipeline_late_join``. Register operations, class moves and the
       queue's bound of eight are left out, as the same chapter lists.
   * - L4
     - A switch taken alone while five completions are queued is held by
       rule 6 and gets its grant more than five cycles after its request,
       although none of the exceptions to the stated grant bound applies.
     - medium
     - The grant bound of the interface (Grants) also excludes a request
       held while completions are backed up.
     - The bench checks the bound only for requests taken alone with
       nothing floating, where rule 6 cannot hold, so no held request is
       checked against it. The high-mark case of run ``directed`` reads the
       release grants that rule 6 delays, without a bound.
   * - L5
     - A wait that is not a bank conflict (a class move, rule 6 or a
       tag-switch request waiting for its own context) overlaps rules 3 to
       5. The text left open whether the held candidate still presents its
       reads, and so takes a bank or a pre-read row, and which hold decides
       CONFLICTS, so neither the stall timing nor the count could be
       predicted.
     - medium
     - A candidate presents its reads, or its pre-read under rule 3, in
       every cycle except during initialization and under rule 2, those
       waits included (pipeline chapter, Bank rule). The reads take part in
       rule 5, and a pre-read row that gets its bank is held. The first hold
       that applies decides CONFLICTS, in the order rule 1, the wait for its
       own context, rule 6, then rules 2 to 5, with a worked example. The
       RTL already behaved this way.
     - Model run ``pipeline_lane_banks`` applies rule 5 to the reads of a
       candidate held by rule 6. The order of holds in CONFLICTS is not
       checked. The models keep no counter, the pipeline model has no class
       moves or early requests, and no bench case predicts a cycle in which
       such a wait meets rules 3 to 5.
   * - L6
     - Under the second clause of rule 4 a get-work waits a cycle beside a
       completion with precedence, so that no pop is in P2 in the next
       cycle, even when nothing else uses its group bank. That cycle was not
       a bank conflict as the interface defined one.
     - low
     - The pipeline chapter (Bank rule) and the interface (Stalls and
       throughput, and CONFLICTS in the register map) count it as a bank
       conflict, because it keeps a pop out of the links bank that the
       completion needs in the next cycle. The RTL counts it.
     - Model runs ``pipeline_flows`` and ``pipeline_lane_banks`` reach the
       held get-work. No bench case predicts that cycle in CONFLICTS, and
       the models keep no counter.
   * - L7
     - One sentence gave a register operation precedence at all times, so
       that it waited only for its turn, and another let a completion with
       precedence pass the register operation whose turn it was. The two
       give different orders in the completion lane when both are ready.
     - low
     - The completion queue and the register operation take the lane
       strictly in turn, and the source whose turn it is stays the
       candidate until it issues. Precedence decides only between the lanes
       (pipeline chapter, Issue and Register operations). A completion with
       precedence issues by the tenth cycle at the head, or the twelfth with
       a register operation between, and a register operation within eleven
       cycles of being ready, not counting rules 1 and 2 (Completion queue).
       The issue unit follows the turn alone, and a CLASS access may take
       up to six edges to its acknowledge (Register port and resets,
       Handshake).
     - Nothing checks the turn or these bounds. The pipeline model has no
       register operations, and the bench only allows a register operation
       waiting for the lane as a reason for a completion to wait. Run
       ``review`` checks the port stream's gap around a class write during a
       chain of 24 leave completions.
   * - L8
     - The pipeline chapter gave the earliest issue cycle of a request in
       two ways a cycle apart, so the edges of its grant and response could
       be read either way.
     - low
     - Cycle *t* is the cycle that edge *t* starts, and a request taken on
       edge *t* can issue in cycle *t* at the earliest. Its grant is loaded
       on edge *t+2* and its response on *t+3*, which the interface counts
       as edges *t+3* and *t+4*. The timing did not change.
     - Bench runs ``back_to_back`` (bank-rule cases, grant three cycles
       after the request when nothing waits) and ``review`` (R3 case), and
       the latency check of every run.
   * - L9
     - The text did not say that a core reset empties the write buffers and
       ends a class move, so a reset during a move or with rows still
       buffered had no stated outcome.
     - low
     - The pipeline chapter (Initialization and resets) lists both. The RTL
       already resets the buffers' valid flags and the move state.
     - Bench run ``directed`` (core resets with grants in the backlog, in
       chains of completions and during the move of group 1199) and run
       ``core_reset`` (resets in traffic). The bench sees the buffers only
       through later outcomes and the counters.
   * - L10
     - One sentence had an add-work wait while no entry is free, and another
       handed an entry returned by a release directly to an add-work issuing
       in the same cycle. With every entry in use, the two disagree on the
       cycle in which the waiting add-work issues.
     - low
     - The wait comes first (pipeline chapter, Issue). An add-work that
       finds no entry free at the start of a cycle does not issue in it,
       even when an entry is returned in that cycle, and takes that entry in
       the next. A returned entry is handed over directly only when it is
       lower than every free entry. The RTL's free list already worked this
       way.
     - Bench run ``limits`` (every entry in use, where a release lets
       exactly one add-work in) checks the entry taken. No run checks the
       issue cycle of an add-work. The pipeline model offers an add-work
       only while an entry is free, and its lane runs reach an add-work
       issuing while an entry freed by a completion waits to be free.
   * - L11
     - For a get-work issued in the cycle after a join completion, the text
       served "any other port operation" as if the join came first, where
       the completion lane's operation beside the get-work was meant, and
       the interface's case of back-to-back operations did not name the
       exception.
     - low
     - Order of the lanes (pipeline chapter) names the completion lane's
       operation issued beside the get-work, and the interface's Meeting
       cases names the get-work as the exception to back-to-back
       operations. Timing and RTL are unchanged.
     - Bench run ``directed`` (get-work one to four cycles after a join
       completion into group 420). The model runs apply the join after such
       a get-work and before every other operation, and
       ``pipeline_late_join`` must fail without the exception.
   * - L12
     - An ordered add-work into group *g* and flow *f*, whose old group tail
       and old flow tail are the same entry, writes that entry's group field
       and flow fields to the links buffer in one cycle. The text did not
       state this case.
     - low
     - The pipeline chapter (Write buffers) states it. The two writes
       change different fields and merge into one entry, as the RTL already
       did.
     - Model run ``pipeline_flows`` (one group and one flow with ordered
       work, partial links writes merged). Bench runs ``back_to_back`` (two
       ordered add-works on one edge to one group and flow) and ``workload``
       (the ordered phase on one group and one flow).

Review of the quick-return revision
-----------------------------------

The quick-return revision was reviewed the same way, by a reviewer who had
no part in it and was given only the requirements and the revision's
specification. Q7 is a fault of the base text that the review found.

Q8 to Q13 come from a second review of the revision's chapter after it was
rebased onto the completion lane. Each case in which a head insert meets the
second lane was worked through the text and the rebased RTL: a head insert
beside a join completion of its group in one cycle and back to back, the
late ready-list join, a get-work after a join completion, a pop, a class
write with and without a move, and a core reset. The class write and the
core reset gave no finding beyond Q8. A class write of the group always takes
the bank from the head insert, a move holds the head insert until it ends,
and a core reset clears the completion queue and the write buffers with the
operations in flight.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - Q1
     - Firmware sets QUICK, and base software then takes a counter
       snapshot by writing 0x2 to CONTROL. The write loaded QUICK from
       bit 0, and quick return was turned off without notice.
     - medium
     - A CONTROL write with bit 1 set takes the snapshot and leaves QUICK
       unchanged. Only a write with bit 1 clear loads QUICK from bit 0.
       Specification, interface, RTL patch and reference model changed.
     - Model test ``test_snapshot_write_leaves_the_quick_bit_alone``.
       Quick-return bench runs (see Verification).
   * - Q2
     - A spare context takes entry *e* from the only group
       *g* = [*e*, *Q*], quick-deschedules it and gets it back, for ever.
       *Q* heads flow *f*, on which contexts 0 and 1 wait, so they wait
       without bound although the progress rule is kept.
     - medium
     - The progress rule is amended for the revision. The spare context
       deschedules with ``ts_req_quick`` at 0, and it ends the head of a
       flow on which contexts wait with a release or a switch to ordered
       or untagged work. The specification states that quick returns can
       hold back the rest of a group without bound.
     - None needed in the RTL, since the rule binds software. Model test
       ``test_quick_returns_hold_back_a_flow_head_until_the_spare_context_tail_returns``
       (the failing case, then the amended rule).
   * - Q3
     - The interface still said that each group is a first-in, first-out
       list, and the operations chapter said so too, with a deschedule
       that always joins the tail. Head insertion contradicts all three.
     - low
     - Each statement now names the head insert of the quick-return
       revision.
     - None needed, a text fix.
   * - Q4
     - No model covered the head insert, so its bypasses with the pop and
       the appends were checked nowhere before the RTL.
     - low-medium
     - Pipeline model runs with quick deschedules were added.
     - Model run ``pipeline_quick_groups`` (head insert meeting a pop, an
       append, another head insert and the ready-list join, partial links
       writes, draining). Model run ``pipeline_quick_flows`` (head insert
       meeting the join completion of parked atomic work, deschedule of an
       atomic flow head). Model run ``pipeline_quick_stale`` must fail (a
       head insert that reads the head before the pop's direct path).
   * - Q5
     - The head insert taps the group pop loop's head net for the data of
       the links write of *e*, one more sink on every bit of that net,
       while the text said that the loop kept its length.
     - low
     - The tap is taken from ``row.head``, the branch that feeds the P3
       row's head field, and the layout places the sink on that branch or
       behind a buffer. The ECO run reports the loop's slack at the slow
       corner before and after the change.
     - ECO run of the quick-return revision (loop slack before and after).
   * - Q6
     - A register-port reset cuts a CONTROL write that the core has
       already done. QUICK changes, and ``reg_ack`` never rises for it.
     - low
     - Software reads CONTROL back after a register-port reset that cut a
       CONTROL write. The interface and the specification say so.
     - Quick-return bench runs (see Verification).
   * - Q7
     - An ordered add-work of *x* into group *g* and flow *f*, whose old
       tails are the same entry *t*, writes the group-next field and the
       flow fields of row *t* in one cycle. The pipeline chapter said that
       two writes to one row in one cycle occur only in the group buffer.
     - medium
     - The text now states both cases and that the write buffer merges
       writes to one row in one cycle into one entry, as the RTL does (a
       later insert that hits an earlier insert of the same cycle takes its
       entry).
     - Quick-return bench runs (see Verification).
   * - Q8
     - A join completion of *x* and a quick-return deschedule of *e*, both
       on group *g*, are the candidates of the two lanes in one cycle. The
       chapter said that two operations never share a stage and that one
       operation issues per cycle, so it gave no order for the pair and no
       outcome for a completion or class write issued beside a head insert.
     - low
     - The chapter (Meeting cases) states that the head insert is the port
       lane's operation and the older of its cycle, that both operations
       read row *g* in one bank so that rule 5 lets only one of them issue,
       the head insert unless the completion has precedence (a class write
       always has it), and that the group list is the same either way. The
       interface's Meeting cases has the pair. The RTL already behaved this
       way.
     - Bench run ``+test=quick +quick_case=lane`` (the deschedule taken on
       the edge on which the completion can first issue, with *g* empty and
       holding work). Model run ``pipeline_quick_flows`` reaches both as
       candidates in one cycle, under its check of one read per bank.
   * - Q9
     - A get-work pops *a* from *g* = [*a*, *b*] in cycle *t*, a join
       completion of *x* into *g* issues in *t+1* and a quick-return
       deschedule of *e* in *t+2*. The completion's row must take head *b*
       from the links macro, and the deschedule's row the completion's P3
       row, or *e* links to the popped *a*. The chapter named the direct
       path only for an operation issued a cycle before in the same lane.
     - low
     - The chapter names the direct paths of both lanes: the port lane's
       row takes the P3 row of either lane, and the completion lane's row
       the port lane's P3 row with the head from the links macro. The RTL
       already had both paths.
     - Bench run ``+test=quick +quick_case=lane`` has the completion and
       the deschedule back to back in both orders, without the pop. Model
       run ``pipeline_quick_flows`` reaches a head insert beside a join
       completion of its group in P3 and the reverse, with a pop anywhere
       before them, and ``pipeline_quick_stale`` must fail without the
       pop's path into the port lane's row.
   * - Q10
     - A join completion of *x* into empty group *g* issues in cycle *t*,
       and a quick-return deschedule of *e* into *g* in *t+1*. The
       completion fills the row in P2 but lists *g* only in P3, in the
       cycle of the deschedule's P2. The chapter had the head insert join
       an empty group to the ready list without saying whether it judged
       the row or the list. Judged by the list, the deschedule lists *g* a
       second time, and with the row from before the completion, it writes
       [*e*] over [*x*].
     - medium
     - The chapter states that the deschedule takes the completion's P3
       row, finds *g* holding *x*, writes the group-next field of *e* and
       no ready link, and that *g* is listed once, by the completion. The
       RTL decides the port lane's ready-list change from the row, as
       stated.
     - Bench run ``+test=quick +quick_case=lane`` (deschedule one edge
       after the completion can issue, into an empty group of a class that
       already lists another group). Model run ``pipeline_quick_flows``
       reaches a head insert beside the late ready-list join of its group,
       and checks the ready list whenever the lanes are empty.
   * - Q11
     - A join completion of *P* into empty group 76 issues in cycle *t*, a
       get-work of a context that sees only its class in *t+1*, and a
       quick-return deschedule of *e* into group 76 in *t+2*. The chapter
       had a get-work between the two return the head that the completion
       left (*P*), but a get-work in the cycle after the completion does not
       find the group and returns no work.
     - low
     - The chapter and the interface's Meeting cases state the exception of
       the pipeline chapter (Order of the lanes) for this order. The
       get-work is served as if it came before the completion, and the
       group then gives *e* and *P*.
     - Bench run ``+test=quick +quick_case=lane`` (get-work one and two
       edges after the completion can issue). Model run
       ``pipeline_quick_flows`` reaches the get-work served before the join
       completion and checks that a get-work after a head insert returns its
       entry.
   * - Q12
     - Context 1 holds ordered entry *e*, the tail of flow *f*, and
       quick-deschedules it into a group that holds entries, while a switch
       completion of context 2 into *f* issues beside it. Both lanes write
       links row *e* in one cycle, the group-next field and the flow
       fields. The chapter said only that the insert writes one links row,
       and the pipeline chapter listed a links row written by both lanes
       only as an old group tail.
     - medium
     - The chapter states the meeting, and that the two writes merge into
       one entry of the links write buffer and keep both fields, as the
       RTL's buffer merges a later write into the entry that an earlier
       write of the same cycle has taken.
     - None at this meeting. The pipeline model needs four entries for it
       (*e*, the switching entry, the flow head ahead of it and an entry
       queued in the group), and a run with quick deschedules and switches
       at three entries passed 5.26 million states in 279 s with its queue
       still growing. The merge of two writes to one links row in one cycle
       is covered as under Q7, and no bench case builds this meeting.
   * - Q13
     - The patch widens ``op_t`` by the ``quick`` field. On the completion
       lane the operation registers of both lanes are one packed array that
       synthesis names by bit (``u_issue.p2_ops[0]`` to ``[127]``), so
       the port lane's ``quick`` takes ``u_issue.p2_ops[64]``, bit 0 of the
       completion lane's ``new_type`` in the base, and all 63 flops of the
       completion lane's P2 register move up by one. The chapter said that
       every other register keeps its name and gave ``u_issue.p2_op[64]``
       and the one-slot synthesis counts, while the ECO pairs the two
       netlists by register name.
     - high
     - The chapter names the lane's registers, marks the earlier synthesis
       counts as those of the one-slot RTL, adds the lane's, and states the
       renaming. The patch keeps ``op_t`` as in the base and carries the
       bit in a register of its own, ``u_issue.p2_quick``, beside
       ``p2_ops``.
     - ``make eco-synth`` against ``make synth`` of the lane: the patched
       netlist adds exactly ``u_csr.quick_enable``, ``u_issue.p2_quick`` and
       ``u_ts_port.g_quick.capture_quick``, and every other register keeps
       its name. The revision's bench passes its twelve runs on the changed
       patch.

Defects found at the ports
--------------------------

Two defects of the released RTL were found from the ports, after both
revisions had been signed off. Both were mended in the RTL of both
revisions, which were then laid out and signed off again.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - Context 7, whose last work was in flow *L0*, sends a get-work two
       cycles after a release of the head of flow *F* (*L0*\ [1:0] equal
       to *F*\ [1:0]) and, two cycles later and before the response, a
       switch of the untagged entry *e* that it gets to *F*. Judged on the
       context's old flow while it waited for its own context, the switch
       pre-read and held row *F*. At issue it left no flow, took *F* from
       the held row, and left *F*'s bank out of rule 5, so a leave
       completion of *F* issued beside it and its P2 write of row *F* was
       merged last. The switch's new tail was lost: an atomic switch was
       never granted, and an ordered *e* never left *F* (FREE 1,023 when
       drained). A second switch sent before the grant of a first switch
       to another flow bank met the same fault.
     - high
     - A lane issues from its held row only if bank rule 3 applies to its
       candidate in the cycle of issue, so that its own read of the old
       flow covers the bank. Otherwise the new flow is read at issue and
       its bank takes part in rule 5. The pipeline chapter states it under
       Bank rule.
     - Bench run ``directed`` (its early-request cases, ``+early`` alone):
       both forms, each with an atomic and an ordered switch, fail on the
       RTL before the fix and pass after it.
   * - D2
     - With ``NUM_CLASSES`` at 40, a CLASS write puts group 77 in class 38
       and a MASK write of 0xFFFFFFFF for context 3 clears classes 32 and
       up, so context 3's get-work finds no work. Once every mask had been
       written, no context could take work of classes 32 to 39 until a
       core reset.
     - medium
     - A second mask word, MASK_HIGH, holds classes 32 and up, and a write
       of either word keeps the other word's classes. The interface's
       register table and the register chapter give it.
     - Make target ``bench-classes40`` (CI step ``classes40``): the bench
       built at 40 classes runs ``classes40``, ``registers`` and ``random``
       seed 2, which fail on the RTL before the fix and pass after it. Model test
       ``test_mask_high_word_holds_classes_above_31``.

The changed text of both fixes was reviewed the same way, by a reviewer who
read only the requirements, the plan and the specification. Its findings
F1 to F5 follow. The reviewer also noted that the held rows, which every
write of the flow buffer updates, are ends of the flow loop that Loop timing
does not list. No change was made for that note, and the timing of those
rows is judged by the sign-off runs like every other path.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - A switch from flow 4 to flow 8 (both bank 0) pre-reads row 8 in
       cycle *c*. In *c*\ +1 its lane holds the row, so rule 3, whose
       condition includes "does not hold row *J*", no longer applies, and
       the text said the held row is used only if rule 3 applies. Read
       literally, the switch never issues from its held row and presents
       two reads of bank 0.
     - medium
     - Rule 3 names the same-bank switch once, and states the three cases:
       pre-read without a held row, issue from the held row with no read
       of *J*, and a read of *J* that takes part in rule 5 for any other
       candidate that enters *J*.
     - Text only. The bench run ``directed`` (early-request cases) checks
       the grant cycles that follow from it.
   * - F2
     - Context 3's stale flow is 4. Its get-work pops ordered entry e1 of
       flow 12 (bank 0), and its early switch to flow 8 (bank 0) pre-reads
       row 8 while it waits. At issue it is still a same-bank switch (12
       to 8), but the paragraph after the rules said without condition
       that the held row is then not used.
     - medium
     - The paragraph says the held row is used at issue only if the
       request is still a same-bank switch on the context's flow.
     - Text only. The RTL's condition is that of rule 3 at issue.
   * - F3
     - The pipeline model offers a context a request only after its
       previous response or grant, so it has no waiting request and no
       held row made during a wait, and the models chapter did not say so.
     - low
     - The models chapter states the omission and that case D1 rests on
       the bench alone.
     - None beyond the bench run ``directed``.
   * - F4
     - At 33 classes the text did not say whether MASK_HIGH bits 31:1 read
       back as written after a write of 0xFFFFFFFE.
     - low
     - Bits above the last class read zero and are ignored on write, and a
       core reset sets every class.
     - ``make bench-classes40`` (``registers`` run at 40 classes) and
       ``wqm_regs_tb`` at 16, 20, 32 and 40 classes.
   * - F5
     - The models chapter, the verification chapter and the unit testbench
       still described one mask word.
     - low
     - The three are brought up to date. No test cuts a MASK_HIGH write
       with either reset, which the verification chapter lists as
       unchecked.
     - ``make bench-classes40``, ``wqm_regs_tb``, model test
       ``test_mask_high_word_holds_classes_above_31``.
