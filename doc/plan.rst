Tunny-AEAD design specification
===============================

Tunny-AEAD is the AES-GCM request engine of one virtio-crypto emulation tile
of a DPU. It is one flat level, ``tunny_aead``, in ASAP7, closed at 640 ps
(1.5625 GHz) at the slow corner (SS, 0.63 V, 100 C) with hold also checked at
the fast corner. Release 1.2 is the same design closed at 690 ps.
What is visible at its ports and registers is specified in Tunny-AEAD
interface. This document gives the structure, the internal
interfaces, the budgets, the floorplan and the clocking.

Data flow
---------

A request moves through the units in order. Every unit handles requests in
the order of their headers, so no unit reorders and no request id is needed
inside the engine.

#. The parser takes the two header beats, checks them, takes a slot of the
   completion orderer and writes the header record there.
#. The session table reads the valid bit, key length, key and hash subkey of
   the request's session in one access and passes the request on, marked
   rejected when the header has a fault or the session is invalid.
#. The request then forks to the keystream unit (key and IV), the payload
   side of the parser (lengths and direction) and GHASH (the subkey).
#. The keystream unit expands the key into a free round-key set, then issues
   J0 and the counter blocks into the AES ring. Results leave the ring into
   the keystream queue and the tag-mask queue.
#. The parser packs each section's bytes into words from lane 0 and passes
   them to the combiner, taking a payload beat only once its key stream and
   the request's masked J0 have arrived.
#. The combiner XORs payload words with the key stream, writes AAD and
   payload words into the release buffer, feeds AAD and ciphertext words to
   GHASH and keeps the received tag.
#. GHASH folds one 64-bit digit a cycle and ends each request with the length
   block. The tag stage forms T = S xor E(K, J0), compares it on a decrypt and
   forms the status.
#. The output stage reads words from the release buffer and the header record
   from the orderer, rebuilds byte enables and sections from the lengths,
   releases held decrypts after their verdict, appends the tag and reports
   each request's status and length to the orderer.
#. The orderer takes the write acknowledgments and releases completions in
   request order.

Units
-----

=====================  ===========================================================================
module                 job
=====================  ===========================================================================
tunny_aead             top: boundary, forks, clock mux, reset synchronizers
tunny_skid             two-entry buffer with registered ready, at every valid/ready port
tunny_parser           header intake and checks, payload checks, realigner, key-stream gating
tunny_session_table    512 sessions in six 256x128 SRAMs, valid bits and key lengths, key load
tunny_keystream        set management, counter issue, credits, the ring, both queues, load blocks
tunny_key_expand       one round key a cycle into one of two round-key sets
tunny_aes_ring         ROUND_UNITS round units in a loop, slot admission, exit register
tunny_aes_round        one AES round with the round key merged into MixColumns, and the final round
tunny_aes_sbox         the AES S-box
tunny_queue            queue in flops
tunny_combiner         key-stream XOR, release writes, GHASH feed, received tag, request boundaries
tunny_ghash            64-bit digit-serial GHASH
tunny_tag              tag, verdict and status
tunny_release          2048-word buffer in eight 256x64 SRAMs
tunny_output           output beats, held release, tag beats, completion report
tunny_orderer          64 slots, header records, acknowledgment match, completions, error counters
tunny_apb              APB registers, key-load request, counter copies
tunny_sram_256x128     wrapper of fakeram_256x128
tunny_sram_256x64      wrapper of fakeram_256x64
tunny_sram_64x64       wrapper of fakeregfile_64x64
tunny_clock_gate       wrapper of the integrated clock gate
tunny_clock_mux        wrapper of the APB clock mux for scan
tunny_sync             two-flop synchronizer
tunny_reset_sync       reset synchronizer with scan bypass
=====================  ===========================================================================

Wrappers are the only modules that instantiate macros or kit cells. Every
register group of 16 bits or more that has an enable sits behind a
``tunny_clock_gate``, placed beside its registers, with ``scan_en`` as its test
enable. Synthesis infers gates for the smaller groups. Data registers have no
reset; control registers are reset synchronously.

AES ring
--------

The ring holds ``ROUND_UNITS`` slots (5 as built). Each cycle every slot moves
to the next unit, which applies one round. A block enters unit 0 as
``input xor rk0`` and keeps its slot for all its laps. Unit u applies round r
of its block with a round key that was selected one cycle ahead into a
register beside the unit, from the block's key set and round number. The
AddRoundKey XOR is merged into the MixColumns XOR tree. A block whose round r
is its last (r = Nr) takes the final round, without MixColumns, into the exit
register, and its slot is empty from there on.

A block enters only into a slot that is empty as it reaches unit 0, and only
if it will leave the ring at least one cycle after every block admitted
before it. The second rule keeps exits in the order of entry and gives the
exit register at most one block a cycle. It costs cycles only when the key
length grows shorter from one block to the next. Each slot then takes a new
block every ceil(Nr / 5) laps, which is one block every 2 cycles for AES-128
(one 64-bit beat a cycle) and one every 3 cycles for AES-192 and AES-256.

Every block carries its key set, its Nr and its destination (keystream queue,
tag-mask queue or load result). The keystream queue holds 2 x ``ROUND_UNITS`` + 2
blocks (12 as built) and the tag-mask queue 4. Each has a credit counter in the keystream
unit, and a block enters the ring only with a credit of its destination. A
credit returns when its entry leaves the queue. The load result register has
one credit.

Key sets
--------

Two round-key sets of 15 round keys each are held in flops. A set is busy
from the start of its expansion until the last block issued with it has left
the ring. A request takes any free set; consecutive requests therefore use
the two sets in turn. A key load takes a free set ahead of the next request,
runs E(K, 0^128) as one block, and returns H through the one-entry load
result register. When neither set is free, the load takes the set of the
request waiting behind the one that issues blocks. That request has issued no
block, so only its round keys are overwritten. Its key is kept in a register
from its allocation and expanded again into the same set once the load block
has left the ring, and no later request is allocated meanwhile. A load
therefore never waits for key-stream or tag-mask credits, and its subkey
leaves the keystream unit at most 64 cycles after the load request. It costs
the waiting request nothing while the request ahead has about 50 cycles of
blocks left to issue.

Expansion makes one round key (four words) a cycle with one SubWord, for all
three key lengths. A request's counter blocks are issued once its set is
complete.

Counter blocks and cut requests
-------------------------------

For every request that is not rejected, the keystream unit issues exactly J0
(to the tag-mask queue) and ceil(payload / 16) counter blocks inc32^i(J0)
(to the keystream queue), in that order. The combiner pops exactly that many
key-stream blocks for the request and the tag stage exactly one tag mask,
whether the request ends normally or is cut, so a cut request's unused blocks,
including those still in the ring, are discarded in order and can never reach
the next request.

