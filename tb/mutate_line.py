#!/usr/bin/env python3
# Copy a source with one text replaced

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a source with one anchor text replaced")
    parser.add_argument("source", help="file to copy")
    parser.add_argument("copy", help="mutated copy to write")
    parser.add_argument("anchor", help="text that must occur exactly once in the source")
    parser.add_argument("replacement", help="text that takes its place")
    args = parser.parse_args()

    if not os.path.isfile(args.source):
        sys.exit("FAIL mutate_line: no file %s" % args.source)
    with open(args.source) as handle:
        text = handle.read()

    # refuse an anchor that is missing or ambiguous
    count = text.count(args.anchor)
    if count != 1:
        sys.exit("FAIL mutate_line: %r found %d times in %s, expected once" % (args.anchor, count, args.source))
    mutated = text.replace(args.anchor, args.replacement)
    if mutated == text:
        sys.exit("FAIL mutate_line: the replacement leaves %s unchanged" % args.source)

    folder = os.path.dirname(args.copy)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.copy, "w") as handle:
        handle.write(mutated)
    line = text[:text.index(args.anchor)].count("\n") + 1
    print("mutate_line: %s line %d: %r replaced by %r, written to %s"
          % (args.source, line, args.anchor, args.replacement, args.copy))


if __name__ == "__main__":
    main()
