==============================================
Second placement: handshakes and decoder input
==============================================

1. Cause and fix
================

The first placement left two causes. At the top, the host handshakes and
read valids were gated by a reset synchronizer after their flops, which put
a heavily loaded reset net into every output path (-35.7 ps on
``clk_core``). In the partition, the alignment pop registers fed the
decoder's syndrome trees through the read multiplexers with no register
between them (+39.7 ps, before any clock tree). The handshakes now come
straight from their flops, and the decoder has an input register
(``DECODER_LATENCY`` 6, so pop to read-return SRAM write is 9 core cycles).
The decoder's constant multiplications became literal mask tables in the
same change, which made it smaller.

Both levels were rebuilt from commit 46b3f14 by ``make raim_top`` with four
threads, through detailed placement.

2. Results
==========

The figures before and after are listed below. Slack is in ps, at SS with
5% OCV and uncertainty, on scan flops and clock gates, with ideal clocks.

==========================  =============  =============
Figure                      First          Second
==========================  =============  =============
Partition cells (synthesis) 32,438         29,864
Partition registers         8,459          8,667
Partition ``clk_core`` WNS  +39.7          +49.3
Partition ``clk_port`` WNS  +211.2         +252.3
Partition hold WNS          +25.6          +23.6
Partition utilization       65.2%          65.3%
Partition die (um)          133.9 x 68.0   130.5 x 67.0
Top ``clk_core`` WNS        -35.7          +72.6
Top hold WNS                +26.7          +23.1
Top die (um)                656.6 x 164.2  652.3 x 163.1
==========================  =============  =============

The partition's worst core path now runs inside the decoder, from the
locator stage into the erasure values:

::

  Startpoint: u_decoder.u_locate.out_first[6]$_DFF_P_
  Endpoint: u_decoder.u_evaluate.out_erasure[26]$_DFF_P_
                              49.3   slack (MET)

The depth rule still holds with the smaller decoder. Depth 4 is the nearest
to 27,000 cells, as each step of two adds about 970 cells.

3. Left open
============

The top's "path delay" group still misses by up to 348 ps on the reset pins
into the partitions. The partition's placed timing view carries a setup
check of about 1 ns from its reset pins to the reset synchronizers, so the
top's bound of 1 ns cannot hold. The view is written from the fast-mode
constraints with ideal clocks. Views per corner from constraints that bound
the resets as crossings are the next step, with the clock tree. Hold and
insertion need the clock tree, and nothing is routed yet.
