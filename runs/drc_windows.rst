DRC windows
===========

The drc check runs the flow's KLayout deck on windows of the GDS, not on the
whole die. The die of 274.59 x 212.22 um is cut into 28 x 22 = 616 windows
of 9.807 x 9.646 um, and each run draws 124 of them. ``--seed`` gives another
draw. ``flow/drc_windows.py`` finds the window of each clip that a run writes
and lists which windows a set of runs has covered.

The draw is not uniform. It favours windows with standard cells, and the
windows over the SRAM rows along the north and south edges come up in about
one draw in twenty. We read the draws of seeds 2 to 85 from the clips that
each run writes before its deck starts, and stopped those runs there, so they
checked nothing. The clips of seed 8, read so, equal the windows of its full
run. All 86 draws (the default and seeds 1 to 85) together reach 590 of the
616 windows, and 26 windows are in none of them (``runs/drc_draws.txt`` lists
every draw and those 26). Full coverage by seeds therefore needs seeds beyond
85, and about 40 full runs at 8 to 15 minutes each.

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
20       124      20     357       PASS    98488
36       124      17     374       PASS    98764
13       124      14     388       PASS    97221
35       124      11     399       PASS    95760
12       124      13     412       PASS    102107
43       124      13     425       PASS    98726
40       124      13     438       PASS    100762
52       124      6      444       PASS    99097
17       124      12     456       PASS    95187
4        124      13     469       PASS    93181
26       124      4      473       PASS    100394
51       124      7      480       PASS    92390
31       124      12     492       PASS    92575
34       124      5      497       PASS    102560
37       124      7      504       PASS    100089
=======  =======  =====  ========  ======  ===============

"drc" is the check's verdict with no marker of a rule that stock blocks do
not break. The default draw (run ``drc-black-box``, marked \*) found no
marker either, and failed only on the pending row of M4.S.2 that nothing
failed under any more, which was then removed. The last column counts the
markers in rules that stock blocks break too, which the check does not
judge.

The 21 full runs covered 504 of the 616 windows, and none found a marker
of a rule that stock blocks do not break. These 112 windows (column,row) were
not drawn by any of them:

.. code-block:: text

   1,0 2,0 4,0 6,0 10,0 11,0 13,0 14,0 16,0 18,0 23,0 25,0 27,0 5,1 6,1 7,1
   10,1 11,1 13,1 15,1 27,1 0,2 1,2 2,2 5,2 6,2 9,2 12,2 13,2 15,2 16,2 24,2
   25,2 27,2 1,3 7,3 10,3 11,3 13,3 14,3 15,3 27,3 0,4 1,4 2,4 15,4 1,5 2,5
   26,5 27,5 1,6 0,7 1,7 4,7 14,7 26,7 27,7 0,8 13,8 14,8 4,9 14,9 15,9 13,10
   23,10 5,11 12,11 13,11 14,11 5,12 12,12 14,12 23,12 22,13 0,14 1,14 13,14
   22,14 27,14 26,15 0,16 1,17 15,17 27,17 10,18 11,18 15,18 25,18 27,18 0,19
   1,19 11,19 15,19 20,19 27,19 2,20 5,20 6,20 9,20 13,20 14,20 15,20 25,20
   0,21 1,21 2,21 9,21 10,21 19,21 21,21 25,21 27,21

DRC over the whole die is therefore not shown, and the item stays open.