The parser counts the blocks pushed into each queue. It takes a payload beat
of request n only when the tag-mask queue has received request n's J0 and the
keystream queue has received every block that the beat's bytes fall in. The
admission acts on the port itself, through the ready of the payload skid
buffer, so that a short request is not taken into the skid before its J0. Up
to two beats wait in the skid ahead of the beat taken, so the port waits until
three key-stream blocks from the realigner's current block, or all that the
request has left, have arrived, and takes a beat of the next request once
that request's first block has arrived. The combiner then never waits for key
stream, and the tag path starts as soon as the last beat is in.

Release buffer
--------------

The eight 256x64 SRAMs form one buffer of 2048 words. Word w lies in SRAM
w mod 8 at row w / 8, so a write and a read in one cycle collide only when
they are a multiple of eight words apart; the write then goes first and the
read waits a cycle. Every request's AAD and payload words pass through it in
order. Encrypts and streamed decrypts are read as soon as they are written. A
held decrypt is read only after its verdict; when it fails its words are
dropped in one step, by moving the read pointer past them and discarding
what was prefetched. A held decrypt fills at most 1024 words, half the buffer, so the next
request always has the other half to be written into while the held one waits
or drains. This replaces the plan's two halves used in turn with a single
buffer of two halves, to let a request follow a draining one at full rate.

The combiner tells the output stage, through a four-entry queue, the number of
words that each request wrote, when the request ends. Until that count is
known every word in the buffer belongs to the request at the head of the
output stage.

Completion orderer
------------------

Slot k of 64 holds one request from its header to its completion. The
parser counts requests from their last header beat at the port to the
completion leaving the port, and closes the header port at 64, since its
skid buffer and header queue hold requests that have no slot yet. The header
record (request id, lengths, direction, held, header fault) is written into
the two 64x64 header SRAMs at intake and read by the output stage when it
starts the request. Request ids are also kept in flops for the acknowledgment
match. The output stage writes status and length into the completion SRAM
when the request's ``out_tlast`` beat leaves the port. The head slot is
released once it has both.

Internal interfaces
-------------------

Every channel is valid/ready with the rules of the ports. Fields in bits.

================================  =================================================================================
channel                           fields
================================  =================================================================================
parser to orderer, alloc          slot (from the orderer) 6, record 128, id 16
parser to session table, req      slot 6, iv 96, session 9, decrypt 1, aad_len 16, pay_len 24, hdr_fault 1
session table out, sreq           the req fields, reject 2 (0 none, 1 header fault, 2 invalid session), key_len 2, key 256, h 128
session table to keystream, load  key 256, key_len 2; result back: h 128 through the one-entry register
keystream to combiner             key-stream block 128, in order; push pulses of both queues to the parser
keystream to tag                  E(K, J0) 128, in order
parser to combiner, word          data 64, bytes 4, section 2, kind 2 (word, start, end), sec_last 1, fault 1
combiner to release               data 64
combiner to GHASH                 digit 64, first 1, last 1
combiner to tag, summary          reject 2, fault 1, decrypt 1, held 1, words 22, tag_rx 128
combiner to output, boundary      words 22
GHASH to tag                      S 128
tag to output, result             status 8, tag 128, decrypt 1, held 1, reject 2, words 22
output to orderer, done           slot 6, status 8, length 32
output and orderer, header read   read enable 1, slot 6, record 128 back a cycle later; header write 1 from the
                                  orderer, high in each cycle in which a header record is written
================================  =================================================================================

A start word carries the request's descriptor in its data: pay_len in 23:0,
aad_len in 39:24, decrypt in 40, held in 41, reject in 43:42, slot in 49:44.
Header record bits: id 15:0, aad_len 31:16, pay_len 55:32, decrypt 56,
header fault 57, held 58, and the section sizes in words, counted at intake
so that the output stage has no adder: AAD words 77:64, AAD words less one
91:78, AAD and payload words less one 113:92.

Budgets
-------

The period is 640 ps (690 ps up to release 1.2). Setup uncertainty (21 ps),
the 5% derate, and flop clock-to-output and setup leave about 480 ps of logic
and wire. The AES round
(S-box, ShiftRows wiring, MixColumns with the round key and the entry mux at
unit 0) and the GHASH digit step (64 by 128 carry-less product, reduction and
accumulate) are the deepest paths, and neither loop is pipelined. Every SRAM
read is registered before use, every port is registered, and the round key
of each unit comes from a register.

The tag latency runs from the last payload beat taken: input register 1,
realigner 1, GHASH input stage 1, the last GHASH block 2, the length block 2,
tag 1, output beat and port registers 2, 10 cycles in all. The combiner adds
no cycle, because it passes a word's digit straight to the GHASH input stage
when no digit waits in its queue. An AAD end that completes two words from
one beat puts two more digits, the second word and the AAD padding, ahead of
the payload, and payload beats that follow at one a cycle never let GHASH
catch up. The worst case is therefore 12, at the limit, for a payload that
ends in an odd word behind such an AAD (17 bytes of AAD in beats of 8, 6 and
3 bytes, ``test=latency``). The GHASH input stage XORs each digit
into its half of Y and holds the factor in several copies, so that no net in
the digit loop drives more than 16 AND terms. The words go through the release buffer
at the same time, which takes write 1, read 1, read register 1, so the last
data beat leaves in time for the tag beats.

Throughput is set by the ring. A 4 KB AES-128 encrypt takes 257 blocks, 514
ring cycles, and gives 514 output beats with its tag, so the engine has no
slack and the session read, expansion and first blocks of the next request
run during the current one. AES-256 gives two beats in three cycles.

Clocking and resets
-------------------

``clk`` drives everything except the APB registers, which run on ``pclk``.
In scan mode ``tunny_clock_mux`` clocks the APB domain from ``clk``, so scan
shift has one clock. Crossings between the clocks are the key-load request
and acknowledgment (level signals through ``tunny_sync``), the key words and
load command (held stable by the APB side while the request is high) and the
error counters (Gray-coded, one ``tunny_sync`` a bit).

The core side of a key load captures the key words when the synchronized
request rises and waits 4 cycles before it uses them, so that an APB reset
that raced the capture cannot load a cleared key. The load is abandoned, with
its session left invalid, as soon as the synchronized request is seen low
before the valid bit is set. Checking only at the capture and after the SRAM
write is not enough: an APB reset during the load followed by a new LOAD
before the second check would set the old key valid and acknowledge the new
load, which then never runs.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as tall, sized for 63% starting
utilization from the first synthesis. The SRAMs form one band along the north
edge, west to east the six session SRAMs and the release buffer as four
stacks of two, each facing its pins west into a channel for hold buffers,
flipped (MX) so that clock and control pins lie nearest the logic. The three
register files stand in the south-east corner beside the completion and
acknowledgment pins, 16.2 um in from the east edge so that they lie nearer a
column of VDD bumps. The logic fills the south band in data-flow order from
west to east. Pins: headers and payload west, output, completions and
acknowledgments east (M4), APB, scan, clocks and resets south (M5). From
release 1.3 on, every signal pin stands at its place in release 1.2
(``flow/pins.tcl`` reads the reference that the hand-off check uses), because
the pin placer moves pins with each new netlist. Signals use M1 to M7; M8
and M9 carry power only.

