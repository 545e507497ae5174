..
   ==========================================================================
   layout_1_6.rst      layout and sign-off of the portrait outline
   ==========================================================================

==========================================================================
Runs H2, H3 and F16 to F18: layout of the portrait outline
==========================================================================

1 Layouts
=========

Both runs are ``make layout OUTLINE=tall`` of release 1.5's netlist (RTL
``e1809a4``) at 833.3 ps, with the floorplan of specification section 15
and every other setting of the landscape outline, on 8 threads. Run H2
used the first die, 142.940 x 226.260 um, the floorplan of trial H1. The
review of the plan (design review, section 10, R16-2) found that this
width did not follow from the core and the 2.16 um margin, which left
2.00 um on the east side, and run H3 built the corrected die of 143.424 x
225.720 um. H3 is the release layout. Its base stages differ from H1's in
the outline only.

========================= =============== =============== ===============
Stage                     G5 (landscape)  H2              H3
========================= =============== =============== ===============
Die                       226.368 x       142.940 x       143.424 x
                          143.100 um      226.260 um      225.720 um
Starting utilization      48.99%          49.01%          49.02%
Placement, worst          +1.8 ps         +20.5 ps        +16.3 ps
Tree (flow)               +20.1 ps        +24.4 ps        +26.2 ps
Global route (flow)       +35.4 ps        +33.6 ps        +27.9 ps
Global route, overflow    1 gcell edge    0               1 gcell edge
Routed (flow)             +30.8 ps        +28.4 ps        +13.2 ps
Repair round, setup       +29.1 ps        +27.2 ps        +13.2 ps
(flow)
Repair round, hold (flow) +9.1 ps         +9.4 ps         +8.4 ps
Sign-off setup, 1.2 GHz   +27.7 ps        +24.4 ps        +14.3 ps
Sign-off hold             +9.1 ps         +9.4 ps         +8.4 ps
Sign-off run              F15             F16             F17
========================= =============== =============== ===============

The worst paths of H3 are the pixel data into the encoders' word stores,
a wire from the south-edge pins to 768 slot registers a lane with no logic
between. At global route that group read +16.7 ps in H3 against +31.1 ps
in H1, and the routed layout kept +13.2 ps, which the repair round, set to
mend setup to 5 ps, left alone. The die change of 0.48 um in width and
0.54 um in height moved the placement of the word stores, whose slots
spread over the channel beside the history banks, and that group alone
lost 14 ps. Every other group keeps more than 17 ps. The H2 layout met
the same targets with more margin (F16: SIGNOFF PASS at 1.2 GHz, +24.4
ps), but its die breaks the margin rule, so it stays a record.

2 Sign-off
==========

``signoff run signoff/rlc_slice_tall_1g2.toml --record`` (F17) and
``signoff run signoff/rlc_slice_tall.toml --record`` (F18) on the H3
layout gave the lines below.

::

    SIGNOFF PASS rlc_slice_tall_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=32374 core_area_um2=30798 cell_area_um2=9376.8 wire_length_um=5.364e+05
      power_mw=47.142 period_ns=0.8333 setup_slack_ns=0.01432 hold_slack_ns=0.008366 ... dec_gpixel_per_s=76.803
    PASS  ir           2 of 2 items passed, 826 s

::

    SIGNOFF PASS rlc_slice_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=39.579 period_ns=1 setup_slack_ns=0.18102 hold_slack_ns=0.008366 ...
    PASS  ir           2 of 2 items passed
      drop/VSS 1.7013 % (at most 2.4), 11.9 mV at u_lane0.u_dec_hist.u_bank_lo_clock_tap (58.644, 66.42)

F16, the same 1.2 GHz configuration on H2, gave SIGNOFF PASS with +24.4
ps of setup and +9.4 ps of hold, and its record rows were replaced by
F17's. Every own check passed on H3's final netlist at both grades
(``make own-checks OUTLINE=tall``, 28 minutes).

3 Bump polarity
===============

