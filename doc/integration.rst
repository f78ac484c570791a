============================
Bignay-LTM integration notes
============================

``bignay_ltm`` is a hard block of 2,100 x 4,640 um that holds four ``ltm_channel`` partitions,
the curve engine, the register file, the TAP and the BIST sequencer. Its signals are routed on
Metal1 to TopMetal1 inside the outline, and TopMetal2 carries only its power straps, edge buses
and supply taps, so the chip cannot route over the block on any layer. The positions and figures
here are those of the build of run ``make_signoff_9``, the top's variant ``v10_eco3`` built from
the flow of commit 8460b92 and the partition's variant ``b3_eco3`` (not yet released), with the
tap currents of the release 1.2 candidate (``peak_power_4``).
It differs from release 1.1 (commit 9c34760) in the edge strips, where every supply tap is on
the die edge (see Supply), and in the RTL's repairs of the frame-end job, the BIST sequencer, its
resets and the ``mbist_mode`` synchroniser, whose behaviour the interface specification gives. ``make handoff`` builds the views of the databases of a release. The
ports, registers and protocols are specified in the interface specification, and this document
gives what the chip needs around them.

Pins
====

The front end abuts the west edge and the colour engine the east edge. Each channel's pixel
inputs sit on the west edge and its outputs on the east edge, beside the pixel pins of its
partition, channel 0 northmost. Every other signal pin sits at the west end of the north edge,
above the corridor that takes it down to the engine band. Signal pins are 0.2 x 0.72 um, on
Metal3 on the west and east edges and on Metal4 on the north edge. Within a group the bits are
in the order that the pin placer chose, and the LEF gives each position.

The abstract carries no antenna figures, so a chip net across the block's edge can break the
antenna rule in the GDS while the chip's own antenna check passes. The chip should therefore
place an ``sg13g2_antennanp`` beside each block input it drives and beside each gate that a block
output drives, as the top does at the edges of its partitions.

.. list-table:: Pixel pins, y from the south edge of the die
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - From (um)
     - To (um)
   * - ``pix_in0_*``
     - west
     - 39
     - 4,081.0
     - 4,200.5
   * - ``pix_in1_*``
     - west
     - 39
     - 3,291.4
     - 3,410.9
   * - ``pix_in2_*``
     - west
     - 39
     - 1,230.1
     - 1,349.6
   * - ``pix_in3_*``
     - west
     - 39
     - 440.5
     - 560.0
   * - ``pix_out0_*``
     - east
     - 39
     - 4,080.2
     - 4,199.7
   * - ``pix_out1_*``
     - east
     - 39
     - 3,290.6
     - 3,410.1
   * - ``pix_out2_*``
     - east
     - 39
     - 1,229.2
     - 1,348.7
   * - ``pix_out3_*``
     - east
     - 39
     - 440.5
     - 560.0

.. list-table:: North edge, west to east, x from the west edge of the die
   :header-rows: 1

   * - x (um)
     - Pins
   * - 38.8 to 43.0
     - ``tms``, ``scan_out[19:16]``
   * - 56.2
     - ``tdo``
   * - 71.5
     - ``tdi``
   * - 108.0
     - ``rst_test_n``
   * - 134.8 to 165.8
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - 166.6
     - ``clk_pix``
   * - 185.8
     - ``rst_pix_n``
   * - 204.0 and 205.0
     - ``clk_test``, ``clk_reg``
   * - 207.7 to 213.7
     - ``scan_in[19:16]``, ``test_mode``, ``mbist_mode``, ``status_curves_valid[3]``
   * - 214.5 to 300.1
     - ``reg_*``, ``status_*`` and ``rst_reg_n`` (at 234.7)

Clocks
======

