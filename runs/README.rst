..
   ==========================================================================
   README.rst          table of the implementation runs
   ==========================================================================

==========================
AARAU-RLC runs
==========================

1 Runs
======

The runs that decided something are listed below with their record. Setup
is the worst slack at the slow corner and hold the worst at the fast
corner. Synthesis figures are estimates, and every figure rests on the
typical-only views of the fake macros. Area is standard cell area without
taps, fill and macros.

==== ======================== ============== =========== ========= ===== ====== ======== ===== ==========
Run  Record                   Netlist        Stage       Setup     TNS   Hold   Overflow DRC   Area
==== ======================== ============== =========== ========= ===== ====== ======== ===== ==========
S1   synth_shifts.rst         ``7617743``    synthesis   -5 ps     n/a   n/a    n/a      n/a   7,198 um2
L1   layout_first_route.rst   ``f1b9cc7``    final       +19.1     0     +6.2   0        0     8,988
L2   layout_bounded_tree.rst  ``f1b9cc7``    ECO         +72.4     0     +7.0   0        0     9,042
F1   signoff_first.rst        ``f1b9cc7``    sign-off    +71.4     0     +6.6   0        0     9,042
L3   signoff_final.rst        ``93f88b3``    ECO         +39.7     0     +8.8   3 ¹      0     9,036
F2   signoff_final.rst        ``93f88b3``    sign-off    +41.3     0     +6.7   3 ¹      0     9,036
L4   signoff_final.rst        ``93f88b3``    ECO         +39.7     0     +8.7   3 ¹      0     9,036
F3   signoff_final.rst        ``93f88b3``    sign-off    +40.2     0     +6.8   3 ¹      0     9,036
M1   make_signoff.rst         ``95cde7b``    sign-off    +40.2     0     +6.8   3 ¹      0     9,036
F4   ir_maps.rst              ``087f627``    sign-off    +40.2     0     +6.8   3 ¹      0     9,036
M2   release_1_0.rst          ``8e0fffd``    sign-off    +40.2     0     +6.8   3 ¹      0     9,036
F5   power_ratio.rst          ``24c9e8f``    sign-off    +25.3     0     +9.0   4 ²      0     9,122
F6   ir_maps.rst              ``14ce32e``    sign-off    +25.3     0     +9.0   4 ²      0     9,122
M3   release_1_1.rst          ``1fd7d6c``    sign-off    +25.3     0     +9.0   4 ²      0     9,122
T1   hazards_simulators.rst   ``814b0b1``    RTL bench   n/a       n/a   n/a    n/a      n/a   n/a
L5   spares_base.rst          ``36e1d1d`` ³  ECO         +21.5     0     +7.7   2 ²      0     9,144
F7   spares_base.rst          ``36e1d1d`` ³  sign-off    +21.3     0     +7.7   2 ²      0     9,144
L6   spares_base.rst          ``a23a4e4``    ECO         +15.4     0     +7.7   2 ²      0     9,087
F8   spares_base.rst          ``a23a4e4``    sign-off    +24.2     0     +8.5   2 ²      0     9,087
E1   eco_dictoff.rst          ``c0021f5`` ⁴  metal ECO   -7.2 ⁵    -18.7 +7.8   n/a      0     9,087
F9   eco_dictoff.rst          ``c0021f5`` ⁴  sign-off    +4.9      0     +7.7   n/a      0     9,087
L7   layout_1_3.rst           ``f35ab9a`` ⁶  ECO         +18.9     0     +8.5   4 ²      0     9,076
F10  layout_1_3.rst           ``f35ab9a`` ⁶  sign-off    +18.8     0     +8.5   4 ²      0     9,076
F11  layout_1_3.rst           ``f35ab9a`` ⁶  sign-off    +18.8     0     +8.5   4 ²      0     9,076
M5   release_1_3.rst          ``5b7ac9e``    sign-off    +18.8     0     +8.5   4 ²      0     9,076
P17  power_timed.rst          ``29bf3b4``    power       +31.6 ⁷   0     +10.1  2 ²      0     9,222
L8   layout_1_4.rst           ``29bf3b4``    ECO         +31.6 ⁷   0     +10.1  2 ²      0     9,222
F12  layout_1_4.rst           ``29bf3b4``    sign-off    +33.6     0     +10.1  2 ²      0     9,222
M6   release_1_4.rst          ``1aac498``    sign-off    +33.6     0     +10.1  2 ²      0     9,222
G1   grade_trial.rst          ``1aac498``    placement   -215.4 ⁹  -61.4 n/a    n/a      n/a   n/a
G2   grade_trial.rst          ``9507843`` ⁸  ECO         +4.3 ⁷    0     +9.1   7 ²      0     9,304
G3   grade_trial.rst          ``a3a72df``    ECO         +14.7 ⁷   0     +8.4   n/a      0     n/a
G4   layout_1_5.rst           ``e1809a4`` ¹⁰ ECO         +14.3 ⁷   0     +8.9   n/a      0     9,354
G5   layout_1_5.rst           ``e1809a4``    ECO         +29.1 ⁷   0     +9.1   1 ²      0     9,389
F13  layout_1_5.rst           ``e1809a4``    sign-off    +27.7 ⁹   0     +9.1   1 ²      0     9,389
F14  layout_1_5.rst           ``e1809a4``    sign-off    +194.4    0     +9.1   1 ²      0     9,389
F15  layout_1_5.rst           ``e1809a4``    sign-off    +27.7 ⁹   0     +9.1   1 ²      0     9,389
R14  repeatability.rst        ``1aac498``    ECO         +31.6 ⁷   0     +10.1  2 ²      0     9,222
M7   release_1_5.rst          ``86ac140``    sign-off    +27.7 ⁹   0     +9.1   1 ²      0     9,389
L9   (repeatability, below)   ``9e36119``    ECO         +29.1 ⁷   0     +9.1   1 ²      0     9,389
H1   portrait_trial.rst       ``9e36119`` ¹¹ global rt.  +33.6 ⁹   0     +8.9   0        n/a   9,360
H2   layout_1_6.rst           ``9e36119`` ¹¹ ECO         +27.2 ⁷   0     +9.4   0        0     9,369
F16  layout_1_6.rst           ``9e36119`` ¹¹ sign-off    +24.4 ⁹   0     +9.4   0        0     9,369
H3   layout_1_6.rst           ``d6f037d`` ¹¹ ECO         +13.2 ⁷   0     +8.4   1 ²      0     9,377
F17  layout_1_6.rst           ``d6f037d`` ¹¹ sign-off    +14.3 ⁹   0     +8.4   1 ²      0     9,377
F18  layout_1_6.rst           ``d6f037d`` ¹¹ sign-off    +181.0    0     +8.4   1 ²      0     9,377
I1   layout_1_6.rst           ``f4bf90f`` ¹¹ IR          n/a       n/a   n/a    n/a      n/a   9,377
M8   release_1_6.rst          ``bd4578a``    sign-off    +14.3 ⁹   0     +8.4   1 ²      0     9,377
C0   clock_trial.rst          ``e1809a4`` ¹² global rt.  +35.4 ⁹   0     +10.2  1        n/a   9,367
C10  clock_trial.rst          ``e1809a4`` ¹² global rt.  +38.1 ⁹   0     +10.1  5        n/a   9,111
D0   clock_trial.rst          ``e1809a4`` ¹² global rt.  +27.9 ⁹   0     +7.0   1        n/a   9,373
D12  clock_trial.rst          ``e1809a4`` ¹² global rt.  +32.5 ⁹   0     +9.7   1        n/a   9,093
J8   clock_trial.rst          ``e1809a4`` ¹² leakage     +20.0 ⁷   0     +10.2  5 ¹³     0     9,134
K5   clock_trial.rst          ``e1809a4`` ¹² leakage     +19.8 ⁷   0     +10.7  1 ²      0     9,101
G6   layout_1_7.rst           ``81ef72a``    leakage     +20.0 ⁷   0     +10.2  5 ¹³     0     9,134
F19  layout_1_7.rst           ``81ef72a``    sign-off    +18.9 ⁹   0     +10.1  5 ¹³     0     9,134
F20  layout_1_7.rst           ``81ef72a``    sign-off    +185.6    0     +10.1  5 ¹³     0     9,134
H4   layout_1_7.rst           ``81ef72a`` ¹¹ leakage     +19.8 ⁷   0     +10.7  1 ²      0     9,101
F21  layout_1_7.rst           ``81ef72a`` ¹¹ sign-off    +20.6 ⁹   0     +10.7  1 ²      0     9,101
F22  layout_1_7.rst           ``81ef72a`` ¹¹ sign-off    +187.3    0     +10.7  1 ²      0     9,101
I2   layout_1_7.rst           ``81ef72a`` ¹¹ IR          n/a       n/a   n/a    n/a      n/a   9,101
M9   release_1_7.rst          ``9906c13``    sign-off    +20.6 ⁹   0     +10.7  1 ²      0     9,101
Q13  handoff_trial.rst        ``83cc41b``    leakage     +20.1 ⁷   0     +3.8   2        0     9,099
Q19  handoff_trial.rst        ``83cc41b`` ¹¹ leakage     +20.0 ⁷   0     +4.2   0        0     9,099
G7   layout_1_8.rst           ``d18e16d``    leakage     +20.0 ⁷   0     +4.8   6        0     9,092
F23  layout_1_8.rst           ``d18e16d``    sign-off    +20.3 ⁹   0     +4.9   6        0     9,092
F24  layout_1_8.rst           ``d18e16d``    sign-off    +187.0    0     +4.9   6        0     9,092
H5   layout_1_8.rst           ``d18e16d`` ¹¹ leakage     +20.0 ⁷   0     +6.2   1        0     9,101
F25  layout_1_8.rst           ``d18e16d`` ¹¹ sign-off    +20.3 ⁹   0     +6.1   1        0     9,101
F26  layout_1_8.rst           ``d18e16d`` ¹¹ sign-off    +187.0    0     +6.1   1        0     9,101
I3   layout_1_8.rst           ``d18e16d`` ¹¹ IR          n/a       n/a   n/a    n/a      n/a   9,101
M10  release_1_8.rst          ``efd1d0d``    sign-off    +20.3 ⁹   0     +6.1   1        0     9,101
G8   layout_1_9.rst           ``468b58a``    leakage     +15.0 ⁷   0     +4.9   8        0     9,310
F27  layout_1_9.rst           ``468b58a``    sign-off    +20.0 ⁹   0     +5.6   8        0     9,310
F28  layout_1_9.rst           ``468b58a``    sign-off    +186.7    0     +5.6   8        0     9,310
H6   layout_1_9.rst           ``468b58a`` ¹⁴ leakage     +19.1 ⁷   0     +5.2   5        0     9,292
F29  layout_1_9.rst           ``468b58a`` ¹⁴ sign-off    +20.5 ⁹   0     +5.1   5        0     9,292
F30  layout_1_9.rst           ``468b58a`` ¹⁴ sign-off    +187.2    0     +5.1   5        0     9,292
I4   layout_1_9.rst           ``468b58a`` ¹⁴ IR          n/a       n/a   n/a    n/a      n/a   9,292
G9   layout_1_10.rst          ``c2e3303``    leakage     +20.0 ⁷   0     +5.4   8        0     9,232
F31  layout_1_10.rst          ``c2e3303``    sign-off    +20.2 ⁹   0     +5.4   8        0     9,232
F32  layout_1_10.rst          ``c2e3303``    sign-off    +186.9    0     +5.4   8        0     9,232
H7   layout_1_10.rst          ``c2e3303`` ¹⁴ leakage     +20.0 ⁷   0     +5.6   4        0     9,199
F33  layout_1_10.rst          ``c2e3303`` ¹⁴ sign-off    +20.1 ⁹   0     +5.2   4        0     9,199
F34  layout_1_10.rst          ``c2e3303`` ¹⁴ sign-off    +186.8    0     +5.2   4        0     9,199
I5   layout_1_10.rst          ``c2e3303`` ¹⁴ IR          n/a       n/a   n/a    n/a      n/a   9,199
G10  layout_1_11.rst          ``c6a3bde``    final       +19.3 ⁹   0     +5.3   4        0     9,245
F35  layout_1_11.rst          ``c6a3bde``    sign-off    +20.1 ⁹   0     +5.3   4        0     9,245
F36  layout_1_11.rst          ``c6a3bde``    sign-off    +186.8    0     +5.3   4        0     9,245
H8   layout_1_11.rst          ``c6a3bde`` ¹⁴ final       +10.6 ⁹   0     +5.8   0        0     9,253
F37  layout_1_11.rst          ``c6a3bde`` ¹⁴ sign-off    +12.6 ⁹   0     +5.7   0        0     9,253
F38  layout_1_11.rst          ``c6a3bde`` ¹⁴ sign-off    +179.3    0     +5.7   0        0     9,253
I6   layout_1_11.rst          ``c6a3bde`` ¹⁴ IR          n/a       n/a   n/a    n/a      n/a   9,253
==== ======================== ============== =========== ========= ===== ====== ======== ===== ==========