The size follows from the scan netlist at the floorplan (``flow/core.tcl``,
layout h3, commit 896db4e). Its standard cells at the size of their scan
twins cover 15,184 um2, about 8,232 taps 240 um2 and the SRAMs 14,747 um2,
30,171 um2 in all, so 63% asks for a core of 47,891 um2. At 1.4:1 that is
184.95 um high, 685.01 rows of 0.27 um, which round up to 686 rows
(185.22 um), and 259.31 um wide in whole sites: 48,029 um2 at 62.8%. A margin
of 1.08 um on every side gives a die of 261.47 x 187.38 um (48,994 um2),
inside the goal of 48,300 to 49,000 um2. The netlist of layout f1 needed
684.97 rows and gave a die of 48,853 um2, so the outline sits on a row
boundary and a netlist a few square micrometres larger adds a row, and a
smaller one takes one off. From release 1.4 the die is taken from the
committed outline of release 1.2 (the pin reference) and no longer from the
netlist, since the realigner's fix made a netlist 43 um2 smaller (runs ck4
and ck6) that gave a die 0.38 by 0.27 um short of it (layout w5); the
starting utilization is then what the netlist gives on that outline, 63.6%
for layout w12 of release 1.6 (run ck10). The floorplan check holds it within
a point of 63%, unless ``signoff/pending`` lists the miss, and the die to the
outline.
The two SRAMs of each
release stack stand 1.06 um apart, because the router can't reach a pin at
a shared edge.

Power
-----

VDD and VSS bumps each lie on a 50 um array over the block, the VSS array
offset by 25 um in both directions. Each bump is assumed to sit on a 16 um
pad and to feed its rail where its M9 straps cross under the pad. The grid
runs M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps of each
rail every 5.4 um, and an M8 and M9 mesh of 1.5 um straps at a 5 um pitch,
the densest that the wide-metal spacing allows. The memories have M5 and M6
straps of their own over their M4 supply pins, at 2.7 um on the register
files, and the core grid keeps 1 um clear of them. The round units needed no
straps beyond the core grid. Static IR drop is analysed at TT with the
power-virus activity and each SRAM at its typical Liberty power with 3.0,
2.0 or 1.2 mW added (estimates), and is
held to 15.2 mV (2.17% of 0.70 V), which is 19 mV at 1.25 times the load.

Clock tree
----------

The ``clk`` pin lies at the middle of the south edge. Insertion delay at SS
is at most 380 ps to every register and SRAM clock pin, with the SRAM clock
pins on the register tree. Trunks route on M5 to M7.

Every macro clock pin is driven by the clock gate of its memory's wrapper
(section Memory clock gating). Before the tree is built, each of the 20
gates is moved beside its macro's clock pin (``flow/before_clock_tree.tcl``),
and the tree builder then treats it like a register gate: the gate's clock
pin is a sink of the register tree, and the gated net gets a root buffer of
its own beside the gate, a BUFx12 or BUFx8, which drives the macro pin. The
tree builder balances the gated branch with the registers, so the macros get
no useful skew. A late macro clock would lend setup time only to the
writes, and it takes the same time from the reads, which leave the macro
218 ps after its clock, and from hold on the macro inputs at FF, where the
macros ask 50 ps.

In release 1.1 the macro clock pins were taken off the clock net before the
tree was built and each was hung afterwards on the register tree through a
BUFx12 of its own beside the nearest leaf buffer, driven from that leaf's
input net, because the tree builder had given the macros a tree of their
own, clocked well ahead of the registers. With the gates between, the
macros are no longer on the register net, and that hook has gone. Hanging
the gates' clock pins on leaf nets in the same way was tried at the clock
tree of the revision's first netlist: the wire from each leaf net to a gate
beside its macro spread the macro pins over 149 ps at SS (estimated
parasitics, run tc2), against 18 ps when the tree builder drives the gates
(run tc1).

Memory clock gating
-------------------

Every macro clock pin is driven by an integrated clock gate of its own (ICG,
a latch that is open while its clock is low, followed by an AND), which sits
in the memory's wrapper and passes an edge only in a cycle in which the
memory is read or written. The enable of each gate is the signal that already
tells the memory to act at that edge, so the access is made at the same edge
as in release 1.1 and no cycle is added.

=========================  ===========  =======================================================
memory                     clock pin    gate enable
=========================  ===========  =======================================================
session SRAMs of bank b    ``clk``      ``bank_enable[b]``: a request accepted for a session of
(key high, key low,                     bank b, or the write cycle of a key load into bank b
subkey)
release bank b             ``clk``      a write of a word to bank b, or a fetch from bank b
                                        (``bank_write || bank_fetch``, its chip enable)
orderer header low, high   ``wclk``     ``alloc``, the header record written at intake
                           ``rclk``     ``hrec_ren``, a read of the output stage's window
orderer completion         ``wclk``     ``done_valid``, the completion written by the output
                                        stage
                           ``rclk``     ``release_read``, the completion read for release
=========================  ===========  =======================================================

Each register file has a gate on each of its two clock pins, so there are
20 gates. The three SRAMs of a session bank share one enable, but each has
its own gate beside its own clock pin.

