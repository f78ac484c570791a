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
