#!/usr/bin/env python3
import hashlib
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Each stage hashes its own scripts, its sections of config.mk and the stage before it.
STAGES = {
    "synth": {
        "after": None,
        "files": ["flow/synth.tcl", "constraints/flow.sdc", "constraints/func.sdc"],
        "sections": ["DESIGN", "SRAM MACROS", "CORNERS", "SYNTHESIS"],
    },
    "floorplan": {
        "after": "synth",
        "files": ["flow/floorplan.tcl", "flow/tracks.tcl", "flow/fastroute.tcl", "flow/scan.tcl",
                  "flow/pins.tcl", "flow/macros.tcl", "flow/rows.tcl", "flow/spares.tcl", "flow/pdn.tcl"],
        "sections": ["FLOORPLAN", "SCAN", "PINS", "MACROS", "SPARE CELLS", "POWER GRID"],
    },
    "place": {
        "after": "floorplan",
        "files": ["flow/sram_registers.tcl", "flow/place.tcl", "flow/set_rc.tcl"],
        "sections": ["PLACEMENT"],
    },
}


# Comments and blank lines in scripts and settings do not count as inputs.
def commands(text):
    return "\n".join(line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#"))


def config_sections(names):
    sections = {}
    current = None
    for line in (ROOT / "flow/config.mk").read_text().splitlines():
        heading = re.fullmatch(r"# ([A-Z ]+)", line)
        if heading:
            current = heading.group(1)
            continue
        sections.setdefault(current, []).append(line)
    return "\n".join(commands("\n".join(sections.get(name, []))) for name in names)


def stage_hash(stage, extra_files):
    spec = STAGES[stage]
    digest = hashlib.sha256()
    if spec["after"]:
        digest.update(stage_hash(spec["after"], extra_files).encode())
    digest.update(config_sections(spec["sections"]).encode())
    for name in spec["files"]:
        digest.update(name.encode())
        digest.update(commands((ROOT / name).read_text()).encode())
    if stage == "synth":
        for name in extra_files:
            digest.update(name.encode())
            digest.update((ROOT / name).read_bytes())
    return digest.hexdigest()


# The stamp is rewritten only when the hash changes, so make sees content, not dates.
def main():
    stage, stamp = sys.argv[1], pathlib.Path(sys.argv[2])
    rtl_files = sorted(sys.argv[3:])
    value = stage_hash(stage, rtl_files) + "\n"
    if stamp.exists() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"{stage}: inputs changed")


if __name__ == "__main__":
    main()
