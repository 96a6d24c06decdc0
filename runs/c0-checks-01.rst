c0-checks-01: track boundaries on consecutive cycles, and two register copies
==============================================================================

Two gaps in the tests of release 1.3 were closed at commit 6e5ba4d, with the
RTL and the testbench of the release unchanged. No test made track
boundaries on consecutive cycles, where ``s4_offset`` takes the offset from
the banks' next state, and nothing checked that ``sample_select_q`` and
``level_argument_q`` equal what they stand for. The targets below ran from
an empty ``build/own/`` on the shared machine, with its load average at
about 16.

The model now gives the sample just before two boundaries on consecutive
cycles the offset that the second boundary loads, as the specification's
pipeline does. The refill case was generated with it, and a copy of the
RTL that reads the banks' current state fails the new testbench on every
collector. With the model as it stood before, which gives every sample its
own bank's offset, a probe showed the opposite: the RTL differed from the
model on that sample and the copy agreed with it.

=================================  ======  ===========================================  ======
Command                            Result  Figures                                      Wall
=================================  ======  ===========================================  ======
``make model-test``                pass    28 of 28 self-tests                          0.4 s
``make cases-check``               pass    the eight cases equal the generator's        3.0 s
``make boundary-refill``           pass    at 7.142 and 6.666 ns: 20,915 words on each  1.8 s
                                           collector, 12 refilled samples, no mismatch
``make boundary-refill-bad``       pass    the copy fails: 9 wrong words on each        1.1 s
                                           collector, all on refilled samples
``make register-copies``           pass    24 of 24 bench runs, 41,805 sweep cycles     20.6 s
                                           and 306 level reads checked
``make register-copies-bad``       pass    ``sample_select_is_count_step`` fails at     2.0 s
                                           8,644 edges, ``level_argument_is_level``
                                           at 5 of 6 reads
``make lanes``                     pass    22 of 22 runs, refill equal at 3 and 4       15 s
                                           lanes
``make bench``                     pass    lock, design, bench (16 of 16)               58 s
=================================  ======  ===========================================  ======

``make schedule`` (34 of 34 runs equal, 50 s) and ``make bench-150`` (lock,
design and bench pass, 79 s) ran at the same commit from a build folder that
was not empty.

.. code-block:: text

   refill     cycles  22509  records    0 (clipped   0)  drops 0  updates 4  errors 0  timeouts 0  window rows   0  queues 0/0  drain 2000  refilled 12, new offset shown 9/9/9/9
   REFILL refilled samples: 12 compared, 0 wrong
   total: 24 runs, 41805 sweep cycles, 306 level reads
   copies: PASS

Not run: the sign-off's coverage and mutant checks, which read neither new
file, and the whole CI script (``tests/ci.sh``), whose new steps are the four
targets above. The assertions ran at two lanes only.
