eco-a1: revision A1, a metal-only ECO on release 1.1's layout
=============================================================

Revision A1 adds CAPABILITY[11:8] (metal revision, 1) and STATUS[4]
(``drops_seen``, the OR of the DROP_COUNT bits) to release 1.1's layout
(revision A0) on the metal and via layers, with the spare clusters that A0
placed. The RTL, model and testbench changes are the patches in ``eco/a1``.
The ECO itself is ``make a1-layout``: it starts from A0's final DEF as make
builds it and writes A1's DEF, netlist, database and GDS under
``build/a1/eco``, so A0's folder is left as it was.

Planning the logic
------------------

In A0's netlist each bit of the held read word ``ack_rdata`` loads through
an ``o21ai`` whose inputs are the read value, the write gate (``hold_write``
or an unmapped address) and the ``serve`` term. The read value of bit 4 is a
NOR4 of four read terms (``u_regs._3225_``) and that of bit 8 a NOR3 of three
(``u_regs._3212_``). We evaluated the register file's gates over every held
word address, both directions and both serve states to find the nets to
join (``make a1-check-logic`` repeats that evaluation on the table):

=====================  ==============================================================
Net                    Function in A0
=====================  ==============================================================
``u_regs._0240_``      the held word address is STATUS (complete decode of bits 11:2)
``_4424_``             the held word address is not CAPABILITY (complete decode)
``u_regs._1239_``      one read term of bit 4, into ``u_regs._3225_`` pin A
``u_regs._0532_``      one read term of bit 8, into ``u_regs._3212_`` pin B
=====================  ==============================================================

A MUX2 selects ``drops_seen`` in place of ``_1239_`` for the STATUS address,
where that read term is 0, and a NAND2 with an inverter makes ``_0532_ OR
CAPABILITY``. Both new terms therefore enter the read value ahead of the
write gate and the ``serve`` load, so a write, an unmapped address and a
cycle without a serve behave as in A0. ``drops_seen`` is a tree of eight
NOR2, four NAND2 and three MUX2 (each selecting itself, which makes an OR2).
Of the candidate read terms, these two are the ones whose A0 wires stay
below Metal4.

Two earlier versions failed. The first also joined CAPABILITY at
``net7354``, taken for a decode factor of bit 8. Sign-off's equivalence
check failed on ``ack_rdata[8]``: that net is the ``serve`` term, so the bit
loaded 1 in every cycle with the CAPABILITY address held. The table check,
written after that, fails on that version too. The second removed a tie net
whose every load was taken and left its tie cell unconnected, which the
frozen check counted as a removed cell, so the STATUS gate moved to another
cluster and every tie net keeps a load.

The clusters
------------

No cluster stands over the register file, whose DROP_COUNT flip-flops lie
around (440, 460) um. The gates were spread over the nearest clusters by a
small annealing run on the half-perimeter wire length, with a cost for each
cluster taken:

==============  =================  =====  =========================================================
Cluster         Place (um)         Cells  Why
==============  =================  =====  =========================================================
spare_x1_y3     317, 662           5      nearest to the western bits and to both decodes; the
                                          bit 4 and bit 8 terms, two NORs
spare_x2_y3     516, 665           4      nearest to the counter (220 um); a NOR, two NANDs, an OR2
spare_x3_y2     718, 476           4      next nearest with a full set; the last OR2 (drops_seen)
spare_x3_y1     723, 284           4      the fourth NOR pair and an OR2
spare_x3_y3     717, 665           1      one NOR2 in place of spare_x2_y3's first NOR2
==============  =================  =====  =========================================================

The table ``eco/a1/changes.tsv`` gives every cell, its function and the net
on each of its pins, 18 spare cells (8 NOR2, 5 NAND2, 4 MUX2, 1 inverter)
and the two moved pins, and states the 47 nets that the ECO touches.

.. image:: eco-a1.png
   :width: 640

The picture (``make a1-picture``) shows the wires that the ECO added, Metal2
in red and Metal3 in green, over the register file's cells (lilac) between
spare_x1_y3 in the north-west and the clusters to the east. The vertical
wires under spare_x1_y3 join it to four DROP_COUNT bits, both decodes, the
two read terms and the two gates that they now feed.

Routing
-------

Every net that the ECO does not touch is held: ``eco/a1/route.py`` turns its
wires into special shapes of the same size in a scratch copy of A0's DEF.
The 18 existing nets that only gain a load (the sixteen DROP_COUNT bits and
both decodes) keep their A0 wires, so their pins keep A0's access and the
four of them with wires on Metal4 leave that layer alone. Their new pins go
to a tap net whose port is a copy of those wires, and the router adds only a
branch. The exception is ``_4424_``, which the table lists as routed whole,
since its branch left a Metal2 notch against its own wire. The other 11 nets
that lose a pin (the two read terms and nine tie nets), ``_4424_`` and the 18
new nets are routed whole. The router routes up to Metal3, and
``eco/a1/splice.py`` puts the routed nets and branches into a copy of A0's
DEF and keeps every other line of it.

==================================  ===================  ===============================
Trial                               Violations on ECO    Note
==================================  ===================  ===============================
open tool, Metal2 to Metal3,        37 after 64          41 minutes; vias on pins under
every touched net routed whole      iterations           held Metal2 wires
open tool, Metal1 to Metal3         38 after 20          no Metal1 jogs at those pins
flow's router, Metal1 to Metal3     1 (Metal1 spacing)   spare_x2_y3_nor2_0's two inputs
                                                         under held wires
that NOR2 moved to spare_x3_y3      0                    Metal4 and Via3 change, where
                                                         six rerouted nets had A0 wires
all 18 gaining nets tapped, read  0                    one same-net Metal2 notch where
terms below Metal4                                       a branch met ``_4424_``'s wire
                                                         (sign-off's routing check)
only the four gaining nets with     1 (Metal2 spacing)   DROP_COUNT bit 14, routed
Metal4 wires tapped                                      whole, under a held wire
all tapped but ``_4424_``           0                    this run
==================================  ===================  ===============================

The open tool's router put vias straight onto pins that lie under held Metal2
wires, where A0 reaches them with a short Metal1 jog, and never tried the
jog. The flow's router routes them as A0 does. Its last check also counts
some 31,800 violations between the held nets' own shapes, which are
separate special rectangles in the scratch copy, and between a tap port and
the net it copies. None names an ECO net with any other net. A1's DEF carries
A0's wires for those nets, and sign-off's routing and DRC checks judge it.
The routed nets and branches come to 9,790 um (Metal1 65, Metal2 4,963,
Metal3 4,761) with 333 vias, and no antenna violation. The router's check
keeps a violation only where it lies within 0.3 um of a wire that the ECO
added, since a whole-routed net can also be flagged where its wires lie
exactly as in A0, which A0's sign-off judged.
