.. ============================================================================
.. memory_map.rst  SRAM field map and software register map
.. ============================================================================

=======================
Lovosice-CE Memory Map
=======================

1. SRAMs
========

Each ``rls_tracker`` holds the state of its 256 bins in five single-port
RM_IHPSG13_1P_256x32_c2_bm_bist macros, behind the wrapper ``sram_256x32``.
The address is the bin number. Each macro is read once and written once in
every bin interval, in different cycles. A_BM is tied high, the BIST inputs
low and A_DLY high. The macros are not reset and power up unknown, so a
carrier is always initialized before its bins are used. Software has no
access to them.

The fields of each word are given below. Formats are (width, fraction bits).

==========  ==================  ==================  =========================
Instance    Bits 31:16          Bits 15:0           Format
==========  ==================  ==================  =========================
u_pdiag     P22                 P11                 (16, f) signed
u_poff      Im P12              Re P12              (16, f) signed
u_wgt1      Im w1               Re w1               (16, 13) signed
u_wgt2      Im w2               Re w2               (16, 13) signed
u_psd       R                   E                   (16, 15) unsigned
==========  ==================  ==================  =========================

P has f = 5, 6, 8 or 9 fraction bits for m_eff = 2, 3, 4 or 5 (specification,
section 2.1).

There are 20 macros in all, five in each tracker and none at the top level.

2. Change from the 256x64 Map
=============================

The first architecture placed the inverse correlation in one 256x64 macro and
both weights in another. That shape was withdrawn by the memory vendor after
qualification. Each 64-bit word is now split into two 256x32 macros that share
address and timing, as listed below. The field formats are unchanged, and the
power spectra keep their own macro.

==============================  ===================  ===================
Withdrawn macro                 Low half (31:0)      High half (63:32)
==============================  ===================  ===================
256x64 inverse correlation      u_pdiag              u_poff
256x64 weights                  u_wgt1               u_wgt2
==============================  ===================  ===================

The rebank raises the macros of a tracker from three to five. The technology
setup script removes the 256x64 views from the run-time copy of the kit, the
flow stops at floorplan and finish on any instance of that macro, and
``scripts/check_withdrawn.sh`` fails on one in a netlist or layout of either
level.

3. Register Access
==================

The registers sit behind an AHB-Lite slave on ``hclk``, with a 12-bit byte
address. Every transfer completes with no wait state and an OKAY response
(``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always 0). A transfer is
taken in a cycle with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
high, so IDLE and BUSY transfers are ignored. Accesses are accepted whenever
``hresetn`` is high, including while the core domain is in reset and before
any carrier is initialized.

A read returns the whole 32-bit word of the addressed register, whatever the
size. A write takes its data in the data phase and updates only the byte
lanes that ``ahb_hsize`` and ``ahb_haddr[1:0]`` select. A size of a word or
more selects all four lanes. A write that is read back by the next transfer
returns the new value, with M held to 5 from release 1.3 (section 5.3). The address is decoded in full on ``ahb_haddr[11:2]``.
Unmapped addresses read 0 and ignore writes, reserved bits read 0 and ignore
writes, and writes to read-only registers are ignored.

The access types are RO (read only), RW (read and write), WO (write only,
reads 0) and RW1C (writing 1 to a bit clears it, writing 0 has no effect).

4. Register Map
===============

The registers are listed below. Offsets are byte addresses, and c is the
carrier number, 0 to 3.

==============  =================  ======  ===========  ======================================
Offset          Name               Access  Reset        Contents
==============  =================  ======  ===========  ======================================
0x000           ID                 RO      0x4C4F0100   identification
0x004           CONTROL            RW      0x00000000   enables, auto re-init, irq enables
0x008           COMMAND            WO      --           init requests
0x00C           STATUS             RO      0x00000200   core-domain state
0x010           DIVERGED           RW1C    0x00000000   sticky divergence flags
0x040 + 0x10*c  CARRIER_CONFIG     RW      0x00000244   M, S, K, HOLDOFF
0x044 + 0x10*c  CARRIER_INIT       RW      0x00400200   P0, LIMIT
0x048 + 0x10*c  CARRIER_DROPPED    RO      0x00000000   dropped bins
0x04C + 0x10*c  CARRIER_BLOCK      RO      0x00000000   count of the last block
==============  =================  ======  ===========  ======================================

