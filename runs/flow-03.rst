flow-03 to flow-05: placed timing and the channel between the macro columns
===========================================================================

flow-02 reached detailed placement with a worst setup slack of -3.07 ns. The
worst paths had long unbuffered nets, with slews of 1 to 1.9 ns:

.. code-block:: text

   Startpoint: u_linker.captured[42]$_DFF_PP0_
   Endpoint: u_linker.push_held[41]$_DFFE_PP0P_
        5    0.11    0.57    0.60    7.39 v u_linker._4574_/Y (sg13g2_inv_1)
        1    0.09    1.87    1.79    9.17 ^ u_linker._5185_/Y (sg13g2_a221oi_1)
                                    -3.28   slack (VIOLATED)

Placement also said that 1,324 buffers of synthesis had been chosen before the
cells had places. In flow-03 these buffers are removed before global
placement, and setup repair runs after the chains are stitched, with ideal
clocks, ahead of detailed placement.

A global route of flow-03 (a trial outside the flow, with layer adjustments
of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above) left 136 tracks of overflow,
nearly all vertical, in the 60 um channel between the descriptor column and
the window column, beside the lower descriptor macro. flow-04 widened that
channel to 100 um, and flow-05 limited the cell density in it to 40%.

========  ==============  ==============  =============  ========  ===============
Run       Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)  Overflow  Cell area (um2)
========  ==============  ==============  =============  ========  ===============
flow-02   -3.070          -1757.9         -0.654                   603,183
flow-03   -0.032          -0.032          -0.724         136       595,232
flow-04   -0.060          -0.060          -0.720         50        599,637
flow-05   0.013           0.000           -0.724         9         594,470
========  ==============  ==============  =============  ========  ===============

Clocks are ideal here and hold is not repaired, since both wait for the clock
tree. The hold misses of about 0.7 ns are on the window macros' inputs, whose
slow-corner hold is about 0.97 ns. These runs had no fitter yet, so the
figures will move once it is synthesized.
