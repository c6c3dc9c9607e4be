# Limits of the ECO revision

import argparse
import difflib
import re
import sys
import tomllib

# Largest port delays outside the block in the ECO revision, in percent of the core period
ECO_SHARES = {"smp_*": 55.0, "mom_*": 45.0}

# Edge of each stream in the ECO revision, for the comment above its entry
ECO_EDGES = {"smp_*": "sample stream, west edge", "mom_*": "moment stream, north edge above the east region"}

# Each budget is given either in ns or in percent of its clock's period
BUDGET_KEYS = {"input": ("input_ns", "input_pct"), "output": ("output_ns", "output_pct")}
UNITS = {"ns": " ns", "pct": "%"}

VALUE_LINE = re.compile(r"^(\s*)(input_ns|output_ns|input_pct|output_pct)(\s*=\s*)(\[[^\]]*\])(.*)$")
TABLE_LINE = re.compile(r"^\s*\[\[?[\w.\-]+\]\]?\s*(#.*)?$")

# Project pairs of locked limits and ECO limits, when none is named
DEFAULT_PAIRS = [("signoff/nzega_meu.limits.toml", "signoff/nzega_meu_eco.limits.toml"),
                 ("signoff/nzega_meu_133.limits.toml", "signoff/nzega_meu_eco_133.limits.toml")]


def fail(message):
    sys.exit(f"FAIL eco_limits: {message}")


def value_key(line):
    """Return the budget key that a line sets, or None."""
    match = VALUE_LINE.match(line)
    return match.group(2) if match else None


def port_entries(lines):
    """Return the line span and name list of every [[timing.port]] entry."""
    headers = [number for number, line in enumerate(lines) if TABLE_LINE.match(line)] + [len(lines)]
    entries = [(start, end) for start, end in zip(headers, headers[1:]) if lines[start].split("#")[0].strip() == "[[timing.port]]"]
    named = []
    for start, end in entries:
        names = None
        for number in range(start + 1, end):
            if re.match(r"^\s*name\s*=", lines[number]):
                try:
                    names = tomllib.loads(lines[number])["name"]
                except tomllib.TOMLDecodeError as error:
                    fail(f"line {number + 1}: cannot read the port name ({error})")
        if names is None:
            fail(f"line {start + 1}: [[timing.port]] without a name")
        named.append((start, end, [names] if isinstance(names, str) else names))
    return named


def core_period(locked_path, locked):
    """Return the functional period of clk in the locked limits."""
    periods = []
    for clock in locked.get("timing", {}).get("clock", []):
        names = [clock["name"]] if isinstance(clock.get("name"), str) else clock.get("name", [])
        if "clk" in names and "func" in clock.get("modes", ["func"]):
            periods.append(clock.get("period_ns"))
    if len(periods) != 1 or not isinstance(periods[0], (int, float)):
        fail(f"{locked_path}: expected exactly one functional period_ns of clk, found {periods}")
    return periods[0]


