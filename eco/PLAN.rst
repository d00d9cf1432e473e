=====================================================
Metal-only ECO: CARRIER_CONFIG.M Held to 2 to 5
=====================================================

This is the plan of a metal-only change of the top level ``lovosice`` of
release 1.2. The trackers' layouts, views and sign-off are those of release
1.2, unchanged. The scripts and patches in this folder run at commit
91863d8, whose Makefile includes them. Release 1.3 is a new layout whose
RTL carries the same register rule, and its build does not use them.

1. Fault
========

CARRIER_CONFIG.M (bits 3:0 of 0x040 + 0x10*c) accepts every value from 0
to 15 (memory map, section 5.3). The P state in (16, 9) keeps its positive
definiteness only for m of 2 to 5; above that a bin can lose it after a few
hundred blocks (``runs/model_p_format.rst``). Software that writes M of 6
to 15 gets a carrier that diverges slowly, long after the write.

2. New Rule
===========

From release 1.3, a write of M above 5 stores 5: CARRIER_CONFIG reads M
back as 5, and the core side receives 5 with the next configuration
transfer. Everything else stays as in releases 1.0 to 1.2:

- M of 0 and 1 are stored as written; the arithmetic takes max(m, 2).
- The reset value of M stays 4.
- S, K and HOLDOFF, the byte-lane rules (M and S are written only by a
  transfer that selects byte 0) and the transfer rules (a write to
  CARRIER_CONFIG requests a configuration transfer; a write during a
  transfer is taken by the next one) are unchanged.

In the register file the only change is the next state of the 16 M
register bits, ``m[c]`` for c = 0 to 3:

.. code-block:: systemverilog

   if (write_config[c] && write_lanes[0]) begin
     m[c] <= (wdata[3:0] > 4'd5) ? 4'd5 : wdata[3:0];   // was wdata[3:0]
     s[c] <= wdata[7:4];
   end

With w = HWDATA[3:0] of the data phase, the stored value n is::

   n3 = 0
   n2 = w2 | w3
   n1 = w1 & ~w2 & ~w3
   n0 = w0 | w3 | (w2 & w1)

The bit m[c][3] keeps its register: after reset it is 0 and every write
stores 0. Its register stays in the scan chain. The release's synthesis
keeps such a register, because a flop without an initial value is not
constant before reset, so the patched netlist has the same 16 M
registers.

3. Logic in the Layout
======================

In release 1.2's top netlist each M bit has its own next-state gate,
``D = ~((A1 | A2) & B1)`` (an o21ai), with A2 = ~enable of the carrier's
byte-0 CARRIER_CONFIG write and B1 = ~(~enable & q). A1 carries the write
data: ~w_i for bits 0, 1 and 3, and w2 itself for bit 2, whose register
holds the bit inverted (its reset value is 1). The change moves only the
A1 pin of each of the 16 gates, to ~n_i for bits 0, 1 and 3 and to n2 for
bit 2. The gates are taken by script from the patched RTL synthesized
with the release's script (the changed cones of the 16 M registers),
mapped onto the spare masters that the top carries (inverter, NAND2,
NOR2, MUX2, with their tie-low cells), and checked by exhaustive
simulation of each changed next-state function before the netlist is
touched. The mapping fills one cluster, ``spare_012``, the nearest to the
16 gates and the nets of the write data:

====================  ==============  ================  =================================
Spare cell            Master          Output            Inputs
====================  ==============  ================  =================================
spare_012_inv_2_0     sg13g2_inv_2    eco_m_node0       w2 net
spare_012_nand2_2_0   sg13g2_nand2_2  eco_m_node1       ~w0 and ~w3 nets
spare_012_nor2_2_0    sg13g2_nor2_2   eco_m_node2       ~w1 net, eco_m_node0
spare_012_nor2_2_1    sg13g2_nor2_2   eco_m_bit0        eco_m_node1, eco_m_node2
spare_012_nand2_2_1   sg13g2_nand2_2  eco_m_bit2        ~w3 net, eco_m_node0
spare_012_mux2_1_0    sg13g2_mux2_1   eco_m_bit1        ~w1 net, eco_m_bit2 (A1 and S)
spare_012_inv_2_1     sg13g2_inv_2    eco_m_bit3        tie-low net
====================  ==============  ================  =================================

Its inputs come from the nets that lose their A1 pins, so no other net of
the release gains a load. The stage's record report lists every pin moved.

4. Physical Rules
=================

- No cell is added, removed, moved or resized. Spare cells change only
  their input and output connections; unused spare inputs stay on their
  tie nets. Fill, the clock tree and the scan chains stay.
- Only the nets that the change touches are rerouted: the seven nets that
  the spare cells drive, the nets of the write data that lose A1 pins and
  gain spare inputs, and the tie nets of the spares used. Every other net
  is held in place.
- The touched nets are routed again whole, on the lowest layers that
  serve. Every layer on which neither their old nor their new wires lie
  stays unchanged, TopVia1, TopMetal1, TopVia2 and TopMetal2 at least,
  and the stage's record names the layers that change.
- The ECO is a scripted stage on release 1.2's routed top database, and
  its database, GDS and netlist are signed off against the patched RTL
  (``signoff/lovosice_eco.toml``).

5. Timing
=========

The new logic sits between the HWDATA input ports (AHB-Lite budget of
9.0 ns of the 20 ns ``hclk`` period) and the M registers. It adds up to
three gate delays and the wire from the spare cluster to each carrier's
registers. Core-clock paths do not pass through it.

6. Cases for Review
===================

- A write during a configuration transfer.
- A byte-lane write that leaves M alone (a byte or halfword write that
  does not select byte 0).
- A core reset in the middle of a transfer.
- Scan shift through the changed registers and the spare cells.
- The spare cells' distance from the M registers at ``hclk``.
