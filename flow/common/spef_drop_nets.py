#!/usr/bin/env python3
"""Copy a SPEF file without the *D_NET sections of the named nets.

An ECO that reconnects a routed net reads the extraction of every other net from a sign-off run;
the changed nets then keep the estimates that the session made for them, instead of an extraction
that names pins they no longer have. Names are compared without SPEF escapes. Every named net must
be found once, or the copy fails.

usage: spef_drop_nets.py IN.spef OUT.spef NET [NET ...]
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    source, target, nets = argv[1], argv[2], {plain(n) for n in argv[3:]}
    index = {}
    dropped = set()
    skipping = False
    section = None
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET") or line.startswith("*PORTS"):
                section = None
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and plain(fields[1]) in nets:
                    index[fields[0]] = plain(fields[1])
            if line.startswith("*D_NET"):
                name = line.split()[1]
                name = index.get(name, plain(name))
                if name in nets:
                    if name in dropped:
                        sys.exit(f"spef_drop_nets: {name} has two *D_NET sections in {source}")
                    dropped.add(name)
                    skipping = True
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    missing = nets - dropped
    if missing:
        sys.exit(f"spef_drop_nets: no *D_NET for {', '.join(sorted(missing))} in {source}")
    print(f"spef_drop_nets: {len(dropped)} nets left out of {target}")


if __name__ == "__main__":
    main(sys.argv)