.. list-table:: Clocks, with the mean arrival at the top's registers in ``func`` (sign-off's figures, run ``make_signoff_9``)
   :header-rows: 1

   * - Port
     - Period
     - Domain
     - Slow
     - Typical
     - Fast
   * - ``clk_pix``
     - 7.212 ns
     - pixel ports, status, links, engine, BIST engines
     - 4.11 ns
     - 2.66 ns
     - 1.85 ns
   * - ``clk_reg``
     - 20 ns
     - register port
     - 2.84 ns
     - 1.86 ns
     - 1.30 ns
   * - ``clk_test``
     - 40 ns
     - TAP, and every register in test mode
     - 4.54 ns
     - 2.91 ns
     - 2.03 ns

The three clocks are asynchronous to each other, and none is divided inside. Every crossing
inside the block goes through a two-flop synchroniser or a four-phase handshake. ``clk_test``
must run whenever the TAP is used, in every mode, and ``tdo`` changes on its falling edge. In
test mode the clock muxes give ``clk_test`` to every register, and the tester holds ``clk_pix``
and ``clk_reg`` low through shift and capture. In ``mbist`` mode the BIST engines run on
``clk_pix``, so it must run as well.

The port budgets below are counted from the mean clock arrival at the block's port registers,
not from the clock pin. The chip's tree must therefore clock the front end's launching
registers and the colour engine's capturing registers about as late as the block clocks its
own, which is the arrival in the table for the top's registers. The pixel port registers sit
inside the partitions, and the top's tree was balanced so that they are clocked with the band's
registers. The timing views carry the arcs from the clock pins, so the chip's own timing run
shows whether its tree meets them.

Port budgets
============

The budgets are the time outside the block, and each minimum is 0. Every input is driven by an
``sg13g2_buf_4`` and every output sees 10 fF in the block's sign-off. ``test_mode`` and
``scan_en`` are held by case analysis in every mode, and ``mbist_mode`` and the resets in the
scan modes only.

.. list-table:: Port budgets by mode
   :header-rows: 1

   * - Ports
     - ``func`` and ``mbist``
     - ``scan_shift``
     - ``scan_capture``
   * - ``pix_in<n>_*``
     - 2.9 ns input, ``clk_pix``
     - 20 ns input, ``clk_test`` (held)
     - 20 ns input, ``clk_test``
   * - ``pix_out<n>_*``
     - 3.2 ns output, ``clk_pix``
     - 20 ns output, ``clk_test`` (held)
     - 20 ns output, ``clk_test``
   * - ``status_*``
     - 3.6 ns output, ``clk_pix``
     - 20 ns output, ``clk_test`` (held)
     - 20 ns output, ``clk_test``
   * - ``reg_*``
     - 10 ns input and output, ``clk_reg``
     - 20 ns, ``clk_test`` (held)
     - 20 ns, ``clk_test``
   * - ``scan_in``, ``scan_out``
     - 2.0 ns, ``clk_test``, no hold check on ``scan_in``
     - 20 ns, ``clk_test``
     - 20 ns, ``clk_test``
   * - ``tms``, ``tdi``
     - 20 ns input, ``clk_test``
     - 20 ns input, ``clk_test``
     - 20 ns input, ``clk_test``
   * - ``tdo``
     - 10 ns output, ``clk_test``
     - 10 ns output, ``clk_test``
     - 10 ns output, ``clk_test``
   * - ``rst_pix_n``, ``rst_reg_n``, ``rst_test_n``
     - asynchronous, 7.212 ns to their synchronisers
     - held at 1
     - held at 1
   * - ``mbist_mode``
     - asynchronous, 7.212 ns to its synchroniser
     - held at 0
     - held at 0

"Held" marks ports that the tester keeps still while the chains shift. The scan and TAP budgets
are half the ``clk_test`` period for inputs and a quarter for ``tdo``. The specification's
targets give no budget for them, so they stand for the tester until the chip's test design
gives its own.

