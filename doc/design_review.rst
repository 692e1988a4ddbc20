============================
Cardwell-RAIM design review
============================

1. Scope
========

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and read only the requirements and the plan.
They worked concrete cases through it and reported only faults that they
could show. R1 to R11 come from the first reading. R12 to R17 come from a
second reading of the corrected plan. Every fix below is in the
Cardwell-RAIM specification and, where the host or a partition can see it, in
the interface specification or the port partition signals. Testbench runs are
named by their ``+test`` argument and run at both rates.

A fault is rated high when it returns wrong data as good, loses a write,
stalls the block or misses a target, and medium when the failure is found and
recovered or the error lies in a budget.

2. Faults
=========

The faults, their fixes and the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A channel stops sending or loses its line-start flag. The pop waited
       for all five channels, the other four buffers overflowed, the line
       never completed, and the port's full tables stopped the shared command
       channel for every port. A dead marked channel stalled in the same way.
     - The pop takes its framing from the unmarked channels and feeds the
       marked one as erasures. An unmarked channel that is late beyond the
       skew window, or overflows, counts as a CRC failure, so it is marked and
       the line retried.
     - Testbench run ``channels``
   * - R2
     - high
     - A core reset arrives with reads sent and writes in the transmit
       crossing. The link side kept running, sent stale beats, and old lines
       came back matched to new reads. The register reset also moved the port
       clocks.
     - Either side's reset clears both sides of every crossing. The link side
       drops the answers to commands sent before the core reset, and
       ``host_cmd_ready`` stays low until they are gone. The rate select
       lives in the link domain.
     - Testbench run ``core_reset``, four-state reset simulation
   * - R3
     - high
     - Software changes a port's rate under traffic. The PHY was not told,
       beats were lost, healthy channels were marked and a write frame was
       cut short.
     - A rate switch sequence stops issue, drains the port, holds marking,
       drives ``memp_rate``, switches the mux and resumes once the new clock
       runs.
     - Testbench run ``rate``, rate-switch simulation (no pulse under 625 ps)
   * - R4
     - high
     - A scrub or merge read returns an uncorrectable line. The write-back
       encoded it again, and later reads returned wrong data as good.
     - An uncorrectable line is never encoded again. A scrub drops its
       write-back, a partial write writes the poison pattern, and both set
       status and log the address.
     - Testbench run ``scrub``
   * - R5
     - high
     - Write W to line X is pending, a scrub reads X, W is sent, and the scrub
       then writes the old data over W. After a link reset a resent older
       write could also land after a younger one, and entries had no point of
       release.
     - Writes to one line go out in acceptance order, resent ones included.
       No scrub read is sent while a pending write matches, its write-back is
       dropped if a write was accepted after it, and an entry is held until
       its good acknowledge.
     - Both ordering models, testbench runs ``scrub`` and ``ordering``
   * - R6
     - high
     - A partial write needed 4,096 stored byte-enable bits a port, or two
       accesses a beat to a single-port SRAM in front of a decoder that
       cannot stall.
     - The old line is corrected into a reserved read-return slot first. The
       host's beats are taken after it and merged by byte enable on the way
       into the write-merge SRAM at one beat a cycle.
     - Testbench runs ``partial`` and ``workload``
   * - R7
     - medium
     - A bit error hits a write on the link. Nothing told the block, so the
       line was lost without a retry.
     - The far end acknowledges each write with a CRC verdict per channel. A
       failure marks the channel and the write is sent again.
     - Testbench run ``crc``
   * - R8
     - high
     - ``host_cmd_ready`` depended on the address in the same cycle, a path
       of 550 + 500 + 30 ps and about 400 ps of wire in a 1,000 ps cycle.
     - The ready signals come straight from flops. The command is registered
       at the pins and checked in the next cycle.
     - Sign-off timing of the host pins in ``fast`` and ``slow``
   * - R9
     - high
     - The partition was given the whole insertion target of 595 ps and
       714 ps, although the targets count from the block's pins. The flat sum
       reached about 855 ps and 885 ps.
     - The targets count from the top's pins and are split between the levels
       (170 ps and 425 ps for the core clock, 115 ps and 599 ps for the port
       clock). The top pads its route to every partition to one arrival.
     - Insertion and skew check on flat timing, per clock, mode and port
   * - R10
     - medium
     - The outline height of 165 um was not derived from its shapes, which
       give about 150 um, so the block was about a quarter too large.
     - The height is the pin strip, partition, SRAM and halos, the width
       follows from 4:1, and the top region's low use is stated as a cost of
       the SRAM shape.
     - Floorplan check (outline, aspect, utilization, channel widths)
   * - R11
     - medium
     - In ``shift``, ``clk_scan`` reached the partitions' muxes about 435 ps
       before the top's, and the functional paths between trees, still timed
       in shift, missed hold by about 240 ps at FF.
     - ``clk_scan`` reaches every scan mux at one time, and every tree behind
       a scan mux has the same delay. Paths between trees are timed and met in
       ``shift``.
     - Sign-off of ``shift`` at both levels, flat timing in ``shift``, scan
       shift simulation
   * - R12
     - high
     - After a link reset, late answers to reads sent before it were taken for
       the answers to the reads sent again.
     - The far end drops all it holds while in reset. After release the port
       drops everything it receives for 256 port cycles, longer than the
       192-cycle response limit, and only then sends again.
     - Testbench run ``link_reset``
   * - R13
     - high
     - A dead marked channel failed the CRC of every write acknowledge, so
       every write was sent again without end.
     - An acknowledge is good when every unmarked channel passes. Other
       repeats stop at the retry limit, after which the entry is freed and
       ``STATUS.write_lost`` is set.
     - Testbench runs ``channels`` and ``crc``
   * - R14
     - high
     - A mark set in the middle of a frame waived the retry of a line whose
       earlier beats had been decoded without it.
     - Each codeword carries the mark it was decoded with. A retry is waived
       only if the failing channel was erased in all four beats of the frame.
     - Testbench run ``crc``
   * - R15
     - high
     - After a core reset, the acknowledge of an old write retired a new write
       to the same port.
     - The link side counts unanswered writes as well as reads and drops
       their answers. ``host_cmd_ready`` waits for both counts to reach zero,
       and a write line cut off by the reset is completed with a failing CRC.
     - Testbench run ``core_reset``
   * - R16
     - high
     - Younger partial writes took every read-return slot, an older read could
       get none, and the write-data channel deadlocked behind it.
     - Read-return slots are reserved in command acceptance order.
     - Testbench runs ``partial`` and ``ordering``, ordering models
   * - R17
     - high
     - A late channel stayed misaligned after software cleared its mark, and
       every later line failed to decode.
     - A marked channel stays in use while it stays in step. One that falls
       out of step stays erased after its mark is cleared until it realigns
       on a line start. Every line start carries the number of its answer,
       and a realigning channel joins only the answer that its start belongs
       to. Starts of older answers are dropped. A start in step with the
       newest answer, before or after its leading start, on a channel that
       owes older ones, may come from a channel that skipped them or from
       one late by whole lines. A channel that has sent a line outside the
       window of every answer is held late, and its start is dropped.
       Otherwise the start takes the channel back on probation and clears
       its older debts.
     - Testbench run ``channels``, ``make check-late-rejoin``, ``make
       check-mark-move``, ``make check-skip-steady``, ``make
       check-skip-twice``, ``make check-skip-marked``, ``make
       check-late-burst``, ``make check-late-two``, ``make
       check-late-burst-port``, ``make check-late-codeword``, ``make
       check-skip-return`` and ``make check-lead-skip``

