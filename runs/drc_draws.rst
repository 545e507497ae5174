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