The chip places the portrait slices at a pitch of 150 um, three bump
columns, so every other slice sees the checkerboard turned over, with a
VSS bump at its south-west corner (design review R16-1). Run I1 is ``make
ir-flipped OUTLINE=tall GRADE=1g2`` on H3: the power sources of that
polarity (58 VDD and 62 VSS points) and the 1.2 GHz configuration with
``--only ir``.

::

    PASS  ir           2 of 2 items passed, 469 s
      drop/VDD 1.7663 % (at most 2.4), 12.4 mV at u_lane0.u_dec_hist.u_bank_lo_clock_tap (58.644, 66.69)
      drop/VSS 1.9206 % (at most 2.4), 13.4 mV at u_lane0.u_dec_hist.u_bank_lo_clock_tap (58.644, 66.42)

The worst rail stays VSS at the same clock tap, 0.8 mV below the placed
polarity's 14.2 mV, and VDD rises from 11.8 to 12.4 mV. The 1.0 GHz grade
draws less current everywhere and was not run in this polarity.

4 Portrait against landscape
============================

The figures of the portrait layout H3 are set beside those of the
landscape layout G5 below, from the sign-off runs F17 and F18 against F15
and F14, the flow's reports and the own checks. The cell counts come from
the final netlists of the repair round.

=================================== ================= ================= ========
Figure                              G5 (landscape)    H3 (portrait)     Change
=================================== ================= ================= ========
Setup, sign-off, 1.2 GHz            +27.7 ps          +14.3 ps          -13.4 ps
Setup, sign-off, 1.0 GHz            +194.4 ps         +181.0 ps         -13.4 ps
Hold, sign-off, fast corner         +9.1 ps           +8.4 ps           -0.7 ps
Setup and hold, flow's final report +29.1 / +9.1 ps   +13.2 / +8.4 ps
Mean insertion delay, sign-off      349.0 ps          344.7 ps          -1.2%
Clock skew, sign-off                22.6 ps           35.1 ps           +55%
Port-register spread, slow / fast   12.4 / 13.0 ps    13.1 / 12.3 ps
(make flow-clocks)
Signal wire, sign-off               496,615 um        536,397 um        +8.0%
Global route overflow               1 gcell edge      1 gcell edge
Cells, final                        59,965            59,703            -0.4%
Cell area, final                    9,389.4 um2       9,376.8 um2       -0.1%
Hold buffers (``hold*``)            3,874             3,814             -1.5%
Repair buffers (``rebuffer*``)      3,969             4,028             +1.5%
Clock buffers                       938               710               -24%
SLVT cells                          11.34%            12.66%            +1.3 pt
Utilization, start / final          48.99 / 53.39%    49.02 / 53.43%
Static IR, worst rail, 1.2 GHz      11.94 mV (VDD)    14.22 mV (VSS)    +19%
Static IR, worst rail, 1.0 GHz      10.00 mV (VDD)    11.91 mV (VSS)    +19%
Full load, sign-off power, 1.2 GHz  47.33 mW          47.14 mW          -0.4%
Full load, standard cells, timed,   17.62 mW          17.44 mW          -1.0%
1.2 GHz
Leakage                             0.106 mW          0.119 mW          +12%
Encoders / decoders / idle, timed,  59.3 / 43.8 /     58.8 / 44.2 /
1.2 GHz                             2.9%              2.8%
Encoders / decoders / idle, timed,  59.4 / 43.9 /     58.9 / 44.4 /
1.0 GHz                             3.1%              3.1%
=================================== ================= ================= ========

The setup slack is 13.4 ps lower at both grades, in the same group: the
pixel data from the south edge into the encoders' word stores, a wire with
no logic that runs further in the narrower columns (section 1). The clock
skew over all sinks rose from 22.6 to 35.1 ps, since the tree reaches 290
um instead of 250 um and has 228 fewer buffers, but the port registers,
which carry the 30 ps limit, stay within 13.2 ps. The wire is 8% longer:
the four 128-bit streams of each edge cross 221 um of core instead of
139 um. The static drop is about a fifth higher, at the clock tap of lane
0's decoder history low bank between the decoders' stacks, 35 um from the
nearest VSS feed point, where the landscape outline's worst point lay
near the west edge. The leakage follows the SLVT share, which the repair
of the longer column paths raised. The other figures differ by less than
a few percent.