Every other address in 0x000 to 0xFFF is unmapped. The reset values are
those that ``hresetn`` sets. The read of STATUS whose address phase is in the
first ``hclk`` cycle after ``hresetn`` is released returns 0x00000200, and
later reads follow the core domain (section 6.3).

5. Register Fields
==================

5.1 CONTROL, COMMAND and DIVERGED
---------------------------------

The fields of the global registers are given below. Bit c of a 4-bit field
belongs to carrier c.

==========  ======  ==============  ======  =====  ==================================================
Register    Bits    Field           Access  Reset  Function
==========  ======  ==============  ======  =====  ==================================================
CONTROL     3:0     ENABLE          RW      0      carrier c takes traffic once initialized. Setting
                                                   the bit starts an init sequence if the carrier is
                                                   neither initialized nor initializing. Clearing it
                                                   clears INITIALIZED[c].
CONTROL     7:4     AUTO_REINIT     RW      0      a divergence event of carrier c starts its init
                                                   sequence
CONTROL     11:8    IRQ_ENABLE      RW      0      DIVERGED[c] drives ``irq``
CONTROL     31:12   --              --      0      reserved
COMMAND     3:0     INIT            WO      --     writing 1 requests an init sequence of carrier c,
                                                   writing 0 has no effect
COMMAND     31:4    --              --      0      reserved
DIVERGED    3:0     DIVERGED        RW1C    0      set by a divergence event of carrier c, cleared
                                                   by writing 1
DIVERGED    31:4    --              --      0      reserved
==========  ======  ==============  ======  =====  ==================================================

5.2 STATUS
----------

STATUS shows core-domain state through two-flop synchronizers, so each flag
lags the core domain by two to three ``hclk`` cycles.

======  ==============  ======  =====  ==========================================================
Bits    Field           Access  Reset  Function
======  ==============  ======  =====  ==========================================================
3:0     INITIALIZED     RO      0      carrier c is enabled and has completed an init sequence
                                       since it was enabled, since its last init sequence
                                       started and since the last core reset
7:4     INITIALIZING    RO      0      the init sequence of carrier c is running
8       CONFIG_LOADED   RO      0      the core side holds a configuration sent since its last
                                       reset
9       TRANSFER_BUSY   RO      1      a configuration transfer is in progress or pending, or
                                       the core domain is in reset and the resend is pending
10      CORE_READY      RO      0      the core domain is out of reset
31:11   --              --      0      reserved
======  ==============  ======  =====  ==========================================================

5.3 Carrier registers
---------------------

Each carrier has the four registers below, at 0x040 + 0x10*c.

===============  ======  =========  ======  ======  ===================================================
Register         Bits    Field      Access  Reset   Function
===============  ======  =========  ======  ======  ===================================================
CARRIER_CONFIG   3:0     M          RW      4       forgetting exponent m, lambda = 1 - 2^-m_eff,
                                                    supported range 2 to 5, a write above 5
                                                    stores 5 (release 1.3 and later)
CARRIER_CONFIG   7:4     S          RW      4       smoothing exponent s of E and R
CARRIER_CONFIG   11:8    K          RW      2       divergence threshold exponent k, a bin counts
                                                    when E > (R >> k) or it had a saturated weight
                                                    or P update
CARRIER_CONFIG   15:12   --         --      0       reserved
CARRIER_CONFIG   23:16   HOLDOFF    RW      0       blocks ignored after an init sequence, 0 means
                                                    2^S blocks
CARRIER_CONFIG   31:24   --         --      0       reserved
CARRIER_INIT     15:0    P0         RW      0x0200  initial diagonal of P, (16, 9) signed, reset
                                                    value 1.0
CARRIER_INIT     24:16   LIMIT      RW      64      divergence limit, an event when the count of a
                                                    block reaches it
CARRIER_INIT     31:25   --         --      0       reserved
CARRIER_DROPPED  15:0    DROPPED    RO      0       bins dropped since the last core reset,
                                                    saturating at 65535. A bin is counted when it
                                                    leaves the ``rx`` skid buffer, which can be later
                                                    than its handshake while another carrier's bin
                                                    holds that buffer.