.. list-table:: Mode pins
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``scan_shift``
     - 1
     - 1
     - 0
   * - ``scan_capture``
     - 1
     - 0
     - 0
   * - ``mbist``
     - 0
     - 0
     - 1

``test_mode`` and ``scan_en`` are static within a test, and ``test_mode`` changes only while
``clk_pix``, ``clk_reg`` and ``clk_test`` are low. The clock muxes are plain multiplexers, so a
change while ``clk_test`` is high gives the pipeline an extra edge. ``mbist_mode`` moves the
block between ``func`` and ``mbist`` and may change at any time with ``clk_pix`` running,
asynchronously to it. The block synchronises it into ``clk_pix`` and from there into
``clk_test`` for the TAP, so the chip needs no synchroniser of its own. The pin gets no input
delay, only the bound in `Timing exceptions`_. It must stay at each level for at least 8
``clk_pix`` cycles, and ``clk_pix`` must run for a change to take effect. The TAP sees the mode
about 3 ``clk_pix`` cycles and 2 ``clk_test`` cycles after the pin, and ignores an Update-DR of
``BIST_START`` or ``MEM_ACCESS`` before that, so the tester should wait at least 3 ``clk_test``
cycles after raising the pin. In the scan modes the pin is held at 0.

Resets
======

``rst_pix_n``, ``rst_reg_n`` and ``rst_test_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchroniser two edges of its own clock after
the pin rises, so that clock must run for the release to take effect. Each may be pulsed alone
while the others run, and no port accepts a transfer while the logic behind it is in reset. In
test mode the synchronisers are bypassed, and the tester holds all three resets high through
shift and capture.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Inside the block
     - At the ports
   * - ``rst_pix_n``
     - Partitions, engine, BIST sequencer and March engines restart. SRAM contents become
       undefined, the curves-valid flags clear and the pixel-domain counts return to 0.
       Register storage keeps its values. After release the partitions sweep their
       histograms and the register values are reloaded, and no ``sof`` is taken until both
       are done. A TAP command in flight is taken again after the release.
     - ``pix_out<n>_valid`` is 0, and input pixels are dropped until two edges after the pin
       rises. Status outputs are 0. Frames then pass at unity gain with the 16-clock latency
       for at most 1,000 ``clk_pix`` cycles (with ``clk_reg`` running and ``rst_reg_n``
       high). The first counted frame is a scene cut, and the frame after it uses the new
       curves. Register accesses complete normally.
   * - ``rst_reg_n``
     - Register storage and the committed configuration return to their reset values, and a
       held commit or a transfer in progress is lost. The pixel domain keeps running with the
       values in use, and the counts keep counting.
     - ``reg_ack`` stays 0 and no request is taken. After release, registers read their reset
       values, and a read sampled at the first ``clk_reg`` edge returns 0 for the counts and
       1 for ``STATUS[5]``.
   * - ``rst_test_n``
     - The TAP resets. The BIST sequencer and the March engines are on ``rst_pix_n``, so a
       run in progress goes on and is reported as usual. Functional logic is unaffected.
     - The TAP is in Test-Logic-Reset with ``IDCODE`` selected. ``status_bist_done`` and
       ``status_bist_fail`` keep their values.

Supply
======

The block is fed only at five VDD and five VSS taps on TopMetal2: at the quarter points of the
north edge (x = 525, 1,050 and 1,575 um) and at the thirds of the south edge (x = 700 and
1,400 um), one VDD and one VSS tap side by side at each point. Every tap is a 16 x 50 um
TopMetal2 pin that touches the die edge and runs 50 um inward, with nothing of the other rail
on TopMetal2 between it and the edge, so a chip wire on TopMetal2 reaches each one from outside
the outline. At each edge one rail's TopMetal2 bus runs along the die edge; the other rail's tap
runs through a 5 um-clear cut in that bus, and a TopMetal1 copy of the bus passes under the cut.
The abstract shows the taps as pins and the grid's own TopMetal2 shapes as obstructions.