The output stage read the header records of its four-slot window in
rotation in every cycle of release 1.1, one slot a cycle, so that a record
written late is picked up within four cycles. The rotation is kept, but the
read is enabled only for the seven cycles that follow a header write (the
orderer's ``alloc``, passed to the output stage as ``hrec_write``) or a move
of the head (``advance``), and for seven cycles after reset. A three-bit
count is loaded with 7 by reset, by a header write and by a move, and counts
down otherwise, and ``hrec_ren`` is high while the count is not 0 and the
reset is not acting. An event in cycle t therefore enables the reads of
cycles t+1 to t+7, and each new event starts the count again. A record can
change only by a header write, and the window's slots change only at a move
of the head. Any four cycles without a move read every slot of the window
once, so every slot is read at least once after each change, in the same
cycle as before. Four cycles would be enough, and the other three are
margin. A read that is left out would have returned the record that the
window already holds. The register that takes the record from the register
file is loaded only in the cycle after a read.

The enable comes from the same logic as the memory's chip enable, launched
by registers on the same edge. It must reach the gate's enable pin a setup
time before the gate's clock rises, and the gate's clock arrives a gate and
a buffer delay ahead of the macro pin, so the enable has that much less time
than the chip enable has at the macro. The closest of these checks on
release 1.1's layout would be the read enable of the completion register
file, whose chip enable kept 58.3 ps at SS at 690 ps (sign-off run sx3 on
x2). At 640 ps that gate's enable misses by 5.3 ps on release 1.2's layout
(run q3) and keeps 31.0 ps on the speed grade's first layout (run su1),
where the gate's clock pin leads the macro pin by about 60 ps. Sign-off times the enable into each gate
as a clock gating check in both modes. The gate's latch holds the enable
through the high phase of the clock, so a late change of the enable cannot
give the macro a short pulse.

The gate is placed beside its macro's clock pin (section Clock tree). The
memory gates are ICGx5 cells (2.1 fF on the clock pin, 52 to 56 ps into a macro pin and a few
micrometres of wire at SS), chosen in the RTL by the ``MACRO`` parameter of
``tunny_clock_gate``, because the platform bars every ICG cell from
synthesis and repair. The register gates stay ICGx1. The macro pin must be
clocked with the registers around it and at most 380 ps after the ``clk``
port at SS, with the 5% derate, and hold into the macros is read again at FF
on the built tree, since the macros ask 50 ps of hold on their inputs.

In ``shift`` the test enable of every gate is ``scan_en``, as for the
register gates, so each gate passes every edge and the memories are
clocked as in release 1.1, with enables and addresses taken from the
chains. Memory contents are therefore lost during scan shift, which
release 1.1 also did. In capture cycles the functional enable acts. The
memory gates are clocked by ``clk`` and ``scan_mode`` does not reach
them, because ``tunny_clock_mux`` switches only the APB domain's clock. A
change of ``scan_mode`` therefore cannot give a memory gate a runt edge, and
the gates add nothing to the SV-265 reports (section Synthesis warnings).
A change of ``scan_en`` while ``clk`` is high is held off by the latch until
the clock is low.

The gates have no reset. While the core reset acts, every enable source is
held in reset or is computed from registers that are, so each enable is low
from the first edge of the reset on and every memory is left unclocked. The
first edge of the reset can still pass one access, as in release 1.1. An
APB reset reaches the session table only through the key-load request, which
is synchronized to ``clk``. A load that is abandoned while it settles or
clears writes nothing, and the session gates stay closed. A load abandoned
later, once its key is being sent for the subkey, still writes its row and
then leaves the session's valid bit clear, as in release 1.1, and the gates
open for that one write.

While its gate is closed a memory keeps its contents, and its read data
output keeps the last word read. In release 1.1 the output went unknown
after a clock edge without a read. No user takes read data other than in
the cycle after its read, so the held word is never used.

Release bank writes and reads follow the same rule as before. A write and
a fetch of one bank in one cycle cannot occur, because the fetch waits a
cycle, so the bank's gate passes one edge for the write. A held decrypt that
drains while the next request writes opens the gate of each bank in the
cycles in which that bank is written or fetched. A dropped decrypt moves
the read pointer without an access and opens no gate. In a register file
the read and write gates are separate, and a read of the row that is
written at the same edge returns the old data, as in release 1.1.

Register clock gating
---------------------

Registers that hold their value in most cycles are clocked through a gate
whose enable covers every cycle in which any of their bits can change, the
synchronous reset included, so that each gate only removes edges at which
the register would have kept its value. The revision adds these gates to
release 1.1's, where the power record of release 1.1's workload showed
registers clocked in every cycle with their outputs almost never changing:

============================================  ==================================================
registers                                     gate enable
============================================  ==================================================
session valid bits and key lengths            reset, or the load states ``LOAD_CLEAR`` and
(1,536 flops)                                 ``LOAD_CHECK``
orderer slot flags ``busy``, ``done``,        reset or an allocation, with the release, the
``acked`` (one gate each)                     completion or the acknowledgment of a slot
output stage's header record and its slot     the cycle after a header read
output entries of the parser's header and     an output load that takes a word (the spare entry
payload skids and the combiner's release      or an accepted input)
skid
============================================  ==================================================

With the last gate, a skid's output entry keeps its last word while the skid
is empty, where release 1.1's followed the input. Every user of those three
skids reads the data only with its valid (``HOLD_EMPTY`` of ``tunny_skid``).
The skids that drive ports (``out_t*`` and ``cpl_data``) keep release 1.1's
enable, so the data at every port is the same in every cycle. The AES ring's
slot registers and GHASH's factor were gated already in release 1.1, and the
ring's round-key registers, which reload in most cycles with an unchanged
key, are left as they are, because the compare that would gate them would
sit on the ring's admission path, which was not timed. ``make gate-share`` counts the flops behind a
clock gate (``scripts/gate_share.py``).

Timing repair
-------------

Timing is repaired in four places. After the placement's electrical repair,
setup is repaired with ideal clocks and placement parasitics, so that the
placed design meets the period at SS before the tree (``flow/after_resize.tcl``).
It aims 20 ps past zero, because detailed placement and the estimate that
CI's placed check reads can differ from the repair's own view by several ps.
After the tree, with port budgets counted from the built tree, setup and hold
are repaired in ``func`` (``flow/after_clock_tree.tcl``), and a stage of its
own repairs hold and slews in ``shift`` (``flow/shift_repair.tcl``). On the
routed database, a last stage extracts the layout as sign-off does (OpenROAD
on the DEF, ``scripts/extract.tcl``), times both modes at SS and FF, and
repairs hold up to 10 ps in both modes, with LVT and RVT buffers only
(``flow/eco.tcl``). It extracts again after every round. It legalizes the new
cells alone and reroutes only their nets, touches no clock net, and leaves the
database as it was when nothing misses. Because the stage reads sign-off's
parasitics, its margins are sign-off's to within a ps: on u1 it read +10.5 ps
of hold at FF where sign-off read +9.8 ps at a session SRAM's write data. It
stops with an error when the extraction writes no parasitics or fewer nets
than the layout routes, and when a setup or hold slack of either mode is
below 0 at either corner after its last round (three rounds,
``ECO_ROUNDS``). Ends that meet hold by less than the 10 ps margin are noted
in its report, and the repaired database is written.

CI times the placed and the routed layout again, one session for each mode
and corner (``scripts/layout_slack.tcl``): the placed layout on placement
estimates with ideal clocks, the routed layout on its extraction as sign-off
extracts it. A negative slack fails the step unless ``signoff/pending`` lists
its key, which names the stage, check, mode and corner (such as
``routed_hold_shift_FF``). Only setup is judged on the placed layout, because
hold is repaired after the tree.

Speed grade 1.5625 GHz
----------------------

Release 1.3 is the 1.5625 GHz grade of release 1.2: ``clk`` runs at 640 ps
at SS (0.63 V, 100 C) with hold at FF, on release 1.2's RTL, bench, outline,
macro places and pin places. The core period is one variable of the
``func`` constraints (``core_period``), and the crossing and reset bounds
follow it. APB stays at 250 MHz and scan shift at 200 MHz. Uncertainty,
derates and port budgets are release 1.2's.

Budgets at 640 ps
~~~~~~~~~~~~~~~~~

A port's budget counts from the mean clock arrival at the registers, so the
block's share of a port path shrinks by the 50 ps that the period loses.
From an input into a register clocked at the mean, 640 - 280 - 21 ps and the
flop's setup leave about 320 ps, and about 255 ps after ``cpl_ready``
(345 ps). The tightest port ends are the enables of the register clock
gates of the port skids (``cpl_ready``, ``in_tvalid``, ``hdr_valid``). A
gate's clock pin is a sink near the top of its branch and arrived 139 ps
ahead of the mean on layout u1 (sign-off run su1, commit e9affd1), and the
gate asks about 54 ps of setup at SS, so the enable has about 81 ps
after ``cpl_ready`` and about 147 ps after the 280 ps inputs. Sign-off also
holds the registers on port paths within 5% of the period of the mean
(32 ps).

The key-load crossings keep their bound of one core period, now 640 ps.
The synchronizers and the core side's four-cycle wait count cycles, so the
argument in section Clocking and resets holds at any period, and the
crossings kept at least 379 ps of that bound on u1 (run su1).

The memory views are typical only. Their delays carry a 10% derate, and
their setup and hold checks grow by 10% as well, because a write into a
macro and its hold at FF depend on the checks, not on the delays (section
Memory clock gating gives the enable checks). Every figure on a macro pin
stays an estimate.

Starting point
~~~~~~~~~~~~~~

Release 1.2's routed layout (lp3) timed at 640 ps misses setup in ``func``
at SS by up to 23.2 ps on 955 endpoints (run q3, ``make paths`` and ``make
endpoint-classes`` with the scripts of commit 7c5c548, the classes sorted
again with those of 262677f).
Hold at FF in both modes and setup in ``shift`` do not depend on the core
period and keep release 1.2's slack. Each failing endpoint is put in the
first class that its worst path fits:

#. port budget: the path starts or ends at a port.
#. macro pin: the path starts or ends at an SRAM pin.
#. clock gate enable: the path ends at the enable of a clock gate.
#. launch flop: the launch flop's clock-to-output delay is 100 ps or more,
   and a lightly loaded flop (60 ps) alone would meet.
#. clock skew and derate: the capture clock arrives early enough that a path
   without skew would meet.
#. wire: the path's wire delays alone exceed the miss and a fifth of the path.
#. logic depth: none of these alone would mend the path.

======================  =====  =====  ======  ======  ==========  ====  =====  =====
unit                    port   macro  gate    launch  skew and    wire  logic  total
                                      enable  flop    derate            depth
======================  =====  =====  ======  ======  ==========  ====  =====  =====
``u_ghash``             0      0      0       138     155         0     39     332
ring units 0 to 4       0      0      0       52      325         0     14     391
``u_keystream``         0      0      0       19      72          0     4      95
``u_output``            0      0      4       0       61          0     0      65
``u_orderer``           3      7      1       0       25          0     2      38
``u_parser``            0      0      0       0       15          0     0      15
``u_combiner``          0      0      0       0       14          0     0      14
``u_release``           0      0      0       1       4           0     0      5
all                     3      7      5       210     671         0     59     955
worst slack, ps         -14.7  -15.2  -8.0    -19.0   -23.2       \-    -22.3
======================  =====  =====  ======  ======  ==========  ====  =====  =====

The misses are small against the paths. A failing path carries about 570 ps
of cell delay in 15 or 16 stages and about 10 ps of wire, so a speed-up of
4% of its cells covers the worst miss. The skew class sees a median skew of
-18.6 ps: launch is read late and capture early, 5% apart over about 300 ps
of insertion that the two registers share only in part. Its launch flops
are x1 and x2 scan flops at about 73 ps. The launch-flop class starts at the
GHASH operand and factor registers, the ring's state registers and the
substitution inputs, mostly x2 scan flops (158 of 210, with 49 x1) with a
median of 17 loads and up to 134 ps from clock to output. The logic-depth
class needs both a faster launch and faster gates, in GHASH (39), the ring
(14), the keystream unit (4) and the orderer (2). The gate-enable ends are
the four header-window gates of the output stage and the completion read
gate, whose clock pins lead their registers or macro pin by 91 to 118 ps.
The macro-pin ends are the orderer's ``done_slot`` writes into a register
file. The port ends are ``cpl_ready`` into the completion skid, its
``spare_valid`` register (-14.7 ps, skew -38 ps) and the enables of its two
gates (-8.1 and -7.1 ps, counted under port budget).

Fixes
~~~~~

The classes call for faster cells on paths that are already placed well,
not for new logic, so the grade is closed by the flow, with the RTL of
release 1.2 unchanged:

* Synthesis maps for the new period, and every repair stage times against
  it, because they all read the period from the same constraints. Repair
  sets the launch flops' loads apart (a buffer after a flop with many
  loads), upsizes gates on failing paths and swaps them to SLVT where
  sizing is not enough. This serves every class. It costs SLVT share,
  16.2% of the cells on the final layout u3 against 9.7% on lp3 (at most
  32%), and power, and it does not touch hold, which does not depend on
  the period.