CARRIER_DROPPED  31:16   --         --      0       reserved
CARRIER_BLOCK    8:0     BLOCK      RO      0       count of the last block that closed outside the
                                                    hold-off, saturating at 511
CARRIER_BLOCK    31:9    --         --      0       reserved
===============  ======  =========  ======  ======  ===================================================

From release 1.3, a write of M above 5 stores 5, so CARRIER_CONFIG reads M
back as 5 and the core side receives 5 with the next transfer. M of 0 and
1 are stored as written, and the arithmetic takes m_eff = max(m, 2). Releases 1.0
to 1.2 store every value of M as written, and the carrier can then lose
the positive definiteness of P after a few hundred blocks. The ID register
is the same in every release, so software can tell the two rules apart
only by writing M above 5 and reading it back, which requests a transfer.
Every value of S, K, HOLDOFF, P0 and LIMIT is accepted, and the arithmetic
of the design specification holds for all of them. A block
closes at the write-back of bin 255 of the carrier, and its count is the
number of counting write-backs since the previous close or init sequence, so
a repeated bin counts twice. LIMIT 0 therefore gives an event at every block
that closes after the hold-off, and a LIMIT above 256 is reached only by a
block with more than 256 write-backs. The hold-off is loaded from HOLDOFF
and S in every cycle of an init sequence, so the HOLDOFF and S in force when
it ends apply. It then counts closing blocks, and a later change of HOLDOFF
or S applies from the next init sequence.

5.4 Byte lanes
--------------

A write changes only the fields in the byte lanes that it selects, as listed
below. A write to COMMAND or DIVERGED that does not select byte 0 has no
effect.

================  ====================  ============  ================  ============
Register          Byte 0 (7:0)          Byte 1        Byte 2            Byte 3
================  ====================  ============  ================  ============
CONTROL           ENABLE, AUTO_REINIT   IRQ_ENABLE    --                --
COMMAND           INIT                  --            --                --
DIVERGED          DIVERGED              --            --                --
CARRIER_CONFIG    M, S                  K             HOLDOFF           --
CARRIER_INIT      P0[7:0]               P0[15:8]      LIMIT[7:0]        LIMIT[8]
================  ====================  ============  ================  ============

P0 and LIMIT each span two lanes. Each write requests a transfer of its own
(section 6.2), so a field written one byte at a time can reach the core side
with one byte new and one old. To avoid this, P0 and LIMIT are written with
one halfword or word write.

6. Operation
============

6.1 Bring-up
------------

After both resets the carriers are disabled and every bin is dropped. The
usual sequence for each carrier c is:

1. Write CARRIER_CONFIG and CARRIER_INIT of carrier c, if the reset values do
   not suit.
2. Write CONTROL with ENABLE[c] set, and with AUTO_REINIT[c] and
   IRQ_ENABLE[c] as wanted. No INIT command is needed, because the core side
   starts the init sequence of every enabled carrier that is not initialized
   once the configuration has arrived.
3. Wait until STATUS shows INITIALIZED[c]. The sequence starts once the
   configuration has arrived, and its length is given in the Lovosice-CE
   Interface, section 2.3 (about 15.3 us at 133 MHz).

Bins of carrier c that are accepted before INITIALIZED[c] is set in the core
domain are dropped and counted in DROPPED. An INIT command re-initializes a
running carrier. New bins of that carrier are dropped from the cycle in
which its sequence starts, until INITIALIZED[c] is set again.

6.2 Configuration transfer
--------------------------

The registers live in the ``hclk`` domain and take a written value at once.
The core side works from its own copy, which a transfer loads with the whole
configuration and any pending INIT bits. A transfer is requested by any
write to CONTROL or to a CARRIER_CONFIG or CARRIER_INIT register, and by a
write to COMMAND that selects byte 0. Writes to the other registers request
none. A
write during a transfer is taken by the next transfer, which starts when the
current one ends. A transfer takes about five ``core_clk`` and three
``hclk`` cycles (about 100 ns at the nominal clocks), and TRANSFER_BUSY reads
1 from the write until the core side has loaded the new values.

