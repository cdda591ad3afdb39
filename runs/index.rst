Runs
====

Each row is one run of the flow at full size. Slack is setup at SS with the
5% derate and 21 ps uncertainty, in ps; at placement the clocks are ideal and
the wires estimated, and from the tree on it is the flow's own figure over
both corners (sign-off's figures are in the records). Hold is the flow's
worst hold slack, or its count of misses. Overflow counts global-route edges
over their real track supply, and DRC the detailed router's violations.
Area is standard cells without macros, in um2. A record of each run that
decided something follows the table. A run without a commit was built from
a working tree: the flow inputs of h2 equal those of commit 45dff32, and
those of h3 equal commit 896db4e's, from which run sr1 rebuilt h3 byte for
byte.

===  ==========  ==========  ======  =======  ======  ========  ===  =========  =======================================
run  commit      stage       WNS     TNS      hold    overflow  DRC  cell area  record
===  ==========  ==========  ======  =======  ======  ========  ===  =========  =======================================
s1   9f08eb0     synthesis   \-      \-       \-      \-        \-   13,124     `Trial synthesis`_
s2   9f08eb0 R6  synthesis   \-      \-       \-      \-        \-   13,893     `Trial synthesis`_
s3   9f08eb0 R7  synthesis   \-      \-       \-      \-        \-   14,857     `Trial synthesis`_
p1   747336c     placement   -38.3   -1,440   \-      \-        \-   15,220     `First placement`_
pa   055f26e     placement   -58.9   -1,546   \-      \-        \-   \-         `Timing fixes to the second placement`_
pb   1824366     placement   -127.0  -33,394  \-      \-        \-   \-         `Timing fixes to the second placement`_
p2   3e4c271     placement   -25.4   -208     \-      \-        \-   16,001     `Timing fixes to the second placement`_
c1   3e4c271     clock tree  +11.7   0        +17.3   \-        \-   \-         `First clock tree trial`_
r1   ef8834c     GDS         +8.9    0        \-      0         132  16,949     `First routing and the first complete sign-off`_
r3   a476127     route       +12.0   0        \-      0         0    17,009     `First routing and the first complete sign-off`_
r4   55b1a7d     GDS         +18.5   0        \-      0         0    16,913     `First routing and the first complete sign-off`_
r5   1fadf3a     GDS         +7.8    0        0 miss  0         0    16,878     `First routing and the first complete sign-off`_
d1   \-          GDS         +9.6    0        0 miss  0         0    \-         `Static IR drop`_
e1   \-          GDS         +9.8    0        1 miss  0         0    \-         `Static IR drop`_
f1   28984ca     GDS         +7.7    0        0 miss  0         0    17,021     `Static IR drop`_
g1   \-          placement   +19.0   0        \-      \-        \-   \-         `Setup repair at placement`_
g1   \-          GDS         +6.0    0        0 miss  0         0    \-         `Setup repair at placement`_
k1   \-          GDS         +7.6    0        0 miss  0         0    17,030     `Hold repair on the routed database`_
h2   \-          GDS         +13.3   0        0 miss  0         0    \-         `Hold repair on the routed database`_
h3   \-          GDS         +14.0   0        0 miss  0         0    \-         `Memory clock arrival`_
x1   5ab1da7     ECO         +7.7    0        0 miss  0         0    \-         `Functional ECO: saturating counters`_
x2   604ad58     ECO         +16.6   0        0 miss  0         0    \-         `Functional ECO: saturating counters`_
t1   92623d3     GDS         +18.9   0        0 miss  0         0    \-         `Low-power revision`_
tc0  357d9de     clock tree  \-      \-       \-      \-        \-   \-         `Low-power revision`_
tc1  3c3bec1     clock tree  \-      \-       \-      \-        \-   \-         `Low-power revision`_
tc2  3c3bec1     clock tree  \-      \-       \-      \-        \-   \-         `Low-power revision`_
tc3  3c3bec1     clock tree  \-      \-       \-      \-        \-   \-         `Low-power revision`_
tc4  \-          clock tree  \-      \-       \-      \-        \-   \-         `Low-power revision`_
tc5  \-          clock tree  \-      \-       \-      \-        \-   \-         `Low-power revision`_
lp1  dd0a15e     GDS         +22.1   0        0 miss  0         0    \-         `Low-power revision`_
lp2  c596813     GDS         +27.6   0        0 miss  0         0    \-         `Low-power revision`_
lp3  dcf9b9c     GDS         +26.7   0        0 miss  0         0    \-         `Low-power revision`_
n1   \-          GDS         \-      0        0 miss  0         0    \-         `Speed grade 1.5625 GHz`_
n2   37c97b8     GDS         \-      0        0 miss  0         0    \-         `Speed grade 1.5625 GHz`_
u1   e9affd1     GDS         +6.2    0        0 miss  0         0    17,415     `Speed grade 1.5625 GHz`_
u2   \-          GDS         +9.0    0        0 miss  0         0    \-         `Speed grade 1.5625 GHz`_
u3   b1c605a     GDS         +9.7    0        0 miss  0         0    16,738     `Speed grade 1.5625 GHz`_
w1   \-          GDS         +19.3   0        0 miss  0         0    \-         `Spare cells and the metal-only revision`_
w2   3738196     GDS         +20.8   0        0 miss  0         0    \-         `Spare cells and the metal-only revision`_
w3   26521b2     GDS         +9.9    0        0 miss  0         0    16,988     `Spare cells and the metal-only revision`_
w4   82042d5     GDS         +11.7   0        0 miss  0         0    17,034     `Spare cells and the metal-only revision`_
ir1  \-          GDS         +8.8    0        0 miss  0         0    \-         `Spare cells and the metal-only revision`_
ir2  \-          GDS         +16.3   0        0 miss  0         0    \-         `Spare cells and the metal-only revision`_
mt2  \-          ECO         -2.9    -5.1     2 miss  0         0    \-         `Spare cells and the metal-only revision`_
mt3  \-          ECO         +17.8   0        1 miss  0         0    \-         `Spare cells and the metal-only revision`_
mt4  2b24e98     ECO         +18.3   0        0 miss  0         0    \-         `Spare cells and the metal-only revision`_
mt6  82042d5     ECO         +11.2   0        0 miss  0         0    \-         `Spare cells and the metal-only revision`_
mt7  ea11a30     ECO         +3.3    0        0 miss  0         0    17,034     `Spare cells and the metal-only revision`_
w5   364703b     GDS         +15.4   0        0 miss  0         0    \-         `Spare cells and the metal-only revision`_
mt8  63462cf     ECO         +16.6   0        0 miss  0         0    \-         `Spare cells and the metal-only revision`_
w6   \-          GDS         -21.2   -21.2    2 miss  0         0    \-         `Spare cells and the metal-only revision`_
w7   9abc052     GDS         +18.5   0        0 miss  0         0    16,874     `Spare cells and the metal-only revision`_
mt9  9abc052     ECO         +11.5   0        0 miss  0         0    16,874     `Spare cells and the metal-only revision`_
w8   870b9e7     GDS         +10.5   0        0 miss  0         0    \-         `Defects of release 1.5`_
w9   2c145d5     GDS         +9.0    0        0 miss  0         0    \-         `Defects of release 1.5`_
w10  5cf6055     GDS         +7.2    0        0 miss  0         0    17,225     `Defects of release 1.5`_
w11  355e839     GDS         +18.5   0        0 miss  0         0    16,926     `Starting utilization of release 1.6`_
pl1  \-          placement   -12.1   -47      \-      \-        \-   \-         `Starting utilization of release 1.6`_
wa   \-          GDS         +13.7   0        0 miss  0         0    \-         `Starting utilization of release 1.6`_
w12  353bdd4     GDS         +14.1   0        0 miss  0         0    17,096     `Starting utilization of release 1.6`_
===  ==========  ==========  ======  =======  ======  ========  ===  =========  =======================================

Sign-off runs
-------------

Each row is one run of ``signoff run``, complete or with ``--only``. The
partial runs were made on layouts that the table above names.

=====  ========  ======  =====================  ==================================================
run    commit    layout  checks                 outcome
=====  ========  ======  =====================  ==================================================
sf1    a476127   r3      all                    20 passed; structure, macros, grid, ir, drc, lvs,
                                                slack, electrical and record failed
sc1    1fadf3a   r5      slack, electrical      both passed: setup +15.3 ps, hold +7.4 ps
sf2    91709e9   r5      all                    27 passed; ir failed (166 mV VDD, 240 mV VSS)
sd1    \-        d1      grid, power, ir        ir failed (44.4 mV, 23.6 mV)
se1    \-        e1      grid, power, ir,       ir failed on VDD (26.3 mV); hold -1.0 ps at SS
                         slack
sp1    28984ca   f1      grid, placement,       all passed: IR 10.8 mV VDD, 13.0 mV VSS; setup
                         power, ir, slack       +18.0 ps, hold +2.5 ps
sf3    86720a1   f1      all                    SIGNOFF PASS: 28 passed, 6 not applicable; the
                                                record written to runs/signoff.csv
sf4    38f2bf1   f1      all, by make signoff   SIGNOFF PASS: 29 passed, the record within 2% of
                         on a clean clone       runs/signoff.csv
sg1    \-        g1      slack, electrical      electrical passed; setup +12.9 ps, hold -3.0 ps in
                                                shift at FF on one chain link
sk1    \-        k1      slack, electrical,     all passed: setup +18.0 ps, hold +8.7 ps (shift
                         routing                at FF), +13.1 ps (func at FF)
sh2    \-        h2      slack, electrical,     all passed: setup +24.7 ps, hold +9.1 ps (shift
                         routing, grid, power,  at FF); IR 12.8 mV; power 163.3 mW
                         ir
sh3    \-        h3      slack, electrical,     all passed: setup +19.1 ps, hold +7.8 ps (shift
                         routing, grid, power,  at FF); IR 12.8 mV; power 162.7 mW
                         ir, placement
sr1    896db4e   h3      all, by make signoff   SIGNOFF PASS: 28 passed, 6 not applicable; the
                         on a clean clone,      record written to runs/signoff.csv; every own
                         with --record          check passed; 58 minutes
sr2    0983520   h3      all, by make signoff   SIGNOFF PASS with the release bars: 29 passed,
                         on a clean clone,      the record compared; every own check passed
                         with --release         (`Release 1.0`_)
sx1    \-        x1      all, of the ECO's      29 passed; the record failed, none written yet
                         configuration          (`Functional ECO: saturating counters`_)
sx2    604ad58   x2      frozen, goals, slack,  all passed but goals, which need the bench's
                         electrical,            figures
                         placement, routing,
                         corners, parasitics
sx3    daed5e7   x2      all, of the ECO's      SIGNOFF PASS: 29 passed, 5 not applicable; the
                         configuration, with    ECO's record written to runs/signoff.csv; 53
                         --record               minutes (`Functional ECO: saturating counters`_)
sr3    66d7e1f   h3, x2  all of both, by make   SIGNOFF PASS with the release bars for both
                         signoff on a clean     configurations: 29 and 30 passed, the records
                         clone, with --release  compared; every own check passed on both
                                                layouts; 135 minutes (`Release 1.1`_)
so1    68025dd   lp1     all, by make signoff   ended after lvs: the run was stopped by the system
                         with --record          when memory ran out beside other jobs
so2    c596813   lp2     all, by make signoff   27 passed; electrical failed (``presetn`` with no
                         with --record          buffer); goals passed; record written
sl3    dcf9b9c   lp3     slack, electrical      both passed: setup +26.8 ps, hold +10.1 ps (shift
                                                at FF)
sr4    e8ca727   lp3     all, by make signoff   28 passed with the release bars, record failed
                         on a clean clone,      (cell power 3.1% under lp2's record); every own
                         with --release         check passed; 75.6 minutes (`Release 1.2`_)
sp4    94255e1   lp3     power and goals, with  the record's power figures renewed on lp3; the
                         --record               bench goals had no figure in this partial run
sr5    68c0e3a   lp3     all, by make signoff   SIGNOFF PASS with the release bars: 29 passed,
                         on a clean clone,      the record compared; every own check passed;
                         with --release         59.3 minutes alone (`Release 1.2`_)
mf1    45dff32   \-      lock, design, bench,   all passed: mutants 30 of 30 and 18 of 20,
                         mutants, coverage      survivors 90 and 107
mf2    4617c4e   \-      lock, design, bench,   all passed: mutants 30 of 30 and 19 of 20,
                         mutants, coverage      survivor 107
sn1    37c97b8   n2      slack, electrical      both passed: setup +23.2 ps, hold +9.6 ps at FF
                                                (`Speed grade 1.5625 GHz`_)
su1    e9affd1   u1      slack, electrical,     all passed: setup +12.4 ps at SS, hold +9.8 ps
                         clocks                 at FF in both modes (`Speed grade 1.5625 GHz`_)
sc2    51a2f1b   u1      sdc                    passed (21 of 21) with the memories' checks
                                                derated
sp5    68c0e3a   lp3     slack, clocks, power,  all passed: setup +26.8 ps, hold +10.1 ps (shift
                         size, placement        at FF); figures for the grade's comparison
sr6    e87e9a2   u3      all, by make signoff   SIGNOFF PASS: 28 passed, 6 not applicable; the
                         with --record          record written to runs/signoff.csv; every own
                                                check passed; 52.9 minutes beside v7, q4 and a6
sr7    8dd8773   u3      all, by make signoff   SIGNOFF PASS with the release bars: 29 passed,
                         on a clean clone,      the record compared; every own check passed;
                         with --release         62.2 minutes (`Release 1.3`_)
sw2    3738196   w2      equiv, rtl,            size and placement passed; equiv, rtl and
                         structure, placement,  structure could not read the netlist (a tie cell
                         routing, size          and its net of one name)
sw3    26521b2   w3      equiv, rtl,            all passed with the spares present, rtl in 417 s
                         structure, crossings
sw4    82042d5   w4      all, with --record     SIGNOFF PASS: 28 passed, 6 not applicable; the
                                                record written; 41.5 minutes (`Spare cells and
                                                the metal-only revision`_)
smt7a  ea11a30   mt7     frozen, structure,     all passed: frozen 8 of 8 against w4's DEF, the
                         equiv, of the          revision's netlist equal to the patched synthesis
                         revision
sb1    67a9fc2   \-      design, bench, of the  bench 15 of 16: the held run fails on its cases
                         revision               with 65,535 bytes of AAD (signoff/pending)
smt7   67a9fc2   mt7     all, of the            stopped at 30 minutes: frozen, equiv, rtl, slack,
                         revision, with         power and 16 more passed; bench failed on the
                         --record               long-AAD cases, and coverage and mutants could
                                                not run with a failing run
sb2    9a16228   \-      design, bench, of the  both passed, bench 16 of 16 with the long-AAD
                         revision               cases left to make long-text-case
smt8   9a16228   mt7     all, of the            SIGNOFF PASS: 29 passed, frozen and the goals
                         revision, with         of a metal-only change among them; the record
                         --record               written; 56 minutes (`Spare cells and the
                                                metal-only revision`_)
sg1    bd4c7a3   w4,     all of both, by make   the flow, the revision and every figure rebuilt
                 mt7     signoff on a clean     equal; release 1.4's run was killed by the
                         clone                  system at 10 minutes, out of memory beside CI
                                                and two equivalence runs; the revision's run
                                                passed 29 checks, and its record check failed
                                                because the clone predated the record's commit
                                                (b79d774); of the own checks only release 1.4's
                                                IR map failed, for want of its run's drop data;
                                                94 minutes in all, exit 2
sw5    364703b   w5      all, with --record     stopped at 28 minutes with every check up to
                                                coverage passed: w5's die was not release 1.2's
                                                outline
sw6    9abc052   w7      all, with --record     SIGNOFF PASS: 28 passed, 6 not applicable; the
                                                record written; 42.8 minutes (`Spare cells and
                                                the metal-only revision`_)
smt9   9abc052   mt9     all, of the            SIGNOFF PASS: 29 passed, frozen 8 of 8 and the
                         revision, with         goals 13 of 13; the record written; 51.9 minutes
                         --record               (`Spare cells and the metal-only revision`_)
sr8    a803f54   w7,     all of both, by make   SIGNOFF PASS on both with the release bars (29
                 mt9     signoff on a clean     and 30 passed); both layouts rebuilt byte for
                         clone, with --release  byte; every own check, unit run and equivalence
                                                passed; 103.9 minutes (`Releases 1.4 and 1.5`_)
sl8    \-        w8      slack                  36 of 36 passed: setup +11.0 ps at SS, hold
                                                +10.3 ps in shift at FF (`Defects of release
                                                1.5`_)
sw7    2c145d5   w9      all, by make signoff   stopped at 66 minutes: electrical failed
                         on a clean clone,      (``in_tvalid`` on logic with no buffer), 23
                         with --record          checks passed, drc, mutants and gatesim not
                                                finished, stopped for w10 (`Defects of
                                                release 1.5`_)
sw8    5cf6055   w10     all, by make signoff   SIGNOFF PASS: 28 passed, 6 not applicable; the
                         on a clean clone,      record written; w10 rebuilt byte for byte; 91
                         with --record          minutes (`Defects of release 1.5`_)
sw9    b6efb98   w11     all, by make signoff   SIGNOFF PASS: 28 passed, 6 not applicable; the
                         with --record, in the  record written; 84 minutes (`Starting
                         clean clone that       utilization of release 1.6`_)
                         built w11
sr9    990665b   w11     all, by make signoff   SIGNOFF PASS: 29 passed with the release bars,
                         on a clean clone,      the record compared; w11 rebuilt with the
                         with --release         same DEF; own checks stopped for w12
                                                (`Starting utilization of release 1.6`_)
sw10   353bdd4   w12     all, by make signoff   SIGNOFF PASS: 28 passed, 6 not applicable; the
                         with --record, in the  record written; 93 minutes (`Starting
                         clean clone that       utilization of release 1.6`_)
                         built w12
=====  ========  ======  =====================  ==================================================

Runs of the project's own targets on a finished layout:

====  ======  =================  ============================================
run   layout  target             record
====  ======  =================  ============================================
v1    f1      ``make handoff``   `Hand-off views`_, first views and findings
v2    h3      ``make handoff``   `Hand-off views`_, the figures of the
                                 integration notes
a1    f1      ``make activity``  `Power-virus activity`_
a2    h3      ``make activity``  `Power-virus activity`_
q1    f1      ``make paths``     `Signed-off paths`_, `Memory clock arrival`_
q2    h3      ``make paths``     `Signed-off paths`_, `Memory clock arrival`_
v3    h3      ``make handoff``   `Hand-off views`_, the SPEF of sign-off's
                                 extraction
v4    x2      ``make             `Hand-off views`_, the views of release 1.1
              handoff-eco``
v5    lp3     ``make handoff``   `Low-power revision`_, the views of release
                                 1.2 with their latency, budgets and arcs
a3    x2      ``make activity``  `Low-power revision`_, release 1.1's four runs
                                 (scripts of 559acb4)
a4    lp2     ``make activity``  `Low-power revision`_, the revision's four runs
                                 (87d7fb9)
a5    lp3     ``make activity``  `Low-power revision`_, the four runs on the
                                 release layout (68c0e3a)
cr1   lp3     ``.ci/run``        `Continuous integration`_, on the release
                                 commit 68c0e3a
hj1   lp3     ``make -j 2        `Continuous integration`_, cr1's views in two
              handoff            jobs (e43c337's Makefile)
              handoff-cases``
cr2   lp3     ``.ci/run``        `Continuous integration`_, on e43c337
cr3   u3      ``.ci/run``        `Continuous integration`_, on the release
                                 commit 8dd8773 of 1.3
rr1   lp3     routed repair      `Low-power revision`_, the routed repair's
              bad-input cases    four stops on a copy of lp3's database
v6    lp3     ``make handoff``   `Repeated views (run v6)`_, two builds in two
              in two clones      clones, compared file by file
g1    x2      ``make             `Low-power revision`_, flops behind a clock
              gate-share``       gate (559acb4)
g2    lp1     gate share script  `Low-power revision`_, on dd0a15e's layout
qf1   x2      ``make             the RTL of commit 1f0e1c9, with release
              equivalence``      1.1's ECO folded in, against x2's routed
                                 netlist: EQUIVALENT in 40 s, 17 macros
                                 compared at their pins
q3    lp3     ``make paths``     `Speed grade 1.5625 GHz`_, release 1.2's
                                 layout timed at 640 ps, and the 955
                                 failing ends by class (``make
                                 endpoint-classes``; 7c5c548, 262677f)
v7    u3      ``make handoff``   `Speed grade 1.5625 GHz`_, the views of
                                 release 1.3, pins equal to release 1.2's
                                 (e87e9a2)
q4    u3      ``make paths``     `Speed grade 1.5625 GHz`_, the signed-off
                                 paths at 640 ps (8dd8773)
a6    u3      ``make activity``  `Speed grade 1.5625 GHz`_, the four runs
                                 at 640 ps (e87e9a2)
ck4   w4      ``make checks``,   `Spare cells and the metal-only revision`_,
              ``make unit``      every own check and 22 unit runs passed
                                 (82042d5)
ck5   mt7     ``make             `Spare cells and the metal-only revision`_,
              checks-metal``,    every own check on the revision's layout and
              ``make eco-unit``  22 unit runs of the patched copy passed
                                 (b79d774)
v8    mt7     ``make             `Spare cells and the metal-only revision`_,
              handoff-metal``    the views of release 1.5, on a clean clone
                                 of 99e339a that rebuilt w4 and mt7 byte
                                 for byte
ck6   w7      ``make checks``,   `Spare cells and the metal-only revision`_,
              ``make unit``,     every own check, 22 unit runs and the
              ``make             equivalence of w7 with the RTL passed
              equivalence``      (9abc052; the unit runs at 364703b, whose
                                 RTL is the same)
ck7   mt9     ``make             `Spare cells and the metal-only revision`_,
              checks-metal``     every own check on the revision's layout,
                                 22 unit runs of the patched copy (``make
                                 eco-unit``) and the revision's equivalence
                                 with the patched RTL (``make
                                 metal-equivalence``) passed (9abc052)
v9    mt9     ``make             `Spare cells and the metal-only revision`_,
              handoff-metal``    the views of release 1.5; the abstract
                                 matches release 1.2's outline and 491 pins
                                 (9abc052)
tp0   w5      timing session     `Spare cells and the metal-only revision`_,
                                 OpenROAD on the stage's DEF and SPEF before
                                 and after the patch, func at SS (the stage
                                 of 63462cf without its tap rule)
tp1   w7,     timing session     `Spare cells and the metal-only revision`_,
      mt9                        OpenROAD on both routed layouts' DEF and
                                 SPEF, func at SS (9abc052)
tp2   w6      timing session     `Spare cells and the metal-only revision`_,
                                 OpenROAD on w6's DEF and SPEF, func at SS,
                                 the path into chain 3's first flop (working
                                 tree of 9abc052 before its stitch rule)
v10   w9      ``make handoff``   `Defects of release 1.5`_, the abstract
                                 matches release 1.2's outline and 491 pins
                                 (2e4071b)
v11   w10     ``make handoff``   `Defects of release 1.5`_, the views of
                                 release 1.6; the abstract matches release
                                 1.2's outline and 491 pins (5cf6055)
cw4   w10     ``.ci/run``        `Continuous integration`_, 11 of 11 on
                                 4991fed with an empty ``HOME``
cw5   w10     ``.ci/run``        `Continuous integration`_, 11 of 11 on
                                 358be3d with an empty ``HOME`` in 48.8
                                 minutes, layout equal to w10
cw6   w11     ``.ci/run``        `Continuous integration`_, failed at the
                                 placed check on 990665b
cw7   w12     ``.ci/run``        `Continuous integration`_, 11 of 11 on
                                 353bdd4 in 59.0 minutes, layout equal to
                                 w12
ck8   w10     ``make checks``,   `Defects of release 1.5`_, the own checks,
              ``make unit``,     unit runs and equivalence of sw8's call
              ``make             (5cf6055); the utilization checks passed
              equivalence``      with the listed miss at 4991fed
v12   w11     ``make handoff``   `Starting utilization of release 1.6`_, the
                                 abstract matches release 1.2's outline and
                                 491 pins (b6efb98)
ck9   w11     ``make checks``,   `Starting utilization of release 1.6`_, the
              ``make unit``,     own checks, unit runs and equivalence of
              ``make             sw9's call (b6efb98), the starting
              equivalence``      utilization within the point
ck10  w12     ``make checks``,   `Starting utilization of release 1.6`_, the
              ``make unit``,     own checks, unit runs and equivalence of
              ``make             sw10's call (353bdd4)
              equivalence``
====  ======  =================  ============================================

.. include:: trial_synthesis.rst
.. include:: first_placement.rst
.. include:: first_bench.rst
.. include:: second_placement.rst
.. include:: first_clock_tree.rst
.. include:: first_route.rst
.. include:: ir_drop.rst
.. include:: placement_repair.rst
.. include:: eco.rst
.. include:: handoff.rst
.. include:: power_virus.rst
.. include:: signed_off_paths.rst
.. include:: memory_clock.rst
.. include:: mutants.rst
.. include:: release.rst
.. include:: functional_eco.rst
.. include:: low_power.rst
.. include:: speed_grade.rst
.. include:: spares.rst
.. include:: defects.rst
.. include:: utilization.rst

Run sf3 took 58 minutes with four jobs. DRC ended 53 minutes in, with 0
violations, and the mutants last. Its survivors among the mutants are 0,
26, 90, 107 and 109, those of m3, and coverage reached 1,416 of 1,418 lines
and 765 of 768 branches.

Continuous integration
----------------------

Run cr1 is ``.ci/run`` with an empty ``HOME`` at eight threads on a clean
clone of the release commit of 1.2, 68c0e3a, alone on the machine after the
release run sr5. It passed all eleven steps in 27.2 minutes (1,632 s), 2.8
minutes under the 30-minute aim: bench 440 s, unit 18 s, placement 68 s,
early sign-off 169 s, floorplan 13 s, cases 39 s, placed checks 3 s, the
flow to GDS 285 s, routed checks 6 s, equivalence 23 s and the hand-off
views 567 s. By the times of its files, the hand-off step spent 233 s on the
constraints of mode func and 155 s on those of mode shift, one after the
other. Its hand-off SPEF files equal sr5's sign-off parasitics line for line
after the date.

Since commit e43c337 the hand-off step runs two jobs of four threads, so
that the two modes' constraints and the generators' bad-input cases run side
by side. Run hj1 rebuilt cr1's views in its clone that way in 292 s, equal
to cr1's apart from the SPEF's date line. Run cr2 is ``.ci/run`` as cr1 on a
clean clone of e43c337, alone on the machine after run a5: all eleven steps
passed in 21.2 minutes (1,273 s): bench 404 s, unit 18 s, placement 58 s,
early sign-off 150 s, floorplan 11 s, cases 37 s, placed checks 2 s, the
flow to GDS 254 s, routed checks 5 s, equivalence 19 s and the hand-off
views 314 s. Its views equal cr1's apart from the dates in the SPEF and GDS
headers and the order of two ``set_timing_derate`` lines of the 256x64 SRAM
in each mode's constraints, so the constraint files are not repeated byte
for byte from run to run, though their content is.

The CI service's own run on commit e259b84, whose flow inputs and steps are
those of 68c0e3a, took 39.3 minutes (2,356 s) on the service's machine, 9.3
minutes over the aim; on the machine of the earlier sessions CI missed it by
6.7 minutes beside a sign-off run (below). The service's step times are not
on record, so where its extra time went was not measured. Its run on commit
bff3fa7, the first landing with the hand-off step in two jobs (e43c337),
took 21.1 minutes (1,268 s), within the aim, so the miss has left
``signoff/pending``.

Run cr3 is ``.ci/run`` with an empty ``HOME`` at eight threads on a clean
clone of release 1.3's commit 8dd8773, alone on the machine after the
release run sr7. It passed all eleven steps in 25.5 minutes (1,531 s): bench
426 s, unit 19 s, placement 67 s, early sign-off 182 s, floorplan 13 s, cases
54 s (with the stamps case), placed checks 3 s, the flow to GDS 313 s, routed
checks 12 s (with the routed repair's four stop cases), equivalence 21 s and
the hand-off views 420 s (with the pin check against release 1.2 and the
view comparison's cases). Its DEF equals u3's (md5 403b6942), and ``make
handoff-repeat`` found its views equal to those of run v7, built in another
folder from the same layout, apart from the dates of SPEF and GDS::

   compare_views: 13 files equal apart from the dates of SPEF and GDS

Run cw1 is ``.ci/run`` with an empty ``HOME`` at eight threads on a clean
clone of e5f6369, the first with the spares, the metal-only stage's cases
and the spare check: 11 of 11 in 22.5 minutes, beside sign-off run sw4.
Its layout equals w4 byte for byte::

   ci: bench passed in 400 s
   ci: route passed in 278 s
   ci: routed passed in 23 s
   ci: handoff passed in 330 s
   11 passed, 0 failed

Run cw2, the same on a clean clone of 2753936 beside the clean-clone
``make signoff`` of run sg1, passed 11 of 11 in 26.7 minutes; its layout
equals w4 byte for byte, and its hand-off abstract matches release 1.2's
outline and 491 pins.

Run cw3 is ``.ci/run`` with an empty ``HOME`` at eight threads on a clean
clone of the release commit of releases 1.4 and 1.5 (a803f54), beside the
release run sr8 from its seventh minute. It passed 11 of 11 in 23.9 minutes:
bench 304 s, unit 167 s, place 60 s, early 149 s, floorplan 11 s, cases
56 s, placed 3 s, route 231 s, routed 97 s (the metal-only stage's three
stops and the spare check among them), equivalence 21 s and hand-off 332 s.
Its layout equals w7 byte for byte (DEF md5 bfb00c8e), and its hand-off
abstract matches release 1.2's outline and 491 pins::

    pin_reference: build/handoff/tunny_aead.lef matches release 1.2: outline 261.468 x 187.38 um, 491 pins, 592 shapes

Run cw4 is ``.ci/run`` with an empty ``HOME`` at eight threads on a clean
clone of 4991fed, the first commit with both modes timed on the placed and
routed layouts, alone on the machine after sign-off run sw8. It passed 11 of
11 in 46.7 minutes (2,799 s), 16.7 minutes over the aim: bench 592 s, unit
286 s, placement 115 s, early sign-off 253 s, floorplan 17 s, cases 82 s,
placed checks 18 s, the flow to GDS 481 s, routed checks 282 s, equivalence
49 s and the hand-off views 622 s. Its layout equals w10 byte for byte (DEF
md5 8f060208), and its layout checks read::

    layout_slack: func SS setup 8.7 ps, 0 ends below 0
    layout_slack: func FF hold 11.1 ps, 0 ends below 0
    layout_slack: shift FF hold 11.1 ps, 0 ends below 0
    check_layout: routed, pass
    routed-repair-cases: 5 passed, 0 failed
    layout-slack-case: 1 passed, 0 failed
    pin_reference: build/handoff/tunny_aead.lef matches release 1.2: outline 261.468 x 187.38 um, 491 pins, 592 shapes

Run cw6 is ``.ci/run`` with an empty ``HOME`` at eight threads on a clean
clone of 990665b (layout w11), beside the release-bar run sr9. It passed
bench, unit, place, early, floorplan (the starting utilization within the
point, with ``signoff/pending`` empty) and cases, and failed the placed
check in 29 s with func setup at SS -6.1 ps at 4 ends (section Starting
utilization of release 1.6). Route, routed, equivalence and hand-off did
not run.

Run cw7 is the same on a clean clone of 353bdd4 (layout w12), beside
sign-off run sw10. It passed 11 of 11 in 59.0 minutes (3,542 s): bench
729 s, unit 509 s, placement 129 s, early sign-off 306 s, floorplan 33 s,
cases 94 s, placed checks 24 s, the flow to GDS 582 s, routed checks 311 s,
equivalence 54 s and the hand-off views 769 s. Its layout equals w12 byte
for byte (DEF md5 a1546d90). Its placed check, then its routed check and
hand-off step, read::

    func SS worst setup +4.4 ps, 0 ends below 0
    func SS worst setup +14.1 ps, 0 ends below 0
    func FF worst hold +11.4 ps, 0 ends below 0
    shift FF worst hold +11.4 ps, 0 ends below 0
    pin_reference: build/handoff/tunny_aead.lef matches release 1.2: outline 261.468 x 187.38 um, 491 pins, 592 shapes

The service's time for each landing, as the service reports it (pass or
fail and seconds; it keeps no step times):

==========  ======  =======  ============================================
commit      result  time     what the landing changed in CI
==========  ======  =======  ============================================
e259b84     pass    2,356 s  release 1.2's candidate, hand-off step serial
bff3fa7     pass    1,268 s  hand-off step in two jobs (e43c337)
2dc6d17     pass    1,426 s  release 1.3 (8dd8773) and its documents; content
                             stamps, routed-repair and hand-off repeat cases
af5e52e     pass    1,448 s  the candidates of releases 1.4 and 1.5: spares,
                             the metal stage's cases, the spare check
58abde2     pass    1,342 s  documents and run records after releases 1.4
                             and 1.5
e1540ba     pass    2,969 s  release 1.6's candidate (w10): both modes timed
                             at SS and FF on the placed and routed layouts
==========  ======  =======  ============================================

With one configuration again, CI has eleven steps: bench (the bench with
mutants and coverage), unit, placement, early sign-off, floorplan, cases,
placed checks, the flow to GDS, routed checks with the ECO stage's bad-input
cases, equivalence and the hand-off views. ``.ci/run`` with an empty ``HOME``
at eight threads passed all eleven on a fresh clone of commit e8ca727, the
release candidate of 1.2, in 36.7 minutes, 6.7 minutes over the 30-minute
aim, beside the release run sr4 on the same machine: bench 562 s, unit 26 s,
placement 94 s, early sign-off 244 s, floorplan 15 s, cases 54 s, placed
checks 3 s, the flow to GDS 391 s, routed checks 9 s, equivalence 35 s and
the hand-off views 769 s. The ECO's steps are gone (about 6 minutes of 1.1's
CI), but the routed repair now extracts the layout with sign-off's
extraction before the repair and after each round, which took the flow to
GDS from 174 s to 391 s, and the hand-off views remain the longest step
(12.8 minutes). The time of CI alone, without a sign-off run beside it, was
not measured. No step was cut, since each is one that the requirements
name.

With the ECO, CI had thirteen steps: the bench step runs the release
configuration's bench and the ECO configuration's bench with mutants and
coverage, and the ECO stage (with its limits check, bad-input cases and unit
testbenches), its routed check and its equivalence follow the routed repair.
The hand-off step builds the views of release 1.1. ``.ci/run`` with an empty
``HOME`` at eight threads passed all thirteen on a fresh clone of commit
4978ef7 in 33.4 minutes, 3.4 minutes over the 30-minute aim, with a complete
sign-off run (sx3) sharing the machine: bench 497 s, placement 83 s, early
sign-off 203 s, floorplan 12 s, cases 58 s, placed checks 3 s, the flow to
GDS 170 s, routed checks 5 s, the ECO stage and its checks 323 s, the ECO's
routed check 5 s, equivalence 31 s, the ECO's equivalence 34 s and the
hand-off views 579 s. The ECO's steps take 6.0 minutes of it. On a fresh
clone of the release candidate 66d7e1f, beside the release run of 1.1, all
thirteen passed in 36.9 minutes, 6.9 minutes over the aim: bench 506 s,
placement 88 s, early sign-off 221 s, floorplan 17 s, cases 69 s, placed
checks 3 s, the flow to GDS 174 s, routed checks 4 s, the ECO stage and its
checks 342 s, the ECO's routed check 5 s, equivalence 32 s, the ECO's
equivalence 38 s and the hand-off views 711 s. No step was cut to win the
time back, since each is one that the requirements or the ECO's request
names. Both runs shared the machine with a complete sign-off run, so the
time of CI alone was not measured.

With the routed repair, the digit-queue proof and the hand-off step, CI had
ten steps. ``.ci/run`` with an empty ``HOME`` at four threads passed all ten
on a fresh clone of commit 7487df6 in 26.7 minutes, and on a fresh clone of
the release commit 0983520 in 26.9 minutes (`Release 1.0`_ gives the steps'
times).

``.ci/run`` with an empty ``HOME`` on a fresh clone of commit 671aef6
passed all nine steps in 17.4 minutes: bench, mutants and coverage 518 s,
placement 70 s, early sign-off 226 s, floorplan 17 s, bad-input cases 14 s,
placed checks 4 s, the flow through detailed routing to GDS 155 s, routed
checks 6 s and equivalence of the routed netlist 34 s. The run before it,
on commit 86720a1, failed its routed step on 24 input ports that drive
nothing, which the layout check then learned to name apart.

Earlier, with the flow ending at placement:

``.ci/run`` with an empty ``HOME`` on a fresh clone passed all seven steps
three times: at commit a28f5ac in about 14 minutes, at commit 1677477 with
the same figures and mutant survivors as m3, and at commit bfc3d0c (bench
with mutants 483 s, placement 58 s, early sign-off 169 s, floorplan 13 s,
bad-input cases 8 s, placed checks 3 s, equivalence 28 s). The placed check
reported the setup slack as pending, as ``signoff/pending`` lists it.

Mutant survivors
----------------

Run m1 (commit 07b3bad) left seven mutants alive. A test of equal request
ids acknowledged out of order (commit 82f0683) catches number 7; run m2
then caught 27 of 30 mutants over all modules and 17 of 20 in control logic.
The other six stay open, with what was found about each.

===  =========  ====================================================  ==========================================================
no.  group      mutant                                                finding
===  =========  ====================================================  ==========================================================
0    all        ``tunny_combiner.sv:444``, bit 19 of the fourth       the fourth entry is written only with two digits queued
                GHASH digit entry inverted                            and GHASH stalled, which no run reached (counted in a
                                                                      scratch build over all twelve runs and a stress run)
1    all        ``tunny_release.sv:54``, the second prefetch after    caught in run m3 by the release-rate check; before it, a
                a bank collision stuck off                            rate loss of 215 gap cycles over 6,160 in 8 KB held
                                                                      decrypts and encrypts
26   all        ``tunny_combiner.sv:434``, a constant bit inverted    as 0
                in the digit write position
90   control    ``tunny_output.sv:334``, the drop inverted in the     one cycle later to the next request after a failed held
                advance condition                                     decrypt, within the latency rule
107  control    ``tunny_output.sv:476``, the completion-report        no output changes: the captured values are used only in
                capture enabled in every cycle                        the cycle after the last beat, when they are the same
109  control    ``tunny_combiner.sv:433``, the zero-digit write       as 0
                position stuck on the fourth entry
===  =========  ====================================================  ==========================================================

For number 1 the interface now states that a passing held decrypt is
released one beat a cycle while ``out_tready`` is high, and the bench checks
it (commit f102378). Run m3 (CI on a clean clone of commit bfc3d0c) caught
it: 28 of 30 over all modules and 17 of 20 in control logic, with survivors
0, 26, 90, 107 and 109 left. Numbers 0, 26 and 109 point at a queue entry that may be unreachable,
which is a question for the RTL rather than the bench.

The complete run sf2 caught 28 of 30 and 17 of 20 as well, on the same RTL.
After it, a proof showed the fourth digit entry unreachable and the queue was
cut to three entries, and a scenario of failed held decrypts catches number
90 (`Mutant survivors of the digit queue and the output stage`_). Run mf2
(``--only lock,design,bench,mutants,coverage`` on commit 4617c4e's RTL and
bench) caught 30 of 30 over all modules and 19 of 20 in control logic, with
107 the only survivor. The new RTL draws other mutants under the numbers 0,
26 and 109, and all were caught.

Coverage misses
---------------

Run sf2 covered 1,416 of 1,418 lines (99.9%) and 764 of 768 branches
(99.5%). A scenario added to ``test=resets`` after it (commit f785aa8)
reaches the destroy that is given up while it clears a session. These stay
unreached, and no exclusion is listed for them:

======================================  =====================================================================
place                                   finding
======================================  =====================================================================
``tunny_output.sv:433-434``, a drop     ``drop`` is set only in the cycle after the empty beat of a failed held
without an advance                      decrypt, when the request's boundary has already entered its queue, so
                                        the head request always advances then (by reading of the RTL)
``tunny_combiner.sv:204``, an end       the length block leaves with the last AAD word of a request without
word that pads an open block after      payload, the last payload word, the first tag word or the end word, and
the lengths were sent                   the realigner sends no AAD or payload word after it (by reading of the
                                        RTL)
``tunny_reset_sync.sv:20``, the scan    only scan mode reaches it, and the interface gives no timing for a
bypass                                  reset in scan mode, so no bench run drives it
======================================  =====================================================================
