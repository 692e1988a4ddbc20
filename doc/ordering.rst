=============================
Cardwell-RAIM port ordering
=============================

1. Design
=========

Each port has its own ordering unit in the top. It holds the port's
pending-write table (16 entries), the outstanding-read table, the retry state,
the scrub engine and the port's 8 read-return slots, and it decides which
command is sent to the partition next. Ports never interact, so every rule
below is stated for one port.

A host command is taken into a register at the pins and enters the port's
tables in the next cycle. From then on it is live until it completes:

* A read completes when its line has been returned to the host.
* A full write completes when its acknowledge is good, or when it is dropped
  after ``RETRY_LIMIT`` failed repeats.
* A partial write completes as a full write does, after its merge read and its
  host data.

The rules in section 2 were model-checked before the RTL was written. The
models are described in section 3 and their counterexamples in section 5.

2. Ordering rules
=================

2.1 Normal operation
--------------------

The rules that every command follows are listed below.

=====  =========================================================================
Rule   Statement
=====  =========================================================================
O1     A command is sent to the partition only when every older command to the
       same line has completed. Commands to different lines are sent in any
       order. There is no forwarding from the write-merge buffer, so a read
       behind a write to its line waits for the write's good acknowledge.
O2     O1 is kept by dependency masks. When a command enters a table it records
       every live entry of either table with the same line, and it is eligible
       once all of those entries have been freed. An entry freed in the cycle in
       which another command enters is left out of that command's mask. A freed
       entry can be allocated again from the next cycle on.
O3     Reads and partial writes reserve a read-return slot when they enter the
       tables, in acceptance order. A command that finds no free slot stays in
       the pin register and ``host_cmd_ready`` stays low. Full writes take no
       slot.
O4     Write data is taken in acceptance order on the shared write-data
       channel. The data of a partial write is taken only when its old line is
       complete in its slot, and the slot is freed once the merged line is in
       the write-merge SRAM.
O5     A partial write that is sent again, after a failed acknowledge or a link
       reset, sends the merged line from the write-merge SRAM and is never
       merged a second time.
O6     A read or merge read that fails CRC on an unmarked channel is sent
       again without waiting for pending writes. Younger writes to its line
       already wait for it under O1. After ``RETRY_LIMIT`` repeats the line is
       uncorrectable.
O7     A write acknowledge is good when every channel that is unmarked when it
       arrives has passed. A failing acknowledge on an unmarked channel marks
       that channel (while no mark is set) and the write is sent again.
=====  =========================================================================

2.2 Scrub
---------

The scrub engine follows the rules below.

=====  =========================================================================
Rule   Statement
=====  =========================================================================
S1     A scrub starts only when no host command is waiting in the pin register.
       It takes a free read-return slot when its read is sent and holds it
       until its write-back is acknowledged or dropped, because a failed
       write-back is sent again from that slot.
S2     The scrub read is sent only when the one-cycle match finds no pending
       write to its line. The match is registered, and it compares against the
       pending-write table as it stands at the end of the cycle, including a
       write that enters the table in that cycle. A scrub read that fails CRC
       goes through the match again before it is sent again.
S3     The write-back is dropped, and its slot freed at once, when a write to
       the line enters the table after the scrub read was sent.
S4     An uncorrectable scrub read drops the write-back, sets
       ``STATUS.scrub_uncorr`` and logs the address.
=====  =========================================================================

2.3 Errors and resets
---------------------

The rules for uncorrectable lines, channel faults and resets are listed below.

=====  =========================================================================
Rule   Statement
=====  =========================================================================
E1     A partial write whose old line is uncorrectable writes the poison
       pattern.
E2     The far end must store every channel of a write line whose frames
       passed CRC. With a dead marked channel the partition counts the
       acknowledge as good, so a far end that dropped the whole line would lose
       the write. The Cardwell-RAIM interface specification, section 5.4,
       states this of the far end.
E3     After a link reset the port drops every answer until its quiet time of
       256 port-clock cycles has ended, then sends again every command that was
       sent and not answered. Per line the original order is kept by O1.
