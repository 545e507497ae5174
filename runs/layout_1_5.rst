..
   ==========================================================================
   layout_1_5.rst      layout and sign-off of the release 1.5 RTL
   ==========================================================================

================================================================
Runs G4, G5 and F13 to F15: layout of the release 1.5 RTL
================================================================

1 Layouts
=========

Both runs are ``make layout`` at 833.3 ps in the frozen outline, with the
floorplan, pins and regions of release 1.4, setup repaired to 20 ps after
the tree and 5 ps in the repair round (specification 14.4.3). Run G4 took
the RTL with the new tready terms of the encoder's ``input_ready`` and the
parser's ``lnk_tready`` but the old ``closed`` logic, and run G5 the RTL
of ``e1809a4``, in which ``closed`` shares the stop terms. G5 is the
release layout. The flow's reports at each stage and sign-off's slack
check are listed below with run G3, the RTL before the tready terms.

========================= =============== =============== ===============
Stage                     G3              G4              G5
========================= =============== =============== ===============
Synthesis, cells          48,927          49,474          49,063
Synthesis, cell area      7,575 um2       7,599 um2       7,605 um2
Placement, worst          -38.3 ps        +0.5 ps         +1.8 ps
Tree (flow)               +13.2 ps        +20.5 ps        +20.1 ps
Global route (flow)       +21.7 ps        +34.6 ps        +35.4 ps
Routed (flow)             +22.5 ps        +31.4 ps        +30.8 ps
Repair round (flow)       +14.7 ps        +14.3 ps        +29.1 ps
Sign-off setup, 1.2 GHz   +15.2 ps        +16.0 ps        +27.7 ps
Sign-off hold             +8.4 ps         +8.9 ps         +9.1 ps
========================= =============== =============== ===============

In G3 the worst sign-off paths were the input handshakes,
``pix_enc0_tuser`` to ``input_ready`` at +15.2 ps and ``lnk_dec0_tvalid``
to ``lnk_tready`` at +16.7 ps. In G4 those paths read +29.6 and +41.7 ps in
the flow's final timing, and the worst moved to their neighbours:
``lnk_dec0_tvalid`` to the parser's ``input_closed`` (+16.1 ps),
``pix_enc1_tuser`` to the encoder's ``closed`` (+16.6 ps) and the E2 match
bits into E3 (+16.0 ps). In G5 ``closed`` shares the terms, and the worst
group of the final layout is the pixel data into the word store (+28.1 ps
in ``make flow-paths``), followed by the input handshakes at +29.7 ps.

The power recovery of the repair round resized 8,613 cells in G3 and left
about 15 ps on every path it touched, and it did the same in G4. In G5 the
router took the recovery back, because it cost setup slack (WNS 15.0 ps,
TNS -8.3 ps), so G5 keeps the routed slack and more leakage (power
datasheet, section 3). Global routing of G5 ended with one gcell edge one
track over the adjusted capacity, none short of tracks, and detailed
routing and the repair round with no violation. The repair round inserted
293 hold buffers.

2 Sign-off
==========

Run F13 is the whole sign-off run of G5 with the 1.2 GHz configuration,
without ``--record``. It passed 28 checks and failed ``record``, because
``runs/signoff.csv`` held no figures of ``rlc_slice_1g2``. Run F14 is the
whole run with the 1.0 GHz configuration and ``--record``, and F15 the
same with the 1.2 GHz configuration. The command keeps one record file for
both configurations, with each row keyed by the configuration's name
(``rlc_slice`` and ``rlc_slice_1g2``), so each run compares and renews its
own rows only.

.. code-block:: text

   SIGNOFF PASS rlc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed
           drop/VDD 1.4286 % (at most 2.4), 10 mV at u_lane0.u_enc_hist.u_bank_lo_clock_tap
           drop/VSS 1.1889 % (at most 2.4), 8.32 mV at u_lane0.u_dec_hist.u_bank_lo_clock_tap

The figures of both grades are listed below.

=============================== ============== ============== ==============
Figure                          F12 (1.4)      F14, 1.0 GHz   F15, 1.2 GHz
=============================== ============== ============== ==============
Setup, slow corner              +33.6 ps       +194.4 ps      +27.7 ps
Hold, fast corner               +10.1 ps       +9.1 ps        +9.1 ps
Port-register spread            22.5 ps        13.0 ps        13.0 ps
Clock skew                      n/a            22.6 ps        22.6 ps
Mean clock arrival, slow        n/a            349.0 ps       349.0 ps
IR drop VDD, full load          1.28%          1.43%          1.71%
IR drop VSS, full load          1.15%          1.19%          1.42%
Power for IR, full load         38.8 mW        39.7 mW        47.3 mW
Synthesized cells               48,281         49,063         49,063
Cell area                       9,222 um2      9,389 um2      9,389 um2
Decoder, Gpixel/s               64             64             76.8
=============================== ============== ============== ==============

The setup slack of the 1.0 GHz grade is that of the 1.2 GHz grade plus
166.7 ps, as section 14.6 of the specification states, and hold, clock
tree and port spread do not depend on the period. The IR figures are of
0.7 V. The macros count at 1.5 and 3.0 mW in F14 and at 1.2 times that in
F15.