.. list-table:: Supply taps on TopMetal2, x from the west edge of the die, with their currents (estimates, run ``peak_power_4``)
   :header-rows: 1

   * - Tap
     - West to east edge (um)
     - y (um)
     - At peak (mA)
     - At 1.25 x peak (mA)
   * - VDD north 1
     - 492.28 to 508.28
     - 4,590 to 4,640
     - 86.7
     - 108.3
   * - VSS north 1
     - 517.48 to 533.48
     - 4,590 to 4,640
     - 48.5
     - 60.7
   * - VSS north 2
     - 1,021.48 to 1,037.48
     - 4,590 to 4,640
     - 47.7
     - 59.6
   * - VDD north 2
     - 1,046.68 to 1,062.68
     - 4,590 to 4,640
     - 70.7
     - 88.3
   * - VDD north 3
     - 1,550.68 to 1,566.68
     - 4,590 to 4,640
     - 81.4
     - 101.7
   * - VSS north 3
     - 1,575.88 to 1,591.88
     - 4,590 to 4,640
     - 49.6
     - 62.0
   * - VSS south 1
     - 668.68 to 684.68
     - 0 to 50
     - 104.2
     - 130.3
   * - VDD south 1
     - 693.88 to 709.88
     - 0 to 50
     - 59.8
     - 74.7
   * - VSS south 2
     - 1,374.28 to 1,390.28
     - 0 to 50
     - 108.1
     - 135.1
   * - VDD south 2
     - 1,399.48 to 1,415.48
     - 0 to 50
     - 59.8
     - 74.7

Sign-off takes the middle of each tap's edge face, 1 um inside the die, as an ideal source.
From there to every cell and partition pin the static drop at sign-off's activity is 0.864% on
VDD and 0.892% on VSS (run ``make_signoff_9``), against the top's share of 1.0%, where release 1.1,
fed inside the outline, read 0.731% and 0.721%. The drop inside a partition comes on top (0.121%
against its share of 0.6%), and so does the chip's own drop up to the taps. The grid is
resistive, so 1.6% at peak power is the 2% limit at 1.25 times that power.

Test access
===========

Scan
----

Full scan uses mux-D scan flops in 20 chains. Shift needs ``test_mode`` and ``scan_en`` at 1,
``mbist_mode`` at 0, ``clk_test`` at 25 MHz at most and the three resets high. Capture drops
``scan_en`` to 0 and pulses ``clk_test`` at the same rate, since no at-speed capture is provided.
A full load takes as many ``clk_test`` cycles as the longest chain, 2,481, or 99 us at 25 MHz.

.. list-table:: Scan chains (``tests/scan_shift`` in ``make_signoff_9``)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains through
     - Flops a chain
   * - 0 to 3
     - ``u_channel0``
     - 694 or 695
   * - 4 to 7
     - ``u_channel1``
     - 694 or 695
   * - 8 to 11
     - ``u_channel2``
     - 694 or 695
   * - 12 to 15
     - ``u_channel3``
     - 694 or 695
   * - 16
     - the top's own logic
     - 2,480
   * - 17, 18, 19
     - the top's own logic
     - 2,481

Each chain runs from ``scan_in[i]`` to ``scan_out[i]``. The partition's chains are stitched in its
own layout, so all four instances have the same chains.

TAP
---

The TAP follows IEEE 1149.1 on ``clk_test``, with TRST on ``rst_test_n``. The block has no
boundary register, which is the chip's. ``tdo`` is driven low outside Shift-IR and Shift-DR,
because the block has no three-state output, so the chip's TAP multiplexer must select it.
The instruction register has 4 bits, captures 0b0001 and resets to ``IDCODE``. The
instruction and the command of an Update-DR take effect at the rising edge that leaves
Update-IR or Update-DR.