E4     A core reset sets the count of answers to drop to the number of commands
       outstanding on the link, or to zero while the link is in reset or in its
       quiet time. A link reset clears the count.
E5     A write that was outstanding at a core reset may or may not reach the
       memory. Either way it has done so before ``host_cmd_ready`` rises.
=====  =========================================================================

3. Models
=========

Two Murphi models are checked by Rumur. Both are cut down to the smallest
sizes at which commands collide, and each runs in configurations that stay
well below five minutes.

The message model (``model/raim_messages.m``) has one port with a single
table in acceptance order, the scrub engine, a link of depth 2 with a tag queue
that pairs answers with commands in order, and a far end that holds two lines.
Every answer that the state of its command does not expect is an error. It
checks data against a reference that follows every accepted write, including
partial-write merges, poison and lost writes.

The pipeline model (``model/raim_order_pipeline.m``) has one rule per core
cycle. The inputs of a cycle are the host command, the answer from the link
(none, good or CRC failure) and the arbiter's choice, which may be any eligible
command, so that every priority the RTL may use is covered. It holds the pin
register, the outstanding-read and pending-write tables with their masks, the
read-return slots, the write-data queue, the scrub engine with its registered
match, and the link. It carries sequence numbers instead of data.

The configurations and their results are listed below. Times are for two
threads on a shared machine. The message model at the size of
``messages_resets`` with a scrub added reached 19,432,499 states in 132 s to
238 s, too close to the limit, so it was split.

====================  ====================================================  ==========  ======
Run                   Size                                                  States      Time
====================  ====================================================  ==========  ======
``messages_resets``   2 lines, 2 values, 3 entries, 3 commands, 1 fault,    3,295,428   36 s
                      1 link reset, 1 core reset, no scrub
``messages_scrub``    as above with 1 scrub and no resets                   2,621,207   27 s
``messages_small``    as above with 1 scrub, both resets and 2 commands     1,471,343   13 s
``pipeline_faults``   3 lines, 2 read entries, 3 pending writes, 2 slots,   561,227     48 s
                      link depth 2, 3 commands, 1 scrub, 1 fault
``pipeline_collide``  as above with 4 commands, no scrub and no fault       468,582     35 s
====================  ====================================================  ==========  ======

Every configuration starts with and without a dead channel, and the message
model also with each line stored good or uncorrectable. ``RETRY_LIMIT`` is 1.

4. Properties
=============

The properties checked are listed below.

