# Interface slack of both revisions

import argparse
import fnmatch
import sys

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


def main():
    parser = argparse.ArgumentParser(description="Worst slack at each interface of the base and ECO revisions.")
    parser.add_argument("base", help="output folder of the base revision's sign-off")
    parser.add_argument("eco", help="output folder of the ECO revision's sign-off")
    args = parser.parse_args()

    # Read each revision's timing facts once per mode and check
    # The facts keep one path per endpoint, so an interface whose endpoints all
    # have a worse path from elsewhere has none; its cell is marked and the run
    # fails after the table, to be filled from a trace of its own.
    cache = {}
    table = []
    missing = []
    for name, mode, side, patterns in INTERFACES:
        row = [name]
        for folder in (args.base, args.eco):
            for check in ("setup", "hold"):
                key = (folder, mode, check)
                if key not in cache:
                    cache[key] = read_slacks(folder, mode, check)
                value = worst(cache[key], side, patterns)
                if value is None:
                    missing.append(f"no {check} path at {name} in {folder} ({mode})")
                    row.append("not in the timing facts")
                else:
                    row.append(f"{value:.3f}")
        table.append(row)

    # Print the table
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["interface", "base setup (ns)", "base hold (ns)", "ECO setup (ns)", "ECO hold (ns)"]
    for row in [header] + table:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    for message in missing:
        print(f"FAIL interface_slack: {message}", file=sys.stderr)
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
