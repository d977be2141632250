#!/usr/bin/env python3
"""Classes of the new checker markers of a repair round's probe or check.

Reads a log of flow/eco_probe.tcl or scripts/eco_route_check.tcl and its
"Check: new marker TYPE SOURCES BOX" lines. A marker whose sources name one
net and nothing else, of a kind in SAME_NET_KINDS, is a same-net marker:
the router's checker reports hundreds of these on every database that this
router has routed in full (619 of the 652 markers on the base's final
database of run r23, which passes the sign-off command's routing and drc
checks), and the 9 of run r24's trial on the final database passed both
checks. Every other marker (two nets, a short, corner spacing, a net
against a cell or blockage) is a fault of the round.

Exit 0 when the log's only fault is same-net markers: a probe log with
new markers that are all same-net, or a check log whose verdict line names
nothing but new checker markers, all same-net. Exit 1 otherwise, and on a
missing file, a log without a verdict, a marker line that does not parse,
or a log without any new marker (which the round judges by its own lines).
"""
import re
import sys

SAME_NET_KINDS = {"Lef58EolKeepOut", "Lef58SpacingEndOfLine", "Metal Spacing", "Min Width"}

# Check: new marker {Metal Spacing} { net:a net:b} {(x, y) - (x, y) on Layer M2}
MARKER = re.compile(r"^Check: new marker (\{[^}]*\}|\S+) \{([^}]*)\} \{([^}]*)\}\s*$")


def classify(lines):
    same, other = [], []
    for line in lines:
        if not line.startswith("Check: new marker "):
            continue
        match = MARKER.match(line)
        if not match:
            raise ValueError(f"unparsed marker line: {line}")
        kind = match.group(1).strip("{}")
        sources = match.group(2).split()
        nets = {s[4:] for s in sources if s.startswith("net:")}
        others = [s for s in sources if not s.startswith("net:")]
        if kind in SAME_NET_KINDS and len(nets) == 1 and not others:
            same.append(line)
        else:
            other.append(line)
    return same, other


def main(argv):
    if len(argv) != 2:
        print("usage: eco_marker_classes.py LOG", file=sys.stderr)
        return 1
    try:
        with open(argv[1]) as stream:
            lines = stream.read().splitlines()
        same, other = classify(lines)
    except (OSError, ValueError) as error:
        print(f"Marker classes: {error}")
        return 1
    print(f"Marker classes: {len(same)} same-net, {len(other)} other new markers")
    for line in other[:20]:
        print(f"Marker classes: fault {line[len('Check: new marker '):]}")
    if not same and not other:
        print("Marker classes: no new marker in the log")
        return 1
    verdicts = [l for l in lines if l.startswith("ECO ROUTE CHECK ")]
    probes = [l for l in lines if re.match(r"^ECO probe: \d+ new markers$", l)]
    if verdicts:
        failures = verdicts[-1][len("ECO ROUTE CHECK FAIL: "):].split(", ") \
            if verdicts[-1].startswith("ECO ROUTE CHECK FAIL: ") else None
        if failures is None or len(failures) != 1 or not re.fullmatch(r"\d+ new checker markers", failures[0]):
            print(f"Marker classes: the check failed on more than markers: {verdicts[-1]}")
            return 1
    elif not probes:
        print("Marker classes: the log has neither a check verdict nor a probe count")
        return 1
    if other:
        print("MARKER CLASSES FAIL: faults between nets or against cells")
        return 1
    print("MARKER CLASSES PASS: same-net markers only")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
