..
   ==========================================================================
   ir_maps.rst            static IR drop maps at full load
   ==========================================================================

=========================================
IR drop maps at full load
=========================================

1 Setup
=======

The maps come from the ``ir`` check of the whole sign-off run F4 (commit
``087f627``, layout of the frozen RTL), on the final DEF of the ECO round. That check solves the static
drop of each supply net with every bump feed point of
``signoff/rlc_slice.power.toml`` held at its ideal voltage (54 points a
net). Its power is the full-load workload on the final netlist at the
typical corner plus the specification's macro powers, 43.6 mW in all, of
which 25.7 mW is in the twelve macros. The check runs at the typical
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
limit of 3% of 0.63 V at 1.25 times full load.

==== ============ =========== ============== =========== ======= =============
Net  Full load    % of 0.63 V 1.25 x load    % of 0.63 V Limit   Sign-off, 0.7 V
==== ============ =========== ============== =========== ======= =============
VDD  13.55 mV     2.15%       16.94 mV       2.69%       3.0%    1.94%
VSS  12.25 mV     1.94%       15.31 mV       2.43%       3.0%    1.75%
==== ============ =========== ============== =========== ======= =============

Both nets meet the limit, VDD with 0.31 points to spare. The last column
is the check's own figure, a share of its 0.7 V supply against the locked
2.4%. The check's items read as follows.

.. code-block:: text

   drop/VDD  1.9357 % (at most 2.4), 13.5 mV at u_lane1.u_enc_hist.u_bank_lo (220.028, 57.12)
   drop/VSS  1.7499 % (at most 2.4), 12.2 mV at u_lane1.u_enc_hist.u_bank_lo_clock_tap (212.22, 69.12)

3 Where the worst drop lies
===========================

Both worst points lie at the east edge beside lane 1's encoder history.
The VDD worst is the low bank of that history itself, and the VSS worst is
the clock tap buffer of the same bank, placed just west of it. The east
strip of the block has no feed point of either net, because the pads of
the bump column at x = 225 um cross the die edge and are not sources of
the block. Under the VDD pads (y = 25 and 125 um) there is no VDD strap
either, since the last one on M9 (x = 216.3 um) runs 8.7 um from the bump
centre, just outside the 16 um pad. The east
strip is therefore fed from the west along the M8 and M9 mesh, from the
VDD bump at (175, 75) and the VSS bumps at (175, 25) and (175, 125).

The history banks are the densest loads of the grid, and the east pair
stands farthest from the feeds. Each bank
draws 1.5 mW on 8.36 by 28 um, about eight times the average density of
the standard cells, and takes its current from four M5 straps over it and
the M6 mesh. The nearest VDD strap on M7 that joins M6 to M8 is at x =
212.4 um, west of the bank. The same banks of lane 0 are mirrored on the
west edge, where the bumps of both nets stand nearer, and drop far less.
The drops at the banks' pins and the distance to the nearest feed point of
each net are listed below.

================================ ========= ========= ========= =========
Macro                            VDD drop  VSS drop  VDD feed  VSS feed
================================ ========= ========= ========= =========
``u_lane1.u_enc_hist.u_bank_lo`` 13.55 mV  11.36 mV  44.8 um   52.2 um
``u_lane1.u_enc_hist.u_bank_hi`` 12.18     10.73     43.8      56.2
``u_lane0.u_enc_hist.u_bank_lo`` 7.78      8.78      31.3      20.0
``u_lane0.u_enc_hist.u_bank_hi`` 7.40      6.91      37.5      17.5
================================ ========= ========= ========= =========

The worst VDD pin of the west half drops 9.7 mV and that of VSS 9.8 mV.
The dictionaries (3 mW each) stay between 4.2 and 6.3 mV on both nets,
since feed points of both nets stand beside or over them.

4 Open points
=============

A VSS strap on M9 (x = 223.7 um) runs under the pad of the VSS bump at
(225, 75), 11.5 um from the VSS worst pin. If the chip's bump there fed
the block, the VSS drop at the east edge would fall. The sources leave it
out, as the integration notes assume, so the VSS figure is on the safe
side.

The check turns power into current at 0.7 V. If the full-load power were
drawn at 0.63 V, the current and the drop would be up to 11% higher, and
the VDD drop at 1.25 times full load would reach at most 18.8 mV (2.99%).
This was not analysed.

The maps show pin voltages only. The grid currents in ``VDD.current.csv``
and ``VSS.current.csv`` were not read, and current density is not judged
by any check.
