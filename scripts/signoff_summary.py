# Sign-off summary of a released revision

import argparse
import hashlib
import json
import sys

# Figures worth a line in the summary, where the run has them
FIGURES = [
    "period_ns", "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
    "synth_cells", "placed_cells", "registers", "cells_added", "cells_resized", "cells_moved", "cells_removed",
    "nets_rerouted", "die_width_um", "die_height_um", "utilisation_pct", "wire_length_um", "router_violations",
    "drc_violations", "power_mw", "ir_drop_pct", "lines_percent", "branches_percent", "mutants_percent",
    "control_mutants_percent", "dwell_cycle_ratio",
]


def fail(message):
    sys.exit(f"FAIL signoff_summary: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Summarize a whole sign-off run of the layout being released.")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--name", required=True, help="configuration name that the run must have")
    parser.add_argument("--judged", nargs="+", required=True,
                        help="released files that the run must have read, such as the DEF and the GDS")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the run
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
        figures = report["figures"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.report} ({error})")
    if report.get("name") != args.name:
        fail(f"{args.report} is a run of {report.get('name')}, not of {args.name}")
    if report.get("not_run"):
        fail(f"{args.report} is not a whole run; not run: {', '.join(report['not_run'])}")
    if verdict not in ("PASS", "OPEN"):
        fail(f"{args.report} gives SIGNOFF {verdict}")

    # Match the released files with what the run read
    judged = {digest: path for path, digest in inputs.items()}
    lines_judged = []
    for path in args.judged:
        digest = sha256(path)
        if digest not in judged:
            fail(f"{path} is not a file that {args.report} judged")
        lines_judged.append(f"  {path.split('/')[-1]:24} {judged[digest]} (sha256 {digest[:16]})")
        print(f"signoff_summary: {path} is {judged[digest]} of the run")

    # Write the summary
    passed = [name for name, check in checks.items() if check["status"] == "pass"]
    others = [name for name, check in checks.items() if check["status"] not in ("pass", "n/a")]
    absent = [name for name, check in checks.items() if check["status"] == "n/a"]
    text = [f"SIGNOFF {verdict} {args.name}: {len(passed)} passed"
            + (f"; not passed: {', '.join(others)}" if others else "")
            + (f"; not applicable: {', '.join(absent)}" if absent else ""),
            f"signoff {report.get('version', '?')}, whole report in {args.report.split('/')[-1]}", "", "checks:"]
    for name, check in checks.items():
        items = check["items"]
        if check["status"] == "n/a":
            text.append(f"  N/A   {name:12} {(check.get('notes') or [''])[0]}")
            continue
        count = sum(1 for item in items if item["status"] == "pass")
        text.append(f"  {check['status'].upper():5} {name:12} {count} of {len(items)} items passed")
    text += ["", "figures:"]
    text += [f"  {name:24} {figures[name]:.6g}" for name in FIGURES if name in figures]
    text += ["", "released files judged by the run:"] + lines_judged
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"signoff_summary: {text[0]}")
    print(f"signoff_summary: wrote {args.output}")


if __name__ == "__main__":
    main()
