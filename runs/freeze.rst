..
   =========================================================================
   freeze.rst : RTL freeze of the dogf block
   =========================================================================

##########
RTL Freeze
##########

1. Declaration
==============

The RTL of the dogf block is frozen at commit 747b70c. The files under
``rtl/`` have not changed since that commit. From here on an RTL change
needs a reason from a report, a review or a failing test, and the reason is
given in the run record of the run that calls for it.

2. Figures at Freeze
====================

The figures below come from ``make synth`` and ``make floorplan`` on the
frozen RTL (runs r01 and r07).

=======================================  ==============================
Figure                                   Value
=======================================  ==============================
Cells after synthesis                    34,158 at eight lanes
Standard-cell area after synthesis       356,889 um2
Standard-cell area with scan flops       404,412 um2
SRAM area (ten macros)                   2,751,559 um2
Starting utilization                     45.05%
Core outline                             2294.02 x 3057.28 um
Die outline (10 um margin)               2314.02 x 3077.28 um
Die aspect (height / width)              1.3298
=======================================  ==============================

3. Verification at Freeze
=========================

``signoff run --only lock,design,bench,coverage,mutants`` passes on the
frozen RTL in CI: 99.6% of lines and 99.3% of branches are covered, and 28
of 30 and 20 of 20 mutants are caught. Coverage has been part of CI since
commit e6bda72. The two surviving mutants are described in the README.
