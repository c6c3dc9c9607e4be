"""Read the worst slack at a port from a log of scripts/trace_ports.tcl.

The log holds lines 'trace_slack PORT DELAY SLACK', DELAY being max (setup,
slow corner) or min (hold, fast corner). The sign-off's timing facts keep one
path per endpoint, so a port whose endpoints all have a worse path from
elsewhere has no figure there; the report scripts take it from such a trace.
"""

import re
import sys

LINE = re.compile(r"^trace_slack (\S+) (max|min) (-?\d+\.\d+)$")
DELAYS = {"setup": "max", "hold": "min"}


def read_traced(path, check, label):
    """Return {port: slack} for one check from a trace log; exit on any fault."""
    found = {}
    try:
        with open(path) as handle:
            for line in handle:
                if not line.startswith("trace_slack"):
                    continue
                match = LINE.match(line.strip())
                if not match:
                    sys.exit(f"FAIL {label}: {path}: unread line: {line.strip()}")
                port, delay, value = match.groups()
                if delay != DELAYS[check]:
                    sys.exit(f"FAIL {label}: {path} traces {delay} delays, not the {check} check")
                found[port] = float(value)
    except OSError as error:
        sys.exit(f"FAIL {label}: cannot read {path} ({error})")
    if not found:
        sys.exit(f"FAIL {label}: {path} holds no trace_slack line")
    return found
