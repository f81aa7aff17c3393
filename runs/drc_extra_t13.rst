DRC with the kit's extra rules, low-power base (trial t13)
==========================================================

Sign-off runs the kit's main DRC rules only (``[decks] extra_rules = false`` in signoff/suining_tpi.toml), since the extra rules take over an hour at this size. They ran once on the GDS of the low-power base, the ECO stage's GDS of trial t13 (runs/trial_t13.rst), which holds the 144 spare-cell groups and the new clock trees: build/flow/results/ihp-sg13g2/suining_tpi/eco/6_final.gds of t13's build, written at 23:35 UTC on 2026-12-23, SHA-256 4e40a9b40aadce88..., unchanged until after the run. The configuration was a copy of signoff/suining_tpi.toml that differs only in ``extra_rules = true``, run as ``signoff run <copy> --only drc -j 3 --out build/signoff/drc_extra_t13`` from 00:44 to 01:58 UTC on 2026-12-24, beside the release run r23 and trial t14.

::

    PASS  drc          3 of 3 items passed, 4407 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The command ran 862 KLayout rules, the main ones and the extra ones over nine decks (six extra decks, front, back and wells), and every report database holds no marker. The items gds/wires ("0 shapes of the database are missing from the GDS") and gds/cells ("0 cells differ between the GDS and the database") passed against t13's eco database (SHA-256 d931f9702dd62069...). It took 1 hour 13 minutes with three threads; the longest deck, extra0, ran 60 minutes.

Not checked: the inside of the SRAM macros (the kit's black boxes) and density, which the block leaves to the chip's fill. Revision 1's GDS was not checked with the extra rules; its layer XOR against this GDS shows changes on Metal1 to Metal4 and Via1 to Via3 only (runs/eco1_t14.rst). Whether the release run's base GDS is this GDS is taken up in its record (runs/release_r23.rst).
