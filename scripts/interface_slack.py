# Interface slack of both revisions at each speed grade

import argparse
import fnmatch
import json
import sys

from traced_slack import read_traced

# Interfaces: name, mode, side of the port (start for inputs, end for outputs), port patterns
INTERFACES = [
    ("sample stream, ``smp_*`` inputs", "func", "start",
     ["smp_valid", "smp_data[*]", "smp_first_gate", "smp_last_gate", "smp_last_pulse"]),
    ("sample stream, ``smp_ready``", "func", "end", ["smp_ready"]),
    ("moment stream, ``mom_ready``", "func", "start", ["mom_ready"]),
    ("moment stream, ``mom_valid``, ``mom_data``, ``mom_last``", "func", "end",
     ["mom_valid", "mom_data[*]", "mom_last"]),
    ("AHB-Lite inputs", "func", "start",
     ["hsel", "haddr[*]", "htrans[*]", "hwrite", "hsize[*]", "hwdata[*]", "hready"]),
    ("AHB-Lite outputs", "func", "end", ["hreadyout", "hrdata[*]", "hresp"]),
    ("scan inputs", "shift", "start", ["scan_in[*]", "scan_en"]),
    ("scan outputs", "shift", "end", ["scan_out[*]"]),
]

CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
KINDS = {"setup": {"setup", "output setup"}, "hold": {"hold", "output hold"}}


def fail(message):
    sys.exit(f"FAIL interface_slack: {message}")


def read_slacks(folder, mode, check):
    path = f"{folder}/timing/{mode}/{CORNERS[check]}/sta.tsv"
    rows = []
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[2] not in KINDS[check]:
                    continue
                if len(fields) < 7:
                    fail(f"{path}: slack line with {len(fields)} fields")
                rows.append((float(fields[4]), fields[5], fields[6]))
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    if not rows:
        fail(f"{path} holds no {check} slack")
    return rows


def worst(rows, side, patterns):
    found = [slack for slack, end, start in rows
             if any(fnmatch.fnmatchcase(start if side == "start" else end, pattern.replace("[*]", "[[]*[]]"))
                    for pattern in patterns)]
    return min(found) if found else None


def grade_period(folder):
    """Return the core period that a sign-off run timed."""
    path = f"{folder}/report.json"
    try:
        with open(path) as handle:
            return float(json.load(handle)["figures"]["period_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read period_ns from {path} ({error!r})")


def main():
    parser = argparse.ArgumentParser(description="Worst slack at each interface of the base and ECO revisions at each grade.")
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("LABEL", "BASE", "ECO"),
                        help="a speed grade, such as 133, and the sign-off output folders of its base and ECO revisions")
    parser.add_argument("--output", help="file for the tables, in place of the standard output")
    parser.add_argument("--hold-trace", nargs=2, action="append", default=[], metavar=("REVISION", "LOG"),
                        help="a trace_ports log at the fast corner of the base or eco revision, for the hold "
                        "figures of one-port interfaces that the timing facts lack (the same at every grade)")
    args = parser.parse_args()
    traced = {}
    for revision, log in args.hold_trace:
        if revision not in ("base", "eco"):
            fail(f"--hold-trace names revision {revision}, not base or eco")
        traced[revision] = read_traced(log, "hold", "interface_slack")

    # Read each run's timing facts once per mode and check
    # The facts keep one path per endpoint, so an interface whose endpoints all
    # have a worse path from elsewhere has none; its cell is marked and the run
    # fails after the tables, to be filled from a trace of its own.
    cache = {}
    tables = []
    missing = []
    for label, base, eco in args.grade:
        periods = {folder: grade_period(folder) for folder in (base, eco)}
        if periods[base] != periods[eco]:
            fail(f"the {label} MHz runs timed different periods: {periods[base]} ns in {base}, {periods[eco]} ns in {eco}")
        print(f"interface_slack: {label} MHz grade, clk {periods[base]} ns, from {base} and {eco}", file=sys.stderr)
        table = []
        for name, mode, side, patterns in INTERFACES:
            row = [name]
            for revision, folder in (("base", base), ("eco", eco)):
                for check in ("setup", "hold"):
                    key = (folder, mode, check)
                    if key not in cache:
                        cache[key] = read_slacks(folder, mode, check)
                    value = worst(cache[key], side, patterns)
                    port = patterns[0] if len(patterns) == 1 else None
                    if value is None and check == "hold" and port in traced.get(revision, {}):
                        row.append(f"{traced[revision][port]:.3f} (traced)")
                    elif value is None:
                        missing.append(f"no {check} path at {name} in {folder} ({mode})")
                        row.append("not in the timing facts")
                    else:
                        row.append(f"{value:.3f}")
            table.append(row)
        tables.append((f"{label} MHz grade, ``clk`` at {periods[base]} ns", table))

    # Write one table for each grade
    lines = []
    header = ["interface", "base setup (ns)", "base hold (ns)", "ECO setup (ns)", "ECO hold (ns)"]
    for title, table in tables:
        lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [header] + table:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        lines.append("")
    text = "\n".join(lines[:-1]) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"interface_slack: wrote {args.output}", file=sys.stderr)
    else:
        sys.stdout.write(text)
    for message in missing:
        print(f"FAIL interface_slack: {message}", file=sys.stderr)
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
