Integration notes
=================

Tunny-AEAD is one flat hard block of the virtio-crypto tile. These notes
give what the tile must provide around it and what the block assumes.

Clocks
------

``clk`` is the tile clock at 1.45 GHz, shared with the gather and scatter
DMAs. The block's insertion delay is budgeted at 380 ps at SS so that the
tile can balance it with both DMAs. Port budgets count from the mean clock
arrival at the block's registers, so the tile closes its side of each port
against that arrival.

``pclk`` is the APB clock at 250 MHz and has no phase relation to ``clk``.
In scan mode the block clocks its APB registers from ``clk``, so the tester
needs only ``clk`` for shift, at 200 MHz.

Resets
------

``rst_n`` is the tile's data-path reset. It must also reset the gather DMA,
the scatter DMA and the ring manager, because a request that is in flight on
either side of the block when it is reset is dropped by the block and must
not be continued by its partners. ``presetn`` resets only the APB registers
and may be asserted alone. The minimum lengths, the behaviour of each reset
alone and the port behaviour during reset are given in Tunny-AEAD interface.

Port timing
-----------

==================================  ==========  ==================================
interface                           edge        budget outside the block
==================================  ==========  ==================================
headers, payload                    west        280 ps
output stream, acknowledgments      east        280 ps
completions                         east        345 ps
APB                                 south       2 ns of the ``pclk`` period
scan                                south       2 ns of the 5 ns shift period
==================================  ==========  ==================================

Every port is registered inside the block, with no logic between pin and
flop beyond the mux of a skid buffer. Drivers are taken as BUFx4 and loads
as 4 fF (10 fF on completions, APB and scan).

Power
-----

VDD and VSS are brought in on a 50 um bump array over the whole block, the
VSS array offset by 25 um in both directions from the VDD array. The block
assumes a 16 um pad under each bump and takes its current where its M9
straps cross under the pad. A package that feeds the block from single
points rather than from pads of that size will see a higher drop. M8 and M9
carry power only. Signals stay on M1 to M7. The M8 and M9 straps are 1.5 um
wide on a 5 um pitch, with 1 um gaps between the rails, so the tile can't
route over the block on those layers.

Static IR drop is held to 19 mV per rail (3% of 0.63 V) at 1.25 times the
power of the power-virus workload, counted from the bumps. The drop in the
package and the bumps themselves is outside that figure. Sign-off run sf3
(commit 86720a1) read 10.8 mV on VDD and 13.0 mV on VSS at the workload's power, which is
13.5 and 16.3 mV at 1.25 times, worst at the register files near the
south-east corner. Those figures rest on the specification's SRAM power
estimates.
