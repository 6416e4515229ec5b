.. ------------------------------------------------------------------
.. 37_cts_setup_repair.rst    Setup repair after hold at the clock trees
.. ------------------------------------------------------------------

=====================================================
Run 37: setup repaired again after the hold repair
=====================================================

Run 37 is a development run of the clock-tree stage alone. It ran
``flow/cts.tcl`` twice on a copy of run 34's ``3_place.odb`` (the RTL of
commit 9a35ff0), at 8 threads, in a scratch checkout whose ``build/``
held only that database and the unpacked libraries. Run 34's own stage,
which release 1.2 reuses, ended at -43.0 ps of setup at SS, and this
run looked for the cause and judged the fix at the stage's own report.

1. Cause
========

Run 34's log shows the setup repair ending at +4.4 ps at SS on the
placement estimate (59 endpoints, 11 buffers and 21 cells resized). The
hold repair then added 642 buffers and, after legalization, 43 more,
with leave to cost setup on an endpoint that misses both. The stage's
final report read -43.0 ps (TNS -63.8 ps). Nothing repaired setup after
the hold buffers.

2. Fix
======

The stage now repairs setup once more after the hold repair and its
legalization, legalizes, and repairs hold again without leave to cost
setup. The first trial had no margin. Its setup repair ended at +2.6 ps
on 3 endpoints, and the stage's final report read -4.0 ps, so the
mirroring and the last legalization cost 6.6 ps. The second trial gives
the setup repair a margin of 15 ps (``cts_setup_margin_ps``). The
following table gives the stage's final report
(``reports/4_cts_timing.txt``), in ps.

==========================  ==============  ==============  ==============
Figure                      Run 34          Trial 1         Trial 2
==========================  ==============  ==============  ==============
Setup SS (TNS)              -43.0 (-63.8)   -4.0 (-7.3)     +13.8 (0)
Setup FF                    +174.2          +174.2          +174.2
Hold SS                     +19.5           +19.5           +19.5
Hold FF                     +9.0            +9.0            +9.0
Second setup repair         none            3 endpoints     14 endpoints,
                                                            2 buffers,
                                                            16 resized
Hold cells                  685             687             687
Design area                 21,527 um2      21,527 um2      21,528 um2
==========================  ==============  ==============  ==============

The last hold repair found no violation in either trial.

3. Not checked
==============

The trials stopped at the clock-tree stage, so no global route, detailed
route or sign-off ran on their databases. The margin was judged on run
34's placement only, and the mended RTL of the next run places
differently.
