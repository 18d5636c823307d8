r10: a late derate for synthesis alone
======================================

Synthesis meets the clock by a few picoseconds by its own estimate, and the clock tree will take some of the slack
at placement. A late derate of 10% in synthesis, 5% over the one of the layout, was tried as a margin for it, with
the RTL and settings of r09 otherwise unchanged.

=====================  ==========  ==========
Figure                 r09         r10
=====================  ==========  ==========
synthesized cells      47,726      48,272
synthesis estimate     +18 ps      +9 ps
worst setup slack      +27.2 ps    +23.3 ps
worst hold slack       +14.8 ps    +13.5 ps
cell area, placed      7,896 um2   7,933 um2
SLVT share, placed     7.9%        8.1%
=====================  ==========  ==========

The margin bought no slack at placement, where the repair already closes the stages that synthesis leaves near the
clock, and it cost 546 cells. The synthesis script keeps the constraints' derates. The question is open again once
the clock tree is built, since the tree's latency and skew are not in these figures.
