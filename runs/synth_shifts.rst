..
   ==========================================================================
   synth_shifts.rst       first synthesis and the choice of SHIFTS
   ==========================================================================

======================================
Run S1: first synthesis and SHIFTS
======================================

1 Purpose
=========

The copy shift range ``SHIFTS`` is set from the first synthesis of the full
RTL, as the even value from 8 to 32 whose cell count comes nearest the
48,000 planned cells. The outline then follows from the cell area of the
chosen netlist.

2 Results
=========

The synthesized netlists at the slow corner (SS, LVT, RVT and SLVT allowed,
clock gating and kept registers) are compared below. Cells count every
standard cell without the 12 macros. The RTL was the first complete version
of commit ``7617743`` with the parameter set in each run.

======= ======== ======= ============ ============ ===========================
SHIFTS  Cells    Flops   Clock gates  Cell area    Estimated slack
======= ======== ======= ============ ============ ===========================
16      41,585   10,840  300          6,396 um2    -8 ps
24      44,664   10,996  308          6,808 um2    -295 ps ideal, not placed
32      47,899   11,140  308          7,198 um2    -5 ps
======= ======== ======= ============ ============ ===========================

SHIFTS 32 comes nearest 48,000 and is the largest legal value, so it is
taken. At 32 every 5-bit shift field is in range, so the decoder's "shift
out of range" error cannot occur. The slack figures are synthesis
estimates and rest on the typical-only macro views.

The SLVT share is 2.4% (1,145 cells) and the flop count is about 17% above
the plan's 9,500, mostly from the encoder's packer slots and input queue.

3 Follow-up
===========

The outline is derived from 7,198 um2 of cells and 7,491 um2 of macros at
48% (section 7.1 of the specification). A first power estimate on the
SHIFTS 16 netlist put the encoders alone at 71% of full load against the
65% limit, so the encoder's power is examined next.
