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
=====  ==========  ==========  ======  ========  =====  ========  ===  ==========  ==========================

.. include:: trial_synthesis.rst
.. include:: first_placement.rst