.. list-table:: TAP instructions
   :header-rows: 1

   * - Code
     - Name
     - DR bits
     - Use
   * - 0x1
     - ``IDCODE``
     - 32
     - captures 0x1B16A001
   * - 0x2
     - ``BIST_START``
     - 1
     - Update-DR with 1 starts BIST on all 17 SRAMs (``mbist`` mode only)
   * - 0x3
     - ``BIST_STATUS``
     - 19
     - captures the fail flag of each SRAM in [16:0], done in [17] and running in [18]
   * - 0x4
     - ``MEM_ACCESS``
     - 48
     - reads or writes one word of any SRAM (``mbist`` mode only)
   * - others
     - ``BYPASS``
     - 1
     - captures 0

The ``MEM_ACCESS`` fields and the SRAM index are in the interface specification.

Memory BIST
-----------

BIST runs in ``mbist`` mode with ``clk_pix`` and ``clk_test`` running. ``BIST_START`` starts a
March C- run on all 17 SRAMs at once, which takes about 2,570 ``clk_pix`` cycles (18.5 us). The
result can be read through ``BIST_STATUS``, on ``status_bist_done`` and ``status_bist_fail``,
or in ``STATUS[6]`` and ``STATUS[7]`` of the register port. While ``mbist_mode`` is high the
pixel streams pass at unity gain and nothing is counted. Pixels already in the partitions when
it rises leave with the gain that they were tagged with, as the interface specification
states. When it falls, the partitions sweep their histograms (256 cycles), the curves are
invalid, and the next completed frame of each channel is a scene cut.

Timing exceptions
=================

The chip's constraints must carry the exceptions below on the block's pins, each in its
modes. They are in the hand-off SDC of each mode and corner.

.. list-table:: Exceptions on the block's pins
   :header-rows: 1
   :widths: 40 15 45

   * - Constraint
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - all
     - static within a mode
   * - ``set_case_analysis 0`` on ``mbist_mode``
     - ``scan_shift``, ``scan_capture``
     - held low through a scan test
   * - ``set_max_delay 7.212 -ignore_clock_latency`` and ``set_false_path -hold`` from
       ``mbist_mode``
     - ``func``, ``mbist``
     - changed with ``clk_pix`` running and synchronised inside, so it only needs to reach
       the synchroniser's first stage within one pixel period
   * - ``set_max_delay 7.212 -ignore_clock_latency`` and ``set_false_path -hold`` from
       ``rst_pix_n``, ``rst_reg_n`` and ``rst_test_n``
     - ``func``, ``mbist``
     - asserted asynchronously and released through a synchroniser
   * - ``set_case_analysis 1`` on ``rst_pix_n``, ``rst_reg_n`` and ``rst_test_n``
     - ``scan_shift``, ``scan_capture``
     - held high through a scan test. Test mode bypasses the synchronisers, and a bound on
       these direct paths at the top would add to the partitions' own bound on them
   * - ``set_false_path -hold`` from ``scan_in``, with ``scan_in`` and ``scan_out`` on
       ``clk_test``
     - ``func``, ``mbist``
     - ``scan_en`` is 0, so no flop takes scan data
   * - ``tdo`` as an output of ``clk_test`` with a quarter period
     - all
     - launched on the falling edge
   * - ``set_case_analysis 0`` on ``clk_pix`` and ``clk_reg``
     - ``scan_capture``
     - held low by the tester while the muxes pass ``clk_test``

A chip run on the block's netlists and parasitics, rather than on its timing views, also needs
the block's internal exceptions. Those of the top are in the same files, and those of the
partition are in its own SDC, whose pins each of the four instances takes under its path.

