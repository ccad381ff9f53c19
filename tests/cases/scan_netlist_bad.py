#!/usr/bin/env python3
"""Bad inputs for the scan shift check: a netlist copy with one chain cut, or one flop out of shift."""

# cut: the SI pin of one scan flop in the middle of the netlist is tied low, so its chain ends there.
# enable: the SE pin of one scan flop is tied low, so the chain still traces but that flop captures D.

import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("cut", "enable"):
        sys.exit("usage: scan_netlist_bad.py cut|enable NETLIST COPY")
    mode, source, copy = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    flops = list(re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S | re.M))
    if not flops:
        sys.exit("scan_netlist_bad.py: no scan flop in %s" % source)
    chosen = flops[len(flops) // 2]
    pin = "SI" if mode == "cut" else "SE"
    body = re.sub(r"\.%s\([^()]*\)" % pin, ".%s(1'b0)" % pin, chosen.group(2), count=1)
    with open(copy, "w") as handle:
        handle.write(text[:chosen.start(2)] + body + text[chosen.end(2):])
    print("%s: %s of %s tied low" % (copy, pin, chosen.group(1).strip()))


if __name__ == "__main__":
    main()
