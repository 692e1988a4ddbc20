=====================================
Cardwell-RAIM interface specification
=====================================

1. Overview
===========

Cardwell-RAIM joins four memory ports to one host. The host sends line
commands on one command channel and write data on one shared write-data
channel, and receives read data on four read-return channels, one for each
port. Each memory port has five link channels to an external PHY. A register
port, asynchronous to every block clock, sets rates, marks, retry limit and
scrub, and reads status and counters.

A line is 256 bytes. Host line address bits [1:0] select the port, so
consecutive lines are interleaved over the four ports. The port line address
is host address bits [27:2].

2. Clocks and resets
====================

The clock and reset pins are listed below.

=================  =====  ==========================================================
Pin                Dir    Description
=================  =====  ==========================================================
``clk_core``       in     Core clock, 1.0 GHz
``clk_mem_fast``   in     Fast memory clock, 800 MHz, asynchronous to ``clk_core``
``clk_mem_slow``   in     Slow memory clock, 600 MHz, asynchronous to ``clk_core``
``clk_scan``       in     Scan clock, 100 MHz
``rst_core_n``     in     Core-domain reset, active low
``rst_mem0_n``     in     Link-domain reset of port 0 (likewise 1 to 3), active low
=================  =====  ==========================================================

Resets are asserted asynchronously and released synchronously inside the
block. Pin timing of the memory-link pins of port p is relative to port p's
selected memory clock (``clk_port``), which the PHY receives from the same
source.

3. Host interface
=================

3.1 Command channel
-------------------

A command is taken in a cycle of ``clk_core`` in which ``host_cmd_valid`` and
``host_cmd_ready`` are both high. ``host_cmd_ready`` is driven from a register
and does not depend on the command in the same cycle. The command pins are
listed below.

=========================  =====  =====  =================================================
Pin                        Dir    Width  Description
=========================  =====  =====  =================================================
``host_cmd_valid``         in     1      Command valid
``host_cmd_ready``         out    1      Block can take a command
``host_cmd_write``         in     1      1 write, 0 read
``host_cmd_partial``       in     1      Write only: 1 partial write, 0 full-line write
``host_cmd_addr``          in     28     Line address, bits [1:0] select the port
``host_cmd_tag``           in     8      Returned with the read data of a read
=========================  =====  =====  =================================================

The block holds the commands that it takes in a buffer of two places and
passes each to its port in order. ``host_cmd_ready`` is low only while both
places are full, so a command can be taken in every cycle as long as each
finds credits for its port (section 3.4). A command whose port lacks credits
waits at the head of the buffer and holds every later command, whatever its
port.

A command to the same port right behind a partial write waits one cycle in
the buffer, because the port stores the partial write's two requests in
consecutive cycles. This shows at the pins only when commands are offered in
every cycle. ``host_cmd_ready`` is then low for one cycle, so that no command
is taken at the third edge after the partial write.

3.2 Write-data channel
----------------------

Every write command, full or partial, is followed on this channel by exactly
16 beats, in command acceptance order. Beat k carries bytes 16k to 16k+15 of
the line, byte 0 in bits [7:0]. ``host_wr_last`` is high on the sixteenth beat.
The block counts the beats itself and does not read ``host_wr_last``, which
only the simulation's assertions compare with the count.
A beat is taken when ``host_wr_valid`` and ``host_wr_ready`` are both high.
Beats of a write may be offered from the cycle after its command is taken.

For a full-line write ``host_wr_be`` is ignored. For a partial write, byte i of
the beat replaces the line's byte only where ``host_wr_be[i]`` is high. The
other bytes keep the line's current value, corrected by the decoder.

The data of a partial write is taken only once the old line has been read and
corrected into a read-return slot. ``host_wr_ready`` stays low until then,
and the data of every later write waits behind it. The Cardwell-RAIM
specification, section 6.2, gives the length of that wait.