¹¹ The portrait outline (``OUTLINE=tall``), release 1.5's netlist of
``e1809a4``; the commit is that of the flow settings.

¹² Trials of the clock network of release 1.7 on release 1.5's netlist,
with the settings of their row in ``clock_trial.rst``, run in the working
tree ahead of the commits of those settings. C and J are the landscape
outline, D and K the portrait outline. A C or D row gives the flow's
figures at global route, a J or K row the flow's final report after the
leakage stage.

¹³ As ¹, with 5 gcell edges.

¹⁴ The portrait outline (``OUTLINE=tall``), the netlist of the RTL of
the row's commit.

⁸ Release 1.4's RTL synthesized and laid out at 833.3 ps.

⁹ At 833.3 ps, the 1.2 GHz grade; every other row is at 1.0 GHz but G2 to
G5, which are the flow's reports at 833.3 ps. G1's TNS is in ns.

¹⁰ The RTL of ``e1809a4`` with the tready terms of ``input_ready`` and
``lnk_tready`` but the old ``closed`` logic, from the working tree.

² As ¹, with 4 gcell edges (2 in runs L5 and F7).

³ The RTL of that commit in the layout with spare cells.

⁴ The patched RTL of ``eco/dict_off.patch`` on the base of runs L6 and F8,
built by ``make flow-dictoff`` without moving a cell.

