#!/usr/bin/env python3
# Copy a source with the enable of one clock gate mutated

"""Write a copy of an RTL source in which one meu_clock_gate instance has a
changed enable, and nothing else changes: the bank's own load condition and
the gate check beside it keep the original expression.

Kinds:
  closed    the enable is tied to 0, so the bank never loads
  late      the enable passes through a register on the gate's own input
            clock (reset to 0 by RESET), so the bank loads one cycle late
  identity  the enable is only put in parentheses; the copy behaves as the
            source, which is the bad input that the verdict must call a
            survivor (used by the self-test alone)

WHERE (a constant condition on a genvar, for example "k == 4") restricts the
change to the loop iterations in which it holds; the others keep the enable.
"""

import argparse
import os
import re
import sys


def fail(message):
    sys.exit("FAIL gate_mutants: " + message)


def closing_paren(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses after offset %d" % start)


def port(text, start, stop, name):
    """(begin, end) of the expression connected to .name in text[start:stop]."""
    found = [m for m in re.finditer(r"\.%s\s*\(" % re.escape(name), text[start:stop])]
    if len(found) != 1:
        fail("port .%s found %d times in the instance, expected once" % (name, len(found)))
    open_at = start + found[0].end() - 1
    close_at = closing_paren(text, open_at)
    return open_at + 1, close_at


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a source with one clock gate's enable mutated")
    parser.add_argument("source", help="RTL file to copy")
    parser.add_argument("copy", help="mutated copy to write")
    parser.add_argument("instance", help="name of the meu_clock_gate instance, which must occur once")
    parser.add_argument("kind", choices=("closed", "late", "identity"))
    parser.add_argument("--reset", default="rst_n", help="active-low asynchronous reset of the late register")
    parser.add_argument("--where", default="", help="constant genvar condition that selects the mutated iterations")
    args = parser.parse_args()

    if not os.path.isfile(args.source):
        fail("no file %s" % args.source)
    with open(args.source) as handle:
        text = handle.read()

    # the instance, once, with its port list
    heads = list(re.finditer(r"^([ \t]*)meu_clock_gate\s+%s\s*\(" % re.escape(args.instance), text, re.M))
    if len(heads) != 1:
        fail("meu_clock_gate %s found %d times in %s, expected once" % (args.instance, len(heads), args.source))
    head = heads[0]
    indent = head.group(1)
    ports_open = head.end() - 1
    ports_close = closing_paren(text, ports_open)
    en_begin, en_end = port(text, ports_open, ports_close, "en")
    clk_begin, clk_end = port(text, ports_open, ports_close, "clk")
    enable = text[en_begin:en_end].strip()
    clock = text[clk_begin:clk_end].strip()
    if not enable or not clock:
        fail("empty .en or .clk on %s" % args.instance)

    # the new enable, and for the late kind the register that delays it
    late_name = "%s_en_late" % args.instance
    if re.search(r"\b%s\b" % re.escape(late_name), text):
        fail("%s already names something in %s" % (late_name, args.source))
    if args.kind == "closed":
        mutated = "1'b0"
    elif args.kind == "late":
        mutated = late_name
    else:
        mutated = "(%s)" % enable
    if args.where and args.kind != "identity":
        mutated = "(%s) ? %s : (%s)" % (args.where, mutated, enable)

    prefix = ""
    if args.kind == "late":
        i = indent
        prefix = (
            f"{i}// gate mutant: the enable of {args.instance} one cycle late\n"
            f"{i}logic {late_name};\n"
            f"\n"
            f"{i}always_ff @(posedge {clock} or negedge {args.reset}) begin\n"
            f"{i}  if (!{args.reset}) begin\n"
            f"{i}    {late_name} <= 1'b0;\n"
            f"{i}  end else begin\n"
            f"{i}    {late_name} <= {enable};\n"
            f"{i}  end\n"
            f"{i}end\n"
            f"\n"
        )
    elif args.kind == "closed":
        prefix = f"{indent}// gate mutant: {args.instance} held closed\n"

    result = (text[:head.start()] + prefix + text[head.start():en_begin] + mutated + text[en_end:])
    if result == text:
        fail("the mutation leaves %s unchanged" % args.source)
    if result.count(enable) < text.count(enable) - 1:
        fail("the mutation changed more than the gate's enable")

    folder = os.path.dirname(args.copy)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.copy, "w") as handle:
        handle.write(result)
    line = text[:head.start()].count("\n") + 1
    print("gate_mutants: %s line %d: %s %s, enable %r (clock %s) now %r, written to %s"
          % (args.source, line, args.instance, args.kind, enable, clock, mutated, args.copy))


if __name__ == "__main__":
    main()
