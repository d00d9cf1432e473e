.. ============================================================================
.. interface.rst  Ports, streams and registers of Lovosice-CE
.. ============================================================================

===============================
Lovosice-CE Interface
===============================

1. Top-Level Ports
==================

The top level ``lovosice`` has the ports below. Every core-domain port is
timed against ``core_clk``, every fabric port against ``hclk``.

===================  =====  =====  =========  ===================================
Port                 Dir.   Width  Clock      Function
===================  =====  =====  =========  ===================================
core_clk             in     1      --         core clock, southwest corner
core_rst_n           in     1      async      core reset, active low
rx_valid             in     1      core_clk   reference stream valid (west)
rx_ready             out    1      core_clk   reference stream ready
rx_data              in     82     core_clk   reference stream word
wt_valid             out    1      core_clk   weights stream valid (east)
wt_ready             in     1      core_clk   weights stream ready
wt_data              out    90     core_clk   weights stream word
hclk                 in     1      --         AHB-Lite clock (north)
hresetn              in     1      hclk       AHB-Lite reset, active low
ahb_hsel             in     1      hclk       slave select
ahb_haddr            in     12     hclk       byte address
ahb_htrans           in     2      hclk       transfer type
ahb_hwrite           in     1      hclk       write
ahb_hsize            in     3      hclk       transfer size
ahb_hwdata           in     32     hclk       write data
ahb_hready           in     1      hclk       bus ready
ahb_hreadyout        out    1      hclk       slave ready, always 1
ahb_hresp            out    1      hclk       response, always OKAY (0)
ahb_hrdata           out    32     hclk       read data
irq                  out    1      hclk       interrupt, active high
scan_en              in     1      --         scan shift enable
test_mode            in     1      --         test mode
scan_in              in     9      --         scan chain inputs
scan_out             out    9      --         scan chain outputs
===================  =====  =====  =========  ===================================

2. Streams
==========

2.1 Words
---------

Both streams are valid/ready streams. A word is transferred in a cycle in
which valid and ready are both high. The words are packed most significant
field first, and complex values hold the real part above the imaginary part.
Formats are given in the design specification, section 2.1.

============  =========  ==============================================
Word          Bits       Field
============  =========  ==============================================
rx_data       81:80      carrier
rx_data       79:72      bin
rx_data       71:48      x1 (re 71:60, im 59:48)
rx_data       47:24      x2 (re 47:36, im 35:24)
rx_data       23:0       reference d (re 23:12, im 11:0)
wt_data       89:88      carrier
wt_data       87:80      bin
wt_data       79:48      w1 (re 79:64, im 63:48)
wt_data       47:16      w2 (re 47:32, im 31:16)
wt_data       15:0       noise power E (unsigned)
============  =========  ==============================================

2.2 Rate, latency and order
---------------------------

A tracker accepts one bin every 8 cycles. The shared stream therefore carries
up to one bin every 2 cycles, and a carrier completes a 256-bin block every
2,048 cycles. With ``wt_ready`` high and the bins of each carrier at least 8
cycles apart, the weights of a bin leave at most 32 cycles after the ``rx``
handshake of that bin (23 to 30 cycles as built). Other traffic is processed
correctly and back-pressured through ``rx_ready``.

Weights of one carrier leave in the order in which its bins were accepted.
Results of different carriers leave one a cycle in round-robin order, from
the carrier after the one served last. ``rx_valid`` may be withdrawn at any
time, and ``rx_data`` is read only in a handshake cycle. ``wt_valid`` stays
high and ``wt_data`` stable until the handshake.

2.3 Cases where requests meet
-----------------------------

The outcome of each case below is fixed.

* The same bin of one carrier arrives while the earlier bin of that number is
  still in flight. The later bin waits in the tracker's input register until
  the earlier one is written back, then reads the state that the earlier one
  wrote. Both results leave, in order. ``rx_ready`` falls once the skid
  buffers behind the waiting bin are full.
* Back-pressure on ``wt_ready``. Results wait in the four-entry output queue
  of each tracker. A tracker admits a bin only when its result has a queue
  entry, so full queues stop the trackers, then fill the skid buffers, and
  then drop ``rx_ready``. No result is lost or duplicated. With several
  queues waiting, the weight multiplexer serves them in round-robin order.
* A bin for a disabled carrier, for a carrier that is not initialized or is
  initializing, or any bin before the first configuration transfer after a
  core reset, is accepted and dropped. It produces no output and is counted in
  that carrier's DROPPED register. Other carriers are not delayed.
* An init sequence against traffic. From the cycle in which the sequence
  starts, new bins of that carrier are dropped. A bin counts as accepted
  before the sequence when its ``rx`` handshake comes before the first cycle
  in which INITIALIZING is set in the core domain. Such bins are processed
  and their weights leave normally, ahead of the init bins of the same
  number. The carrier takes traffic again once INITIALIZED is set in the
  core domain, 2,035 to 2,042 ``core_clk`` cycles after the first cycle of
  the sequence at the built bin interval, because the first init bin waits
  for the tracker's start slot. Bins of the carrier accepted before the
  sequence go to the tracker first and lengthen the sequence.
