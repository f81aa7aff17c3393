DRC with the kit's extra rules, release run r14
===============================================

Sign-off runs the kit's main DRC rules only (``[decks] extra_rules = false`` in signoff/suining_tpi.toml), since the extra rules take hours at this size. They ran once on the GDS of the release run r14 (release 1.0, build/flow/results/ihp-sg13g2/suining_tpi/eco/6_final.gds of r14's checkout, MD5 58f9134009795e257756e3d43de5fee1), with a copy of the sign-off configuration that differs only in ``extra_rules = true``, through ``signoff run <copy> --only drc -j 6 --out build/signoff/drc_extra``, from 15:26 to 18:14 UTC on 2026-12-21, beside other runs.

::

    PASS  drc          3 of 3 items passed, 10093 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The command ran 862 KLayout rules (the main ones and the extra ones, split over six decks) and found no violation. The items gds/wires and gds/cells passed (which files they read is taken up below). It took 2 hours 48 minutes with six threads; the longest deck ran 2 hours 38 minutes.

The command copies the GDS that it checks into its output folder when it starts (drc/checked.gds, 183,996,800 bytes, at 15:30). The ECO stage of run r15 ran in the same checkout and build folder from 15:23 and wrote its first eco GDS at about 16:44, so the report's input hashes, taken when the run ended at 18:14, name r15's GDS and database (SHA-256 44082c45b3705fe1...), not r14's. The rule decks read the copy of 15:30, which is r14's GDS: the copy that the same command made of r15's GDS (runs/drc_extra_r15.rst) is 184,197,298 bytes and differs from it. When the command ran gds/wires and gds/cells against the database has not been read, so for r14 those two items are not counted as checked.

Not checked: the inside of the SRAM macros (the kit's black boxes) and density, which the block leaves to the chip's fill. The GDS of run r15 (runs/eco_r15.rst), whose ECO stage differs from r14's, was checked with the extra rules afterwards (runs/drc_extra_r15.rst).
