Mutant survivors of the digit queue and the output stage
--------------------------------------------------------

The complete run sf2 left mutants 0, 26, 90, 107 and 109 alive. Numbers 0,
26 and 109 change only the writes and contents of the fourth entry of the
combiner's GHASH digit queue, and no bench run wrote that entry. Number 90
delays the output stage's move to the next request after a failed held
decrypt, and number 107 lets the completion status register capture in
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

Mutant 107 holds ``port_done`` at 1 as the condition of ``if (port_done)``
in the logic of ``done_status`` in ``tunny_output``, so ``done_status``
loads from the output skid in every cycle instead of only in the cycle of a
port handshake with ``out_tlast``. The mutation hits only the multiplexer of
``done_status``. In the mutated netlist of sign-off the select of that
multiplexer is ORed with the mutant's select bit, and ``done_bytes`` and
``done_slot`` keep ``port_done`` as their enable. The proof applies the same
change to a copy of ``tunny_output`` by ``sed``, and it stops if the
pattern no longer matches.

The orderer reads ``done_status`` only while ``done_valid`` is high. It goes
into the completion SRAM write, whose write enable is ``done_valid``, and
into the error counter events, each of which is ANDed with ``done_valid``.
``done_valid`` is ``port_done`` delayed by one cycle, so whenever it is high
both designs hold the value loaded in the ``port_done`` cycle.

``make formal-report`` proves with SymbiYosys that the mutant is equivalent
at the block's ports, and ``make formal`` runs it with the other proofs. A
whole-block miter would hold the AES engine and 17 SRAMs twice, so the proof
is cut at the boundary between the output stage and the orderer into two
miters.

1. ``tunny_output`` against the mutated copy. Every output is equal in every
   cycle, apart from ``done_status``, which is equal in every cycle in which
   ``done_valid`` is high.
2. Two copies of ``tunny_orderer`` with the same inputs, except that the
   second copy takes other free values of ``done_slot``, ``done_status`` and
   ``done_length`` while ``done_valid`` is low. Every output is equal in
   every cycle. This allows more than mutant 107 needs, since only
   ``done_status`` differs there.

Each miter holds two copies of its unit, whose inputs are free. The copies
start from the same state, which is otherwise free, and no reset is
assumed. In the first miter ``done_status`` may start apart while
``done_valid`` is low. A script pairs every flop of one copy with the flop of
the same name in the other, assumes each pair equal in the first cycle and
asserts it equal in every cycle, with ``done_status`` left out. It stops on
a flop without a counterpart. With every pair asserted, one step of
induction closes, and the outputs are compared directly as well. The
engine is k-induction on smtbmc with z3 at depth 2.

=============  =======================================================  ======  ==========================================
task           design                                                   result  time and step
=============  =======================================================  ======  ==========================================
``output``     ``tunny_output`` against mutant 107, 53 flop pairs       PASS    1 s
``orderer``    two orderers, report values apart while ``done_valid``   PASS    3 s
               is low, 98 flop pairs
``inverted``   a copy that loads ``done_status`` in every cycle         FAIL    ``done_status_equal`` at step 1, 1 s
               except that of ``port_done``
``counted``    a copy that counts an error report without               FAIL    the copy's ``count_event`` at step 1, 3 s
               ``done_valid``
=============  =======================================================  ======  ==========================================

``make formal-report`` takes 4 s, and ``make formal`` now takes 41 s in all.
``make formal-cases`` runs the two bad cases, which must end in a
counterexample on the named assertion, and takes 13 s with the other cases.
The bad cases show that the assumptions leave room for a difference to reach
the checked registers and outputs.

The proof rests on the following stand-ins and conditions.

- The clock gates are replaced by enable flops on ``clk``, and ``scan_en``
  is held low, as in the other proofs. Scan shift is not covered.
- The three 64x64 SRAM wrappers of the orderer are replaced by a stub whose
  read data is a free value in every cycle, the same in both copies. The
  miter asserts that both copies give each SRAM the same enables, and the
  same address and data with each enable. The macro registers its read
  data, so equal accesses give equal read data, whatever the macro does
  otherwise.
- The orderer's two slot checks are immediate assertions about its inputs,
  which free inputs break. They are removed from both copies and not
  assumed.

The two results compose to equality at the block's ports. In
``tunny_aead``, ``done_valid``, ``done_slot``, ``done_status`` and
``done_length`` of the output stage go only to the orderer, and no other
unit reads them. Take the original block and the mutant from the same
state, with the same inputs, and suppose that at the start of a cycle every
flop and SRAM row is equal in the two, except ``done_status`` while
``done_valid`` is low. Because each miter starts from every such state and leaves every input
of its unit free, it covers that cycle for any values that the rest of the
block supplies. The orderer then gives equal outputs and next state by the
second result, and the output stage gives equal outputs apart from
``done_status`` and an equal next state by the first. The rest of the
block, with equal flops and inputs, does the same. The flattened RTL of the
block has no combinational loop (Yosys ``scc`` found none, with the macros
and standard cells as black boxes), so these equal values are the only
solution of the cycle, and the condition holds again in the next one. By induction from the
common start, every port of the block is equal in every cycle.

Mutant 107 is therefore proved equivalent. Sign-off does not read the
proof, so it still reports number 107 as a survivor. IC3 (``abc pdr`` with
``aigsmt z3``) proved the first miter in 31 s but had not finished the
second at the 300 s timeout. A first version of the second miter modelled
the SRAMs as arrays of flops, and its k-induction took 3.5 minutes, so the
SRAMs were replaced by the stub.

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
depth 20 without strengthening invariants, and its base case was still running
when it was stopped at 10 minutes, so the bound rests on IC3 alone.
