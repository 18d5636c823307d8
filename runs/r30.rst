r30: release 1.1 folded into the sources
=========================================

The four patches of release 1.1 (RTL, model, test cases and testbench) were applied to ``rtl/``, ``model/``, ``tb/``
and ``tests/cases/`` in commit ff63d12, and ``design.json`` took the twelve runs of the ECO configuration in its
order, align_lost last. The checks below ran on that commit in the working build, at 6 to 8 threads, before the
first layout of the folded sources (run record r31).

Sources
-------

A copy of e3e00f5 with the four patches applied was compared with the folded tree by ``diff -r``. The RTL and the
test cases are identical byte for byte. The testbench differs in the case path and three comment lines that marked
the release, and the model in two comment lines:

::

    -    // release 1.1: the patched cases stand in the copy of the sources that make eco-sources builds
    +    // the cases stand under tests/cases unless +cases names another folder
         if (!$value$plusargs("cases=%s", cases))
    -      cases = "build/eco/src/tests/cases";
    +      cases = "tests/cases";

``make model-test`` ran 33 tests with no failure, ``make cases-check`` regenerated the cases from the folded model
with no difference, and ``make bench`` passed 14 of 14 design items and 16 of 16 bench items (``branch_msps`` 66.42).

Equivalence with release 1.1
----------------------------

The reference netlist of the release 1.1 ECO, the patched RTL synthesized with the frozen script, was rebuilt by
``make eco-synth`` in a clean checkout of e3e00f5. Synthesis of the folded RTL with the same script gave the same
file (46,196 cells, MD5 295b7a4b919de6d230f8a43b1b115418 for both), and ``make equivalence-reference`` proved the two
equal, with the registers free rather than paired, ``scan_en`` held low and the four SRAMs compared at their pins
(the log's verdict line is in ``tools/logs/``).

The synthesis script later keeps the border of the reset synchronizers (run record r31). Its netlist of the folded
RTL (46,600 cells) was proved against the same reference with the same verdict, in the working build of c15779f.

Mutants
-------

The sign-off's default draw on the folded sources caught 26 of 30 and 18 of 20, with the six survivors that the
specification's section Verification explains, and coverage reached 98.5% of lines and 97.2% of branches. None of
its 50 mutants lies in the 52 lines that release 1.1 added or changed. Nine more draws (``--seed`` 2, 3, 5 and 6 to
11, ``--only mutants``) were run to look for mutants in that logic, and none of their 450 mutants lies there either.
The sixteen planted faults, one for each decision of the release 1.1 logic, therefore remain its test of the bench,
and all of them were caught on the folded sources (run records r31 and r33).

The nine draws left 43 survivors, all in release 1.0 logic, and the draw of seed 6 caught 25 of 30, under the bar.
They are listed with their outcome in run record r35.

Faults
------

The sixteen faults of the clipping hold now patch ``rtl/`` and stand in ``signoff/pim_canceller.toml`` beside the eight
of release 1.0, with ``flop_unchained``, which takes the clip flag out of the chain list for the scan shift check
(25 faults).