==============  ==========  ====================================================
Property        Model       Statement and failure message
==============  ==========  ====================================================
Order           both        Same-line commands complete in acceptance order
                            ("same-line commands completed out of acceptance
                            order").
Read data       messages    A read returns the latest write accepted before it
                            ("read returned data other than the latest accepted
                            write").
Poison          messages    A stored uncorrectable or poisoned line is never
                            returned or re-encoded as good ("uncorrectable line
                            returned as good").
Write order     both        Writes to a line are applied in acceptance order,
                            re-sends included ("every quiet line holds the
                            latest accepted write", "writes to one line applied
                            out of acceptance order").
Scrub           both        A scrub write-back never overwrites a newer write
                            ("scrub write-back over a newer write" in the
                            pipeline model, the write-order invariant in the
                            message model).
Messages        both        No answer arrives that its command does not expect
                            ("unexpected write acknowledge", "answer with no
                            command outstanding" and similar).
Lost write      pipeline    A write is lost only after CRC failures on an
                            unmarked channel ("write lost although only the
                            marked channel failed").
Deadlock        both        Every accepted command completes ("deadlock").
==============  ==========  ====================================================

Deadlock is checked as follows. Every rule of the message model spends a
bounded budget or moves a command forward, so every path ends, and an end state
that is not idle with all budgets spent is reported. In the pipeline model a
cycle in which no input can change the state is reported, and a finished run
changes a flag so that it is not mistaken for one.

5. Counterexamples
==================

Each rule was switched off in turn and the model failed. The cases are
kept in ``tests/cases/ordering/``, one file each, with the stimulus and the
outcome that a testbench run must reproduce. They are listed below.

===========================================  =====================  ===================  =====
Case                                         Failure                Rule switched off    Fix
===========================================  =====================  ===================  =====
``m01_read_passes_retried_read``             order                  read after read      O1
``m02_write_passes_retried_read``            order                  write after read     O1
``m03_read_passes_failed_write``             order                  read after write     O1
``m04_write_passes_failed_write``            order                  write after write    O1
``m05_scrub_read_over_pending_write``        data                   scrub match          S2
``m06_scrub_write_back_after_new_write``     data                   scrub drop           S3
``m07_partial_write_over_uncorrectable``     data                   poison               E1
``m08_stale_answer_after_link_reset``        unexpected answer      quiet time           E3
``m09_link_reset_during_core_flush``         deadlock               count cleared        E4
``m10_dead_channel_write_not_stored``        data                   far end stores       E2
``p01_scrub_match_same_cycle_entry``         scrub write-back       match bypass         S2
``p02_dependency_mask_same_cycle_free``      deadlock               mask bypass          O2
``p03_retry_stalled_by_younger_write``       deadlock               retry own order      O6
``p04_dead_channel_write_acknowledge``       write lost             unmarked channels    O7
``p05_partial_writes_take_every_slot``       deadlock               slots in order       O3
===========================================  =====================  ===================  =====

Two findings go beyond the plan. Case ``m03`` shows that a read cannot be sent
behind a write to its line even though the far end answers in order, because
the write's acknowledge can fail after the read has been answered. Case
``p03`` shows that the retry match against pending writes must not stall a
retry, because the only pending writes to its line are younger ones that wait
for it.

6. Decisions
============

The plan leaves the points below open, and the models settle them as follows.

* Same-line commands are serialized on the link (O1), at the cost of one
  link round trip for a read behind a write to its line. Forwarding from the
  write-merge buffer would remove it, and was not modeled.
* Completion points are those of section 1. A partial write holds its
  pending-write entry from acceptance to its good acknowledge.
* Scrub drop is decided when the write enters the table (S3), which is one
  cycle after it is accepted. A write taken at the pins in the cycle before the
  scrub read is sent therefore also drops the write-back, which is safe.
* The scrub keeps its slot until its write-back ends (S1), so a scrub can hold
  back a host read that finds no slot for one scrub round trip.
* Read-return slots are reserved at table entry (O3), not at issue, and
  pending-write entries are not reused in the cycle in which they are freed
  (O2).
* Re-sends after a link reset may go out in any order across lines. The
  interface keeps the original order, which also satisfies the models.
* A write lost after ``RETRY_LIMIT`` repeats leaves its line unchecked until
  the next full write, because the line then holds the older data or a mix.

7. Limits of the models
=======================

The models leave out the items below, which the testbench must cover.

* More than one port, the rate switch and ``cfg_hold_mark``.
* Table sizes. The pending-write table has 3 entries instead of 16, the
  read-return slots are 2 instead of 8, and ``RETRY_LIMIT`` is 1 instead of the
  default 2. The link holds at most 2 commands.
* Timing. A line drain of 16 cycles and a write of 16 beats are one cycle in
  the pipeline model, the far end answers after any delay, and the command
  register takes one command in two cycles. Throughput and the 14-cycle
  latency are not checked.
* The pipeline model has no resets, no data and no poison. The message model
  covers them.
* A scrub together with a link or core reset is checked only with 2 host
  commands, and 4 colliding commands only without scrub and CRC faults.
* Transient CRC faults never move the mark. A mark set by a transient fault
  while another channel is dead leaves the dead channel unmarked, so every
  line of the port is retried to the limit. This is an open question for the
  mark policy.
* A write of ``MARK_p`` by the host, including clearing it, is not modeled.
* Deadlock is checked, livelock is not. Every loop in the design is bounded by
  ``RETRY_LIMIT``.

8. Running
==========

``make -C model`` generates each configuration, compiles it with ``-O2
-mcx16`` and runs it under a time limit. It fails on any error, on a time-out
and when Rumur is missing. ``make -C model counterexamples`` switches off the
rule named in each case file and fails unless that run fails with the expected
message. The variables ``THREADS`` (default 2), ``CPUS`` (a core list for
pinning) and ``TIME_LIMIT`` (default 300 s) can be set. Output goes to
``build/model``. Neither target is part of CI.

9. Implementation
=================

Each port's ordering unit (``raim_order``) issues host commands from a log of
16 items in acceptance order, with retries ahead of it. The first send of a
host command is matched in one cycle against the line addresses of all 24
tags, and the scrub engine keeps its own match against the 16 write entries.
The rules are kept by the signals and logic listed below.

=====  =========================================================================
Rule   Kept by
=====  =========================================================================
O1     ``hazard`` holds the first send of a command while ``line_match`` finds
       an open tag of its line. A tag is open (``open``) from the first send of
       its request until ``complete``: the return of a host read
       (``drain_done``), the merged line of a partial write in the write-merge
       buffer (``fill_done``), or the final acknowledge of a write
       (``wack_final``).
O2     The log sends commands in acceptance order, so at a first send the open
       tags of its line are the older live entries that its mask would hold, and
       no younger one. ``line_match`` reads the registered ``open``, so a tag
       completed in a cycle holds a first send one cycle more. ``free_entry``
       and ``free_slot`` come from the registered ``busy``, so a freed tag is
       allocated from the next cycle on.
O3     ``can_read`` and ``can_partial`` need ``slot_free_any``, and the slot is
       taken with ``cmd_accept``. Until then the command stays in the pin
       register of ``raim_host_cmd``.
O4     The write queue of ``raim_host_wr`` is in acceptance order.
       ``raim_write_merge`` raises ``merge_ready`` for a partial write only with
       ``slot_final`` of its slot, and frees the slot with ``fill_done``.
O5     A write that is sent again reads its line from the write-merge SRAM
       (``send_start``). The merge runs once, while the host data is taken.
O6     Retries (``retry``) are picked ahead of the log and skip the match
       (``cand_first`` low), and so do lost requests.
O7     The partition (``raim_write_ack``). The top sends a write again while
       ``wack_ok`` is low and ``tries`` is below ``retry_limit``.
S1     ``scrub_start`` needs an empty pin register (``cmd_waiting`` low) and no
       unsent log item. The slot and the write-back entry are taken when the
       read is queued (``scrub_issue``). The corrected line is copied from the
       slot into the write-back entry of the write-merge buffer, and a failed
       write-back is sent again from there.
S2     ``scrub_match`` is registered from the compare of ``scrub_addr`` with the
       16 write entries (``write_line``, ``write_pending``) and from
       ``scrub_hit`` for a write that enters in the cycle. An entry freed in
       the cycle still counts for that cycle. ``scrub_issue`` queues the read
       only while the match is low, and ``retry_held`` holds a failed scrub read
       while it is high. Scrub reads are left out of the host match
       (``scrub_read``).
S3     A write to the line that enters after the read is queued (``scrub_hit``)
       sets ``scrub_dirty``, or drops a write-back that waits to be queued
       (``scrub_drop``). ``scrub_free`` frees the slot and entry in that cycle.
       A write that enters after the write-back has been queued waits for it
       under O1.
S4     ``scrub_keep`` needs a corrected line. An uncorrectable one raises
       ``scrub_uncorr`` with ``error_addr``.
E1     ``merge_poison`` of ``raim_write_merge`` makes ``raim_host_wr`` store
       ``POISON_BEAT``, and ``poison_written`` is raised.
E2     The far end.
E3     The quiet time is kept by the partition (``raim_link_state``). When
       ``link_up`` falls, every request in flight (``fly``) returns to ``pend``
       and ``log_walk`` to ``log_head``, so lost requests go out again in
       acceptance order.
E4     The partition (``raim_link_state``).
E5     ``enable`` in ``raim_top`` holds ``host_cmd_ready`` low until no
       partition raises ``flush_busy``.
=====  =========================================================================

The unit testbench of the top runs each case of section 5 that concerns the
top as a test of the same name (``m01`` to ``m07``, ``p01`` to ``p03`` and
``p05``). The other four cases concern the partition and the far end. In every
test a monitor at the partition boundary checks O1, S2 and that no scrub
write-back lands over a newer write.
