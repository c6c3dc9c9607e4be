#!/usr/bin/env python3
# Width operand mutant runs

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENGINE = "meu_engine.sv"

DECLARATION = "  logic signed [15:0] sig_in_q;\n"
LOAD = "      sig_in_q     <= dc_late.lws + sig_half;\n"
BLOCK = "  always_ff @(posedge clk) begin\n    if (token[25]) begin\n      qz_q"

# Synthesis makes sig_in_q a plain flip-flop with a hold multiplexer in front,
# and the mutation inverts bit 6 of its output. Every reader sees the inverted
# bit, and the hold path feeds it back into the flip-flop.
OUTPUT_INVERTED = [
    (DECLARATION,
     DECLARATION
     + "  logic signed [15:0] sig_in_stored;\n"
     + "  assign sig_in_q = sig_in_stored ^ 16'h0040;\n"),
    (LOAD, ""),
    (BLOCK,
     "  always_ff @(posedge clk) begin\n"
     + "    sig_in_stored <= token[25] ? dc_late.lws + sig_half : sig_in_q;\n"
     + "  end\n\n"
     + BLOCK),
]

LOAD_INVERTED = [
    (LOAD, "      sig_in_q     <= (dc_late.lws + sig_half) ^ 16'h0040;\n"),
]

COPIES = [("output_inverted", OUTPUT_INVERTED), ("load_inverted", LOAD_INVERTED)]

VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe", "--prefix", "Vbench",
    "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
]


def fail(message):
    sys.exit("FAIL mutant_sigma: " + message)


def apply_edits(text, edits, name):
    """Apply each edit once, and stop where its anchor is not found exactly once."""
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            fail("%s: anchor found %d times in %s, expected once: %r" % (name, count, ENGINE, old))
        text = text.replace(old, new)
    return text


def write_copy(rtl, folder, edits, name):
    """Copy the RTL folder and write the mutated engine into it."""
    source = os.path.join(rtl, ENGINE)
    if not os.path.isfile(source):
        fail("no %s in %s" % (ENGINE, rtl))
    with open(source) as handle:
        original = handle.read()
    mutated = apply_edits(original, edits, name)
    if mutated == original:
        fail("%s: the edits left %s unchanged" % (name, ENGINE))

    copy = os.path.join(folder, "rtl")
    if os.path.isdir(copy):
        shutil.rmtree(copy)
    shutil.copytree(rtl, copy)
    with open(os.path.join(copy, ENGINE), "w") as handle:
        handle.write(mutated)
    return copy


def build(design, copy, models, folder, jobs):
    """Build the testbench on one RTL copy, and return the simulator binary."""
    bench = design["bench"]
    objects = os.path.join(folder, "obj")
    log = os.path.join(folder, "build.log")
    sources = [os.path.join(copy, os.path.relpath(path, "rtl")) if path.startswith("rtl/") else path
               for path in design["files"]]
    includes = ["-I" + os.path.join(ROOT, "tb"), "-I" + copy, "-I" + ROOT]
    includes += ["-I" + path for path in design.get("inc", []) + bench.get("inc", [])]
    command = (["verilator"] + VERILATOR_OPTIONS + ["--Mdir", objects, "--top-module", bench["top"]]
               + includes + models + sources + bench["files"])

    if os.path.isdir(objects):
        shutil.rmtree(objects)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.call(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        if status == 0:
            status = subprocess.call(["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", str(jobs)],
                                     stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(objects, "bench")
    if status != 0 or not os.path.isfile(binary):
        fail("the testbench did not build, see %s" % log)
    return binary


def run_entry(binary, plusargs, period, timeout, log):
    """Run one bench entry and return pass, fail or error with a reason."""
    command = [binary, "+verilator+seed+1"] + plusargs.split() + ["+period_ns=%g" % period]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "error", "no verdict after %d s" % timeout
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()

    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    assertions = [line for line in lines if "Assertion failed" in line]
    mismatches = [line.split(": ", 1)[-1] for line in lines if line.startswith("ERROR")]
    if verdicts and verdicts[-1].startswith("BENCH FAIL"):
        return "fail", verdicts[-1] + (", first: " + mismatches[0] if mismatches else "")
    if assertions:
        return "fail", assertions[0].strip()
    if verdicts and status == 0:
        return "pass", verdicts[-1]
    return "error", "exit %d, %s" % (status, verdicts[-1] if verdicts else "no verdict")


def main():
    parser = argparse.ArgumentParser(description="Run every bench entry on two forms of the width operand mutant")
    parser.add_argument("models", nargs="+", help="simulation models of the SRAM macros and the clock gate cell")
    parser.add_argument("--out", required=True, help="folder for the RTL copies, builds and logs")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder to copy")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of each build")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not on the PATH")
    missing = [path for path in args.models if not os.path.isfile(path)]
    if missing:
        fail("missing model files: " + " ".join(missing))
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    entries = design["bench"]["plusargs"]
    timeout = 10 * design["bench"]["seconds"]
    period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"][0]
    models = [os.path.abspath(path) for path in args.models]
    out = os.path.abspath(args.out)

    results = {}
    for name, edits in COPIES:
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        copy = write_copy(os.path.abspath(args.rtl), folder, edits, name)
        print("mutant_sigma: %s written to %s" % (name, copy), flush=True)

        start = time.time()
        binary = build(design, copy, models, folder, args.jobs)
        print("mutant_sigma: %s built in %.0f s" % (name, time.time() - start), flush=True)

        results[name] = []
        for index, plusargs in enumerate(entries):
            log = os.path.join(folder, "run_%02d.log" % index)
            verdict, reason = run_entry(binary, plusargs, period, timeout, log)
            results[name].append(verdict)
            print("  %-15s %-45s %-5s %s" % (name, plusargs, verdict.upper(), reason), flush=True)

    errors = sum(verdicts.count("error") for verdicts in results.values())
    output_passed = results["output_inverted"].count("pass")
    load_failed = results["load_inverted"].count("fail")
    print("mutant_sigma: output_inverted passes %d of %d entries, load_inverted fails %d of %d"
          % (output_passed, len(entries), load_failed, len(entries)))
    if errors:
        fail("%d entries gave no verdict" % errors)
    if output_passed != len(entries):
        fail("the mutation as synthesis forms it fails a bench entry")
    if load_failed == 0:
        fail("the bit inverted at the load passes every bench entry")
    print("PASS mutant_sigma")


if __name__ == "__main__":
    main()
