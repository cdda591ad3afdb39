Trial synthesis
---------------

The first synthesis of the whole RTL at ``ROUND_UNITS`` = 5 (run s1, on the
RTL of commit 9f08eb0 with the script of commit 6284231) gave 95,061 cells,
17,414 of them registers, and 13,124 um2 of standard cells beside 14,447 um2
of macros in the Liberty views. The plan expected about 85,000 instances,
11,000 um2 and 11,000 flops. The flops exceed the estimate because every
port has a two-entry skid buffer, the round keys of both sets, the queues
and the orderer's ids are in flops, and the session table keeps 1,536 bits
of valid bits and key lengths.

Synthesis estimated the clock missed by 41 ps, on the output path from the
completion skid buffer to ``cpl_valid``, and by 104 ps on the GHASH digit step in an earlier trial on RTL that was never
committed as such (before the header record carried word counts), so that
figure cannot be rebuilt. Its estimates at the floorplan are only a guide; placement
below is the measure.

A run of the same RTL with ``ROUND_UNITS`` set to 6 and to 7 in a copy of
the top (runs s2 and s3) gave the counts in the table below, so 5 lies
nearest to 85,000 and is kept.

===========  ========  =========  ===========
ROUND_UNITS  cells     registers  cell area
===========  ========  =========  ===========
5            95,061    17,414     13,124 um2
6            101,647   17,939     13,893 um2
7            109,955   18,464     14,857 um2
===========  ========  =========  ===========
