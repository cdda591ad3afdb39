Tunny-AEAD interface
====================

Tunny-AEAD takes a request header and the gathered payload of one virtio-crypto
AES-GCM request, encrypts or decrypts the payload with the key of the request's
session, appends or checks the 128-bit tag, and returns one used-ring completion
for each request, in request order. This document gives everything that is
visible at the ports and registers, and is the reference for the testbench.

Clocks and resets
-----------------

=========  ==============  ======================================================
port       period          domain
=========  ==============  ======================================================
``clk``    640 ps          every port except APB
``pclk``   4 ns or longer  APB, asynchronous to ``clk``
=========  ==============  ======================================================

``rst_n`` and ``presetn`` are active low and may be asserted and released at
any time. Each is taken through a two-flop synchronizer of its own clock, so
the reset acts from the second rising edge of its clock at which the pin is
seen low until the second rising edge at which it is seen high. Every register
is reset synchronously. Minimum lengths are 8 cycles of ``clk`` for ``rst_n``
and 4 cycles of ``pclk`` for ``presetn``, with both clocks running.

While the core reset acts, ``hdr_ready``, ``in_tready``, ``ack_ready``,
``out_tvalid`` and ``cpl_valid`` are low, from at most three ``clk`` edges after
``rst_n`` falls until at least two edges after it rises. ``apb_pready`` is low
while the APB reset acts and in the ``pclk`` cycle after it ends. An access
whose setup phase falls inside the APB reset stays in its access phase until
``apb_pready`` is high, and is then answered and carried out as if it had
started after the reset.

A core reset empties the data path, every queue and the completion orderer,
drops every request that has been accepted, and clears the valid bit of every
session. SRAM contents are kept but are not used until a session is loaded
again. A key load in progress is restarted from the APB key words once the
reset ends while the APB side still holds its request. A load whose
acknowledgment the APB side has already taken is not restarted, and its
session is left invalid like the others, although STATUS.busy can still read
high after the reset. ``rst_n`` is also
the reset of the gather and scatter DMAs and of the ring manager, so no
partner continues a request across it.

An APB reset clears the APB registers and drops a key load in progress. A load
that the core has not finished when the reset reaches it is abandoned and its
session stays invalid. A load that the core finished within about 3 ``clk``
cycles of the APB reset keeps its key and is valid. Error counters live in the
core domain and are cleared only by ``rst_n``.

Ports
-----

====================  =====  =====  ====================================================
port                  dir    width  use
====================  =====  =====  ====================================================
``hdr_valid``         in     1      header beat valid
``hdr_ready``         out    1      header beat accepted when both are high
``hdr_data``          in     128    header beat
``hdr_last``          in     1      last beat of a header
``in_tvalid``         in     1      payload beat valid
``in_tready``         out    1      payload beat accepted when both are high
``in_tdata``          in     64     payload bytes, lane 0 in bits 7:0
``in_tkeep``          in     8      byte enables
``in_tlast``          in     1      last beat of a request
``in_tuser``          in     2      section code
``out_tvalid``        out    1      output beat valid
``out_tready``        in     1      output beat taken when both are high
``out_tdata``         out    64     output bytes, lane 0 in bits 7:0
``out_tkeep``         out    8      byte enables, contiguous from lane 0
``out_tlast``         out    1      last beat of a request
``out_tuser``         out    3      section code (1:0) and error flag (2)
``ack_valid``         in     1      write acknowledgment valid
``ack_ready``         out    1      high whenever the core is out of reset
``ack_id``            in     16     request id of the acknowledged request
``cpl_valid``         out    1      completion valid
``cpl_ready``         in     1      completion taken when both are high
``cpl_data``          out    64     completion
``apb_psel``          in     1      APB select
``apb_penable``       in     1      APB enable
``apb_pwrite``        in     1      APB write
``apb_paddr``         in     12     APB byte address
``apb_pwdata``        in     32     APB write data
``apb_prdata``        out    32     APB read data
``apb_pready``        out    1      APB ready, low only in and just after the APB reset
``apb_pslverr``       out    1      APB error
``clk``               in     1      core clock
``rst_n``             in     1      core reset, active low
``pclk``              in     1      APB clock
``presetn``           in     1      APB reset, active low
``scan_mode``         in     1      test mode, low in operation
``scan_en``           in     1      scan shift enable, low in operation
``scan_in``           in     16     scan chain inputs
``scan_out``          out    16     scan chain outputs
====================  =====  =====  ====================================================

Every interface is valid/ready: a beat moves in a cycle in which valid and
ready are both high, valid never depends on ready, and a valid beat and its
data are held until taken. Every port is registered at the boundary.

Request header
--------------

A header is the sequence of ``hdr_data`` beats up to and including the beat
with ``hdr_last`` high. A well formed header has two beats.

