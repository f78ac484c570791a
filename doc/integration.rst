==============================
Bignay-LTM integration notes
==============================

``bignay_ltm`` is a hard block of 2,100 x 4,640 um, the outline of its routed run. It routes signals up to TopMetal1 inside its outline and uses TopMetal2 for its
power straps and edge buses.

Pins
====

The front end abuts the west edge and the colour engine the east edge. ``pix_in<n>_*`` sit
on the west edge and ``pix_out<n>_*`` on the east edge in channel order, channel 0 northmost,
each group at the mid-height of its partition. The register port, status outputs, TAP, scan,
clocks, resets and mode pins sit on the north edge, at its west end. Port budgets and
protocols are in the interface specification.

Clocks
======

``clk_pix`` (138.65 MHz), ``clk_reg`` (50 MHz) and ``clk_test`` (25 MHz) are asynchronous to
each other, and none is divided inside. ``clk_pix`` enters on the north edge, and its
insertion delay to the pixel port registers is at most 1.0 ns at the slow corner and 0.5 ns at
the fast corner by budget. The chip's tree must account for it when it balances the front end
and the colour engine against the block. ``clk_test`` must run whenever the TAP is used,
in every mode.

Resets and modes
================

``rst_pix_n``, ``rst_reg_n`` and ``rst_test_n`` are active low, asserted asynchronously and
synchronised inside. Each may be pulsed alone while the others run. Its clock must run for
the release to take effect, and the pulse should last at least two cycles of that clock.
Pixels are dropped while ``rst_pix_n`` is low and at the first two ``clk_pix`` edges after it
rises, and ``pix_out<n>_valid`` stays low for them. After that, frames pass at unity gain for
up to 1,000 ``clk_pix`` cycles while the block reloads its configuration, and the first
processed frame builds the curves that the next one uses.

``test_mode``, ``scan_en`` and ``mbist_mode`` are static in functional use (all 0). During
scan tests ``test_mode`` is 1, ``scan_en`` toggles between shift and capture, and the three
resets are held high.

Power
=====

The block has five VDD and five VSS taps on TopMetal2: three at the quarter points of the
north edge and two at the thirds of the south edge. They are the only supply connections, and
sign-off of the block assumes ideal sources there. The static IR drop inside the block stays
within 1.6% per rail at peak power (2% at 1.25 times peak). The chip's own drop up to the
taps comes on top of these figures.

Views
=====

The Makefile builds the hand-off views of the routed top: GDS, LEF, Liberty for the slow, typical
and fast corners, the netlist, SPEF and the SDC of each mode (``func``, ``scan_shift``,
``mbist``). Scan chains run from ``scan_in[19:0]`` to ``scan_out[19:0]``, four through each
partition (bits ``4n`` to ``4n + 3`` for partition *n*) and four through the top (bits 16 to
19).