* A write that requests a configuration transfer while one is in progress.
  The write completes with no wait state and updates the register at once.
  The core side receives it with the next transfer, which starts when the
  current one ends (section 3.3).
* A CARRIER_CONFIG write with M above 5. From release 1.3 the register
  stores 5, reads back 5 and sends 5 to the core side with the next
  transfer; S, K and HOLDOFF are written as given. Releases 1.0 to 1.2
  store M as written (memory map, section 5.3).
* A field written one byte lane at a time. P0 and LIMIT each span two lanes,
  and the two writes can travel in different transfers, so the core side can
  receive and use a value with one byte new and one old. To avoid this, P0
  and LIMIT are written with one halfword or word write.
* An INIT command for a carrier that is already initializing is ignored. An
  INIT command for a disabled carrier runs the sequence, and INITIALIZED
  stays clear until the carrier is enabled. Enabling it after the sequence
  has ended starts a new sequence, and enabling it while the sequence runs
  lets that sequence set INITIALIZED.
* A command and a configuration change in one transfer. The core side loads
  the new configuration before it starts the commanded init sequence, so the
  init bins use the new p0.
* A divergence event and a write of 1 to the same DIVERGED bit in one
  ``hclk`` cycle. The event wins, and the flag stays set.

3. Registers
============

3.1 Access
----------

The register file is an AHB-Lite slave with zero wait states. ``ahb_hreadyout``
is always 1 and ``ahb_hresp`` always OKAY. An AHB-Lite transfer is taken in a
cycle with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. A write
updates the byte lanes that ``ahb_hsize`` and ``ahb_haddr[1:0]`` select, in the
data phase, and a size of a word or more writes the whole word. A read returns
the whole word. Reads of unmapped addresses return 0, and writes to them and to
read-only registers are ignored. Reserved fields read 0.

3.2 Map
-------

The registers are listed below with the word that each reads after
``hresetn``. Offsets are byte addresses, and c is the carrier number, 0 to 3.
The last column gives the writes that request a configuration transfer. The
fields, their byte lanes and their reset values are given in the Lovosice-CE
Memory Map, section 5.

==============  =================  ======  ===========  ==============================
Offset          Name               Access  Reset        Write requests a transfer
==============  =================  ======  ===========  ==============================
0x000           ID                 RO      0x4C4F0100   never
0x004           CONTROL            RW      0x00000000   always, with any byte lanes
0x008           COMMAND            WO      --           only with byte 0 selected
0x00C           STATUS             RO      0x00000200   never
0x010           DIVERGED           RW1C    0x00000000   never
0x040 + 0x10*c  CARRIER_CONFIG     RW      0x00000244   always, with any byte lanes
0x044 + 0x10*c  CARRIER_INIT       RW      0x00400200   always, with any byte lanes
0x048 + 0x10*c  CARRIER_DROPPED    RO      0x00000000   never
0x04C + 0x10*c  CARRIER_BLOCK      RO      0x00000000   never
==============  =================  ======  ===========  ==============================

COMMAND reads 0. The read of STATUS whose address phase is in the first
``hclk`` cycle after ``hresetn`` is released returns 0x00000200
(TRANSFER_BUSY set), and so does every read while the core domain is in
reset. Otherwise its flags follow the core domain through two-flop
synchronizers and lag it by two to three ``hclk`` cycles. DROPPED and BLOCK
are copies of core-domain counters, refreshed by a snapshot (Lovosice-CE
Memory Map, section 6.3), and read 0 after ``hresetn`` until the first
snapshot arrives.

3.3 Configuration transfer
--------------------------

The core side works from its own copy of the configuration. A transfer loads
that copy whole, together with the INIT bits written since the previous
transfer started. Every write that requests a transfer is carried by the first
transfer that starts after its data phase, and such writes made while a
transfer is in progress share the next one. A write that changes no field
still requests a transfer, for example a CONTROL write of bytes 2 and 3 only
or a COMMAND write of INIT 0. Writes to unmapped addresses request none. A
read that follows a requesting write sees TRANSFER_BUSY at 1 until the core
side has loaded it. While the core domain is in reset, writes and INIT bits
wait in the ``hclk`` domain (section 4.2).

3.4 Divergence events
---------------------

The divergence monitor of each carrier counts the write-backs of its tracker
with E > (R >> K) or a saturated weight or P update. A block closes at the
write-back of bin 255, except while the carrier is initializing. Its count is
the number of counting write-backs since the previous close or init sequence,
including the closing one, and saturates at 511. Write-backs are counted
rather than bins, so a bin repeated within a block counts each time.

