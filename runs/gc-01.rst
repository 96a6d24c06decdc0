gc-01: crowded gcell edges at the west ends of the window column
================================================================

With the gate copies of run cts-01 and the cell Liberty and repair of run
corr-01, global route ended with one or two gcell edges one track over in
both layouts, and detailed routing starts only from a route with none. The
global router reported each as over its adjusted capacity with free tracks
left, so the detailed router would have found room, but the flow's rule
stands. Each trial below ran the flow from the floorplan to global route
(8 threads from the clock tree on, about three minutes a layout).

=====  ======================================  ==========  ============================  ===========
Run    Change                                  Layout      Crowded edges, where          Setup WNS
                                                                                         at global
                                                                                         route
=====  ======================================  ==========  ============================  ===========
a      cts-01 and corr-01                      1.5 : 1     1, Metal4, beside the         +0.207 ns
                                                           north-west corner of
                                                           ``u_window3`` (1296, 295)
b      straps phased off the strip             1.5 : 1     2, the same corner, usage     +0.248 ns
                                                           25 of 24
c      b, strip 60 um wide                     1.5 : 1     1, merge band (1361, 166)     -0.172 ns
d      b, strip at 25%                         1.5 : 1     none                          +0.407 ns
e      d                                       square      1, Metal3, over the capture   +0.460 ns
                                                           rows of ``u_window1`` at its
                                                           west end (842, 1102)
f      d, placement density 0.70               square      1, merge band (850, 166)      +0.389 ns
g      d, relief boxes beyond the capture      square      none                          +0.466 ns
       rows of the back-to-back pair
h      g                                       1.5 : 1     1, (1325, 295) beside         +0.328 ns
                                                           ``u_window3``
i      g, strip at 10% beside ``u_window3``    1.5 : 1     none                          +0.251 ns
j      g, a 12 um lane without cells beside    1.5 : 1     2, band B above               +0.328 ns
       ``u_window3``                                       ``u_window3`` (1354, 302)
k      g, strip 52 um wide                     1.5 : 1     none                          +0.397 ns
l      i, as committed                         both        none                          +0.251 ns,
                                                                                         +0.244 ns
=====  ======================================  ==========  ============================  ===========

The 1.5 : 1 layout's hot spot is where band B's wires turn down round the
west end of ``u_window3`` into the merge band. A VDD and VSS strap pair
stood in the thinned strip beside the column there, and each strap's via
stacks took Metal2 and Metal4 tracks from every gcell under it: moving the
pair off the strip raised that edge's capacity from 21 to 24 tracks, but
the router then drew more wires to it (run b). The straps now stand one
pair over the column's west end, where there are no rails and so no
stacks, and the one before it just west of the strip. The strip was held
to 40% density; 25% cleared the route once (run d) and not after the next
placement change (run h), and 10% beside ``u_window3`` and 40 um above it
(run i) cleared it with setup at +0.251 ns. A wider strip (run k) also
cleared it, but puts the strip under the strap pair again.

The square's hot spot is over the capture rows at the west end of
``u_window1``, where that macro's captured bits turn west round the
back-to-back pair towards the lanes in band B, with the solver's wires into
the region west of the column. Eight rows beyond the capture rows of
``u_window1`` and ``u_window2``, 60 um from their west end, are held to 40%
(run g). A lower placement density for the square (run f) moved the hot
spot to the merge band instead.

Run l is the flow as committed, on both layouts, which then routed in
detail without violation. The straps keep their count and pitch, and the
run records of the layouts give the IR drop that sign-off reads.