def make_text(locked_path):
    """Return the ECO limits as text, and the changes made to the locked file."""
    try:
        with open(locked_path) as handle:
            text = handle.read()
        locked = tomllib.loads(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {locked_path} ({error})")
    period = core_period(locked_path, locked)
    lines = text.split("\n")
    entries = port_entries(lines)
    changes = []
    comments = {}

    # Raise the largest delay of each stream's budgets, in the unit that the locked file uses
    for pattern, share in ECO_SHARES.items():
        matches = [entry for entry in entries if entry[2] == [pattern]]
        if len(matches) != 1:
            fail(f"{locked_path}: expected exactly one [[timing.port]] with name = [\"{pattern}\"], found {len(matches)}")
        start, end, _ = matches[0]
        units = set()
        for direction, keys in BUDGET_KEYS.items():
            found = [number for number in range(start + 1, end) if value_key(lines[number]) in keys]
            if len(found) != 1:
                fail(f"{locked_path}: expected exactly one of {' or '.join(keys)} in the {pattern} entry, found {len(found)}")
            number = found[0]
            indent, key, equals, value, rest = VALUE_LINE.match(lines[number]).groups()
            try:
                bounds = tomllib.loads(f"value = {value}")["value"]
            except tomllib.TOMLDecodeError as error:
                fail(f"line {number + 1}: cannot read {key} ({error})")
            if len(bounds) != 2 or not all(isinstance(bound, (int, float)) for bound in bounds):
                fail(f"line {number + 1}: {key} of {pattern} is not a pair of numbers")
            unit = key.split("_")[1]
            budget = share if unit == "pct" else round(share * period / 100, 4)
            minimum = value[1:-1].split(",")[0].strip()
            lines[number] = f"{indent}{key}{equals}[{minimum}, {budget!r}]{rest}"
            changes.append((pattern, key, bounds[1], budget))
            units.add(unit)

        # Give the share and its delay where the file counts in percent
        if "pct" in units:
            comments[pattern] = (f"{ECO_EDGES[pattern]}: {share:g}% of the core period, "
                                 f"{round(share * period / 100, 4)!r} ns at {period!r} ns")
        else:
            comments[pattern] = ECO_EDGES[pattern]

    # Keep the two stream entries alone, each under a comment with its ECO edge
    # The ECO configuration includes this file ahead of the locked limits, so
    # these entries bind first and the locked file gives everything else.
    blocks = []
    for pattern in ECO_SHARES:
        start, end, _ = next(entry for entry in entries if entry[2] == [pattern])
        last = end
        while last > start and (not lines[last - 1].strip() or lines[last - 1].startswith("#")):
            last -= 1
        blocks.append("\n".join([f"# {comments[pattern]}"] + lines[start:last]))
    header = (f"# Generated by scripts/eco_limits.py from {locked_path}; do not edit.\n"
              "# Stream budgets of the ECO revision, included ahead of the locked limits")
    result = header + "\n\n" + "\n\n".join(blocks) + "\n"
    check_result(locked, result, changes)
    return result, changes


def check_result(locked, result, changes):
    """Fail unless the result holds the locked stream entries with only the listed budgets changed."""
    ports = locked["timing"]["port"]
    try:
        written = tomllib.loads(result)
    except tomllib.TOMLDecodeError as error:
        fail(f"the written limits do not read as TOML ({error})")
    expected = []
    for pattern in ECO_SHARES:
        entry = dict(next(port for port in ports if port["name"] in ([pattern], pattern)))
        for changed, key, _, budget in changes:
            if changed == pattern:
                entry[key] = [entry[key][0], budget]
        expected.append(entry)
    if written != {"timing": {"port": expected}}:
        fail("the written limits are not the locked stream entries with the ECO budgets")


def compare(locked_path, output_path, result):
    """Print whether the committed file is what the locked limits give, and return True if so."""
    try:
        with open(output_path) as handle:
            present = handle.read()
    except OSError as error:
        print(f"FAIL eco_limits: cannot read {output_path} ({error})")
        return False
    if present != result:
        sys.stdout.writelines(difflib.unified_diff(
            present.splitlines(True), result.splitlines(True), output_path, "expected"))
        print(f"FAIL eco_limits: {output_path} is not what scripts/eco_limits.py makes from {locked_path}; run make eco_limits")
        return False
    print(f"PASS eco_limits: {output_path} matches {locked_path}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Write the ECO revision's stream budgets from the locked limits.")
    parser.add_argument("--locked", action="append",
                        help="locked limits; repeat it with --output for each grade")
    parser.add_argument("--output", action="append",
                        help="ECO limits written from the --locked file in the same place")
    parser.add_argument("--check", action="store_true",
                        help="compare each output file with what would be written, and write nothing")
    args = parser.parse_args()

    # Pair the locked files with their outputs
    if not args.locked and not args.output:
        pairs = DEFAULT_PAIRS
    elif len(args.locked or []) == len(args.output or []):
        pairs = list(zip(args.locked, args.output))
    else:
        fail("give one --output for every --locked")

    # Make every file first, so that a locked file that cannot be read stops the run
    results = []
    for locked_path, output_path in pairs:
        result, changes = make_text(locked_path)
        for pattern, key, old, new in changes:
            unit = UNITS[key.split("_")[1]]
            print(f"eco_limits: {pattern} {key} maximum {old}{unit} in {locked_path}, {new}{unit} in the ECO")
        results.append((locked_path, output_path, result))

    # Compare with the committed files
    if args.check:
        failed = [output for locked, output, result in results if not compare(locked, output, result)]
        if failed:
            fail(f"{len(failed)} of {len(results)} ECO limits files differ: {', '.join(failed)}")
        return

    # Write the ECO limits
    for locked_path, output_path, result in results:
        with open(output_path, "w") as handle:
            handle.write(result)
        print(f"eco_limits: wrote {output_path}")


if __name__ == "__main__":
    main()
