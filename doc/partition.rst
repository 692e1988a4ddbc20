====================================
Cardwell-RAIM port partition signals
====================================

1. Boundary
===========

The top and each ``raim_port`` partition meet at the signals below. All of
them are in the ``clk_core`` domain except the link pins, and every output of
the partition is driven from a register. The link pins of the partition are
those of the block without the port digit (``mem_rx_data`` for
``mem0_rx_data``), and ``rst_mem_n`` is the port's ``rst_memp_n``.

2. Requests
===========

The top sends reads and writes with ``req_valid``, ``req_write``,
``req_addr`` (port line address) and ``req_tag``. A request is taken when
``req_valid`` and ``req_ready`` are both high. The partition sends requests to
the link in the order taken.

Each write request is followed on ``wr_valid``, ``wr_data`` (16 data symbols,
byte d in bits [8d+7:8d]) and ``wr_poison`` by exactly 16 beats, beat 0
first, taken when ``wr_valid`` and ``wr_ready`` are both high. The top may
present a write's beats from the cycle in which the request is taken.

``wr_poison`` is high on every beat of a poisoned line, which the partition
then encodes as the Cardwell-RAIM specification, section 6.2, describes.

The tag is returned unchanged with the answer: with every read beat, with the
read's line verdict and with a write's acknowledge. The partition keeps the
tags of requests sent to the link in a queue and matches answers to them in
order.

3. Read answers
===============

Every decoded codeword leaves on ``rd_valid`` with ``rd_tag``, ``rd_beat``
(0 to 15), ``rd_data`` and ``rd_status`` (0 clean, 1 corrected,
2 uncorrectable). ``rd_valid`` follows the pop of the codeword's beat from the
alignment buffers by exactly ``raim_code_pkg::DECODER_LATENCY`` + 1 core
cycles. There is no back-pressure. The 16 beats of a line leave in order, and
lines never interleave.

After beat 15 of a line, and no earlier than its ``rd_valid``, the partition
gives the line's verdict on ``line_valid``, ``line_tag`` and
``line_status``:

=================  =================================================================
Verdict            Meaning
=================  =================================================================
0 good             every frame passed CRC or was rebuilt, every codeword clean
1 corrected        as good, but at least one codeword was corrected
2 uncorrectable    at least one codeword uncorrectable, and no retry is needed
3 retry            a frame failed CRC on a channel not erased in all four of its
                   beats, an unmarked channel was late, more than one channel
                   was missing or marked, or a codeword that used a channel on
                   probation was uncorrectable; the data is not valid
=================  =================================================================

4. Write acknowledges
=====================

Each write's acknowledge leaves on ``wack_valid`` with ``wack_tag`` and
``wack_ok``. ``wack_ok`` is high when every channel that was not marked when
the acknowledge arrived passed CRC.

5. Marks and events
===================

``mark`` is the channel in use as erased (0 to 4, 7 none). The partition sets
the mark itself on a CRC failure of an unmarked channel, or on a failing write
acknowledge, while no mark is set and ``cfg_hold_mark`` is low. When several
unmarked channels fail in the same cycle, the lowest-numbered one is marked. A
one-cycle ``cfg_mark_write`` sets ``mark`` to ``cfg_mark`` (7 clears it).
A marked channel stays in use while its beats arrive in step. After the mark
of a channel that has fallen out of step is cleared, the channel stays erased
until its alignment buffer has been realigned on a line start of its own
answer. A line start in step with the others on a channel that still owes
older answers takes the channel back on probation, unless the channel has
sent a line outside the skew window of every answer, and is then dropped
(specification, section 5.2). ``crc_event`` pulses once for each frame that fails CRC on any
channel.

6. Link state
=============

==============  =================================================================
Signal          Meaning
==============  =================================================================
``link_up``     the link side is out of reset and its quiet time has ended; the
                top sends requests only while it is high
``link_idle``   no request is waiting in the partition and every request sent
                to the link has been answered
``flush_busy``  after a core reset the link side is still dropping answers to
                requests sent before the reset
``rate_now``    the memory clock that the port clock runs from: 0 fast, 1 slow
==============  =================================================================

When ``link_up`` falls, every request that was taken and not answered is lost
inside the partition, and the top sends it again once ``link_up`` is high.

A one-cycle ``rate_set`` with ``rate_value`` asks for a rate change. The
partition drives ``mem_rate`` to the new value in the link domain, then
switches the glitch-free clock multiplexer, and ``rate_now`` follows once the
new clock runs the port. The top sends ``rate_set`` only while
``link_idle`` is high and no request is waiting.
