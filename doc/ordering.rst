=============================
Cardwell-RAIM port ordering
=============================

1. Design
=========

Each port has its own ordering unit in its slice of the top. It holds the
port's pending-write table (16 entries), the 8 read-return slots in which the
outstanding reads are kept, the issue log (16 places), the retry state and the
scrub engine, and it decides which command is sent to the partition next.
The rules of one port never depend on another port, so every rule below is
stated for one port. Only the command buffer is shared, and a command that
waits there for its port's credits holds the commands behind it (the
Cardwell-RAIM interface specification, section 3.1).

A host command is taken at the pins into the command buffer and leaves it
once its port's credits cover it. Two cycles later it reaches the ordering
unit's arrival register and enters the tables. The arrival register is the
ordering point of the port. Commands reach it in the order in which the pins
took them, so acceptance order is counted there. From then on a command is
live until it completes:

* A read completes when its line has been returned to the host.
* A full write completes when its acknowledge is good, or when it is dropped
  after ``RETRY_LIMIT`` failed repeats.
* A partial write completes as a full write does, after its merge read and its
  host data.

The rules in section 2 were model-checked before the RTL was written. The
pipeline model was brought up to the release 1.3 RTL afterwards, with its
credits and scrub reserve. The models are described in section 3 and their
counterexamples in section 5.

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
       entry can be allocated again from the next cycle on. A scrub read holds
       back no host command, and a write that arrives after it drops its
       write-back (S3).
O3     A command leaves the command buffer only when its port's credits cover
       the read slot, pending-write entry and log places that it needs (the
       Cardwell-RAIM interface specification, section 3.4). It takes them
       when it arrives at the slice, in acceptance order. Reads and partial
       writes take a slot, full writes take none, and a partial write takes
       two log places. The credits count only what the host may use (S5), so
       an arriving command always finds its slot, entry and log places free.
       The slice pushes a partial write's second log item in the cycle after
       it arrives, so the command buffer sends nothing to that port in the
       cycle after a partial write.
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
S1     A scrub starts only in a cycle in which no host command arrives and
       every log item has been sent once. When its match is clear, it queues
       its read, again in a cycle without an arriving command, and takes a
       read-return slot and a pending-write entry for its write-back in the
       same cycle. The write-back entry is left out of the scrub match and of
       every dependency mask until the write-back is queued. A corrected line
       is queued as a write-back behind every live command to its line, and it
       is copied from the slot into the write-merge buffer ahead of host data.
       A failed write-back is sent again from there. The slot is freed after
       the copy, and the entry at the write-back's final acknowledge.
S2     The scrub read is sent only when the one-cycle match finds no pending
       write to its line. The match is registered, and it compares against the
       pending-write table as it stands at the end of the cycle, including a
       write that arrives at the slice in that cycle. A scrub read that fails
       CRC goes through the match again before it is sent again.
S3     The write-back is dropped, and its slot and entry freed, when a write to
       the line arrives after the scrub read was queued and before the
       write-back is queued. A write that arrives later waits for the
       write-back under O1.
S4     An uncorrectable scrub read drops the write-back, sets
       ``STATUS.scrub_uncorr`` and logs the address.
S5     Each port keeps one read slot, one pending-write entry and two log
       places for its scrub. This reserve is never credited to the host.
S6     A scrub read is queued only when the whole reserve is free, which means
       that no scrub slot or write-back entry is held and no scrub item is
       left in the issue log. A write-back holds its entry until its final
       acknowledge and its log item until the head of the log passes it, both
       long after the scrub has gone idle.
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
below the time limit of five minutes.

The message model (``model/raim_messages.m``) has one port with a single
table in acceptance order, the scrub engine, a link of depth 2 with a tag queue
that pairs answers with commands in order, and a far end that holds two lines.
Every answer that the state of its command does not expect is an error. It
checks data against a reference that follows every accepted write, including
partial-write merges, poison and lost writes. It has no credits, and its
acceptance stands for the arrival at the slice, so release 1.3 left it as it
was.