* The enables of the port skids' gates have the least room (about 81 ps
  after ``cpl_ready``), and sizing serves them too. If a later layout
  misses them, the fix is a shorter gated branch placed by the tree's hook,
  and an RTL change (enables from the registered ready alone) only with
  that report as its reason.
* The scan chains are reordered after the tree so that consecutive links
  share a clock branch (section Test). Links across branches see the skew
  between branches as hold need in ``shift`` at FF, so the reorder frees
  the area and tracks of chain-link hold buffers for the setup repair.
* Placement, useful skew and the clock tree are left as in release 1.2. The
  first layout at 640 ps (u1) met setup without them, with +12.4 ps at SS
  (run su1). Useful skew would move registers away from the mean arrival
  that the port budgets count from and out of sign-off's 32 ps window, and
  every ps of it is paid in hold buffers on the links and paths behind the
  delayed registers (u1 had 254 scan links under 15 ps of hold at FF in
  run su1). A tree with less insertion would change every register's
  arrival and the port budgets with it.

Power at 640 ps
~~~~~~~~~~~~~~~

Dynamic power scales with the clock, 690 / 640 = 1.078, and leakage is
small at TT (2.4 mW for the whole block in sign-off run sr6, 2.2 mW of it
in the macros by run a6), so the standard
cells' 38.0 mW of release 1.2 become about 41.0 mW before any growth from
the repair, against the grade's goal of 44.7 mW. The macros' 37.6 mW of
fixed estimates do not scale, so the block goes from 82.8 to about 86 mW
against 105 mW, and the throughput run's power stays within 1.25 times the
workload's (about 1.17 against 1.16). Static IR drop follows the power, 6.4
and 4.7 mV at 1.25 times the load becoming about 6.9 and 5.1 mV against
19 mV. The four bench runs (workload, throughput, mix and keyload) are run
again at 640 ps on the final layout, and sign-off's power goals and IR check
judge the workload and the power virus.

