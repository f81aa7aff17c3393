DRC with the kit's extra rules, run r15
=======================================

The GDS of run r15 (runs/eco_r15.rst), build/flow/results/ihp-sg13g2/suining_tpi/eco/6_final.gds of r15's checkout (SHA-256 44082c45b3705fe1..., 99,413,782 bytes, written by the third ECO round at 17:56 UTC), was checked with a copy of the sign-off configuration that differs only in ``extra_rules = true`` (and a ``name`` line), through ``signoff run <copy> --only drc -j 6 --out build/signoff/drc_extra_r15``, from 20:26 to 23:05 UTC on 2026-12-21, beside the release run r17 on 8 threads.

::

    PASS  drc          3 of 3 items passed, 9537 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The command ran 862 KLayout rules (the main and the extra ones, in the decks front, back, wells and extra0 to extra5) and found no violation; the GDS held every shape and cell of r15's eco database (gds/wires, gds/cells). It took 2 hours 39 minutes with six threads; the longest deck, extra4, ran from 20:35 to 23:05.

Not checked: the inside of the SRAM macros (the kit's black boxes) and density, which the block leaves to the chip's fill.