The pipeline model (``model/raim_order_pipeline.m``) follows the release 1.3
ordering unit with one rule per core cycle. The inputs of a cycle are the host
command, the answer from the link (none, good or CRC failure), the start of a
scrub and the arbiter's choice, which may be any eligible command, so that
every priority the RTL may use is covered. A host command is accepted against
the port's credits for slots, pending-write entries and log places, and it
reaches the slice two cycles later through the distribution and arrival
registers. The slice takes its slot, entry and log items in arrival order.
The scrub keeps its reserve (S5) and queues a read only when the whole
reserve is free (S6). Its write-back holds an entry of its own and is copied
into the write-merge buffer ahead of host data. The model also holds the
issue log with its retire and head pass, the tables with their masks, the
read-return order, the write-data queue, the registered scrub match and the
link. Its read table is as large as the slot pool, because the RTL keeps a
read in its slot. It carries sequence numbers instead of data.

The configurations and their results are listed below. The figures are from
one run of ``make model`` with two threads per configuration, while
``make -C model counterexamples`` ran beside it on the same machine. The
whole run took 7 min 36 s. The message model at the size of
``messages_resets`` with a scrub added reached 19,432,499 states in 132 s to
238 s in an earlier run, too close to the limit, so it was split.

====================  ====================================================  ==========  ======
Run                   Size                                                  States      Time
====================  ====================================================  ==========  ======
``messages_resets``   2 lines, 2 values, 3 entries, 3 commands, 1 fault,    3,295,428   20 s
                      1 link reset, 1 core reset, no scrub
``messages_scrub``    as above with 1 scrub and no resets                   2,621,207   15 s
``messages_small``    as above with 1 scrub, both resets and 2 commands     1,471,343   8 s
``pipeline_faults``   3 lines, 3 slots, 3 pending-write entries, 5 log      2,106,098   180 s
                      places (reserve 1, 1 and 2), link depth 2,
                      3 commands, 1 scrub, 1 fault
``pipeline_collide``  as ``pipeline_faults`` with 2 slots, 7 log            863,571     73 s
                      places, no reserve, 4 commands, no scrub and no
                      fault
``pipeline_scrubs``   as ``pipeline_faults`` with 2 scrubs and no fault     1,231,486   119 s
====================  ====================================================  ==========  ======

Every configuration starts with and without a dead channel, and the message
model also with each line stored good or uncorrectable. ``RETRY_LIMIT`` is 1.
``pipeline_collide`` has no scrub and so keeps no reserve, and its pools are
sized so that three partial writes behind a read can meet (case ``p05``).

