Runs
====

Each row is one run of the flow at full size. Slack is setup at SS with the
5% derate and 21 ps uncertainty, in ps; at placement the clocks are ideal and
the wires estimated. Area is standard cells without macros, in um2. A record
of each run that decided something follows the table.

=====  ==========  ==========  ======  ========  =====  ========  ===  ==========  ==========================
run    commit      stage       WNS     TNS       hold   overflow  DRC  cell area   record
=====  ==========  ==========  ======  ========  =====  ========  ===  ==========  ==========================
s1     9f08eb0     synthesis   \-      \-        \-     \-        \-   13,124      `Trial synthesis`_
s2     9f08eb0 R6  synthesis   \-      \-        \-     \-        \-   13,893      `Trial synthesis`_
s3     9f08eb0 R7  synthesis   \-      \-        \-     \-        \-   14,857      `Trial synthesis`_
p1     747336c     placement   -38.3   -1,440    \-     \-        \-   15,220      `First placement`_
pa     055f26e     placement   -58.9   -1,546    \-     \-        \-   \-          `Timing fixes to the second placement`_
pb     1824366     placement   -127.0  -33,394   \-     \-        \-   \-          `Timing fixes to the second placement`_
p2     3e4c271     placement   -25.4   -208      \-     \-        \-   16,001      `Timing fixes to the second placement`_
=====  ==========  ==========  ======  ========  =====  ========  ===  ==========  ==========================

.. include:: trial_synthesis.rst
.. include:: first_placement.rst
.. include:: first_bench.rst
.. include:: second_placement.rst

Mutant survivors
----------------

Run m1 left these mutants alive. Each is an open item of the bench until a
test catches it or it is shown to change no output.

===  =========  ========================================================================
no.  group      mutant
===  =========  ========================================================================
0    all        ``tunny_combiner.sv:444``, bit 19 of the fourth GHASH digit entry inverted
1    all        ``tunny_release.sv:54``, the second prefetch after a bank collision stuck off
7    all        ``tunny_orderer.sv:134``, bit 1 of the head slot stuck at 1 in the oldest-match mask
26   all        ``tunny_combiner.sv:434``, a constant bit inverted in the digit write position
90   control    ``tunny_output.sv:334``, the drop inverted in the advance condition
107  control    ``tunny_output.sv:476``, the completion-report capture enabled in every cycle
109  control    ``tunny_combiner.sv:433``, the zero-digit write position stuck on the fourth entry
===  =========  ========================================================================
