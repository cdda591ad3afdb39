Mutant survivors of the digit queue and the output stage
--------------------------------------------------------

The complete run sf2 left mutants 0, 26, 90, 107 and 109 alive. Numbers 0,
26 and 109 change only the writes and contents of the fourth entry of the
combiner's GHASH digit queue, and no bench run wrote that entry. Number 90
delays the output stage's move to the next request after a failed held
decrypt, and number 107 lets the completion report registers capture in
every cycle.

The fourth digit entry
~~~~~~~~~~~~~~~~~~~~~~

The queue takes up to two digits a cycle, and only while it holds at most
two, so the fourth entry is written only if two digits are waiting, GHASH
takes none in that cycle, and two more enter. ``make formal`` proves with
SymbiYosys that this never happens. The proof is an unbounded one (IC3 with
``abc pdr``), so no depth has to be argued. Counterexample traces are
replayed with z3.

The cut holds the combiner, GHASH and the tag unit as they are in ``rtl/``,
and leaves every other input free. The clock gates are replaced by enable
flops on ``clk`` before the proof, with ``scan_en`` held low. The
realigner's word stream and the subkey push are constrained as follows.

============================================  ===============================================================
assumption                                    source in the RTL
============================================  ===============================================================
reset in the first cycle, free after it       all three units share ``rst``, and the checker resets with them
``word_kind`` is never 3                      the realigner writes only start, end and data words into its slots
start, data words, end, in that order         ``start`` needs ``!open && !end_due``, data words need ``open``, and the two slots are read in order
a rejected request has no data words          ``drop`` is set at ``start`` when ``desc_reject`` is not 0, and only ``merge`` writes data words
sections follow AAD, payload, tag             ``first_section`` and ``next_section`` from the start word's lengths, and ``section`` changes only with a word marked ``sec_last``
no data word after the tag section            ``finished`` makes every later beat a format fault, which drops the rest
the subkey push needs ``h_ready``             ``sreq_ready`` in ``tunny_aead`` includes ``h_ready``
a start word comes at least one cycle after   ``h_valid`` and ``desc_valid`` are the same session-table handshake. The descriptor
its own subkey push                           queue and the realigner's slot register put two cycles between them, and one is assumed
============================================  ===============================================================

The subkey push is free apart from the last two rows, so the checker also
allows pushes that no request uses. The keystream, tag mask, release buffer,
output stage and result handshakes are free inputs.

The proof shows two properties: the queue never has to hold more than three
digits, and GHASH is ready whenever two or more digits wait. A full result
store stalls only a last digit, and then no digit waits behind it. The two
requests whose S values fill the store also fill the two-entry summary
queue, so the combiner cannot take the end word of the stalled request, and
no digit of a later request can enter. The subkey of a request is loaded
before its first digit, because it is pushed ahead of the start word.

=====================================  =======  =======  ===============================
task                                   queue    result   time and step
=====================================  =======  =======  ===============================
proof                                  four     PASS     14 s
subkey after the start word            four     FAIL     fourth entry written at step 3
``prove``                              three    PASS     10 s to 43 s over three runs
``cover``, depth 12                    three    PASS     five covers, steps 4 to 10
``late``, subkey after the start word  three    FAIL     queue of four at step 3, 7 s
``limit``, a bound of two digits       three    FAIL     three digits at step 4, 7 s
=====================================  =======  =======  ===============================

The covers show that the constraints leave the interesting traffic. They
reach three digits queued, the third entry written as the second digit of a
cycle, a GHASH stall with one digit waiting, a last digit taken while S
waits for the tag unit, and a tag verdict with two digits queued.
``make formal-cases`` runs the two bad cases and passes only when both end
in a counterexample. Either target fails when a task ends in an error, a
timeout or an undecided result.

The fourth entry is therefore logic without a function. The queue now has
three entries and a two-bit count, since the proof bounds the count at
three. The shift into the top entry could never be enabled, so the shift now
takes priority over the second write. Because the two are exclusive, this
lets the shift path of the top entry fold away, and no new unreachable logic
is left behind. The ports are unchanged.

A failed held decrypt and the next request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 90 inverts ``drop`` in the output stage's advance condition. A failed
held decrypt leaves its empty beat, and its words are dropped in the next
cycle. The design moves to the next request in that cycle, but the mutant
moves a cycle later. No latency limit of the interface catches this, because
the 12-cycle limit holds only while the output is not busy with an earlier
request, and it does not say how long a failed held decrypt keeps it busy.

The expected timing is taken from the plan, section Release buffer, where a
failed held decrypt's words are dropped in one step. The output then spends
two cycles on such a request, one for the empty beat and one for the drop.
A request whose input ended more than 12 cycles before that empty beat has
its verdict, so its first beat must leave at most two cycles after it. The
interface does not state this rule yet.

``test=held`` now ends with eight failed held decrypts of 8 to 24 bytes,
sent while ``out_tready`` is held low for 300 cycles and then released. The
first three gaps between their empty beats are one cycle, from the beats
already in the output registers, and the rest are two cycles on the RTL and
three on the mutant. The mutant fails the bench::

    BENCH FAIL dec s17 aad 0 pay 16 bad tag: empty beat 3 cycles after a failed held decrypt, more than 2

The completion report capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 107 forces the enable of ``done_status``, ``done_bytes`` and
``done_slot`` in ``tunny_output``, so they load from the output skid in
every cycle instead of only in the cycle of a port handshake with
``out_tlast`` (``port_done``). The orderer reads these registers only while
``done_valid`` is high. It uses them for the completion SRAM write (write
enable ``done_valid``), the done flags (the slot decode is taken only with
``done_valid``) and the error counter events (each is ANDed with
``done_valid``). ``done_valid`` is ``port_done`` delayed by one cycle, so in
every cycle in which the registers are read, both designs hold the values
loaded in the ``port_done`` cycle before. In every other cycle the values
are unused. No input sequence can tell the two apart. Sign-off still counts
number 107 as a survivor, and it is listed here as equivalent. This rests
on reading the RTL. No equivalence proof of the mutant was run.

Results
~~~~~~~

Run mf1 is the three-entry queue with the bench of sf2. Run mf2 adds the
failed held decrypt check, and its mutants took 723 s. Both are ``signoff run`` with lock, design,
bench, mutants and coverage on the working tree. The mutant draw depends on
the design, so after the change numbers 0, 26 and 109 name other mutants,
all of which are caught.

===  ======================  ==========================  ==================  ===========  ===========
run  change                  all modules                 control logic       survivors    coverage
===  ======================  ==========================  ==================  ===========  ===========
sf2  none                    28 of 30, 1 equivalent      17 of 20            0, 26, 90,   1,416 of 1,418 lines,
                                                                             107, 109     765 of 768 branches
mf1  three digit entries     30 of 30, 2 equivalent      18 of 20            90, 107      1,416 of 1,418 lines,
                                                                                          765 of 768 branches
mf2  failed held decrypts    30 of 30, 2 equivalent      19 of 20            107          1,416 of 1,418 lines,
                                                                                          765 of 768 branches
===  ======================  ==========================  ==================  ===========  ===========

Two mutants over all modules are set aside by the sign-off rule in each
run. Not run: the flow, equivalence of a netlist, and the gate-level bench
on the three-entry queue. A cut through the parser and realigner was also
tried on the four-entry queue, so that their word stream would need no
assumptions, but IC3 had not finished when it was stopped at 15 minutes. A
k-induction of the three-entry cut on smtbmc with z3 did not close at
depth 20 without helper properties, and its base case was still running
when it was stopped at 10 minutes, so the bound rests on IC3 alone.
