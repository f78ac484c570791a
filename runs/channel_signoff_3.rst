ltm_channel third sign-off
==========================

The partition's ECO variant (``channel_eco``), with the bench that reaches more mutants, was signed
off twice on the partition flow of commit ae37297 and the bench of commit 75b0272. The first run,
with ``--record``, passed 28 checks and wrote the figures to ``runs/signoff.csv``. It failed only
``record``, because the pending list still held that item. The second run, with the row removed
(commit 70ea4bf), compared the figures and passed every check::

   signoff run signoff/ltm_channel.toml -j 4 --out build/signoff/ltm_channel_final

   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS ltm_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

================== ===========================
figure             value
================== ===========================
setup slack        +0.069 ns
hold slack         +0.027 ns
power              73.5 mW
die                1,444,000 um2
cell area          445,600 um2 (and 282,628 um2 of SRAMs)
mutants            27 of 30 (90%), control 16 of 20
================== ===========================

The equivalence check notes that 36 of 9,301 compare points rest on 20,000 random cycles and not
on a proof (``u_pipe.u_interp.bottom10`` and others), and that scan outputs were compared with
``scan_en = 0`` only.

Current density of the signed-off partition's grid at 1.25 times the workload's power, from this
run's output (``python3 tests/power_grid/power_grid.py ltm_channel --from
build/signoff/ltm_channel_final``, script of commit 086f6fa)::

   VDD  Metal1  26.4% of the DC limit at (901.85, 294.84) (0.116 mA)
   VSS  Metal1  25.0% of the DC limit at (1076.12, 177.66) (0.110 mA)
   drop 1.62 mV (VDD) and 1.72 mV (VSS) at 1.25 x power
   PASS power_grid
