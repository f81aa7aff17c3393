import argparse
import json
import pathlib
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
FIGURES = {"max": "setup", "min": "hold"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of the flat timing logs, sta_MODE_CORNER.log")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--cases", nargs="+", default=[f"{mode}:{corner}" for mode in ("func", "shift") for corner in CORNERS])
    parser.add_argument("--judged", nargs="+", default=["func:slow"])
    parser.add_argument("--tolerance", type=float, default=0.002)
    args = parser.parse_args()

    report = pathlib.Path(args.report)
    if not report.is_file():
        print(f"views sta: FAIL no sign-off report {report}")
        sys.exit(1)
    figures = json.loads(report.read_text()).get("figures", {})
    failures = []
    # Only the judged cases must agree. The SDC's port delays are one number for
    # every corner, taken from the arrival that bounds each window, so
    # elsewhere the figures may differ.
    print(f"  {'mode':<6} {'corner':<6} {'check':<6} {'sign-off ns':>12} {'views ns':>10} {'diff ps':>8}  {'':<8}  path")
    for case in args.cases:
        mode, corner = case.split(":")
        log = pathlib.Path(args.logs) / f"sta_{mode}_{corner}.log"
        found = {}
        if log.is_file():
            for line in log.read_text().splitlines():
                fields = line.split()
                if len(fields) == 7 and fields[0] == "flat" and fields[1] == mode and fields[2] == corner:
                    found[fields[3]] = (float(fields[4]), fields[6], fields[5])
        for side, check in FIGURES.items():
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if key not in figures:
                failures.append(f"sign-off gives no {key}")
                continue
            if side not in found:
                failures.append(f"no {check} slack of the views in {mode} at {corner} ({log})")
                continue
            value, start, end = found[side]
            diff = (value - figures[key]) * 1000
            judged = case in args.judged
            print(f"  {mode:<6} {corner:<6} {check:<6} {figures[key]:>12.6f} {value:>10.6f} {diff:>8.2f}  "
                  f"{'judged' if judged else 'reported':<8}  {start} to {end}")
            if judged and abs(diff) > args.tolerance * 1000:
                failures.append(f"{check} in {mode} at {corner}: views {value:.6f} ns, sign-off {figures[key]:.6f} ns")
    for failure in failures:
        print(f"views sta: {failure}")
    if failures:
        more = f" and {len(failures) - 1} more" if len(failures) > 1 else ""
        print(f"views sta: FAIL {failures[0]}{more}")
        sys.exit(1)
    judged = [case for case in args.cases if case in args.judged]
    if not judged:
        print("views sta: FAIL no judged case among " + " ".join(args.cases))
        sys.exit(1)
    print(f"views sta: PASS, worst setup and hold within {args.tolerance * 1000:.0f} ps of sign-off in {' '.join(judged)}, "
          f"{len(args.cases) - len(judged)} cases reported")


if __name__ == "__main__":
    main()
