"""Table of the changed paths' slack before and after the metal-only ECO.

Reads the endpoint reports that the ECO's edit stage writes on the released
layout (fallback_base_endpoints.txt) and its final stage on the routed one
(fallback_routed_endpoints.txt), for revisions A and B, and prints the rows
of the integration notes' table as reStructuredText. Each line of a report
names a pin, its setup slack at slow and its hold slack at fast.

    python3 scripts/endpoint_table.py A_BASE A_ROUTED B_BASE B_ROUTED
"""

import re
import sys

LINE = re.compile(r"^(to|through)\s+(\S+) setup (-?[0-9.]+) ps at slow, hold (-?[0-9.]+) ps at fast$")


def read(path):
    """Pins in report order, each with its (setup, hold) text."""
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"endpoint_table: unread line {number} of {path}: {line.rstrip()}")
            pins[match.group(2)] = (match.group(3), match.group(4))
    if not pins:
        sys.exit(f"endpoint_table: no pin in {path}")
    return pins


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    reports = [read(path) for path in sys.argv[1:]]
    names = list(reports[0])
    for path, report in zip(sys.argv[2:], reports[1:]):
        if list(report) != names:
            sys.exit(f"endpoint_table: {path} names other pins than {sys.argv[1]}")
    for name in names:
        shown = re.sub(r"\$_\w+_/", "/", name)
        print(f"   * - ``{shown}``")
        for report in reports:
            setup, hold = report[name]
            print(f"     - {setup} / {hold}")


if __name__ == "__main__":
    main()
