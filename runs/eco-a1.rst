eco-a1: revision A1, a metal-only ECO on release 1.1's layout
=============================================================

Revision A1 adds CAPABILITY[11:8] (metal revision, 1) and STATUS[4]
(``drops_seen``, the OR of the DROP_COUNT bits) to release 1.1's layout
(revision A0) on the metal and via layers, with the spare clusters that A0
placed. The RTL, model and testbench changes are the patches in ``eco/a1``.
The ECO itself is ``make a1-layout``: it starts from A0's final DEF as make
builds it and writes A1's DEF, netlist, database and GDS under ``build/a1/eco``,
so A0's folder is left as it was.

Planning the logic
------------------

In A0's netlist the held read word ``ack_rdata`` loads through an
``o21ai`` per bit, whose inputs are the read value, the write gate
(``hold_write`` or an unmapped address) and the ``serve`` term. We evaluated
the register file's gates over every held address, both directions and both
serve states to find the nets to join:

=====================  ====================================================================
Net                    Function in A0
=====================  ====================================================================
``u_regs._0240_``      the held word address is STATUS (complete decode of bits 11:2)
``_4424_``             the held word address is not CAPABILITY (complete decode)
``net9325``            read value of bit 4, inverted, into ``u_regs._3226_`` (load of bit 4)
``u_regs._1591_``      read terms of bit 8, inverted, into ``u_regs._3213_`` (load of bit 8)
``net7354``            the ``serve`` term of the bit 8 load, not part of the read value
=====================  ====================================================================

Bit 4 becomes ``net9325 AND NOT (STATUS AND drops_seen)`` through a MUX2
whose A0 input stays tied low, and bit 8 becomes ``_1591_ AND NOT
CAPABILITY`` through a NAND2 and an inverter. Both new terms therefore enter
ahead of the write gate and the ``serve`` load, so a write, an unmapped
address and a cycle without a serve behave as in A0. ``drops_seen`` is a tree
of eight NOR2, four NAND2 and three MUX2 (each selecting itself, which makes
an OR2).

A first version also joined CAPABILITY at ``net7354``, taken for a decode
factor. Sign-off's equivalence check failed on ``ack_rdata[8]``: that net is
the ``serve`` term, so the bit loaded 1 in every cycle with the CAPABILITY
address held. The insertion at ``_1591_`` alone is the right one, and the
table no longer holds the two cells of that version.

The clusters
------------

No cluster stands over the register file, whose DROP_COUNT flip-flops lie
around (440, 460) um. The nearest clusters with free gates are:

==============  =================  =====  =========================================================
Cluster         Place (um)         Cells  Why
==============  =================  =====  =========================================================
spare_x1_y3     317, 662           5      40 um from both load gates; NORs of the western bits
spare_x2_y3     516, 665           4      nearest to the counter (220 um); NORs, NANDs, an OR2
spare_x3_y2     718, 476           5      next nearest with a full set; the final OR and the gate
spare_x3_y1     723, 284           4      the fourth NOR pair and OR2
spare_x3_y3     717, 665           1      one NOR2 in place of spare_x2_y3's first NOR2
==============  =================  =====  =========================================================

The gates were spread over the clusters by a small annealing run on the
half-perimeter wire length, with a cost for each cluster taken. The table
``eco/a1/changes.tsv`` gives every cell, its function and the net on each of
its pins, 19 spare cells (8 NOR2, 6 NAND2, 4 MUX2, 1 inverter) and the two
moved load pins.

Routing
-------

The touched nets are 28 existing nets whose pins change (the sixteen
DROP_COUNT bits, the four joined nets and the tie nets of the used cells), 19
new nets and one tie net whose every load was taken, which is removed with
its wires while its tie cell's output is left open. Every other net is held:
``eco/a1/route.py`` turns its wires into special shapes of the same size in a
scratch copy of A0's DEF, and the router then routes only the touched nets,
up to Metal3. ``eco/a1/splice.py`` puts those nets into a copy of A0's DEF
and keeps every other line of it.

===============================  ===========================  ================================
Trial                            Violations on ECO nets       Note
===============================  ===========================  ================================
open tool, Metal2 to Metal3      37 after 64 iterations       41 minutes; vias on pins under
                                                              held Metal2 wires
open tool, Metal1 to Metal3      38 after 20 iterations       no Metal1 jogs at those pins
flow's router, Metal1 to Metal3  1 (Metal1 spacing)           spare_x2_y3_nor2_0, its two
                                                              inputs under held wires
flow's router, that NOR2 moved   0                            3 minutes
===============================  ===========================  ================================

The open tool's router put vias straight onto pins that lie under held Metal2
wires, where A0 reaches them with a short Metal1 jog, and never tried the
jog. The flow's router routes them as A0 does. Its last check counts some
31,600 violations between the held nets' own shapes, which are separate
special rectangles in the scratch copy (abutting patches and pins of one
net), and none on an ECO net. A1's DEF carries A0's wires for those nets, and
sign-off's routing and DRC checks judge it. The final route is 10,193 um
(Metal1 118, Metal2 4,506, Metal3 5,568) with 477 vias, and no antenna
violation.
