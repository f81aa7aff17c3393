#!/usr/bin/env python3
import sys

import stamp

# Stages after placement, stamped like the ones before it.
stamp.STAGES.update({
    "cts": {
        "after": "place",
        "files": ["flow/cts_prepare.tcl", "flow/clone_gates.tcl", "flow/clock_entry.tcl", "flow/scan_stitch.tcl", "flow/cts.tcl", "constraints/flow.sdc",
                  "constraints/func.sdc"],
        "sections": ["SCAN STITCHING", "CLOCK TREE"],
    },
    "grt": {
        "after": "cts",
        "files": ["flow/grt.tcl"],
        "sections": ["GLOBAL ROUTE"],
    },
    "route": {
        "after": "grt",
        "files": [],
        "sections": ["DETAILED ROUTE"],
    },
    "final": {
        "after": "route",
        "files": ["flow/rename_nets.tcl"],
        "sections": ["FINISH"],
    },
    "eco": {
        "after": "final",
        "files": ["flow/eco_load.tcl", "flow/eco_report.tcl", "flow/eco.tcl", "flow/eco_hold.tcl", "flow/eco_route.tcl",
                  "flow/eco_buffers.tcl", "flow/eco_margin.tcl", "flow/eco_clock_sinks.tcl", "flow/eco_clock_skew.tcl",
                  "constraints/flow.sdc", "constraints/func.sdc"],
        "sections": [],
    },
})

if __name__ == "__main__":
    sys.exit(stamp.main())
