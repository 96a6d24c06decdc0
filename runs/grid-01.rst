grid-01: Metal5 straps over the core
====================================

The first floorplan built a core grid of Metal1 rails, Metal5 straps running
east to west and TopMetal1 straps running north to south, with the rails
joined to Metal5 and Metal5 to TopMetal1. The grid generator stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (7.6800, 7.3400) - (1703.0400, 174.1000) on Metal1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (7.6800, 174.1000) - (861.1200, 283.2800) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The rails and the Metal5 straps both run east to west, so they never cross
and no via can join them. With the rails joined to TopMetal1 instead, the
Metal5 straps of the other net lay in the path of the via stacks, and the
same channels were reported on every five rows of the core. Without the Metal5
core straps the stacks went through, and only the strip east of the window
column was left, which a TopMetal1 pitch of 40 um (in place of 74.4 um) then
covered.

We therefore keep Metal5 for the SRAM grids alone: each macro has its own
Metal5 straps over its Metal4 supply pins, joined up to the TopMetal1 straps,
and the core rails join TopMetal1 directly. Metal5 over the logic is left to
signals.

=====================  ========================  ==========================
Setting                Before                    After
=====================  ========================  ==========================
Metal5 core straps     2.2 um at 37.8 um         none
rails joined to        Metal5                    TopMetal1
TopMetal1 straps       4.0 um at 74.4 um         4.0 um at 40 um
grid generator         PDN-0179                  built, no part cut off
=====================  ========================  ==========================

Static IR drop was not checked here. It belongs to the sign-off run after
routing, against the limit of 3% per rail.