``host_wr_ready`` rises for the oldest write whose data has not been taken
once its port can take the whole line, and then stays high until its 16 beats
have been taken. For a full-line write with no other write waiting, it rises
at the earliest at the sixth edge after the command is taken. Between two
lines it is low for at least one cycle, and for five cycles when both are
full-line writes to the same port. Four writes can wait for
``host_wr_ready`` to rise for them. A further write waits at the head of the
command buffer until it rises for the oldest of them. The write-data pins
are listed below.

=========================  =====  =====  =================================================
Pin                        Dir    Width  Description
=========================  =====  =====  =================================================
``host_wr_valid``          in     1      Beat valid
``host_wr_ready``          out    1      Block takes the beat
``host_wr_data``           in     128    Beat data
``host_wr_be``             in     16     Byte enables of a partial write
``host_wr_last``           in     1      Last beat of the line
=========================  =====  =====  =================================================

3.3 Read-return channels
------------------------

Port p returns each read line on ``host_rdp_*`` as 16 beats in 16
consecutive cycles, beat 0 first. The channel has no back-pressure. Its pins
are listed below.

=========================  =====  =====  =================================================
Pin                        Dir    Width  Description
=========================  =====  =====  =================================================
``host_rdp_valid``         out    1      Beat valid
``host_rdp_data``          out    128    Beat data, bytes 16k .. 16k+15 of the line
``host_rdp_tag``           out    8      Tag of the read command
``host_rdp_first``         out    1      Beat 0
``host_rdp_last``          out    1      Beat 15
``host_rdp_status``        out    2      0 good, 1 corrected, 2 uncorrectable
=========================  =====  =====  =================================================

The status is the same on all 16 beats of a line. An uncorrectable line
carries undefined data.

3.4 Command credits
-------------------

Every port has three pools of credits, listed below with the credits that
each kind of command takes from its port. A command leaves the command
buffer only when its port's free credits cover it, and it holds them until
the event in the last column. A core reset fills every pool.

================  ========  ====  ==========  =======  ==================================
Pool              Per port  Read  Full-line   Partial  Held until
                                  write       write
================  ========  ====  ==========  =======  ==================================
Read slots        7         1     0           1        a read's last beat has been read
                                                       out for ``host_rdp_*``, a partial
                                                       write's merged line is stored
Write entries     15        0     1           1        the write's final acknowledge
Log places        14        1     1           2        the final answer to the command and
                                                       to every older request of the port
================  ========  ====  ==========  =======  ==================================

A port therefore holds at most 7 reads and partial writes, and at most 14
commands in all, since a write holds its log place at least as long as its
entry. A final answer is the line that a read returns, complete in its slot,
or a write's acknowledge that passes or uses up ``RETRY_LIMIT``. The block
also keeps one read slot, one write entry and two log places of each port for
its scrub, and never credits them to the host.

A credit is counted again 2 cycles after the port frees it, and a command
that waits for it leaves the buffer at the third edge, where
``host_cmd_ready`` rises if both places were full. That is two cycles later
than in release 1.2. A read's slot is freed one edge before ``host_rdp_last``
of its line is on the pins, so a command that waits for that slot leaves the
buffer at the end of the cycle after the last beat. A partial write's slot
is freed at the third edge after its last data beat is taken.

4. Ordering rules
=================

The rules below hold for every command to one port. Commands to different
ports are independent.

* Reads and writes to the same line complete in acceptance order. A read
  returns the data of the latest write to that line accepted before it.
* Reads to different lines may return in any order.
* A read whose line fails CRC on a channel that was not decoded as erased is
  read again. So is a line that fails to decode while it uses a channel on
  probation, one that the port took back after it skipped answers or came
  late (specification, section 5.2). After ``RETRY_LIMIT`` repeated reads that
  still fail, the line is returned with status uncorrectable,
  ``STATUS.uncorr`` is set and the address is logged in ``ERROR_ADDR``.