On the final layout u3 (flow inputs of commit b1c605a) the estimate held for
the power and not for the drop. Sign-off run sr6 read 86.8 mW on the
workload and 41.6 mW in the standard cells, run a6 put the throughput run
at 1.17 times the workload, and the project's IR maps of sr6 read 11.7 mV on
VDD and 6.9 mV on VSS at 1.25 times, against the 6.9 and 5.1 mV estimated.
The worst points are leaf clock buffers in the south band. The cause of
the larger rise was not examined; the drop keeps 7.3 mV to the limit.

Spare cells
-----------

From release 1.4 on, the base layers hold spare cells, so that a functional
fix after tapeout can be made by changing wires and vias alone. Spares are
placed in groups. Each group holds the gates that a fix of this design
usually needs, and the groups are spread so that every register has a group
within a short wire.

The contents of a group follow the first synthesis of the design, since a
patched netlist of the same RTL style uses the same gates again. Of its
77,434 logic gates (96,769 cells less 19,335 flops), inverters, OR2, XOR2,
AND2, AO32, AO21, XNOR2, NOR2, NAND2, OAI22, OA21, AND3, AO22, OAI21, AOI21
and AOI22 make up 62,355 (81%), and a group holds one of each of these
functions. The kit has no multiplexer, so the AO22 serves as one, with an
inverter for its select. Two scan flops take new state. Inverters come in
two drives (two x1, one x3) and buffers in two (x2, x4), for polarity, taps
on busy nets and long wires, and two delay cells mend hold, because the
memories ask 50 ps of hold on every input and a new register on a gated
branch sees the skew to its chain neighbours. A tie-high cell gives a constant one where the design has no tie-high
cell near. The gates are LVT, faster than the RVT on which most of the
design's flops end, because a fix cannot change a threshold without a new
implant mask and its new paths must meet 640 ps from wherever the spares
stand. The spares leak about 1.3 uW at TT, and their 154 flops on the
clock root take about 0.2 mW (estimates from the TT Liberty by the review of
the spare cells, on layout w3).

=============================================  ======  =====================================
cells                                          count   use
=============================================  ======  =====================================
``SDFHx1``                                     2       new state, scanned in the chains
``AO22x1``                                     1       multiplexer
``AO21x1``                                     2       select terms
``NAND2x1``, ``NOR2x1``, ``AND2x2``,           1 each  logic
``OR2x2``, ``AND3x1``, ``OA21x2``,
``AO32x1``, ``AOI21x1``, ``OAI21x1``,
``AOI22x1``, ``OAI22x1``, ``XOR2x1``,
``XNOR2x1``
``INVx1``, ``INVx3``                           2, 1    polarity, select, drive
``BUFx2``, ``BUFx4``                           1 each  taps, long wires
``HB1xp67``                                    2       hold
``TIEHIx1``                                    1       a constant one
``TIELOx1``                                    4       ties for the group's 56 inputs,
                                                       16 each at most
=============================================  ======  =====================================

A group is 30 cells of 3.24 um2. The groups are placed by ``flow/spares.tcl``
right after the first global placement, ahead of the scan stitch, by a rule
that reads the rows and the registers' places from the database. The core is
cut into tiles of about 32 um (8 by 6). Every tile whose free rows cover at
least an eighth of its area gets one group, so that the channels between the
SRAMs get theirs, a tile with more registers than the mean of those tiles
gets a second, and each tile of the east column one more, because the
completion and output ports there have the tightest budgets (345 ps on
``cpl_*``). A tile's groups stand at the centroids of its registers, split
west to east, each cell in the free row place nearest to its group's point.
The cells are placed fixed, so the placer works around them.

Every input of a spare gate is tied low through the group's tie cells and
every output is open, so the gates are in no timed path. The gates and tie
cells are dont_touch, which keeps every repair of the flow from resizing or
removing them. The spare flops have their data input tied low and hang on
the clock's root net, ungated, so the tree builder balances them with every
other register and a fix can use them without building a clock branch. They
are stitched into the scan chains like every other flop, because a flop that
a fix uses must be scanned, and a chain cannot gain a link without a change
to its length. Their only timed paths are the scan links. They are not
dont_touch, because the tree builder stops on a dont_touch sink, and the
project's spare check (``make check-spares``) holds every spare to its
group's masters instead. A fix whose new register belongs behind a clock
gate moves the spare's clock pin onto the nearest leaf net of that gate's
branch, a change of two clock wires.

On the routed layout w10 of release 1.6 (flow inputs of commit 5cf6055,
``make check-spares`` in run ck8) the 76 groups hold 2,280 cells of
246.0 um2, 1.41% of the 17,505.5 um2 of standard cells, within the 2% allowed:
39 groups in the south band, 22 in the SRAM band and its channels, 15 in the
east column below the register files. The final utilization is 67.15%,
66.64% without them. The longest wire from a register to its nearest group
is 36.8 um, from the session table's read data to group 36, and a free
spare flop is 37.3 um from it at most. Such a wire alone takes 3 ps at SS with the
platform's signal parasitics, and about 30 ps with an SDFHx1 driving it (the
review's estimate from the SS tables), against 640 ps. Every completion pin
has a group within 20.1 um, and the stage's reach of 60 um
costs a new path about 70 ps at most against the ports' 345 ps (the
review's estimate).

RTL freeze
----------

The RTL is frozen at commit 0c0fd2a, the last change to ``rtl/`` (its last
functional change is 3e4c271). A later change to the RTL must name its
reason in its commit: a report, a review finding or a failing test. Two
changes since: the three-entry GHASH digit queue of the combiner (commit
45dff32), with a proof as its reason (``make formal``), and in release 1.4
the realigner's AAD and payload word counts at 14 and 22 bits (commit
364703b), with failing tests as its reason: the flag's directed cases with
65,529 to 65,535 bytes of AAD and the parser's unit cases with the longest
AAD and payload. Release 1.6 takes release 1.5's completion flag into the RTL
(commit 870b9e7) and mends findings D1 to D5 of the design review (commits
f52c069, 6518db3, 0ecc8f0 and 0ffdaaa), each with tests that fail on the
RTL before it.

Functional ECO
--------------

The functional and metal-only ECO stages below run in clones of the release
commits 66d7e1f (release 1.1) and a803f54 (release 1.5), whose Makefile
includes ``eco/``. From release 1.6 their scripts stay in ``eco/`` outside
the build, the completion flag is part of ``rtl/``, and the top-level bench
and model take the flag through ``tb/streamed_flag.patch``, which ``make
bench-source`` applies to copies under ``build/source``.

