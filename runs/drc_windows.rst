DRC windows
===========

The drc check runs the flow's KLayout deck on windows of the GDS, not on the
whole die. The die of 274.59 x 212.22 um is cut into 28 x 22 = 616 windows
of 9.807 x 9.646 um, and each run draws 124 of them. ``--seed`` gives another
draw. ``flow/drc_windows.py`` finds the window of each clip that a run writes
and lists which windows a set of runs has covered.

The draw is not uniform. It favours windows with standard cells, and the
windows over the SRAMs and the twiddle tables come up in one draw in twenty
to one in several hundred. The 58 full runs below drew every window of the
closed layout at least once, and none found a marker of a rule that the
check judges. ``make drc-cover`` repeats them (``mk/drc.mk``).

Choosing the seeds
------------------

A run writes the clips of all its windows before its deck starts. Starting
a run, waiting until its deck has started, listing the windows of its clips
and stopping it there takes about 3 minutes on one core, against 15 to 25
minutes on four cores for a full run, and checks nothing. The draws of seeds
2 to 352, 354 and 5000 to 5003 were read so; 56 of these seeds also had a
full run, and each of the 56 drew the same windows in both. All draws are in
``runs/drc_draws.txt``.

The full runs after seed 37 were chosen one at a time, each for the most
windows that no finished or running full run had drawn, while the reading
of draws went on. Window 15,3, over a bank SRAM, was in none of the draws of
seeds up to 354 and came up in seed 5003. The last eleven runs each added
one window.

Closed layout
-------------

Every run is ``signoff run signoff/garcinia_ntt.toml -D layout=build/closed
--only drc --seed N -j 3`` (or ``-j 4``) ``--out build/signoff/drc-seedN``
on the closed layout (``9_eco``, DEF sha256 e8c85019..., SRAMs streamed as
black boxes), in the order the runs ended; ``build/closed`` holds a copy of
the layout's DEF and GDS. The default draw is the run of ``make drc-cover``
on ``build/layout`` (the same DEF, its GDS streamed again), which drew the
same windows as the earlier run ``drc-black-box``. "Markers" counts the
markers of rules that the check judges (``drc_violations``), the last column
those of the rules that stock blocks break too, which it does not judge
(``drc_stock_markers``).

=======  =====  ========  =======  =======  =============
Seed     New    Covered   drc      Markers  Stock markers
=======  =====  ========  =======  =======  =============
default  124    124       pass     0        99743
1        68     192       pass     0        97449
8        47     239       pass     0        94922
21       39     278       pass     0        94436
11       34     312       pass     0        94304
42       25     337       pass     0        94085
20       20     357       pass     0        98488
36       17     374       pass     0        98764
13       14     388       pass     0        97221
35       11     399       pass     0        95760
12       13     412       pass     0        102107
43       13     425       pass     0        98726
40       13     438       pass     0        100762
52       6      444       pass     0        99097
17       12     456       pass     0        95187
4        13     469       pass     0        93181
26       4      473       pass     0        100394
51       7      480       pass     0        92390
31       12     492       pass     0        92575
34       5      497       pass     0        102560
37       7      504       pass     0        100089
18       7      511       pass     0        92530
2        6      517       pass     0        98176
14       6      523       pass     0        96534
95       7      530       pass     0        98859
10       5      535       pass     0        100271
89       5      540       pass     0        101199
110      5      545       pass     0        101195
28       4      549       pass     0        101641
126      4      553       pass     0        98549
88       4      557       pass     0        102477
144      4      561       pass     0        96389
6        3      564       pass     0        98360
66       3      567       pass     0        95671
102      3      570       pass     0        97327
187      5      575       pass     0        99388
115      3      578       pass     0        102869
149      3      581       pass     0        99695
196      3      584       pass     0        92222
199      3      587       pass     0        99446
233      5      592       pass     0        98362
72       2      594       pass     0        97144
105      2      596       pass     0        97460
107      2      598       pass     0        93740
170      2      600       pass     0        95233
114      2      602       pass     0        96740
203      2      604       pass     0        102527
246      2      606       pass     0        92742
3        1      607       pass     0        96815
30       1      608       pass     0        94568
67       1      609       pass     0        100041
69       1      610       pass     0        97245
135      1      611       pass     0        99901
151      1      612       pass     0        97461
162      1      613       pass     0        96019
174      1      614       pass     0        94635
270      1      615       pass     0        95685
5003     1      616       pass     0        98515
=======  =====  ========  =======  =======  =============