* A partial write whose old line is uncorrectable writes the line with a
  poison pattern. A poisoned line is sent with good frame CRCs and with check
  symbols 0, 1 and 2 of every codeword inverted, so that the decoder reports
  every codeword uncorrectable under every mark. No write of data produces it.
  Every later read of the line returns status uncorrectable until the line is
  written in full. ``STATUS.poison`` is set and the address is logged in
  ``ERROR_ADDR``.
* A scrub reads each line of its range in turn when the port has no host
  command waiting. A corrected line is written back. A scrub read is not
  issued while a pending write matches its line, and its write-back is dropped
  if a write to the line is accepted after the scrub read. An uncorrectable
  line is never written back. ``STATUS.scrub_uncorr`` is set and the address
  is logged in ``ERROR_ADDR``.
* A write that the far end acknowledges with a CRC failure on an unmarked
  channel marks that channel and is sent again. A write whose unmarked
  channels all pass is complete. After ``RETRY_LIMIT`` failed repeats the
  write is dropped, ``STATUS.write_lost`` is set and the address logged.

Acceptance order is the order in which the command pins take the commands. A
port's commands reach it two cycles after the pins, in that order, and the
rules are applied there. A scrub read is therefore ordered against a host
write by the write's arrival at the port. A write taken at the pins up to two
cycles before the scrub read is queued still drops the write-back, so the
line holds the write's data in either case.

5. Memory-link interface
========================

5.1 Pins
--------

The pins of port p are listed below (p from 0 to 3). Channel c occupies bits
[44c+43:44c] of the data buses.

==========================  =====  =====  ===============================================
Pin                         Dir    Width  Description
==========================  =====  =====  ===============================================
``memp_rx_data``            in     220    Five 44-bit receive beats
``memp_rx_valid``           in     5      Beat valid, one per channel
``memp_rx_start``           in     5      Beat 0 of a line, one per channel
``memp_tx_data``            out    220    Five 44-bit transmit beats
``memp_tx_valid``           out    5      Beat valid, one per channel
``memp_tx_start``           out    5      Beat 0 of a line, one per channel
``memp_cmd_valid``          out    1      Link command valid
``memp_cmd_ready``          in     1      Far end takes the command
``memp_cmd_write``          out    1      1 write, 0 read
``memp_cmd_addr``           out    26     Port line address
``memp_wack_valid``         in     1      Write acknowledge
``memp_wack_ok``            in     5      CRC of each channel passed, one per channel
``memp_rate``               out    1      0 fast clock, 1 slow clock
==========================  =====  =====  ===============================================

5.2 Beat format
---------------

A beat holds 40 payload bits in [39:0] and a 4-bit share of the frame CRC in
[43:40]. A frame is four consecutive beats of one channel, and a line is 16
beats, that is four frames, on each of the five channels. Frames start at
beats 0, 4, 8 and 12 of a line.

The frame CRC is CRC-16 with polynomial 0x1021 and initial value 0xFFFF, not
reflected and not inverted, over the frame's 160 payload bits in the order
beat 0 bit 39 first down to beat 3 bit 0. Beat k of the frame carries CRC bits
[15-4k:12-4k] in its bits [43:40].

5.3 Codeword and striping
-------------------------

The 200 payload bits of one beat of all five channels form one Reed-Solomon
codeword of 25 symbols over GF(2^8), primitive polynomial
x^8+x^4+x^3+x^2+1 (0x11D), with alpha = 0x02. The generator is
g(x) = (x+1)(x+alpha)...(x+alpha^8). The code is systematic. Data symbol d
(0 to 15) is the coefficient of x^(9+d), check symbol k (0 to 8) the
coefficient of x^k, and the check symbols are the remainder of
x^9 d(x) divided by g(x).

Data symbol d is byte d of the 16-byte beat on the write-data and read-return
channels (bits [8d+7:8d]). Channel c from 0 to 3 carries data symbols 4c to
4c+3 in payload bits [7:0], [15:8], [23:16] and [31:24], and check symbol c in
[39:32]. Channel 4 carries check symbols 4 to 8, symbol 4 in [7:0] up to
symbol 8 in [39:32].

Line beat k (0 to 15) of the link carries the codeword of host beat k.