⁵ The flow's own final report; sign-off reads the same path at +4.9 ps
(run F9), which binds.

⁶ The RTL of ``f35ab9a`` (dictionary-off control in the RTL, the packer's
slot groups). The flow's final report reads the sign-off extraction from
this run on, so its setup figure is within 0.1 ps of sign-off's.

⁷ The flow's own final report of the repair round.

¹ Global routing ended with 3 gcell edges one track over the capacity that
the layer adjustment leaves, none short of real tracks; detailed routing
ended with no violation.

Run F4 is the whole sign-off run of the layout of the frozen RTL with the
bench's copy-run rows, and it gave the IR maps. Run M2 is release 1.0,
``make signoff``, ``make handoff`` and the release run from a clean
checkout. The power runs P1 to P9
are recorded in ``power_ratio.rst``, and the trial RTL of P6a to P6c
stands in ``trials/``.

Run F5 is the whole sign-off run of the layout of the RTL of ``36e1d1d``
(the word store and grouped flags) with the east VDD strap. It passed every
check but ``record``, whose figures were those of release 1.0 (cells,
endpoints, wire length and IR power moved with the new RTL); the project's
own checks all passed on its netlist. Run F6 is the same layout signed off
again with ``--record``, which wrote ``signoff.csv``, and it gave the IR
maps. The DRC draws of twelve further seeds on that layout are recorded in
``drc_draws.rst``. Run M3 is release 1.1, ``make signoff``, ``make
handoff`` and the release run from a clean checkout of ``1fd7d6c``.

