Release runs
============

A release run is ``make signoff`` in a clean clone with an empty build
folder. It builds both levels and the hit cap's change from RTL to GDS, runs
the sign-off command on all four configurations and runs every script of the
project's own. Each step writes its log and exit status under
``build/release``.

Run U1 (commit 934328b)
-----------------------

The run was stopped once in the top's detailed route and resumed with
``make signoff`` in the same clone, so its stages after the top's global
route were built in the second start. Twelve of its seventeen steps passed.

==========================  ========  ===========================================
Step                        Result    Figures and cause
==========================  ========  ===========================================
``levels``                  pass      partition SIGNOFF PASS: setup +65.7 ps SS,
                                      hold +10.6 ps FF, power 35.45 mW
``hru-signoff``             FAIL      setup +45.4 ps SS, hold +4.0 ps FF, DRC
                                      passes; fails on the pending row
                                      ``hru:slack`` with no miss under it, and
                                      on ``record`` against T5's setup figure
``hru_layer_eco-signoff``   FAIL      setup +40.6 ps, hold +12.3 ps, 274 cells
                                      added; ``[frozen]`` names R5's removed
                                      hold buffer ``hold3380``, which is
                                      ``hold3386`` in this build
``hru_eco-layout``          FAIL      two steps wrote one scratch file of the
                                      frozen-content stamp at once
``hru_eco-signoff``         FAIL      no layout (as above)
``scan-shift-hru_eco``      FAIL      no layout; passed when run again alone
                                      after ``hru_eco-clocks`` had built it
                                      (40 chains)
``final-checks``            pass
``hru-clocks``              pass      every interface within 30 ps; worst
                                      ``trk_ready`` register -26.5 ps off the
                                      mean (SS)
``hru_eco-clocks``          pass      every interface within 30 ps
``flat-timing``             pass      0 of 8 sessions fail
``flat-timing-eco``         pass      0 of 8 sessions fail
``scan-shift-hru_layer``,   pass      every chain shifts with no wrong bit
``scan-shift-hru``,
``scan-shift-hru_layer_eco``
``fourstate``, ``proofs``   pass
``views``                   pass      four hand-offs under ``build/handoff``
==========================  ========  ===========================================

The top's detailed route at 12 threads took 2 hours 21 minutes and ended
with no marker. The routed change found nothing to swap. The flow's final
report (``func``, sign-off view) and the sign-off command read the top as
follows:

===========  =============  ============  ==============
Corner       Flow setup     Flow hold     Sign-off
===========  =============  ============  ==============
SS           +47.8 ps       +1.4 ps       setup +45.4 ps
FF           +208.4 ps      +10.0 ps      hold +4.0 ps
===========  =============  ============  ==============

The sign-off run also read 293.67 mW on the workload, 5,145.6 um2 of
standard cells in the spine and 342,370 um of wire.

Flat timing of the whole unit in ``func`` (both builds had no unconstrained
endpoint in either mode):

=================  ==============  ==============  ==============  ==============
Build              Setup SS        Hold SS         Setup FF        Hold FF
=================  ==============  ==============  ==============  ==============
frozen             +45.3 ps        +3.8 ps         +208.9 ps       +6.4 ps
with the hit cap   +45.3 ps        +3.8 ps         +210.6 ps       +8.2 ps
=================  ==============  ==============  ==============  ==============

Every boundary path kept its share at each side. The least margins to a
share in the frozen build were 69.2 ps (input setup), 55.5 ps (input hold),
215.6 ps (output setup) and 5.4 ps (output hold).

The three causes of failure were fixed in commits fb333b3 and 2d56758: the
pending rows ``hru:slack`` and ``hru_flat_timing`` were removed, the
``[frozen]`` exception names ``hold3386``, and each stamp writes a scratch
file named after its process in one shell line. The top's sign-off was not
run again with ``--record`` on this build, because the build was lost with
the machine before that run.
