DRC windows
===========

The drc check runs the flow's KLayout deck on windows of the GDS, not on the
whole die. The die of 274.59 x 212.22 um is cut into 28 x 22 = 616 windows
of 9.807 x 9.646 um, and each run draws 124 of them. ``--seed`` gives another
draw. ``flow/drc_windows.py`` finds the window of each clip that a run writes
and lists which windows a set of runs has covered.

The draw is not uniform. It favours windows with standard cells, and the
windows over the SRAM rows along the north and south edges come up in about
one draw in twenty. We read the draws of seeds 2 to 55 from the clips that
each run writes before its deck starts, and stopped those runs there, so they
checked nothing. Seed 8's clips, read so, equal the windows of its full run.
All 56 draws together reach 572 of the 616 windows, and 44 windows are in
none of them (``runs/drc_draws.txt`` lists every draw). Full coverage by
seeds therefore needs far more than 56 runs, at 8 to 14 minutes each.

Full runs
---------

Every run below is ``--only drc`` on the closed layout (``9_eco``, SRAMs
streamed as black boxes) with its own ``--out``. The seeds after seed 1
were chosen greedily from the read draws, each to add the most windows not
yet covered.

=======  =======  =====  ========  ======  ===============
Seed     Windows  New    Covered   drc     Stock markers
=======  =======  =====  ========  ======  ===============
default  124      124    124       pass*   99743
1        124      68     192       PASS    97449
8        124      47     239       PASS    94922
21       124      39     278       PASS    94436
11       124      34     312       PASS    94304
42       124      25     337       PASS    94085
=======  =======  =====  ========  ======  ===============

"drc" is the check's verdict with no marker of a rule that stock blocks do
not break. The default draw (run ``drc-black-box``, marked \*) found no
marker either, and failed only on the pending row of M4.S.2 that nothing
failed under any more, which was then removed. The last column counts the
markers in rules that stock blocks break too, which the check does not
judge.

No run found a marker of a rule that stock blocks do not break. The windows
that no run has drawn are listed by ``flow/drc_windows.py`` over the runs'
folders. DRC over the whole die is therefore not shown, and the item stays
open.