A value therefore reaches the core side no later than any value written
after it, and a command travels with or after the configuration written
ahead of it, so an INIT written after a new P0 always uses that P0. Changes
written to two registers can arrive in two transfers, so the core side may
run a few bins with one change and not the other. A carrier that must never
see that mix is disabled while it is reconfigured, and is initialized again
when it is enabled.

Each data bin takes M, S and P0 as they stand in the core side at its start.
The divergence monitor applies K at every write-back and LIMIT at every block
close.

6.3 Status and counters
-----------------------

The STATUS flags lag the core domain by two to three ``hclk`` cycles. After a
transfer that carries an INIT command, TRANSFER_BUSY can read 0 up to two
``hclk`` cycles before INITIALIZING[c] reads 1 and INITIALIZED[c] reads 0.
Software that waits for a commanded sequence reads STATUS again after
TRANSFER_BUSY clears before it relies on INITIALIZED[c].

DROPPED and BLOCK are copies of core-domain counters, refreshed by a
snapshot that crosses to ``hclk`` about every 150 ns at the nominal clocks.
A read returns a value at most 300 ns old at the nominal clocks. All eight
counters of one snapshot are taken in the same ``core_clk`` cycle. The
counters read 0 after ``hresetn`` until the first snapshot arrives.

7. Interrupt
============

``irq`` is active high, on ``hclk``, and is the registered OR of
``DIVERGED & IRQ_ENABLE``. It follows both with one ``hclk`` cycle of delay
and stays high while any enabled flag is set.

================  ==============================================================
Item              Rule
================  ==============================================================
Source            a divergence event of carrier c sets DIVERGED[c] a few
                  ``hclk`` cycles after the block that caused it closes
Enable            IRQ_ENABLE[c]. Setting it while DIVERGED[c] is set raises
                  ``irq`` one cycle later. Clearing it masks the flag, which
                  stays set.
Clear             write 1 to DIVERGED[c]. ``irq`` falls one cycle after the
                  write's data phase if no other enabled flag is set.
Set and clear     an event that arrives in the cycle of the clearing write wins,
                  and the flag stays set
================  ==============================================================

A handler reads DIVERGED, reads CARRIER_BLOCK of each flagged carrier if it
needs the count, and writes the flags that it has served back to DIVERGED.
When AUTO_REINIT[c] is clear, it writes INIT[c] to restart the carrier.
Re-initialization by AUTO_REINIT or INIT does not clear DIVERGED.

8. Resets and Access Rules
==========================

Each reset is held low for at least 4 ``hclk`` cycles (80 ns at the nominal
clock), alone or together with the other. The register file answers
accesses in every state below.

8.1 Core reset alone
--------------------

While ``core_rst_n`` is low, no bin is accepted or delivered, and the
registers keep their values and accept writes. STATUS shows CORE_READY,
CONFIG_LOADED, INITIALIZED and INITIALIZING at 0 and TRANSFER_BUSY at 1.
DIVERGED keeps its flags, and no new event arrives. DROPPED and BLOCK keep
the last snapshot and show the cleared core counters once the core side is
out of reset.

After release, CORE_READY reads 1 within a few ``hclk`` cycles, and four
``hclk`` cycles later the fabric side sends the whole configuration, with any INIT commands
written during the reset. CONFIG_LOADED is then set and every enabled carrier
is initialized again. Software waits for CORE_READY, then for TRANSFER_BUSY
to clear, then for INITIALIZED of each enabled carrier.

8.2 Fabric reset alone
----------------------

While ``hresetn`` is low, AHB-Lite transfers are not taken, every register
returns to its reset value, ``irq`` is low, INIT commands not yet sent are
lost, and divergence events are lost. The core domain keeps running with its
current configuration. The first transfer after release is served. The
fabric side then sends the configuration at its reset values, which disables
all four carriers and clears their INITIALIZED bits. The read of STATUS
whose address phase is in the first ``hclk`` cycle after release returns
0x00000200, with CORE_READY at 0 even if the core is running.

8.3 Both resets
---------------

The block returns to its reset state. No bin is accepted until the
configuration has been sent and a carrier is enabled and initialized
(section 6.1).