==========  ========  =============================================================
beat        bits      field
==========  ========  =============================================================
first       95:0      IV, its first byte in bits 95:88
first       104:96    session, 0 to 511
first       105       direction, 0 encrypt, 1 decrypt
first       127:106   reserved, ignored
last        15:0      request id
last        31:16     AAD length in bytes
last        55:32     payload length in bytes
last        79:56     tag offset in bytes
last        127:80    reserved, ignored
==========  ========  =============================================================

The header has a fault when it has other than two beats or when the tag offset
differs from the AAD length plus the payload length. A one-beat header takes
the fields of both rows from its single beat, and a longer one takes them from
its first and last beats.

At most 64 requests are outstanding, counted from the acceptance of the last
header beat to the acceptance of the completion. ``hdr_ready`` is low while
64 are outstanding and in the cycle after the completion that ends it. With
fewer, it is otherwise low only while the payload of an accepted request has
not all been taken.

Payload
-------

Each request has exactly one payload: the ``in_*`` beats up to and including
the one with ``in_tlast`` high, in the order of the headers. It holds the AAD
section, then the payload section, then on a decrypt the 16-byte tag section,
each of the lengths that the header gives. A beat carries one contiguous run of
bytes of one section and may start at any lane. Beats without any byte enable
carry no data and may stand anywhere; their section code is ignored. A request
with no input bytes (an encrypt with both lengths zero) sends a single beat
with ``in_tkeep`` zero and ``in_tlast`` high. Beats may be offered before their
header is accepted; they are taken after it.

==============  ============
``in_tuser``    section
==============  ============
01              AAD
00              payload
10              tag
11              not used
==============  ============

The payload of a request with a good header and a valid session has a format
fault at the first beat that

* carries bytes of another section than the first unfinished one of its
  request, or bytes after every section is complete,
* carries bytes with section code 11,
* has byte enables that are not contiguous,
* carries more bytes than remain in its section,
* has ``in_tlast`` high while a section is incomplete.

The request is cut at that beat. The beat and every later beat up to
``in_tlast`` are taken and dropped.

A payload beat of a request whose header has been accepted is taken only once
the engine holds the key stream for the beat's bytes and the masked counter
block of the tag, so ``in_tready`` can stay low at the start of a request and
while the key stream is behind. A request that is rejected (below) is taken at
full rate, after a pause of up to three cycles behind its first two beats, and
dropped.

Cipher
------

The key, its length and the hash subkey H = AES(K, 0^128) come from the session
table. The pre-counter block is J0 = IV || 0^31 || 1. Payload block i (from 1)
is XORed with AES(K, inc32^i(J0)), where inc32 adds one to the last 32 bits
modulo 2^32; a last partial block uses the leftmost bytes. GHASH runs over the
AAD zero-padded to whole blocks, the ciphertext zero-padded to whole blocks,
and the block of the AAD and ciphertext lengths in bits, 64 bits each. The tag
is T = GHASH xor AES(K, J0), 128 bits. The ciphertext is the output of an
encrypt and the input of a decrypt. A decrypt passes only when all 128 bits of
T equal the received tag. This is GCM as defined in "Recommendation for Block
Cipher Modes of Operation: Galois/Counter Mode (GCM) and GMAC", sections 6 and
7, with a 96-bit IV and a 128-bit tag.

Bytes map to blocks in stream order. Lane 0 of the first beat of a section is
byte 0 of its first block, the most significant byte in the Recommendation's
notation.

Output stream
-------------

Output is in request order. Each request gives its sections in order, each
section starting in a new beat and packed from lane 0, so that only the last
beat of a section is partial. Every beat carries at least one byte, except the
single empty beat of a request that writes no byte. Exactly one beat of each
request has ``out_tlast`` high, and ``out_tuser[2]`` is its error flag, high
when the status is not OK. ``out_tuser[2]`` is low on every other beat.

=============  ============
``out_tuser``  section
=============  ============
x01            AAD
x00            plaintext or ciphertext, and the empty beat
x10            tag
=============  ============

=================================  ==========================================================
request                            output
=================================  ==========================================================
encrypt, passes                    AAD, ciphertext, then the tag in two full beats (bytes 0-7, 8-15)
decrypt, held, passes              AAD and plaintext, released after the verdict
decrypt, held, fails               one empty beat, error flag high
decrypt, streamed                  AAD and plaintext as they come, verdict as the error flag of the last beat
decrypt without AAD or payload     one empty beat, verdict as its error flag
rejected (header fault, INVSESS)   one empty beat, error flag high
cut (format fault)                 whole words of the request forwarded before the fault, then one empty beat with the error flag high; a held decrypt forwards nothing
=================================  ==========================================================

A decrypt is held when ceil(AAD / 8) + ceil(payload / 8) is at most 1024, and
streamed otherwise. Once a held decrypt's verdict is out and it passes, its
beats follow one a cycle while ``out_tready`` is high, except that one idle
cycle can follow its first beat when the request before it gave a single
empty beat. A failed held decrypt keeps the output for up to four cycles after
its empty beat, while its words are dropped. In a cut request, a word that ends its section before the
fault is forwarded, partial or not; the other bytes that did not fill an
eight-byte word are dropped.

