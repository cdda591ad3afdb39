First bench on the whole RTL
----------------------------

The first sign-off run of lock, design and bench on the whole RTL (run b1,
RTL of commit 69c8d92 with the working changes of that hour) passed 13 of 16
items. Two runs of ``test=random`` stopped on the bench's own check of the
header port::

    BENCH FAIL header beat accepted while 64 requests are outstanding

The parser's header skid and header queue took headers that had no orderer
slot yet, so up to 67 requests were outstanding. ``test=latency`` printed
``FIGURE tag_latency_cycles 392``. Encrypts without AAD, empty requests and
decrypts with only a tag section showed 40 to 48 cycles, because the payload
skid took the one or two beats of such a request before its J0 had arrived;
the 392 cycles came from a streamed decrypt queued behind a failed held
decrypt whose 512 words were skipped one a cycle.

The skid buffer now takes an allow for the next cycle into its registered
ready. The payload port uses it for the realigner's admission, and the
header port for a count of requests from their last header beat to their
completion, which closes it at 64. The release buffer drops a failed held
request's words in one step. Run b2 (commit 5cff8a2) passed all 16 items.

=================================  ======  ======  ======
figure                             goal    b1      b2
=================================  ======  ======  ======
enc128_beats_per_kcycle            >= 990  1000    1000
dec128_beats_per_kcycle            >= 990  996     996
enc256_beats_per_kcycle            >= 660  666     666
tag_latency_cycles                 <= 12   392     11
alternating_beats_per_kcycle       \-      996     996
=================================  ======  ======  ======

The mutant check then passed (run m1, commit 07b3bad): the bench caught
enough of the 30 drawn mutants and of the 20 in control logic, with seven
survivors listed in the closing section of ``index.rst``.