``pipeline_faults`` takes 60% to 65% of the time limit (180 s in the run
above, and 196 s with the same state count in a later ``make model`` that
took 7 min 51 s in all). Its cost comes from the 660 instances of the cycle
rule, for each of which Rumur copies the state before the guard, not from its
state count. A change that adds inputs to the cycle rule should be timed
against the limit.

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
Room            pipeline    Every command finds a free slot, entry and log
                            place when it arrives at the slice ("command
                            arrived without a free slot", and the same with
                            "pending-write entry", "read entry" and "log
                            place").
Credits         pipeline    Every credit is back in its pool once the port is
                            idle ("credits not returned after every command
                            completed").
Issue log       pipeline    At most one log item is pushed in a cycle, the log
                            never overruns, and every final answer retires a
                            live item ("two log pushes in one cycle", "issue
                            log overrun", "final answer to a command without a
                            live log item").
Slots           pipeline    A busy slot has exactly one owner and a free slot
                            none (an invariant of that name).
Deadlock        both        Every accepted command completes ("deadlock").
==============  ==========  ====================================================

Deadlock is checked as follows. Every rule of the message model spends a
bounded budget or moves a command forward, so every path ends, and an end state
that is not idle with all budgets spent is reported. In the pipeline model a
cycle in which no input can change the state is reported, and a finished run
changes a flag so that it is not mistaken for one.

The checks added for release 1.3 were each seen to fail on a changed copy of
the pipeline model with 2 commands. The two-push check fails when the cycle
without a command after a partial write is removed, the credit check when the
log credits start one short, the read-entry check with a read table two
entries smaller than the credited reads, and the log-place check with a log
pool two places too large. The slot and entry checks fail in cases ``p06``
and ``p07``.

5. Counterexamples
==================

Each rule was switched off in turn and the model failed. The cases are
kept in ``tests/cases/ordering/``, one file each, with the stimulus and the
outcome that a run must reproduce. They are listed below.

=====================================================  =====================  ===================  =====
Case                                                   Failure                Rule switched off    Fix
=====================================================  =====================  ===================  =====
``m01_read_passes_retried_read``                       order                  read after read      O1
``m02_write_passes_retried_read``                      order                  write after read     O1
``m03_read_passes_failed_write``                       order                  read after write     O1
``m04_write_passes_failed_write``                      order                  write after write    O1
``m05_scrub_read_over_pending_write``                  data                   scrub match          S2
``m06_scrub_write_back_after_new_write``               data                   scrub drop           S3
``m07_partial_write_over_uncorrectable``               data                   poison               E1
``m08_stale_answer_after_link_reset``                  unexpected answer      quiet time           E3
``m09_link_reset_during_core_flush``                   deadlock               count cleared        E4
``m10_dead_channel_write_not_stored``                  data                   far end stores       E2
``p01_scrub_match_same_cycle_entry``                   scrub write-back       match bypass         S2
``p02_dependency_mask_same_cycle_free``                deadlock               mask bypass          O2
``p03_retry_stalled_by_younger_write``                 deadlock               retry own order      O6
``p04_dead_channel_write_acknowledge``                 write lost             unmarked channels    O7
``p05_partial_writes_take_every_slot``                 deadlock               slots in order       O3
``p06_scrub_slot_credited_to_host``                    no free slot           scrub reserve        S5
``p07_second_scrub_before_write_back_acknowledge``     no free entry          reserve free         S6
=====================================================  =====================  ===================  =====

``make -C model counterexamples`` saw all 17 cases fail with their expected
message, in 4 min 48 s, beside the run of section 3. The states and times
of the pipeline cases are listed below.

=====  ===============================  =========  =====
Case   Run                              States     Time
=====  ===============================  =========  =====
p01    ``pipeline_faults``              847,974    55 s
p02    ``pipeline_faults``              268,199    14 s
p03    ``pipeline_faults``              53,601     2 s
p04    ``pipeline_faults``              348,892    21 s
p05    ``pipeline_collide``             821,150    54 s
p06    ``pipeline_faults``              34,411     1 s
p07    ``pipeline_scrubs``              295,922    21 s
=====  ===============================  =========  =====

Three findings go beyond the plan. Case ``m03`` shows that a read cannot be
sent behind a write to its line even though the far end answers in order,
because the write's acknowledge can fail after the read has been answered.
Case ``p03`` shows that the retry match against pending writes must not stall
a retry, because the only pending writes to its line are younger ones that
wait for it. Case ``p07`` shows that a reserve alone is not enough. A second
scrub started while the first write-back waits for its acknowledge takes an
entry from the host's pool, and a credited write then arrives without one.

Case ``p06`` is the failing case of the Cardwell-RAIM design review, row
R18. With the reserve switched off the host is credited every slot, entry
and log place, and the scrub takes whatever is free. The shortest trace starts
the scrub in cycle 1, in which the host offers the first of three reads on
consecutive cycles. The scrub queues its read and takes slot 0 in cycle 2,
while the first read is still on its way. The reads arrive in cycles 3, 4 and
5, and the third finds no free slot.

6. Decisions
============

The plan leaves the points below open, and the models settle them as follows.

* Same-line commands are serialized on the link (O1), at the cost of one
  link round trip for a read behind a write to its line. Forwarding from the
  write-merge buffer would remove it, and was not modeled.
* Completion points are those of section 1. A partial write holds its
  pending-write entry from its arrival at the slice to its good acknowledge.
* Scrub drop is decided when the write arrives at the slice (S3), two cycles
  after the pins take it. A write taken at the pins up to two cycles before
  the scrub read is queued therefore also drops the write-back, which is safe.
* The scrub has a reserve of its own (S5), so it never takes a slot, entry or
  log place for which the host holds a credit. The cost is one slot, one
  entry and two log places of each host pool.
* A scrub read waits for the whole reserve (S6), so the scrubs of one port
  never overlap. The next scrub read waits for the previous write-back's
  acknowledge.
* Read-return slots are taken at arrival in the slice (O3), not at issue, and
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
  read-return slots are 3 instead of 8 (2 in ``pipeline_collide``), the issue
  log has 5 places instead of 16 (7 in ``pipeline_collide``), and
  ``RETRY_LIMIT`` is 1 instead of the default 2. The link holds at most 2
  commands. The reserve has the RTL's size, so the host pools of
  ``pipeline_faults`` are 2 slots, 2 entries and 3 log places.
* Timing. A line drain of 16 cycles, a write of 16 beats and the scrub copy
  each take one cycle in the pipeline model, and the far end answers after
  any delay. Throughput and the 14-cycle latency are not checked.
* Credit return. A credit is returned in the cycle that frees its slot, entry
  or log place, not two cycles later, which only lets the host send sooner.
* The command buffer of two places and the write-data queue of four lines.
  The host may offer a command in any cycle that the credits allow, which
  covers every wait in the buffer, and queue space never stops acceptance.
* Issue timing. The log walk and the candidate register are left out, and
  the masks stand for the walk's address match. The arbiter idles only when
  no command is eligible, while the RTL can also idle in its candidate stage,
  on ``send_idle`` and on ``issue_hold``. The scrub interval, the cycle after
  a scrub ends (``scrub_advance``) and the read-return lock of the copy are
  not modeled.
* Copy timing. In the RTL the scrub goes idle at ``copy_ack`` and its slot
  frees at the copy's last beat, but the write-back entry is held until its
  acknowledge. The model frees the slot with the copy and checks only the
  entry and log terms of the reserve before a scrub read. The entry is held
  longer than the slot, so its term covers the slot's.
* The pipeline model has no resets, no data and no poison. The message model
  covers them.
* A scrub together with a link or core reset is checked only with 2 host
  commands, two scrubs only with 3 commands and no CRC fault, and 4
  colliding commands only without scrub, reserve and CRC faults.
* Transient CRC faults never move the mark. A mark set by a transient fault
  while another channel is dead leaves the dead channel unmarked, so every
  line of the port is retried to the limit. This is an open question for the
  mark policy.
* A write of ``MARK_p`` by the host, including clearing it, is not modeled.
* Deadlock is checked, livelock is not. Every loop in the design is bounded by
  ``RETRY_LIMIT``.

8. Running
==========

``make model`` (or ``make -C model``) generates each of the six
configurations, compiles it with ``-O2 -mcx16`` and runs it under a time
limit. It fails on any error, on a time-out and when Rumur is missing.
``make -C model counterexamples`` switches off the rule named in each case
file and fails unless that run fails with the expected message. The variables
``THREADS`` (default 2), ``CPUS`` (a core list for pinning) and
``TIME_LIMIT`` (default 300 s) can be set. Output goes to ``build/model``.
Neither target is part of CI.

With more than one thread the first error found can differ between runs.
Case ``p06`` can in principle end on a missing entry or log place at the same
depth instead of the slot that its file expects, and the case would then
be reported as not failing. It reported the slot in each of the seven runs
made of it.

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
O3     ``raim_host_cmd`` sends a command to its slice only when the port's
       ``slot_credits``, ``entry_credits`` and ``log_credits`` cover it, and
       never in the cycle after a partial write to the same port
       (``partial_before``). The slice takes ``free_slot`` and ``free_entry``
       while the command is in its arrival register (``cmd_accept``), and it
       pushes a partial write's second item in the next cycle
       (``second_pending``). ``credited_command_fits`` asserts that the slot,
       entry and log places are free, and ``one_push_source`` that nothing
       else is pushed with the second item.
O4     The write queue of ``raim_host_wr`` is in acceptance order.
       ``raim_write_merge`` raises ``merge_ready`` for a partial write only with
       ``slot_final`` of its slot, and frees the slot with ``fill_done``.
O5     A write that is sent again reads its line from the write-merge SRAM
       (``send_start``). The merge runs once, while the host data is taken.
O6     Retries (``retry``) are picked ahead of the log and skip the match
       (``cand_first`` low), and so do lost requests.
O7     The partition (``raim_write_ack``). The top sends a write again while
       ``wack_ok`` is low and ``tries`` is below ``retry_limit``.
S1     ``scrub_start`` needs no arriving command (``cmd_accept`` low) and the
       log walk at its tail (``log_walk`` equal to ``log_tail``). The slot and
       the write-back entry are taken when the read is queued
       (``scrub_issue``), and the entry stays out of ``write_pending`` until
       ``scrub_push`` queues the write-back. The corrected line is copied
       (``copy_request``) from the slot into the write-back entry of the
       write-merge buffer, and a failed write-back is sent again from there.
S2     ``scrub_match`` is registered from the compare of ``scrub_addr`` with the
       16 write entries (``write_line``, ``write_pending``) and from
       ``scrub_hit`` for a write that arrives in the cycle. An entry freed in
       the cycle still counts for that cycle. ``scrub_issue`` queues the read
       only while the match is low, and ``retry_held`` holds a failed scrub read
       while it is high. Scrub reads are left out of the host match
       (``scrub_read``).
S3     A write to the line that arrives after the read is queued
       (``scrub_hit``) sets ``scrub_dirty``, or drops a write-back that waits
       to be queued (``scrub_drop``). ``scrub_free`` frees the slot and entry
       when the read ends without a write-back or the write-back is dropped.
S4     ``scrub_keep`` needs a corrected line. An uncorrectable one raises
       ``scrub_uncorr`` with ``error_addr``.
S5     ``raim_host_cmd`` loads the counts with ``HOST_SLOTS``,
       ``HOST_ENTRIES`` and ``HOST_LOG_PLACES`` of ``raim_top_pkg``, one slot,
       one entry and two log places below the tables. The slice returns
       ``credit_slot``, ``credit_entry`` and ``credit_log`` only for the
       host's own resources. The scrub's entry is marked in ``entry_scrub``
       and its log items in ``log_scrub``, which ``scrub_items`` counts.
S6     ``scrub_issue`` needs ``reserve_free``, which is high when no busy slot
       holds a scrub read, no busy entry is marked in ``entry_scrub``,
       ``scrub_items`` is zero and a slot and an entry are free.
       ``scrub_within_reserve`` asserts that the scrub never holds more than
       two log items.
E1     ``poison`` of ``raim_write_merge`` sets the entry's flag in
       ``entry_poison``, which goes to the partition with the line on
       ``wr_poison``, and ``poison_written`` is raised.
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
``p05``). Cases ``m08``, ``m09``, ``m10`` and ``p04`` concern the partition
and the far end. In every test a monitor at the partition boundary checks O1,
S2 and that no scrub write-back lands over a newer write.

No testbench case exists for ``p06`` and ``p07``. The scenario of ``p06`` is
covered by the unit test ``credits`` (``make check-unit-top``) and by the
assertion ``credited_command_fits``. That test offers reads to port 0 on
consecutive cycles while the scrub read holds its slot, and checks that seven
reach the slice and the eighth waits for a credit. It then offers writes while
a scrub write-back holds its entry, which use up the log credits at 14 writes,
one before the entry credits. It checks the slice's room at every arrival. No
test drives the sequence of ``p07``, a second scrub on another line while the
first write-back waits for its acknowledge. It is checked only by
``credited_command_fits`` and ``scrub_within_reserve``, in whatever run
happens to reach it.