With channel m marked, the decoder treats its five symbols as erasures and
corrects them plus one more symbol in error. With no mark it corrects one
symbol in error. Any other pattern that it detects is reported uncorrectable.

5.4 Far end
-----------

The far end takes a command when ``memp_cmd_valid`` and ``memp_cmd_ready``
are both high. It answers reads and writes in command order.

* A read is answered by one line on all five channels. Each channel sends the
  line's 16 beats in 16 consecutive cycles, with ``start`` on beat 0. The
  channels may be skewed against each other.
* The block sends a write line on ``memp_tx_*`` as 16 consecutive beats on all
  five channels together, with ``start`` on beat 0, no earlier than the cycle
  in which its command is taken. The far end pairs write lines with write
  commands in order.
* A write is answered by one ``memp_wack_valid`` pulse. Bit c of
  ``memp_wack_ok`` is high when every frame of channel c passed the CRC. The
  far end stores each channel of the line whose frames all passed, and keeps
  the old contents of a channel that failed. A channel is a memory of its own,
  and a dead marked channel must not stop writes to the other four.
* The far end answers within 192 port-clock cycles of taking a command: the
  first beat of every channel of a read answer, and a write acknowledge, come
  no later than that. It drops all that it holds while ``rst_memp_n`` is low.

``memp_rate`` changes only while no command is outstanding on the link.

6. Register port
================

6.1 Handshake
-------------

The register port is a four-phase handshake with no clock. The host sets
``reg_addr``, ``reg_write`` and ``reg_wdata`` and then raises ``reg_req``. The
block performs the access and raises ``reg_ack``. For a read, ``reg_rdata``
is valid while ``reg_ack`` is high. The read data are driven one core cycle
before ``reg_ack`` rises, and every output path of the port is bounded to
1 ns from its register, so the data settle at the pins before the
acknowledge. They stay unchanged until the next read. The host then lowers
``reg_req``, and the block lowers ``reg_ack``. Address, write flag and data
must be stable while ``reg_req`` is high. The register port pins are listed
below.

=========================  =====  =====  =================================================
Pin                        Dir    Width  Description
=========================  =====  =====  =================================================
``reg_req``                in     1      Request
``reg_ack``                out    1      Acknowledge
``reg_write``              in     1      1 write, 0 read
``reg_addr``               in     8      Word address
``reg_wdata``              in     32     Write data
``reg_rdata``              out    32     Read data
=========================  =====  =====  =================================================

6.2 Register map
----------------

Unlisted addresses read as zero and ignore writes. Bits outside a
register's fields read as zero and ignore writes, and no writable field
reaches above bit 25. Counters saturate at 0xFFFF and clear when written.

The registers are listed below. Type RO is read-only, RW read-write, W1C
cleared bit by bit by writing 1, and RC a counter that a write of any value
clears.

=========  =================  ====  ==========  ======================================================
Address    Name               Type  Reset       Fields
=========  =================  ====  ==========  ======================================================
0x00       ``ID``             RO    0x5241494D  Block identifier
0x01       ``RETRY_LIMIT``    RW    0x2         [3:0] repeated reads or writes after a CRC failure
0x02       ``RATE``           RW    0x0         [p] rate request of port p, 0 fast and 1 slow
0x03       ``RATE_STATUS``    RO    0x0         [p] rate in use by port p, [p+4] switch busy on port p
0x04+p     ``MARK_p``         RW    0x7         [2:0] marked channel of port p, 0 to 4, 7 none
0x08       ``SCRUB_CTRL``     RW    0x0         [0] enable, [15:8] idle cycles between scrub reads
0x09       ``SCRUB_LIMIT``    RW    0x0         [25:0] last port line address of the scrub range
0x0A       ``STATUS``         W1C   0x0         [p] uncorrectable read, [p+4] scrub found
                                                uncorrectable, [p+8] poison written, [p+12] write lost
