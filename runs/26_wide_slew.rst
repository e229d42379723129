Run 26: the second round's slew target for nets of many sinks, on run 25's block
================================================================================

Trial 1 takes run 25's first-round block (``5_7_eco_route.odb`` and its extraction, hard links of
run 25's files in a working copy) through the stages of ff8de55 from the second ECO round on
(``make finish`` with those inputs held old, 8 threads, beside run 25's views and sign-off). The
only change against run 25 is the second round's slew target for nets of 32 sinks or more: 240 ps
(the limit less 25%) where run 25 used 288 ps for every net (``runs/25_release.rst``, section The
slew miss). It is not a clean build.

Second round's slew step
------------------------

FF alone, test inputs held: 812 pins over the targets (240 ps on nets of 32 sinks or more, 288 ps
on the others; 33 pins between the two on smaller nets left out), against run 25's 271 over
288 ps. Three rounds of upsizing resized 45 drivers (31, 7 and 7); the split then put 101
``BUFx6f`` on 34 nets (run 25: 21 on 9 nets), among them ``net44495`` (92 of its 103 sinks in 6
groups). It then read 64 pins over the limit, all on the tie net of the return-crossing macro's
write mask, as run 25 did.

The round's repair then read FAST setup +10.2 ps at SS and hold 10.0 ps at FF on its estimates, as
in run 25, with no delay buffer ahead of a clock gate and none for SHIFT hold.

Results after the reroute
-------------------------

Not yet read: the trial was still in the second round's full reroute when this record was
written.
