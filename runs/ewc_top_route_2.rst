Top detailed routing on run 10's global route, stopped
======================================================

Detailed routing (``flow/ewc_top/route.tcl``, M2 to M7, 20 rounds at most, 8
threads) was started on run ``ewc_top_cts_10``'s global route, which still had
391 overflow, to see what the router makes of the taller bands. The global
route stage's hold repair had been stopped (see run ``ewc_top_cts_10``), so
this database carries the tree stage's hold repair only. This is not a clean
run, and it was stopped by hand in its second round, after 1 h 30 min.

Pin access took 7 minutes. The first round took 71 minutes, peaked at 24.5 GB
and ended with 43,715 violations on 1,712,645 um of wire and 907,944 vias:

::

    Viol/Layer     M1     M2    V2     M3    V3     M4    V4    M5    V5    M6    V6    M7
    CutSpcTbl       0      0     0      0   553      0   379     0   191     0   100     0
    EOL             0   2224     0    711     0    411     0    43     0    13     0    11
    Metal Spacing  85   1070     0   2035     0    705     0    75     0    43     0    23
    Recheck        13   4459     0   4153     0   1796     0   648     0   242     0    31
    Short           0   3880   196   1321    52   1086    61   337    56   567    13    78
    eolKeepOut      0  10756     0   2426     0   2278     0   418     0   135     0    39

The second round stood at 41,933 violations after its first tenth (6 minutes)
when it was stopped. Most violations sit on M2 and M3, the layers of the cells'
pin access, which suggests cell density in the south band's centre rather
than at the crossing buses on M7. Where they lie was not mapped, because the
router writes its report only every fifth round.

At this rate the top would not route within a session, so it has no routed
database, GDS or sign-off run yet. The overflow that global routing leaves
(391) is not the whole cause: the first round's count is about a hundred times
that. Lower cell density in the south band's centre and fewer vias at the
cells' pins are the next things to try; neither was tried here.