When a block closes after the hold-off, BLOCK takes its count, and a
divergence event is raised if the count has reached LIMIT (count >= LIMIT).
LIMIT is 9 bits wide, 0 to 511. LIMIT 0 therefore raises an event at every
block that closes after the hold-off, and a LIMIT above 256 is reached only
by a block with more than 256 write-backs. The hold-off is HOLDOFF blocks, or
2^S blocks when HOLDOFF is 0. It is loaded in every cycle of an init
sequence, so the HOLDOFF and S in force when it ends apply, and a later
change applies from the next sequence. A block that closes within the
hold-off raises no event and leaves BLOCK unchanged. K is applied at every
write-back and LIMIT at every block close, as the core side holds them at
that time.

An event sets DIVERGED[c] a few ``hclk`` cycles after the block closes, and it
starts the init sequence of the carrier when AUTO_REINIT[c] is set. ``irq`` is
the OR of ``DIVERGED & IRQ_ENABLE``, registered in the ``hclk`` domain. Its
timing is given in the Lovosice-CE Memory Map, section 7.

4. Resets
=========

4.1 Reset lengths
-----------------

Each reset must be held low for at least 4 ``hclk`` cycles (80 ns at the
nominal clock). Either may be asserted at any time, alone or together with the
other.

4.2 Core reset alone
--------------------

While ``core_rst_n`` is low, ``rx_ready`` and ``wt_valid`` are low and every
core-domain register is cleared, except the SRAM contents, the held
configuration and the status snapshot. Bins in flight are lost. The initialized
bits and CONFIG_LOADED clear. The register file keeps its contents and
accepts accesses. STATUS shows CORE_READY low. Writes and commands wait in the
``hclk`` domain. After release the fabric side resends the whole
configuration. Once it has arrived, CONFIG_LOADED is set and every enabled
carrier is initialized. Pending INIT commands written during the reset are
delivered with that transfer. An INIT command whose transfer is cut by a
reset of either domain is delivered at most once, and may be lost.

A tracker writes no SRAM word from the moment ``core_rst_n`` is asserted, and
after the release it writes only for the bins that it starts. A bin in flight
gives no further output or monitor event. Each of its words keeps the value
that it had when the reset was asserted, which depends on the cycle of the
bin's schedule (Channel Tracker Specification, section 3.2) in which that
happened, as the table below gives. Every other bin keeps all its words.

=============  =======================  ======================  ======================
``MUL_COUNT``  Reset asserted in cycle  P11, P22, P12           w1, w2, E, R
=============  =======================  ======================  ======================
6 (built)      0 to 18                  old                     old
6 (built)      19 or 20                 old                     new
4              0 to 25                  old                     old
8              0 to 21                  old                     old
8              22 to 25                 old                     new
=============  =======================  ======================  ======================

At a ``MUL_COUNT`` of 8 the ``mon_`` event comes one cycle before the P
writes, so a reset asserted in cycle 25 follows the event and still leaves P
old.

A carrier takes no data bin after a core reset until its init sequence has
ended, so from then on each of its 256 bins holds the init words (P11 = P22 =
p0, P12 = 0, w1 = w2 = 0, E = R = 0), whatever was in flight. A tracker driven
alone keeps the words of the table until it is sent an init bin, and a data
bin sent without one reads them.

4.3 Fabric reset alone
----------------------

While ``hresetn`` is low the register file returns to its reset values and
``irq`` is low. The core domain keeps running with its current
configuration, and traffic continues. After release the fabric side sends the
whole configuration, now at its reset values, which disables all carriers.
The first AHB transfer after release is served.

4.4 Both resets
---------------

The block returns to its reset state. No bin is accepted until the
configuration has been sent and a carrier is enabled and initialized.

5. Tracker Ports
================

The partition ``rls_tracker`` has the ports below. All are timed against
``core_clk``.

===============  =====  =====  ==============================================
Port             Dir.   Width  Function
===============  =====  =====  ==============================================
core_clk         in     1      clock
core_rst_n       in     1      reset, active low, synchronized at the top
in_valid         in     1      bin valid
in_ready         out    1      bin ready
in_init          in     1      init command bin
in_bin           in     8      bin number
in_x1            in     24     x1
in_x2            in     24     x2
in_d             in     24     reference d
in_phase         in     3      static start slot, 0 to bin interval minus 1
out_valid        out    1      weights valid
out_ready        in     1      weights ready
out_bin          out    8      bin number
out_w1           out    32     w1
out_w2           out    32     w2
out_e            out    16     new E (noise power)
mon_valid        out    1      write-back event, one cycle
mon_bin          out    8      bin number
mon_e            out    16     new E
mon_r            out    16     new R
mon_sat          out    1      saturation flag of the bin
cfg_m            in     4      m
cfg_s            in     4      s
cfg_p0           in     16     p0
scan_en          in     1      scan shift enable
test_mode        in     1      test mode
scan_in          in     8      scan chain inputs
scan_out         out    8      scan chain outputs
===============  =====  =====  ==============================================

``mon_`` has no ready and must be taken in every cycle. An init bin takes an
input handshake like a data bin and produces neither an output nor a monitor
event.