``flow/drc_windows.py --map --require-all`` over the 58 saved lists: every
window drawn, with the number of runs that drew each (north row first,
column 0 at the west edge, + for ten or more).

.. code-block:: text

   covered 616 of 616 windows (28 x 22 of 9.807 x 9.646 um)
    21 1114321241217212127122251162
    20 2213613393135112112532513144
    19 11135425+4117121245338964271
    18 21162352+212+33229325++42472
    17 32444676+83565913+6592+92632
    16 229++++++++++++++++++++++971
    15 31+464++++++++++++++++58+911
    14 228424++++++9448++++++257731
    13 ++8833++++++7245++++++32+8+8
    12 ++2522++++++11235+++++2268++
    11 +++822++++++52253+++++212+++
    10 +++412++++63211384+++4217++5
     9 +++413++++++3113++++++15+8+3
     8 386412++++++5115++++++35+++2
     7 111613++++++9412++++++467521
     6 121133++++++++++++++++53++12
     5 221+++++++++++++++++++++++31
     4 112133676343166145+579+21431
     3 11164542831154212+4185+34261
     2 1111851361242331183175341151
     1 2165421152117111134744533461
     0 2114431283218221133134622131

Recovered layout
----------------

The Vt recovery (``10_recovered``, the released layout) swaps cell masters
within one footprint and moves nothing. ``flow/changed_windows.py 9_eco.def
10_recovered.def`` passed: the two DEFs are the same text outside the
masters of their components, and 11,440 instances changed master. Both GDS
files are streamed from their DEF by the same script, so they differ only
inside those cells. The windows within 1 um of a swapped cell (each taken
as 6 um wide from its origin; the widest swapped master is 2.052 um) are
247 of the 616. The other 369 windows draw the same shapes in both GDS
files, and the runs above cover them.

The 17 runs below were chosen to draw all 247. They are the default draw and 16 seeds
chosen greedily from the closed layout's draws to take in the 247 windows,
run by ``make drc-cover-recovered`` with its seed list (``signoff run
signoff/garcinia_ntt_recovered.toml -D layout_dir=build/layout --only drc
--seed N -j 3 --out build/signoff/drc-recovered/N``). "Required" counts the
247 windows that the run drew and no run before it.

=======  =======  =============  ===================================
Seed     drc      Stock markers  Saved list
=======  =======  =============  ===================================
default  pass     99743          kept
170      pass     95233          kept
44       pass     98442          kept
157      pass     97113          kept
85       pass     100491         made again, kept
230      pass     97407          made again, kept
49       pass     97055          made again, kept
54       pass     101749         made again, kept
178      pass     102579         kept
313      pass     98102          kept
159      pass     103284         kept
111      pass     100157         kept
99       pass     91225          kept
56       pass     96200          kept
260      pass     95708          kept
60       pass     98320          kept
123      pass     100587         kept
=======  =======  =============  ===================================

All 17 runs passed with no marker of a judged rule. The runs of seeds 85,
230, 49 and 54 were first made by a second make on part of the same
targets, to use idle cores; the first make, which had already judged those
targets out of date, then ran them again into the same folders, and was
stopped, so their reports and saved lists were lost. Those four targets were
then made again, alone, in one make (``make -j 4 ... DRC_NAME=recovered
build/signoff/drc-recovered/{85,230,49,54}.txt`` with the variables of
``make drc-cover-recovered`` and two threads a run). Each passed with the
same stock marker count as before, and each drew the same windows as the
closed layout's draw of its seed, as the 13 others had. The coverage check
over all 17 saved lists, run by hand as the last step of ``make
drc-cover-recovered`` does it, passes:

.. code-block:: text

   $ python3 flow/drc_windows.py --map --require build/signoff/drc-recovered/changed.txt \
       build/layout/10_recovered.def build/signoff/drc-recovered/{default,170,44,...,178}.txt
   covered 439 of 616 windows (28 x 22 of 9.807 x 9.646 um)
   required 247 windows of build/signoff/drc-recovered/changed.txt, 247 covered