Release 1.1 makes the four event counters saturate at 0xFFFF, as an ECO on
the routed database of release 1.0 (layout h3). The frozen design is left as
it is: ``rtl/``, the testbench, the constraints and the flow scripts are not
edited, and ``make final`` still rebuilds h3. Each RTL and test change is a
patch in ``eco/``. ``make eco-source`` applies the patches in name order to a
copy of the sources under ``build/eco/source``, and ``make eco-synth``
synthesizes the copy with the frozen design's script and settings.

=============================  ==================================================
patch                          content
=============================  ==================================================
``combiner_unit.patch``        the combiner's unit testbench, whose GHASH stand-in
                               no longer stalls while two digits wait
``counter_saturation.patch``   the counters' next state: +1 below 0xFFFF, +0 at it
``counter_unit.patch``         a unit testbench of the four counters and their
                               Gray copies
``saturate_bench.patch``       the top-level run ``test=saturate`` in place of the
                               second random seed, and the counter checks of the
                               other runs
=============================  ==================================================

The testbench allows twelve runs, and release 1.0 has twelve, so the patched
copy's testbench gives up the second seed of ``test=random`` for
``test=saturate``. The combiner's unit testbench has failed since the digit
queue went to three entries, because its GHASH stand-in stalled while two
digits waited, which the real GHASH never does (``make formal`` proves it on
the combiner, GHASH and tag unit together). The stand-in now stalls at random
but not while two digits wait. ``make eco-unit`` runs every unit
testbench of the patched copy.

The counter holds by adding 0 rather than by an enable, so that synthesis
infers no new clock gate and the clock tree of h3 stays as it is. The Gray
copy is formed from the next binary value, so it changes by one bit for each
event and does not change at saturation.

One change of the RTL reshapes logic far from it, because synthesis maps the
flat design at once, so the patched netlist is not taken as a whole. The
registers whose next state the patch changes are named in ``eco/eco.mk``
(``ECO_REGISTERS``, the 128 counter registers), and ``eco/cones.py`` follows
each one's data input back through the patched netlist until it meets a
signal that the routed netlist already carries: a register, macro or port, or
a gate whose function of such signals is the same in both. The gates between
are new logic. Both netlists must hold the same registers. A changed register
that the list leaves out keeps its old logic, which the equivalence of the
ECO's netlist with the patched RTL then finds.

The ECO stage (``make eco``, ``eco/functional_eco.tcl``) works on the routed
database of h3 and writes the ``eco`` variant of the flow's results. It finds
every register and net of the patch by name and fails when one is missing,
adds the new gates and nets, moves the registers' data inputs to them, and
removes the gates that then drive nothing, which must be the ones that the
cone script predicts. It places the new cells near what they connect to,
legalizes them with every other cell locked, and puts the fill cells back
wherever no new cell stands. Only the nets whose pins changed lose their
wires and are routed again. The stage then extracts the layout as sign-off
does and repairs timing with cells held in place. No cell moves, cells on a
clock net keep their size, and other cells may change only to a size of the
same footprint. It repairs every end under 10 ps of hold in both modes and
under 10 ps of setup, because on sign-off's extraction these margins are
sign-off's own. The flow's final report and GDS step then writes
``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``.

The counters keep their scan flops, and no flop is added or removed, so the
chains of h3 stand unchanged and the scan check runs on the ECO's netlist with
h3's chain report.

The ECO is signed off by ``signoff/tunny_aead_eco.toml``, with the locked
limits, the bump points and the settings shared with the release
configuration. Its design description is the patched copy's, and its
``files.synth`` is the patched synthesis. Its ``[frozen]`` table starts from
h3's DEF, keeps ports, pins, pin order, outline, clock tree and placement,
and holds M8 and M9. The gates that the patch removes are its exceptions. The
goals bound ``cells_moved`` at 0 and ``cells_added``, ``cells_removed`` and
``nets_rerouted`` at twice what the cones need (``make eco-limits`` writes
``signoff/tunny_aead_eco.frozen.toml`` from the cones, and ``make
check-eco-limits`` fails when the file differs from them).

Metal-only ECO
--------------

Release 1.5 is a metal-only revision of release 1.4: the fix of the
interface specification's section Completion (bit 24 flags a streamed
decrypt) is made on release 1.4's routed database by rewiring spare cells,
and every instance of release 1.4 keeps its master, place and orientation,
fill and taps included. As for release 1.1, the sources in ``rtl/``,
``tb/`` and ``model/`` stay release 1.4's, and the change is a set of
patches in ``eco/`` that ``make eco-source`` applies to a copy.

===============================  ==================================================
patch                            content
===============================  ==================================================
``streamed_flag.patch``          the output unit registers the flag with each beat,
                                 carries it through the port skid and the done
                                 report, and the orderer writes it into bit 24
``streamed_flag_bench.patch``    the model's flag, a check of bits 31:24 in every
                                 completion of every run, and the table's cases
                                 in ``test=held``
``streamed_flag_unit.patch``     the flag in the output unit's, the orderer's and
                                 the counters' unit testbenches
===============================  ==================================================

``eco/cones.py`` finds the new logic as for release 1.1, from the patched
synthesis and the routed netlist, and also takes the registers that the
patch adds (``METAL_NEW_REGISTERS`` in ``eco/metal.mk``: the flag's beat,
skid and done registers) and the macro pins that it gives a new source
(``METAL_PINS``: bit 24 of the completion memory's write data, tied low
until now). The routed design's spares are left out of its register
comparison. A gate whose function no spare group holds is written as two
that the groups hold: an AO221 as two AO21 and an OA221 as two OA21; any
other such function stops the stage. For the flag on w5 (trial mt8, stage
of commit 63462cf) it finds 19 new cells, one of them an AO221, and writes
20: four flops, six inverters, four AO21, two OA21 and one each of AND2,
AND3, AO32 and NAND2, fed by 16 routed nets and the clocks of four gated
branches. The gates change with each synthesis of the patched RTL: on w4
(trial mt7) there were 17, with an AO22 and an OR2 and no AO221, and on w1
three AO21 and no NAND2.

