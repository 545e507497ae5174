..
   ==========================================================================
   ir_maps.rst            static IR drop maps at full load
   ==========================================================================

=========================================
IR drop maps at full load
=========================================

1 Setup
=======

The maps come from the ``ir`` check of the whole sign-off run F12, the
layout of release 1.4 (RTL of ``29bf3b4``), on its final DEF. For release
1.3 they came from run F11 (RTL of ``f35ab9a``), for release 1.2 from run F9 (the dictionary-off change, built at
``c0021f5``), and until release 1.1 from run F6 (commit ``14ce32e``,
layout of the RTL of ``36e1d1d``). That check
solves the static drop of each supply net with every bump feed point of
``signoff/rlc_slice.power.toml`` held at its ideal voltage (72 VDD and 63
VSS points). Its power is the full-load workload on the final netlist at
the typical corner plus the specification's macro powers, 38.8 mW in all
in run F12 (41.2 mW in F11, 41.1 mW in F9, 41.7 mW in F6), of which 25.5
mW is in the twelve macros. The check runs at the typical
supply of 0.7 V. Its drop in mV is set here against the design corner's
0.63 V, as the limit asks.

``make ir-maps`` read the pin voltages of both nets and drew
``runs/ir_vdd.png`` and ``runs/ir_vss.png``. Each bin of 1 um shows its
worst pin, and the colour scale ends at the limit carried back to full
load (2.4% of 0.63 V). Static drop scales with current, so the figures at
1.25 times full load are the full-load drops times 1.25. No new analysis
was run. The macro powers and the macros' own views are those of the
typical-only fake SRAMs, so every figure here is an estimate.

2 Results
=========

The worst drop of each net is listed below against the specification's
limit of 3% of 0.63 V at 1.25 times full load, with the figures of run F4
(release 1.0) before the east feed.

==== ====== ============ =========== ============== =========== ======= =============
Net  Run    Full load    % of 0.63 V 1.25 x load    % of 0.63 V Limit   Sign-off, 0.7 V
==== ====== ============ =========== ============== =========== ======= =============
VDD  F4     13.55 mV     2.15%       16.94 mV       2.69%       3.0%    1.94%
VDD  F6     9.86 mV      1.56%       12.32 mV       1.96%       3.0%    1.41%
VSS  F4     12.25 mV     1.94%       15.31 mV       2.43%       3.0%    1.75%
VSS  F6     8.69 mV      1.38%       10.87 mV       1.73%       3.0%    1.24%
VDD  F9     9.19 mV      1.46%       11.49 mV       1.82%       3.0%    1.31%
VSS  F9     8.72 mV      1.38%       10.90 mV       1.73%       3.0%    1.25%
VDD  F11    10.03 mV     1.59%       12.54 mV       1.99%       3.0%    1.43%
VSS  F11    8.39 mV      1.33%       10.49 mV       1.67%       3.0%    1.20%
VDD  F12    8.94 mV      1.42%       11.18 mV       1.77%       3.0%    1.28%
VSS  F12    8.06 mV      1.28%       10.08 mV       1.60%       3.0%    1.15%
==== ====== ============ =========== ============== =========== ======= =============

Both nets meet the limit, in run F12 VDD with 1.23 points to spare. The
last column is the check's own figure, a share of its 0.7 V supply against
the locked 2.4%. The check's items of F6, F9 and F12 read as follows.

.. code-block:: text

   F6  drop/VDD 1.4084 % (at most 2.4), 9.86 mV at u_lane0.u_enc_hist.u_bank_lo_clock_tap (13.878, 68.85)
   F6  drop/VSS 1.242 % (at most 2.4), 8.69 mV at _056477_ (99.981, 69.12)
   F9  drop/VDD 1.3131 % (at most 2.4), 9.19 mV at u_lane0.u_enc_hist.u_bank_lo_clock_tap (13.986, 68.85)
   F9  drop/VSS 1.2461 % (at most 2.4), 8.72 mV at _077671_ (19.143, 17.82)
   F12 drop/VDD 1.2773 % (at most 2.4), 8.94 mV at u_lane1.u_dec_hist.u_bank_lo_clock_tap (126.09, 69.39)
   F12 drop/VSS 1.1521 % (at most 2.4), 8.06 mV at u_lane0.u_dec_hist.u_bank_lo_clock_tap (99.954, 68.58)

3 East feed
===========

In F4 the worst points of both nets lay at the east edge beside lane 1's
encoder history. The pads of the bump column at x = 225 um cross the die
edge, and no VDD strap lay under the VDD pads (y = 25 and 125 um) inside
the die, so the sources left the column out and the east strip was fed
from the west along the M8 and M9 mesh. One more VDD strap on M9 now runs
at x = 220.0 um, under both VDD pads, and the sources take the part of
every pad inside the die, so the VSS strap at x = 223.7 um under the VSS
pad at (225, 75) feeds too. Every one of the 15 bumps now feeds the block.

The drops at lane 1's encoder history, the worst place in F4, fell as
listed below (worst pin of each macro).

================================ ========= ========= ========= =========
Macro                            VDD F4    VDD F6    VSS F4    VSS F6
================================ ========= ========= ========= =========
``u_lane1.u_enc_hist.u_bank_lo`` 13.55 mV  8.82 mV   11.36 mV  5.64 mV
``u_lane1.u_enc_hist.u_bank_hi`` 12.18     8.23      10.73     3.43
``u_lane0.u_enc_hist.u_bank_lo`` 7.78      7.51      8.78      8.32
``u_lane0.u_enc_hist.u_bank_hi`` 7.40      7.30      6.91      6.80
================================ ========= ========= ========= =========

The worst VDD pin is now the clock tap buffer of lane 0's encoder history
low bank on the west edge, 37.9 um from a VDD feed point, where the west
bump column stands 25 um in from the edge and the history banks draw about
eight times the average density of the standard cells. The worst VSS pin
is a cell in the middle of the block, 23.6 um from a VSS feed point.

4 Open points
=============

The check turns power into current at 0.7 V. If the full-load power were
drawn at 0.63 V, the current and the drop would be up to 11% higher, and
the VDD drop at 1.25 times full load would reach about 13.7 mV (2.17%).
This was not analysed.

The maps show pin voltages only. The grid currents in ``VDD.current.csv``
and ``VSS.current.csv`` were not read, and current density is not judged
by any check.
