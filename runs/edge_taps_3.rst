Own checks of the release 1.2 candidate inside make signoff, and a stricter antenna probe (edge_taps_3)
=====================================================================================================

Machine
-------

The partition's synthesis took 34 s (``1_2_yosys``), against 31 s in ``edge_taps_1`` and about 15 s
on the machine of ``make_signoff_6``. At ``edge_taps_1`` and ``edge_taps_2``'s pace one ``make
signoff`` from a clean checkout takes about nine hours, longer than a session. A fresh clone at
86a9e6e was started with the release command and stopped three minutes in, at the partition's
floorplan, for that reason. The release's single invocation was therefore not run.

Own checks in make signoff
--------------------------

In the clone of ``edge_taps_1`` and ``edge_taps_2``, whose build was made at 3dcae10, the work tree
was checked out at 86a9e6e and ``make signoff NUM_CORES=10 SIGNOFF_JOBS=5 HOLD_JOBS=4`` invoked
once (13:51 to 14:37, 46 min). Between the two commits, outside the documents and run records,
only ``tests/power_grid`` (the corrected source model, 3a328a9, and the peak-power grid script),
``tests/worst_paths.py`` and ``flow/common/picture.py`` changed; of these ``make signoff`` runs
only ``tests/power_grid/power_grid.py``. Make found both sign-off marks (``ltm_channel.b3_eco3.done``,
``bignay_ltm.v10_eco3.done``) present and newer than their inputs, so it ran the own checks only,
on ``edge_taps_2``'s databases and sign-off outputs. It ended with exit 0::

   make signoff: both levels and the own checks pass

.. list-table:: Own checks at 86a9e6e on the build of 3dcae10
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/four_state``
     - PASS
   * - ``tests/scan_shift``, partition
     - PASS, 4 chains, longest 693
   * - ``tests/scan_shift``, top
     - PASS, 20 chains, longest 2,476
   * - ``tests/flat_timing``
     - PASS; setup +0.047 ns (``func`` and ``mbist``, slow), hold +0.049 ns (scan modes, fast)
   * - ``tests/partition_hold``
     - PASS; needed / given margin 0.355 / 0.40, 0.215 / 0.25, 0.140 / 0.17 ns (slow, typical,
       fast)
   * - ``tests/power_grid``, partition
     - PASS; 0.13% per rail at 1.25 x power, worst Metal1 30.8%
   * - ``tests/power_grid``, top
     - PASS; 1.09% per rail at 1.25 x power; worst Metal1 36.8% (VSS), TopMetal2 30.2%, TopVia2
       24.6% (VDD); south edge 34.4% of VDD and 60.7% of VSS, north 65.6% and 39.3%
   * - Floorplan check on the routed databases
     - PASS at both levels; ten taps, each on its point's side within one strap pitch

The top's power-grid check is the one that failed in ``edge_taps_2`` on its own source model; here
it ran inside ``make signoff`` with sign-off's source squares and passed on the same output. This is
a third invocation over that build, not the single one that release 1.2 needs.

The floorplan check on release 1.1's routed top
-----------------------------------------------

Release 1.1 was rebuilt in a fresh clone at 9c34760 with ``make top-final NUM_CORES=10
SIGNOFF_JOBS=5`` (started 13:54): the partition with its ECO passes and views, then the top to its
routed ``v10`` at 17:23 (detailed routing 1 h 39 min). Its ECO passes were still running when this
record was written, so ``v10_eco3`` was not reached; at 9c34760 no stage after the floorplan draws
supply shapes or pins, and the ECO passes draw none. ``tests/check_floorplan.tcl`` as of 3dcae10
(unchanged since) on that routed ``v10``, with release 1.1's configuration, exits 1::

   FAIL VDD tap (1399.48-1415.48, 56.40-109.40) touches neither the north nor the south die edge
   FAIL VDD tap (1399.48-1415.48, 56.40-109.40): VSS on TopMetal2 at (13.48, 26.0, 2095.88, 50.0) lies between it and the edge
   ... the same two for the other four inner-rail taps
   FAIL no VDD and VSS tap within 50.4 um of the north point at 525.00
   ... the same for the other four points
   FLOORPLAN CHECK FAIL (15)

An abstract written from the same database with release 1.1's command (``write_abstract_lef
-bloat_occupied_layers``) fails the check in its LEF form, on every pin as well as on the taps::

   abstract: 464 pin shapes, 7 obstructions
   FAIL an obstruction on Metal4 covers pin clk_pix at (161.66, 4639.28, 161.86, 4640.0)
   ... nine more named
   FAIL 454 more pin shapes lie under an obstruction
   FAIL VDD tap (1565.00-1585.00, 4616.00-4640.00): OBS on TopMetal2 at (0.0, 0.0, 2100.0, 4640.0) lies between it and the edge
   ... and the taps as above
   FLOORPLAN CHECK FAIL (31)

