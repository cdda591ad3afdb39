Design review
=============

The plan was reviewed before the RTL by reviewers who had no part in it and
who worked concrete cases through it. A second set of cases was worked on the
plan afterwards. Each row gives the failing case, its severity, the fix taken
into Tunny-AEAD design specification and Tunny-AEAD interface and the run that
covers it. Bench runs are named by their plusargs (``test=...``).

First review
------------

===  ========  ==========================================================  ==========================================================  ==========================
row  severity  failing case                                                fix                                                         covered by
===  ========  ==========================================================  ==========================================================  ==========================
R1   high      With 5 units, AES-128 blocks after AES-256 ones meet a      A block enters only into a slot that is empty as it         ``test=mix``; assertion in
               returning block in unit 0; one block is lost and its       reaches unit 0 and keeps it for all its laps.               ``tunny_aes_ring``
               credit never returns.
R2   high      A request cut short after 80 of 100 bytes leaves issued     Every request pops exactly its issued key-stream blocks     ``test=faults``
               key stream behind, so every later request is off by        and its J0 mask, used or not, so the rest is discarded
               two blocks with status OK.                                  in order.
R3   high      13 bytes of AAD and 8179 of payload are 8192 bytes but      A decrypt is held when ceil(AAD / 8) + ceil(payload / 8)    ``test=held``
               1025 words, one more than a half holds.                    is at most 1024, and streams otherwise.
R4   high      A reload writes K2 while valid stays set, so a request      The load clears valid, writes key and H together, then      ``test=keyload``
               in between gets K2 with the old H.                          sets valid; a request reads all of them in one access.
R5   high      A held 4 KB decrypt drains for 512 cycles while the next    One 2048-word buffer: a held request takes at most half,    ``test=mix`` (alternating
               encrypt waits, giving two thirds of a beat a cycle.        and the next request is written into the other half.        rate), ``test=held``
R6   high      The round with key XOR ahead of the S-box, MixColumns,      AddRoundKey merged into MixColumns, rk0 at entry, final     placed timing at SS,
               final-round bypass and loop mux is near 595 ps against     round into an exit register, round key preselected;         runs/ trial record
               about 530 ps; SLVT would pass 32%.                          SLVT counted from the first placement.
R7   high      One source point a bump at 50 um reads about 24 mV at       Each bump feeds its rail where its M9 straps cross under    sign-off power and ir
               1.0 times the load against 15.2 mV.                         a 16 um pad, with an M8 and M9 mesh and local straps.
R8   medium    A key load taking the next set in turn costs the next       A load borrows a free set ahead of the next request and     ``test=workload``
               request 18 to 21 ring cycles.                               costs one ring block.
R9   medium    A lone 16-byte encrypt has its payload in by cycle 3 and    A payload beat is taken only once its key stream and the    ``test=latency``
               its key stream at 26, so the tag leaves 30 cycles after.   request's J0 mask have arrived.
R10  medium    A held 4 KB decrypt showed its verdict on its last beat,    A held decrypt shows its verdict on its first released or   ``test=latency``
               521 cycles after its last payload beat.                    empty beat.
R11  medium    A core reset alone leaves the DMAs in mid-request, so       ``rst_n`` also resets both DMAs and the ring manager; the   ``test=resets``
               every later header pairs with the wrong payload.           testbench resets its partner models with it.
R12  medium    The macro band fits the 239 um core only with at least      The band is derived from the first synthesis; macros are    floorplan check in CI,
               10,600 um2 of cells, and in R0 the SRAM clock pin is 84    flipped (MX) so clock and control pins face the logic.      insertion-delay script
               um from the logic.
===  ========  ==========================================================  ==========================================================  ==========================

Second review
-------------

===  ========  ==========================================================  ==========================================================  ==========================
row  severity  failing case                                                fix                                                         covered by
===  ========  ==========================================================  ==========================================================  ==========================
S1   high      With 5 units an AES-128 block entering 2 cycles after the   A block enters only if it will leave at least one cycle     ``test=mix``; assertion in
               last AES-256 block leaves before it, so the combiner       after every block admitted before it, which keeps exits     ``tunny_aes_ring``
               swaps two key-stream blocks; two blocks can also need the  in order and one a cycle.
               exit register at once.
S2   high      An APB reset clears the key words just before the core      The core captures the key words, checks 4 cycles later      ``test=resets`` (APB reset
               writes them, so a session becomes valid with a zero key.   that the request is still high, and checks again before    at each handshake cycle)
                                                                           setting valid.
S3   medium    An encrypt with no AAD and no payload has no defined        Such a request sends one beat with ``in_tkeep`` zero and    ``test=random``,
               input framing, so the parser may hang or take the next     ``in_tlast`` high.                                          ``test=latency``
               request's payload.
S4   high      Eight key-stream credits settle at 947 beats per 1000,      The keystream queue holds 2 x ``ROUND_UNITS`` blocks.       ``test=throughput``
               against 990.
S5   medium    A lone 16-byte AES-256 encrypt or an AAD-only request       Payload beats wait for their key stream and for the         ``test=latency``
               shows its tag about 22 cycles after the last beat.         request's J0 mask (R9).
===  ========  ==========================================================  ==========================================================  ==========================

Changes to the plan
-------------------

The release buffer is one 2048-word buffer rather than two halves used in
turn. With single-port SRAMs and halves used in turn, back-to-back held 4 KB
decrypts wait for each verdict before a half can be written again, which
gives about 981 input beats per 1000 cycles against the goal of 990. With
eight word-interleaved SRAMs a write and a read collide only at a distance of
a multiple of eight words, and a held request still fills at most half of the
buffer.
