..
   ==========================================================================
   drc_draws.rst          DRC on twelve further window draws
   ==========================================================================

=====================================
Runs D1 to D12: DRC on further draws
=====================================

1 Setup
=======

The sign-off ``drc`` check streams the final layout and runs the kit's deck
on 69 of the die's 345 windows (23 columns by 15 rows of about 9.8 by
9.5 um), drawn by its seed. On the final layout of release 1.1 (RTL of
``36e1d1d``, the layout of sign-off runs F5 and F6), ``make drc-draws`` ran
``signoff run --only drc --seed N`` for seeds 1 to 12, each with its own
output folder, and ``make drc-windows`` read every draw together with the
default draw of run F6. The check counts markers in 14 rules that stock
blocks break too (``drc_stock_markers``) apart and does not judge them;
every other marker is a violation (``drc_violations``).

The script places each window clip on the grid by the cell that most of
its clipped layers fall in, weighed by their extent, and stops when two
clips of one draw land in one window. ``runs/drc_windows.csv`` lists the
windows of each draw, and ``check-drc-windows-bad`` shows the script
failing on three bad run folders.

2 Results
=========

Every draw passed, with no judged marker. The draws and the windows that
they covered together are listed below.

====== ======= ===== ======= ====== ======
Draw   Windows New   Covered Judged Stock
====== ======= ===== ======= ====== ======
F6     69      69    69      0      56,664
D1     69      40    109     0      58,680
D2     69      34    143     0      55,998
D3     69      14    157     0      57,020
D4     69      17    174     0      59,205
D5     69      13    187     0      56,843
D6     69      11    198     0      58,528
D7     69      7     205     0      56,175
D8     69      12    217     0      57,336
D9     69      3     220     0      59,056
D10    69      5     225     0      52,656
D11    69      5     230     0      60,233
D12    69      3     233     0      60,954
====== ======= ===== ======= ====== ======

Together the thirteen draws covered 233 of the 345 windows (67.5%). The
markers of all draws by rule are listed below. All fall in the stock
rules, which the check does not judge.

============== =======
Rule           Markers
============== =======
GATE.S.1       99
LIG.LISD.S.7   4,360
LIG.S.4-5      40,112
M1.S.2         40,110
M4.S.3         440
M4.S.4         210
M4.S.5         34,309
M5.S.5         9,394
V0.S.1         2,542
V2.M3.AUX.2    64,857
V4.M5.AUX.2    133,869
V5.M6.AUX.2    149,995
V6.M7.AUX.2    80,297
V7.M8.AUX.2    188,754
============== =======

3 Not covered
=============

The draws favour windows with standard cells. Of the 112 windows that no
draw reached, 69 lie at least half over a macro and 13 more touch one. The
macros are black boxes in the check, taken as their LEF pins, so those
windows hold mostly the power grid and the wires over and around the
macros. Of the other 30, 20 lie in the die's edge rows and
columns, and 10 in the middle of the block near its north and south edges
and beside lane 0's encoder history. The ``drc`` check judges no window outside its draws,
so these 112 windows were not checked, and the power grid over the macros
(the new VDD strap on M9 at x = 220.0 um runs over lane 1's encoder
history in column 22) was checked only in the windows that held cells.

4 Draws on the layout of release 1.2
====================================

The dictionary-off change rerouted 54 nets and added 25 (runs E1 and F9).
``make dictoff-windows`` read their wires from the change's DEF
(``scripts/eco_windows.py``): they cross 73 of the 345 windows, listed in
``runs/eco_windows_dictoff.csv``. ``make drc-draws`` then ran the drc check
of the change's configuration with seeds 1 to 12, three at a time with 3
jobs each, and ``make drc-windows`` read them with the default draw of run
F9 against that list (``runs/drc_windows_dictoff.csv``). Every draw
passed with no judged marker. The draws and the windows that they covered
together are listed below.

====== ======= ===== ======= ====== ======
Draw   Windows New   Covered Judged Stock
====== ======= ===== ======= ====== ======
F9     69      69    69      0      56,562
E-D1   69      40    109     0      58,506
E-D2   69      32    141     0      55,946
E-D3   69      16    157     0      56,509
E-D4   69      16    173     0      59,313
E-D5   69      13    186     0      56,882
E-D6   69      11    197     0      58,751
E-D7   69      6     203     0      56,718
E-D8   69      11    214     0      58,208
E-D9   69      3     217     0      58,960
E-D10  69      5     222     0      52,949
E-D11  69      5     227     0      59,835
E-D12  69      2     229     0      60,618
====== ======= ===== ======= ====== ======

The draws of a seed are nearly the same windows on every layout (F9's
default draw shares 68 of its 69 windows with F6's), so further seeds were
the only way to reach more of them. Together the thirteen draws covered
229 windows and 55 of the 73 that the change's nets cross. The target
failed, as it must with windows left:

.. code-block:: text

   55 of the 73 windows of build/eco/dictoff/windows.csv covered
     not covered: 15,6 16,6 17,6 18,6 2,8 3,8 4,8 5,8 6,8 7,8 21,8 5,11 6,11 15,11 16,11 17,11 18,11 7,13
   FAIL  0 judged markers; draws not passed: none; 18 needed windows not covered

Of the 18 windows left, 14 lie at least half over a macro, where the
change's long nets from the control to the lanes cross on M5 to M7, two
touch a macro and two hold cells ((2, 8) and (7, 13)). Seeds 13 to 18 were
started but stopped when the disk filled, and seed 13 was started again
and stopped to leave the machine to the release runs, so none of them
gave a draw. The draws favour windows with cells, and in the thirteen draws
of each layout only about one in five of the windows over macros was
drawn, so covering the 14 would take many more seeds. These 18 windows of
the change were not checked for DRC by any draw.