The stage (``make metal``, ``eco/spare_eco.tcl``) never adds, removes,
moves or resizes an instance. It places each new cell at the centroid of
what it connects to, and maps it onto the nearest free spare of its
function (a register onto a spare scan flop), within 60 um. A spare is free
while its inputs are on tie cells and its outputs drive nothing but, for a
flop, the scan chain. A routed net whose new loads lie more than 15 um from
its driver feeds them through a spare buffer, if a free one stands within
6 um of the driver, so that its own paths see one more pin rather than the
wire to the spares; otherwise the loads are taken directly. A routed net
with less than 50 ps of setup at SS before the patch (``ECO_TAP_SLACK``)
feeds two or more new loads through the free buffer nearest its driver,
wherever it stands, if that buffer is nearer than the loads' distances
added up, so that its paths see one pin and one branch; the nets with the
least setup choose first. On w5 the output unit's ``have_result`` register
and its inverter each took three new gates 7 to 19 um away directly, and
their path to the output beat lost 32 ps (+31.0 to -1.1 ps on the stage's
extraction, run tp0); through one buffer each, 9.7 and 11.3 um away, the stage ended at
+16.6 ps (trial mt8). A new register behind a clock
gate takes the leaf net of that gate's branch nearest to it. The stage then
rewires the spares off their ties, takes the wires off the changed nets and
routes them again, and extracts and times the layout as sign-off does. Every end
under 10 ps of hold afterwards (the new ends, and the scan links into and
out of a spare flop whose clock moved) is mended with spare delay cells in
front of its pin, the one nearest the pin driving it, 15 ps each, and the
nets are rerouted; a round that leaves setup under zero stops the stage. The
stage stops with a message of its own when a function has no free spare
within reach, when a spare that it was told to take is already used, when
setup or hold is left under zero, and when any cell differs from the base
table (``make metal-base``: every
instance's master, place and orientation in release 1.4's routed database),
before routing and after each route. ``make metal-cases`` shows each stop
on a small patch. ``ECO_SPARE_CHOICES`` names spares by hand for another
choice.

The revision is signed off by ``signoff/tunny_aead_metal.toml``, with the
locked limits, the bump points and the shared settings. Its design
description and ``files.synth`` are the patched copy's. Its ``[frozen]``
table starts from release 1.4's DEF and keeps ports, pins, pin order,
outline, base layers and placement, and holds M8 and M9. It does not keep
the netlist and the logic, which the fix changes, nor the clock tree, whose
sinks the four flags' flops join. The goals are the period (at most
0.640 ns), the workload's power and standard-cell power (105 and 44.7 mW)
and ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0.

Test
----

Full scan in 16 chains whose lengths differ by at most one flop, stitched by
location after global placement and reordered after the clock tree
(``flow/scan_reorder.tcl``). The reorder keeps each chain's flops, its first
and last flop and its length, and walks the tree from the top: at each level
the chain's flops are split by the clock net that feeds them, each branch is
taken whole, and the nearest branch comes next, so that consecutive links
share a leaf net, or meet at a near buffer where they cannot. A link whose
two flops split high in the tree sees the derated difference of their
branches as hold need, and each such link took a hold buffer or more. Each
flop's scan input moves to the net that fed its new predecessor's old
successor, so the placement's buffers between a flop's output and its scan
load stay. Clock gates take ``scan_en`` as their test
enable, and ``scan_en`` gets a buffer tree. No chain ends on a synchronizer's
first stage. Chain links from APB registers into core registers cross from
one clock tree to the other in shift, and func mode holds ``scan_en``
constant, so a stage after the clock tree repairs shift-mode hold and the
enable tree's slews with the shift constraints loaded.

Synthesis warnings
------------------

Synthesis of the RTL prints 22 warnings on the design, at 14 source lines and
one module, in the five groups of the table, and one on its own script (a filter on registers, SDC-002). Each
report names the file and line of the register or instance that it
concerns. The memory clock gates add no SV-265 report, because
``scan_mode`` does not reach their clock.

==================  ==========================  =======  ==================================================
group               reported at                 reports  cause and why it is safe
==================  ==========================  =======  ==================================================
APB registers       ``tunny_apb.sv`` lines 10   17       a change of ``scan_mode`` reaches the clock of
                    to 16, 135, 136 and 173              these registers by two paths of opposite sense,
                    (once for each key word)             through ``u_pclk_mux``. ``scan_mode`` changes
                                                         only on entering and leaving test mode, and the
                                                         tile then resets both domains
APB synchronizers   ``tunny_sync.sv`` lines 6   2        the same, for both stages of the synchronizers
                    and 9                                on the APB clock (acknowledgment, counter copies,
                                                         APB reset)
APB clock gates     ``tunny_clock_gate.sv``     1        the same, for the read gate and the eight key
                    line 19                              gates of ``tunny_apb``
queue read          ``tunny_queue.sv`` line 31  1        the 12-entry keystream queue has 4-bit pointers,
                                                         and a read at 12 to 15 is undefined. From reset
                                                         neither pointer leaves 0 to 11 (``make formal``)
memory gates        ``tunny_aead``              1        the 20 ICGx5 cells of the memory wrappers are
                    (OUT-012)                            instantiated on purpose, though the platform bars
                                                         ICG cells from synthesis' own choice
==================  ==========================  =======  ==================================================

The first three groups have one cause. The AO22 of ``tunny_clock_mux`` takes
``scan_mode`` straight into its ``clk`` term and through an inverter into its
``pclk`` term. When ``scan_mode`` falls while both clocks are high, the
``clk`` term turns off before the ``pclk`` term turns on, so the APB clock
can drop for about the inverter delay and rise again. In the other cases the
multiplexer switches between two unrelated clocks with no handshake, and the
APB clock can rise or fall at the moment that ``scan_mode`` changes, which
cuts a clock phase short. Either can give an extra or a runt edge at all 444
registers and nine clock gates of the APB domain, so their state is undefined
after any change of ``scan_mode``. This is accepted because ``scan_mode`` is
held low in operation, and scan shift replaces every register with scan data
anyway. The tile must reset both domains after test mode, as Integration notes,
section Leaving test mode, describes. The scan bypass of
``tunny_reset_sync`` has the same shape but drives synchronous resets, which
are data, so no core register is reported.

The queue warning concerns only ``u_ks_queue`` of the keystream unit, whose
depth is 2 x ``ROUND_UNITS`` + 2, 12 as built. The other six instances of
``tunny_queue`` have 2 or 4 entries, which their pointers fill exactly. A read
at 12 to 15 gives X in simulation, and synthesis may build any value for it,
including one made from several entries, which can differ from one
synthesis run to another. ``make formal`` proves with an unbounded engine, for
each of the seven instances at its own width and depth, that from reset both
pointers stay below the depth, the count stays at most the depth, and the
write pointer leads the read pointer by the count, modulo the depth. Covers
show the 12-entry keystream queue full and both of its pointers wrapping.
``make formal-cases`` runs the same check on a copy of a ten-entry queue whose
read pointer steps from 9 to 10, which must fail on the read bound.

A pointer can stand at 12 to 15 only where no core reset has followed a scan
load or power-up. Until the core reset the queue then runs as follows:

* A read at 12 to 15 gives an undefined block, and each pop there steps the
  pointer by one. It wraps from 15 to 0, so a pointer loaded with 13 is back
  at 0 after three pops, and from then on it stays in range.
* A push at 12 to 15 writes no entry and is lost, although it is counted.
* A count of 13 to 15 keeps ``in_ready`` and ``out_valid`` high together,
  so the queue takes and gives blocks beyond its depth until the count
  wraps.

Every block delivered in that state can be wrong, so a request processed
before the core reset could get a wrong key stream and tag. The core reset
sets both pointers and the count to 0 at its first clock edge, and no port
takes a request while it acts, so the first request after it finds the queue
in range.