``make drc-cover-recovered`` itself was not run as one target, because it
repeats the 58 closed runs first.

Error clear ECO
---------------

The ECO of release 1.1 (``11_error_clear``) adds and removes cells and
fillers and reroutes nets on the recovered layout. ``flow/eco_windows.py
10_recovered.def 11_error_clear.def`` compares every component and the
wiring of every net of the two DEFs, fails if a cell of the start moved or
the die, rows, pins or supply wiring differ, and lists the windows within
1 um of an added, removed or resized cell or filler (each taken as 6 um
wide from its origin) and of every wire of a net whose wiring changed, in
either DEF:

.. code-block:: text

   cells added: 34, fillers added: 58
   cells removed: 14, fillers removed: 106
   cells resized: 0
   nets whose wiring changed: 157
   windows: 119 of 616

The 119 windows are more than the cells alone would touch because several
rewired nets are long (the enable of the read pointer's clock gate runs
50 um). The seeds were chosen greedily from the closed layout's draws in
``runs/drc_draws.txt`` to take in the 119, and ``make
drc-cover-error-clear`` (``DRC_SEEDS_ERROR_CLEAR`` in ``mk/drc.mk``) ran
them as one target, three at a time with three threads each (``make -j 3
THREADS=4 DRC_JOBS=3 drc-cover-error-clear``), in about two and a half
hours.
"Required" counts the windows of the 119 that the run drew and no run
before it.

=======  =======  ========  =============  =================
Seed     drc      Required  Stock markers  Same draw as closed
=======  =======  ========  =============  =================
default  pass     35        99773          yes
218      pass     27        100757         yes
172      pass     16        98346          yes
125      pass     10        97047          yes
32       pass     6         101218         yes
228      pass     6         93474          yes
267      pass     5         96434          yes
42       pass     3         94109          yes
83       pass     3         99277          yes
226      pass     3         96975          yes
107      pass     2         93768          yes
11       pass     1         94329          yes
14       pass     1         96533          yes
38       pass     1         97881          yes
=======  =======  ========  =============  =================

All 14 runs passed with no marker of a judged rule, each drew the same
windows as the closed layout's draw of its seed, and the target's last step
passed:

.. code-block:: text

   covered 425 of 616 windows (28 x 22 of 9.807 x 9.646 um)
   required 119 windows of build/signoff/drc-error_clear/changed.txt, 119 covered

The other windows draw the same shapes as the recovered layout's, whose
runs are above, since both GDS files are streamed from their DEF by the
same script and the DEFs differ only where the list says.

Spare cells
-----------

The spare stage of release 1.2 (``12_spares``) adds cells on fill, takes up
and puts back fillers, and routes the 75 tie nets. ``flow/eco_windows.py
11_error_clear.def 12_spares.def`` lists the windows within 1 um of every
added cell or filler, every removed filler and every wire of a net whose
wiring changed:

.. code-block:: text

   cells added: 777, fillers added: 303
   cells removed: 0, fillers removed: 2812
   cells resized: 0
   nets whose wiring changed: 75
   windows: 131 of 616

Ten seeds were chosen greedily from the closed layout's draws in
``runs/drc_draws.txt`` to take in the 131, and ``make -j 2 THREADS=4
DRC_JOBS=3 drc-cover-spares`` (``DRC_SEEDS_SPARES`` in ``mk/drc.mk``) ran
them as one target, two at a time with three threads each, in about two and a
half hours. The draw follows the cells in each window, so six of the ten
seeds drew one window other than the closed layout's draw of the same
seed. "Required" counts the windows of the 131 that the run drew and no
run before it, in the order of the list.

=======  =======  ========  =============  ==========================
Seed     drc      Required  Stock markers  Same draw as closed
=======  =======  ========  =============  ==========================
16       pass     69        105592         yes
142      pass     28        99011          one window differs
178      pass     12        103476         one window differs
41       pass     7         93922          yes
22       pass     5         95109          one window differs
299      pass     4         95755          one window differs
69       pass     2         97601          one window differs
203      pass     2         102818         yes
36       pass     1         99054          yes
87       pass     1         96287          one window differs
=======  =======  ========  =============  ==========================

