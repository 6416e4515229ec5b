.. ------------------------------------------------------------------
.. 37_cts_setup_repair.rst    Setup repair after hold, trees and global route
.. ------------------------------------------------------------------

=====================================================
Run 37: setup repaired again after the hold repair
=====================================================

Run 37 is a set of development runs of the clock-tree and global-route
stages, at 8 threads, in scratch checkouts. It first ran ``flow/cts.tcl``
twice on a copy of run 34's ``3_place.odb`` (the RTL of commit 9a35ff0),
in a ``build/`` that held only that database and the unpacked libraries.
Run 34's own stage, which release 1.2 reuses, ended at -43.0 ps of setup
at SS, and these trials looked for the cause and judged the fix at the
stage's own report. A rebuild of commit 956f8d1 (the mended RTL with the
new clock-tree stage) from synthesis to the global route followed, and
the global-route stage ran once more on its clock-tree database with a
second setup repair (section 4).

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
the setup repair a margin of 15 ps (``setup_margin_ps``). The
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

3. Mended RTL at the clock trees
================================

The rebuild of commit 956f8d1 synthesized 67,513 cells (run 34: 67,334).
Its clock-tree stage ended at +16.4 ps of setup at SS and +156.4 ps at
FF, with hold +26.7 ps (SS) and +8.7 ps (FF). The first setup repair of
the stage ended on ``u_overflow.max_pair_key[0][11]``, a register of the
largest-entry search whose key the mend had lengthened with the decode
of the last-slot reserve. Commit b5a2d63 reads the reserve there from a
register.

4. Global route
===============

The global-route stage of the rebuild ended at -40.5 ps at SS (TNS
-709.6 ps) and -0.6 ps of hold at FF. Its setup repair had reached +0.1
ps on the estimate, and the report written right after the hold repair
still read +0.1 ps, so the hold repair cost nothing. The loss came from
the incremental route and legalization of the repaired cells. The worst
path then ran from ``u_bank1.link_valid`` to an address pin of the
descriptor macro ``u_tracker.u_desc.u_macro``, with 13 paths of the
largest-entry search among the first 60 failing endpoints.

The stage now repairs setup again after the hold repair, with the same
15 ps margin, and hold once more without leave to cost setup. Run on the
same clock-tree database, it ended as follows, in ps.

==========================  ===================  ===================
Figure                      Stage of 956f8d1     Second setup repair
==========================  ===================  ===================
Setup SS (TNS)              -40.5 (-709.6)       -6.5 (-47.2)
Setup FF                    +172.0               +148.1
Hold SS                     +25.3                +25.3
Hold FF                     -0.6                 +3.5
Overflow                    0                    0
==========================  ===================  ===================

The second repair took 66 endpoints to +15.5 ps on the estimate, and the
incremental route and legalization again cost about 22 ps. Run 34's
global route ended at -10.4 ps, and its timing ECO reached +2.9 ps.

5. Not checked
==============

No trial went on to the detailed route or sign-off. The clock-tree
margin was judged on run 34's placement and on one rebuild of the
mended RTL, and the global-route repair on that rebuild only, without
commit b5a2d63.