.. list-table:: Exceptions inside the block
   :header-rows: 1
   :widths: 40 15 45

   * - Constraint
     - Modes
     - Reason
   * - ``set_max_delay 7.212 -ignore_clock_latency`` and ``set_false_path -hold`` between
       ``clk_pix`` and ``clk_reg``, and between ``clk_pix`` and ``clk_test``, both ways
     - ``func``, ``mbist``
     - every crossing goes through a synchroniser, or a handshake whose data is held while
       the request crosses
   * - ``set_disable_timing -from A1 -to X`` on ``u_clock_pix/u_mux`` and ``u_clock_reg/u_mux``
     - ``func``, ``mbist``
     - ``test_mode`` at 0 shuts ``clk_test`` out of the top's clock muxes, which the timer's
       clock network does not see
   * - ``set_case_analysis 0`` on ``u_channel*/clk_test``
     - ``func``, ``mbist``
     - the partitions' own muxes shut ``clk_test`` out, but their views still time the ports
       against the ``clk_test`` pin
   * - ``set_false_path -to`` every ``SCD`` pin of the partition (its own SDC)
     - ``func``, ``mbist``
     - with ``scan_en`` at 0 no scan flop samples ``SCD``, which sign-off's equivalence check
       with ``scan_en`` at 0 proves
   * - ``clk_test`` also defined on the ``clk_pix`` port
     - ``scan_shift``
     - the partitions' views time their ports against their ``clk_pix`` pin, where their
       muxes put ``clk_test``
   * - ``set_clock_uncertainty`` on ``u_channel*/clk_pix`` and ``clk_test``: 0.22 ns for
       setup; for hold 0.05 ns plus 0.40, 0.25 and 0.17 ns at the slow, typical and fast corners
     - all
     - the partitions' views have an ideal clock edge and no derates, so they read hold
       better than the flat netlists, by the figures given under Open. A pin's uncertainty
       replaces its clock's, so the pins carry the clock's setup figure too

Hand-off views
==============

``make handoff`` builds the views of both levels into ``build/handoff/bignay_ltm`` and
``build/handoff/ltm_channel``. A clean checkout first builds both levels to their final
databases. None of these files is committed.

.. list-table:: Hand-off files (LEVEL is ``bignay_ltm`` or ``ltm_channel``)
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, with the SRAMs and, at the top, the four partitions merged in
   * - ``LEVEL.lef``
     - abstract: signal pins and supply taps. At the top, the obstruction on TopMetal2 is the
       grid's own shapes less the taps, and on every other layer that the block uses it covers
       the outline less each pin and a routing pitch around it. The partition's abstract, read
       only by the top, covers its whole outline on every layer.
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C (the SRAMs'
       fast view is at -55 C). Each corner is written in a session of its own from the
       constraints that the flow repairs to, in which every mode's paths are timed.
   * - ``LEVEL.v``
     - netlist of the final database, with antenna diodes and without fill
   * - ``LEVEL.slow.spef``, ``LEVEL.typ.spef``, ``LEVEL.fast.spef``
     - parasitics of each corner
   * - ``LEVEL.MODE.CORNER.sdc``, MODE ``func``, ``scan_shift``, ``scan_capture`` or
       ``mbist`` and CORNER ``slow``, ``typ`` or ``fast``
     - constraints of each sign-off mode at each corner, as the timer reads them on the final
       database
   * - ``bignay_ltm.workload.saif``
     - activity of every net in the peak workload's power window

The partition's abstract and timing views are the ones that the top was built and signed off
with. Its netlist and parasitics serve a flat run, in which each instance reads the
partition's SPEF under its own path (``u_channel0`` to ``u_channel3``).

The kit's OpenRCX rules in the flow platform describe the nominal process only. The typical
SPEF is that extraction, and the slow and fast SPEF scale every capacitance by 1.12 and 0.88
with the resistance kept, which is how sign-off extracts its corners. The files therefore
carry the parasitics that the block was signed off with. The PDK also ships minimum
and maximum OpenRCX rules generated with Magic. We do not use them, because the kit's own flow
configuration leaves them out, and the coupling capacitances of their nominal set are typically
1.4 to 1.7 times those of the rules above.