All ten runs passed with no marker of a judged rule, and the target's last
step passed:

.. code-block:: text

   covered 377 of 616 windows (28 x 22 of 9.807 x 9.646 um)
   required 131 windows of build/signoff/drc-spares/changed.txt, 131 covered

The other windows draw the same shapes as in the error clear layout, whose
runs are above.

Metal fix
---------

The metal fix of release 1.3 (``13_to_fabric``) changes wiring only, on M2
to M4 and V1 to V3, of the 16 nets of its fix map. ``flow/eco_windows.py
12_spares.def 13_to_fabric.def`` lists the windows within 1 um of every wire
of those nets in either DEF:

.. code-block:: text

   changed: 0 cells and fillers added, 0 removed, 0 resized, 16 nets rewired, 19 windows of 616

Four seeds, chosen greedily from the closed layout's draws, take in the 19,
and ``make -j 2 drc-cover-to-fabric THREADS=4`` (``DRC_SEEDS_TO_FABRIC`` in
``mk/to_fabric_checks.mk``, four threads a run, two at a time) ran them in
49 minutes on the working build (run ``drc-cover-to-fabric``). "Required"
counts the windows of the 19 that the run drew and no run before it, in the
order of the list. Seeds 59 and 197 drew two windows each that their draws
on the closed layout did not.

=======  =======  ========  ==========================
Seed     drc      Required  Same draw as closed
=======  =======  ========  ==========================
59       pass     12        two windows differ
86       pass     3         yes
44       pass     2         yes
197      pass     2         two windows differ
=======  =======  ========  ==========================

All four runs passed with no marker of a judged rule, and the target's last
step passed:

.. code-block:: text

   covered 270 of 616 windows (28 x 22 of 9.807 x 9.646 um)
   required 19 windows of build/signoff/drc-to_fabric/changed.txt, 19 covered

Checks seen to fail
-------------------

Each of the two scripts was run on doctored inputs and on too few runs:

=========================================================  =====================================================  ====
Input                                                      Message                                                Exit
=========================================================  =====================================================  ====
``--require-all``, the 21 runs of the earlier record       112 windows never drawn                                1
``make drc-cover`` with the default draw alone             492 windows never drawn                                1
saved list with a window ``0,x12``                         unparsed window '0,x12'                                1
saved list with a window ``30,12``                         window 30,12 lies outside the die                      1
saved list with one window taken out                       123 windows listed, 124 stated                         1
saved list with a line ``Traceback`` added                 unparsed line: Traceback                               1
empty saved list                                           not a saved window list                                1
``--require`` met by one run (seed 18)                     150 required windows never drawn: ...                  1
required list with an unparsed count                       unparsed line: changed: x instances swapped, ...       1
required list with a window ``0,80``                       unparsed or outside window '0,80'                      1
required list with one window taken out                    246 windows listed, 247 stated                         1
required list with a line added                            3 lines, not the two of a window list                  1
recovered DEF with one cell moved                          the DEFs differ outside the masters: components        1
recovered DEF with one wire point changed                  the DEFs differ outside the masters: pins, nets ...    1
recovered DEF with a wrong component count                 the DEFs differ outside the masters: components        1
=========================================================  =====================================================  ====

Repeating the runs
------------------

``make drc-cover`` runs every seed of ``DRC_SEEDS`` on ``build/layout`` and
then ``flow/drc_windows.py --map --require-all`` over the saved lists.
``make drc-cover-recovered`` runs ``drc-cover`` first, then
``flow/changed_windows.py``, every seed of ``DRC_SEEDS_RECOVERED`` on the
recovered layout, and ``flow/drc_windows.py --require`` with the changed
windows. Each run is keyed on the content of the GDS, the DEF and the
sign-off configuration. The closed layout's runs above were made before the
make rules existed, on a copy of the layout in ``build/closed``; only the
default draw was run by ``make drc-cover`` (which then failed, as it should
with one draw). ``make drc-cover-recovered`` as a whole was not run, since
it repeats the 58 runs of the closed layout first; its 17 runs were made by
the same rules with the variables that it sets (partly by a second make, see
above), and its last check was run by hand with the same command.