The release 1.2 candidate's routed top and its hand-off abstract pass the same check
(``edge_taps_2`` and the table above).

Stricter antenna probe on the top's GDS
---------------------------------------

Sign-off and the kit's antenna deck count any diffusion on a net as protection, even one that only a
higher metal joins to the gate. A copy of the kit's deck that counts, for each metal, only
diffusion of more than 0.16 um2 joined by that metal and those below it (the three ``sed`` edits
of the kit deck given in sign-off's own notes, ``signoff help closing``, IHP SG13G2) was run on the
top's merged GDS of ``edge_taps_2`` (``v10_eco3``, partitions included)::

   klayout -b -r strict.drc -rd input=.../v10_eco3/6_final.gds -rd topcell=bignay_ltm \
     -rd report=top_strict.lyrdb -rd threads=2

It took 1 h 37 min and reported nine gates over the cumulative limit of 200 (rule Ant.b; the
Metal2 to TopMetal2 rows repeat the same gates). The same run on the partition's own GDS
(``b3_eco3``, 12 min) reported one, the partition's gate below, at the same place in the cell. The
pin of each was found from the routed database by position:

.. list-table:: Gates over 200 in the stricter deck (``v10_eco3`` of ``edge_taps_2``, 3dcae10)
   :header-rows: 1

   * - Ratio
     - Gate at (um)
     - Pin
   * - 266.0
     - 1,662.8, 1,752.9
     - ``A_BIST_ADDR[5]`` of ``u_engine/g_sram[1].u_smooth/u_sram`` (Metal2 265.1)
   * - 257.5
     - 362.1, 2,304.2
     - ``A_BIST_ADDR[3]`` of ``u_engine/u_global/u_sram`` (Metal2 74.8, Metal3 169.0, Metal4 12.8)
   * - 236.8
     - 387.8, 554.6 in the partition's cell, so in all four
     - input ``A`` of ``u_banks/place6628`` (``sg13g2_buf_2``) on the partition's net ``net6628``,
       which ``place6629`` (``sg13g2_buf_4``) drives to the histogram SRAM's ``A_BIST_ADDR[3]``
       and ``B_BIST_ADDR[3]`` (Metal2 117.5, Metal3 118.6)
   * - 217.8
     - 863.8, 2,872.5
     - ``A_ADDR[1]`` of ``u_engine/g_sram[0].u_raw/u_sram``
   * - 210.8
     - 1,651.6, 1,770.0
     - ``A_BIST_MEN`` of ``u_engine/g_sram[1].u_smooth/u_sram``
   * - 208.96
     - 1,777.2, 2,847.3
     - ``A_DIN[39]`` of ``u_engine/g_sram[0].u_smooth/u_sram``
   * - 206.9
     - 852.1, 1,752.9
     - ``A_ADDR[6]`` of ``u_engine/g_sram[1].u_raw/u_sram``
   * - 206.8
     - 852.1, 2,880.9
     - ``A_ADDR[6]`` of ``u_engine/g_sram[0].u_raw/u_sram``
   * - 200.3
     - 390.9, 2,504.4
     - input ``B`` of ``u_top_bist/_2585_`` (``sg13g2_nand2_1``, net ``bist_wdata[17]``)

Sign-off's notes let a ratio up to 220 stand in this copy of the deck; three gates lie above it,
two SRAM inputs at the top and one buffer input in the partition. Each is a gate whose wire reaches
a diffusion of more than 0.16 um2 only through a higher metal, or not at all. The flow's
``check_antennas`` and sign-off pass all nine. For the partition's gate, ``check_antennas -net
net6628 -verbose`` on ``b3_eco3`` gives a Metal2 ratio of 28.75 and a cumulative 138.36 at Metal3,
where the deck measures 117.5 and 236.8; OpenROAD takes the SRAM pins' gate areas from the SRAM's
LEF and the deck measures the gates drawn in the GDS, but which difference makes the gap was not
traced. They are listed as open in the README; the flow was
not changed for them, since any change needs a full rebuild of both levels, which this machine
cannot finish in a session. The same deck on release 1.1's routed top ``v10``, rebuilt at
9c34760 for the floorplan check above (before its ECO passes, 1 h 34 min with three threads),
reports the same nine gates with the same ratios, so they are not new in the candidate; release
1.1's ``v10_eco3`` was not run through it. The partition's routed database rebuilt at 9c34760 is
byte for byte the candidate's (``b3_eco3/6_final.odb``, same SHA-1).

While the partition gate was being traced, the top's partition inputs were counted: 235 of the 560
no longer have the partition antenna diode on the net to the pin, since repairs after global routing
put a hold cell (141) or a buffer (94) between the diode and the pin. The deck finds none of those
nets over 200.
