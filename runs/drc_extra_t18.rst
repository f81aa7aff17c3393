DRC with the kit's extra rules, new layout (trial t18)
======================================================

Sign-off runs the kit's main DRC rules only (``[decks] extra_rules = false`` in signoff/suining_tpi.toml), since the extra rules take over an hour at this size. They ran once on the GDS of the new layout with the ECO stage's skew round, the ECO stage's GDS of trial t18 (runs/eco_skew_t18.rst): build/flow/results/ihp-sg13g2/suining_tpi/eco/6_final.gds of t18's build, written at 18:46 UTC on 2026-12-24, SHA-256 f2bc255eac91b201..., unchanged until after the run. The configuration was a copy of signoff/suining_tpi.toml that differs only in ``extra_rules = true``, run as ``signoff run <copy> --only drc -j 3 --out build/signoff/drc_extra_t18`` from 20:40 to 21:57 UTC on 2026-12-24, beside the release run r25.

::

    PASS  drc          3 of 3 items passed, 4620 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The command ran 862 KLayout rules, the main ones and the extra ones over nine decks (six extra decks, front, back and wells), and each of the nine report databases holds no marker (no item). The items gds/wires ("0 shapes of the database are missing from the GDS") and gds/cells ("0 cells differ between the GDS and the database") passed against t18's eco database (SHA-256 aeae2f25c78f2197...). It took 1 hour 17 minutes with three threads.

The release run r25 wrote a GDS with the same shapes as this one on every layer: flow/layer_xor.py with t18's GDS as the first layout, r25's as the second and every metal and via layer held ended "layer xor: PASS no base layer or held layer (Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2) differs". This result therefore holds for r25's GDS (runs/release_r25.rst).

Not checked: the inside of the SRAM macros (the kit's black boxes) and density, which the block leaves to the chip's fill.