3. Release 1.3 change
=====================

The change that registers every path between a port's slice and the shared
units was reviewed in the same way before any design work. Its findings,
rows R12 to R16 of that review, are listed below as R18 to R22, with the
make target that covers each. R22 needed no change. The locked testbench
(18 runs, among them ``workload``, ``scrub`` and ``core_reset``) passes on the
changed RTL as well.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R18
     - high
     - Port 0 is idle and holds 8 slot credits. Its scrub takes a slot, the
       host sends 8 reads in consecutive cycles, and all are accepted. The
       eighth reaches the slice with no free slot, and the command pipeline
       cannot stop it. A scrub write-back's entry breaks the write count in
       the same way.
     - The slot, entry and two log places that a slice keeps for its scrub
       are never credited to the host, whose pools are 7 slots, 15 entries
       and 14 log places on each port.
     - Unit test ``credits`` (``make check-unit-top``), with its check and
       the ordering unit's assertion that no command reaches a slice
       without room, and testbench runs ``workload`` and ``scrub``
   * - R19
     - medium
     - A core reset cleared every credit count. The tables were empty, so
       no credit ever returned, and the first command to any port waited for
       ever.
     - The reset loads every count with its full pool. With no answers owed
       on the links, the first command is taken at the 15th edge of
       ``clk_core`` after the release.
     - ``make check-core-reset``: a quiet core reset and one in mid-traffic,
       each with a command offered in the first cycle after it, the counts
       at their pools, and every line written and read back afterwards;
       testbench run ``core_reset``
   * - R20
     - medium
     - Port 2 runs slow. A core reset returns ``RATE`` to fast, and a rate
       carried to the slice as a level would start a switch after the release
       and move the port clock.
     - A rate write reaches each slice as a strobe with its value, which no
       reset raises. The rate in use stays in the link domain and is read
       back through ``RATE_STATUS``.
     - ``make check-core-reset-slow``: every port clock phase and rate pin
       watched over a core reset in mid-traffic with port 2 slow
   * - R21
     - medium
     - A status read follows a register write. With registers on both the
       configuration and the status paths, the read could return the old
       status.
     - A written mark reaches the status register 4 cycles after the write
       is performed, and the shortest handshake performs the next read 7
       cycles after it.
     - ``make check-register-readback``: ``MARK_0`` to ``MARK_3`` written
       and read back at once, the host answering every edge of ``reg_ack``
       within 1 ps
   * - R22
     - none
     - A write's acknowledge is still on the link at a core reset alone.
       After the release it is taken for the next write's acknowledge and
       frees a live entry.
     - No change. The link side drops as many answers as it has commands
       sent and not answered, and ``host_cmd_ready`` waits until it has.
     - ``make check-core-reset-write-ack``: a reset with whole and cut write
       lines waiting for acknowledges, then writes to the same lines, the
       first failing CRC, and a read back