Runs L5 and F7 are the layout of release 1.1's RTL with the spare cells of
the specification's section 7.5 and its whole sign-off run, which passed.
The encoders' power ratio came out at 65.2% on that layout, for the reasons
given in ``spares_base.rst``.

Run L6 is that layout again with the power recovery of the repair round,
and run F8 its whole sign-off run with ``--record``: the base of release
1.2. Run E1 is the dictionary-off change built on it by ``make
flow-dictoff`` and run F9 its whole sign-off run with
``signoff/rlc_slice_dictoff.toml`` and ``--record`` (``eco_dictoff.rst``).
The drc draws E-D1 to E-D12 of seeds 1 to 12 on the change's layout are
in section 4 of ``drc_draws.rst``, and run T1 traces the hazards run in
both simulators (``hazards_simulators.rst``). Run M4 is release 1.2,
``make signoff``, ``make handoff`` and both release runs from a clean
checkout (``release_1_2.rst``). The builds compared for repeatability are
in ``repeatability.rst``, where run R12 is release 1.2 rebuilt from a clean
clone of ``b5f28e6``.

Run L7 is the layout of release 1.3's RTL, and runs F10 and F11 its whole
sign-off runs (``layout_1_3.rst``); F11 wrote ``signoff.csv``. The power
runs P11 to P16 that decided the RTL of release 1.3 are in
``power_timed.rst``, with P17 and P18, the routed trials of the
difference-domain compares without and with the decoders' flags grouped,
which decided the RTL of release 1.4. Run L8 is the layout of release
1.4's RTL and F12 its whole sign-off run with ``--record``
(``layout_1_4.rst``). Run R13 rebuilt release 1.3 from a clean clone of
``5b7ac9e`` with ``make layout``, byte-identical to run M5
(``repeatability.rst``). Run M6 is release 1.4, ``make signoff``, ``make
handoff`` and the release run from a clean checkout
(``release_1_4.rst``). Run M5 is release 1.3, ``make signoff``, ``make
handoff`` and the release run from a clean checkout
(``release_1_3.rst``).