0x0B       ``ERROR_ADDR``     RO    0x0         [27:0] host line address of the last logged error
0x0C+p     ``CRC_COUNT_p``    RC    0x0         [15:0] frames that failed CRC on port p
0x10+p     ``CE_COUNT_p``     RC    0x0         [15:0] lines that host reads, merge reads and
                                                scrub reads of port p found corrected
0x14+p     ``UE_COUNT_p``     RC    0x0         [15:0] lines that host reads, merge reads and
                                                scrub reads of port p found uncorrectable
0x18+p     ``RETRY_COUNT_p``  RC    0x0         [15:0] repeated reads on port p
=========  =================  ====  ==========  ======================================================

The fields of ``STATUS`` have the names below, which the rest of this
specification uses. Each field holds one bit for each port p.

==================  ========  ===========================================
Field               Bits      Set when
==================  ========  ===========================================
``uncorr``          [3:0]     a read of port p returns uncorrectable
``scrub_uncorr``    [7:4]     a scrub of port p finds an uncorrectable line
``poison``          [11:8]    a partial write on port p writes the poison
                              pattern
``write_lost``      [15:12]   a write on port p is dropped after
                              ``RETRY_LIMIT`` failed repeats
==================  ========  ===========================================

The scrub engine of each port walks port line addresses from 0 to
``SCRUB_LIMIT`` and then starts again. A read of ``MARK_p`` returns the mark
in use, which the block may have set after a CRC failure. A write of
``MARK_p`` with 7 clears the mark. Writes made while a channel is marked can
leave that channel holding old data, so software must clear a mark only after
the channel is repaired and a full scrub pass with the mark still set has
rewritten every line of the range.

6.3 Access timing
-----------------

The block performs an access at the edge of ``clk_core`` before the one at
which ``reg_ack`` rises, and a read samples the registers at that edge. From
one access to the next the handshake takes at least 7 core cycles, however
fast the host answers. The effect of a write is listed below.

=====================================  =================================================
Register written                       Effect
=====================================  =================================================
``RETRY_LIMIT``, ``SCRUB_CTRL``,       used by the ports from the edge at which
``SCRUB_LIMIT``                        ``reg_ack`` rises
``MARK_p``                             the port's mark changes at the edge after
                                       ``reg_ack`` rises, and a read performed 3 or
                                       more edges after that returns it
``RATE``                               a switch to a new rate starts 2 edges after
                                       ``reg_ack`` rises, and a read performed 3 or
                                       more edges after that returns its busy bit in
                                       ``RATE_STATUS``
=====================================  =================================================

A read that follows a write therefore returns the write's effect on
``MARK_p`` and on the busy bits of ``RATE_STATUS``. A line that arrives while
``MARK_p`` changes is decoded with the mark in use for each codeword. It is
read again only when the mark moves to another channel from one that has
stopped sending in step (dead, or late beyond the skew window), and that
repeat counts against ``RETRY_LIMIT`` like any other. The counters,
``STATUS`` and ``ERROR_ADDR`` change for a read line at the latest at the
edge that puts its first beat on ``host_rdp_*``, so a read whose request
rises after that beat returns them.

7. Scan
=======

The scan pins are listed below.

=========================  =====  =====  =================================================
Pin                        Dir    Width  Description
=========================  =====  =====  =================================================
``scan_mode``              in     1      Test mode: scan clock everywhere, resets bypassed
``scan_en``                in     1      Shift enable
``scan_in``                in     40     Chain inputs
``scan_out``               out    40     Chain outputs
=========================  =====  =====  =================================================

Chains 8p to 8p+7 run through port partition p, and chains 32 to 39 through
the top's own logic. ``scan_mode`` and ``scan_en`` are low in functional
operation.

8. Resets
=========

8.1 Core reset
--------------

From the first rising edge of ``clk_core`` at which ``rst_core_n`` is low,
and until the block has finished the clean-up below, ``host_cmd_ready``,
``host_wr_ready``, every ``host_rdp_valid`` and ``reg_ack`` stay low. They
come straight from flops, so a transfer completed at that first edge is
discarded with the rest of the block's state. A core reset discards every command the block holds:
pending writes are lost and reads in flight are never returned. The registers
return to their reset values, except that a port's rate is kept, because it
lives in the link domain.