The timing views leave out the 5% OCV derates, which ``write_timing_model`` sets aside, and
the input driver, which it would count into every input arc. A chip that applies its own
derates to the block's cells covers the first. The SDC files name the registers whose mean
clock arrival the port budgets count from (``-reference_pin``), so they need none of the
project's scripts. Each corner has its own SDC, because two values differ by corner: the
partition's source latency at its clock pin (1.0, 0.7 and 0.5 ns at slow, typical and fast) and
the top's hold margin at the partition clock pins (see Timing exceptions). A chip that times
several corners in one session must give each corner its own file's values.

The activity is the bench's ``workload`` test on the routed netlists of both levels, with full
scale noise on all four channels, every clock gate open and the engine building a tile row's
curves. Its power window runs from 664,470.408 ns to 1,024,493.448 ns of the run, in which
sign-off reads 434.5 mW at the typical corner (run ``make_signoff_9``). The SAIF covers that
window alone (its ``DURATION`` is 360,023,040 ps), with the block under
``TOP/bignay_ltm_tb/dut/u_netlist``. Slashes in the flat netlist's names are escaped (``u_pipe\/net7510``),
which OpenSTA's SAIF reader does not accept.

Later ECOs
==========

The design is frozen. Its RTL, constraints and flow scripts stay as they are, so that ``make``
rebuilds the signed-off database from a clean checkout. A later change is made as an ECO on
that database and has three parts:

* a script that edits the routed database, run as a flow variant of its own on the final
  variant, which ends with the flow's report and GDS steps as the top's ECO stages do now;
* any change to the RTL or the testbench, as a patch in ``eco/`` that ``make`` applies with
  ``patch -p1`` to a copy of ``rtl/`` and ``tb/`` in the build folder, so that the ECO's
  netlist is synthesised from that copy and the bench runs on it;
* a sign-off configuration of its own, which includes the same limits file, names the ECO's
  files and a design file that lists the patched copy, adds its own targets as goals, and has
  a ``[frozen]`` table whose ``start`` is the frozen database.

The ``[frozen]`` table states what the ECO leaves alone. A metal-only ECO keeps ``ports``,
``pins``, ``pin_order``, ``outline`` and ``base_layers`` (the same cells in the same places,
fill too), and lists under ``layers`` the masks that must not change. The block has no spare
cells, so a metal-only ECO can only rewire cells that are already placed. A functional ECO
keeps ``ports``, ``pins``, ``pin_order``, ``outline`` and ``placement``, and lists the cells
that it removes under ``except`` with a reason. No tool computes a functional patch, so the patched RTL
is synthesised, the changed registers' input cones are copied into the database, and the
resynthesised netlist is the one that the equivalence check compares against.

A change inside ``ltm_channel`` changes all four instances. The partition's ECO then gets its
own variant and views, and its ``[frozen]`` table keeps its pins and outline, so that its
abstract stays the one the top was routed with. The top's ECO then reads the new views, and
both levels are signed off again.

Open
====

* The partitions' timing views have an ideal clock edge and no derates, and read hold at the
  partition inputs up to 0.338 ns (slow), 0.214 ns (typical) and 0.140 ns (fast) better than
  flat timing (``tests/partition_hold`` in run ``make_signoff_9``). The top's
  constraints carry 0.40, 0.25 and 0.17 ns at the partition clock pins for that. An integrator
  who times the block with its views keeps those constraints, or times it flat.
* ``make handoff`` has not been run in full on this build: run ``make_signoff_9`` wrote the top's
  views and its SDCs, which give the partition clock pins 0.22 ns of setup uncertainty beside
  their hold figure, but not the partition's hand-off or the activity file.
* The tap currents, drop maps and power rest on the SRAMs' typical-only Liberty and are
  estimates (run ``peak_power_4``, on the candidate).
* The top's abstract and timing views are not judged by sign-off, because no level above the
  block reads them.
