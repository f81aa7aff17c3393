DRC with the kit's extra rules, release run r14
===============================================

Sign-off runs the kit's main DRC rules only (``[decks] extra_rules = false`` in signoff/suining_tpi.toml), since the extra rules take hours at this size. They ran once on the GDS of the release run r14 (release 1.0, build/flow/results/ihp-sg13g2/suining_tpi/eco/6_final.gds of r14's checkout, MD5 58f9134009795e257756e3d43de5fee1), with a copy of the sign-off configuration that differs only in ``extra_rules = true``, through ``signoff run <copy> --only drc -j 6 --out build/signoff/drc_extra``, from 15:26 to 18:14 UTC on 2026-12-21, beside other runs.

::

    PASS  drc          3 of 3 items passed, 10093 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The command ran 862 KLayout rules (the main ones and the extra ones, split over six decks) and found no violation. The GDS held every shape and cell of r14's eco database (gds/wires, gds/cells). It took 2 hours 48 minutes with six threads; the longest deck ran 2 hours 38 minutes.

Not checked: the inside of the SRAM macros (the kit's black boxes) and density, which the block leaves to the chip's fill. The GDS of run r15 (runs/eco_r15.rst), whose ECO stage differs from r14's (more buffers in its first round, and two further rounds), has had the main rules only.
