Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
against the requirements. Each finding below came with a failing case.
Findings R1 to R10 are those of that review, and the plan was changed for
each. M1 to M3 were found later by the model checking of the operations and
the pipeline, and are answered in the specification.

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
     - Still open. The design keeps the one issue slot of the plan, shared
       by ports, completions and register operations. A second slot for
       completions changes the stage and bypass of every table and is left
       to a later revision with its own review. The bench now reports port
       operations alone.
     - Bench runs ``workload`` (``port_ops_per_kcycle`` 908.4) and
       ``review`` (``atomic_port_ops_per_kcycle`` 752.6). Listed as an open
       item of the sign-off configuration.

Review of the quick-return revision
-----------------------------------

The quick-return revision was reviewed the same way, by a reviewer who had
no part in it and was given only the requirements and the revision's
specification. Q7 is a fault of the base text that the review found.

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