Each port's link side counts the reads and writes it has sent and not yet
seen answered. After a core reset it drops that many answers, and a write line
cut off in mid-transmission is completed with a failing CRC. A command that
waits at the link pins when the reset begins is still sent, also after
``host_cmd_ready`` rises. A write is then sent with a failing CRC on every
channel, and the answer is dropped. ``host_cmd_ready`` rises only when every
port whose link is out of reset has dropped all such answers.

Count the first rising edge of ``clk_core`` at which ``rst_core_n`` is high as
edge 1. ``host_cmd_ready`` rises at edge 14 at the earliest, so the first
command can be taken at edge 15. A register request that is already waiting
is performed at edge 14, and its ``reg_ack`` rises at edge 15. These edges
hold when no port has answers to drop, and come later otherwise. Every port
has its full credits after the reset (section 3.4).

8.2 Link reset
--------------

While ``rst_memp_n`` is low, port p drops every receive beat and write
acknowledge, sends nothing (after power-up, from the edge given in section
8.3), and its crossings are flushed on both sides. A failing frame that a link
reset cuts before it is checked may go uncounted and sets no mark.
Host commands to port p are still taken, up to the port's credits (section
3.4). After ``rst_memp_n`` rises, port p waits 256 port-clock cycles, longer
than the far end's response time, and drops anything it receives meanwhile.
It then sends again, in their original order, every read and write that was
sent before the reset and not answered, under the ordering rules of section 4.
The other ports are not affected.

8.3 Link power-up
-----------------

The enable flops of port p's clock multiplexer have no reset, so at
power-up its port clock does not run until they have settled. Once
``rst_memp_n`` and ``rst_core_n`` have both been low for 16 cycles of
``clk_core``, the port selects the fast clock. Both memory clocks must run
while they are low, because the slow clock clears its own enable before the
fast clock's enable can be set. Counted from the time at which both resets
are low and all three clocks run, the first rising edge of port p's clock
comes at the latest with the 20th rising edge of ``clk_mem_fast`` (25.0 ns).
It may come earlier from either memory clock. The link registers take their
reset values at the first edge.

Before that edge the link outputs of port p are undefined and may toggle.
From it on they hold the values listed below, with the pin timing of section
2, until the port sends again after the reset (section 8.2). A far end that
counts the rising edges of ``clk_mem_fast`` from power-up sees a quiet link
in the cycle that starts with the 20th and in every later one.

==========================================  ======================================
Pin                                         Value
==========================================  ======================================
``memp_tx_valid``, ``memp_tx_start``        low
``memp_cmd_valid``, ``memp_cmd_write``      low
``memp_cmd_addr``                           zero
``memp_rate``                               low (fast clock)
``memp_tx_data``                            undefined until the first write line
==========================================  ======================================

9. Rate switch
==============

A write of ``RATE`` whose bit p differs from the rate that port p uses starts
a rate switch on that port. The block stops sending commands to the port,
waits until every sent command is answered, holds CRC marking, drives
``memp_rate`` to the new value, switches the port clock through the
glitch-free clock multiplexer, waits until the new clock runs the port, and
then resumes. ``RATE_STATUS`` shows the switch as busy meanwhile. Host
commands to the port are taken and wait, up to its credits. The switch starts
2 edges after ``reg_ack`` rises for the write. Commands that have not reached
the port's partition at that point wait as well, those still on their way to
the port included, and are sent after the switch. Those already in it are sent
and answered in the drain. No clock pulse shorter than 625 ps reaches the
port's logic during the switch.

A switch asked while port p's link is in reset, or in the quiet time after
its reset (section 8.2), starts once that time is over. A link reset of port
p during its switch ends the switch at the fast rate, which the reset leaves.
The busy bit clears, and ``RATE_STATUS`` shows the rate in use.