Runs G1 to G3 trial release 1.4's RTL at the 1.2 GHz grade
(``grade_trial.rst``): G1 is the netlist of release 1.4 placed and timed
at 833.3 ps, G2 the same RTL synthesized and laid out for the grade, and
G3 the RTL without the unloaded XOR gates with the flow's repair margins.
Runs G4 and G5 are the layouts of the tready terms, and G5 is the release
layout of release 1.5; F13 is its whole sign-off run at 1.2 GHz without a
record, and F14 and F15 its whole runs at 1.0 GHz and at 1.2 GHz with
``--record`` (``layout_1_5.rst``). Run R14 rebuilt release 1.4 from a
clean clone of ``1aac498`` with an empty HOME, byte-identical to run M6 in
every final database, DEF, netlist, SPEF and GDS of the base and the
repair round (``repeatability.rst``). Run M7 is release 1.5, ``make
signoff`` at both grades, ``make handoff`` and both release runs from a
clean checkout (``release_1_5.rst``).

Run L9 rebuilt the landscape layout with the scripts of the portrait
variant and its default settings, in a folder of its own: every final
database, DEF, netlist, SPEF and GDS of the base and the repair round was
byte-identical to run G5. Run H1 is the trial of the portrait outline
(``portrait_trial.rst``). Runs H2 and H3 are the portrait layouts of the
first and of the corrected die, F16 the whole 1.2 GHz sign-off run of H2,
and F17 and F18 the whole runs of H3 at 1.2 GHz and 1.0 GHz with
``--record``; run I1 is the static IR check of H3 at 1.2 GHz with the
bump checkerboard turned over (``layout_1_6.rst``). Run M8 is release 1.6, ``make signoff``
for both outlines, ``make handoff`` for both and the release runs of all
four configurations from a clean checkout (``release_1_6.rst``); its row
gives the portrait layout's figures at 1.2 GHz, the landscape ones being
those of M7.