From the last payload beat taken to the first tag beat (encrypt), the beat that
carries the verdict (streamed decrypt), or the first released or empty beat
(held decrypt), at most 12 cycles pass, counted from the cycle in which the
last payload beat is taken to the first cycle in which the measured beat is
valid, provided that every earlier request's ``out_tlast`` beat has left
before this request's first payload beat is taken and ``out_tready`` stays
high from then on.

Completion
----------

=========  ===============================================
bits       field
=========  ===============================================
15:0       request id
23:16      status
24         streamed decrypt
31:25      zero
63:32      length written: the bytes of the request's output beats
=========  ===============================================

==========  =====  =========================================================
status      code   cause, in order of precedence
==========  =====  =========================================================
ERR         1      header fault
INVSESS     4      session not loaded when the request read it
ERR         1      format fault in the payload
BADMSG      2      tag mismatch on a decrypt
OK          0      none of the above
==========  =====  =========================================================

Bit 24 is set in the completion of a decrypt that was streamed (section Output
stream) and not rejected. Part of its plaintext can have left before the
verdict, so the driver must treat the destination as unverified whatever the
status.

======================================  ============  ======
request                                 status        bit 24
======================================  ============  ======
encrypt                                 OK, ERR       0
decrypt, held, passes                   OK            0
decrypt, held, fails                    BADMSG        0
decrypt, held, cut (format fault)       ERR           0
decrypt, streamed, passes               OK            1
decrypt, streamed, fails                BADMSG        1
decrypt, streamed, cut (format fault)   ERR           1
decrypt without AAD or payload          OK, BADMSG    0
rejected (header fault, INVSESS)        ERR, INVSESS  0
======================================  ============  ======

A streamed decrypt that is cut in its first beat writes no byte and still has
bit 24 set.

The scatter DMA returns one acknowledgment per request on ``ack_*``, after the
request's ``out_tlast`` beat, in any order, naming the request id. An
acknowledgment is applied to the oldest outstanding request with that id whose
``out_tlast`` beat has left and which has no acknowledgment yet. An
acknowledgment that matches no such request is dropped and counted. Completions
are released in request order, each once its own acknowledgment has been taken.
Request ids of outstanding requests should differ; with equal ids the rule
above still gives a defined outcome.

APB registers
-------------

Accesses have no wait states, except one whose setup phase falls inside the
APB reset (section Clocks and resets). ``apb_paddr[1:0]`` is ignored. Reads of
write-only registers return zero.

=======  ===============  =====  ===============================================================
offset   name             type   content
=======  ===============  =====  ===============================================================
0x000    KEY0 to KEY7     W      key words, KEY0 at 0x000, KEY7 at 0x01C; key byte 4n in bits 31:24 of KEYn
0x020    LOAD             RW     8:0 session, 17:16 key length (0: 128, 1: 192, 2: 256 bits), 20 destroy; other bits read as zero
0x024    STATUS           R      0 busy
0x030    ERR_COUNT        R      15:0 requests completed with ERR
0x034    BADMSG_COUNT     R      15:0 requests completed with BADMSG
0x038    INVSESS_COUNT    R      15:0 requests completed with INVSESS
0x03C    STRAY_ACK_COUNT  R      15:0 acknowledgments that matched no request
=======  ===============  =====  ===============================================================

A write to LOAD starts a key load of its session with the key in KEY0 onwards,
or, with bit 20 set, only invalidates the session. STATUS.busy is high from
that write until the core has finished and the handshake between the clocks
has returned. A key load waits neither for requests in flight nor for the
output: its subkey is computed ahead of the blocks of every request, so
STATUS.busy falls as soon with ``out_tready`` held low as on an idle block.
A write to KEYn or LOAD while busy, a key length code of 3, a
write to a read-only register and any access to an unlisted offset are
answered with ``apb_pslverr`` and change nothing. A counter that reaches
0xFFFF holds that value under further events until the core reset, so a driver
that reads at intervals never sees a count that has wrapped. The counters are
copied to the APB clock continuously in Gray code, which changes one bit for
each event and none at saturation. A request is counted when its ``out_tlast``
beat leaves, and a stray acknowledgment when it is taken. A read shows every
count made at least 3 ``clk`` and 4 ``pclk`` cycles before the end of its
setup phase.

A key load clears the session's valid bit, computes H = AES(K, 0^128), writes
the key and H together, then sets the valid bit. A request reads the valid bit,
key length, key and H of its session in one access, and uses them for all of
its work. A request that reads its session before the load clears the bit uses
the old key; one that reads it while the load runs is rejected with INVSESS;
one that reads it after the bit is set uses the new key and H. Requests never
see a new key with an old H.
