#!/usr/bin/env python3
"""Copies a SPEF file without the parasitics of the nets named in a list.

The ECO stage reads the copy in place of the routed block's extraction when
its clock edit has changed a net's pins: that net's extracted wire is no
longer the one it will have, so it keeps the session's estimate instead.
Usage: spef_drop.py IN.spef NETS.txt OUT.spef (one net name a line, as the
database spells it). Every listed net must be found, or the copy fails."""

import sys


def plain(name):
    return name.replace("\\", "")


def main(source, names_file, target):
    with open(names_file) as stream:
        wanted = {line.strip() for line in stream if line.strip()}
    name_map = {}
    dropped = set()
    in_map = False
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            stripped = line.strip()
            if stripped.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and stripped.startswith("*") and not stripped[1:2].isdigit():
                in_map = False
            if in_map and stripped[1:2].isdigit():
                index, _, name = stripped.partition(" ")
                name_map[index] = plain(name.strip())
            if stripped.startswith("*D_NET"):
                fields = stripped.split()
                if len(fields) < 2:
                    raise SystemExit(f"spef_drop: unparsed line: {stripped}")
                name = name_map.get(fields[1], plain(fields[1]))
                if name in wanted:
                    skipping = True
                    dropped.add(name)
            if not skipping:
                out.write(line)
            if skipping and stripped.startswith("*END"):
                skipping = False
    missing = wanted - dropped
    if missing:
        raise SystemExit(f"spef_drop: {len(missing)} nets not in {source}: {' '.join(sorted(missing)[:10])}")
    print(f"spef_drop: {len(dropped)} nets left out of {target}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