Runs C0 to C19 and D0 to D20 are the trials of release 1.7's clock
network at the tree and global route, and J1 to J8 and K1 to K5 its routed
trials (``clock_trial.rst``); the table lists the rows of release 1.6's
settings, of the tree that the release took, and of the routed trials of
the release settings. Runs G6 and H4 are release 1.7's landscape and
portrait layouts, F19 to F22 their whole sign-off runs at 1.2 and 1.0 GHz
with ``--record`` (``layout_1_7.rst``), and run I2 the static IR check of
H4 at 1.2 GHz with the bump checkerboard turned over. Run M9 is release 1.7,
the layouts of both outlines, their hand-off views and the release runs of
all four configurations from a clean checkout (``release_1_7.rst``); its
row gives the portrait layout's figures at 1.2 GHz, the landscape ones
being those of F19 and F20.

Runs A1, A2, B1, B2, N1 to N3 and Y1 to Y4 survey release 1.7's layouts
for the hand-off clean-up (``handoff_survey.rst``). Runs Q1 to Q21 are
its trials at global route and whole, Y5 the trial of the portrait
grid's straps and Z1 to Z12 the trials of the scan order
(``handoff_trial.rst``); the table lists the whole layouts of the
settings with pads for misses only (Q13) and of the first release
settings (Q19). Runs G7 and H5 are release 1.8's landscape and portrait
layouts, F23 to F26 their whole sign-off runs at 1.2 and 1.0 GHz with
``--record`` (``layout_1_8.rst``), and run I3 the static IR check of H5
at 1.2 GHz with the bump checkerboard turned over. Run M10 is release 1.8, the layouts
of both outlines, their hand-off views and the release runs of all four
configurations from a clean checkout (``release_1_8.rst``); its row gives
the portrait layout's figures at 1.2 GHz, the landscape ones being those
of F23 and F24.

Runs G8 and H6 are release 1.9's landscape and portrait layouts of the
mended decoder RTL with release 1.8's flow, F27 to F30 their whole
sign-off runs at 1.2 and 1.0 GHz with ``--record``, and run I4 the static
IR check of H6 at 1.2 GHz with the bump checkerboard turned over
(``layout_1_9.rst``). Release 1.9 was not rebuilt from a clean checkout.

Runs G9 and H7 are release 1.10's landscape and portrait layouts of the
row start gate's RTL, with hold repair kept off the output port cells,
F31 to F34 their whole sign-off runs at 1.2 and 1.0 GHz with
``--record``, and run I5 the static IR check of H7 at 1.2 GHz with the
bump checkerboard turned over (``layout_1_10.rst``). Release 1.10 was not
rebuilt from a clean checkout.

Runs G10 and H8 are release 1.11's landscape and portrait layouts of the
mended parser, with every repair after placement kept off the output port
cells, F35 to F38 their whole sign-off runs at 1.2 and 1.0 GHz with
``--record``, and run I6 the static IR check of H8 at 1.2 GHz with the
bump checkerboard turned over (``layout_1_11.rst``). The setup of G10 and
H8 is the flow's final report after the leakage stage. Release 1.11 was
not rebuilt from a clean checkout.
