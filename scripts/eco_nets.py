#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_nets.py  -  nets rerouted by a metal-only change, by kind
# ------------------------------------------------------------------

import argparse
import hashlib
import re
import sys


class DefError(Exception):
    pass


def read_nets(path):
    """Connections, use and a digest of the wiring of every net, and a digest of the grid"""
    nets = {}
    special = hashlib.sha256()
    section = None
    declared = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                match = re.match(r"^(NETS|SPECIALNETS) (\d+) ;$", text)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                    counted = 0
                continue
            if text == "END " + section:
                if current is not None:
                    raise DefError(f"{path}:{number}: {section} ends inside net {current['name']}")
                if counted != declared[section]:
                    raise DefError(f"{path}:{number}: {section} declares {declared[section]} nets and holds {counted}")
                section = None
                continue
            if section == "SPECIALNETS":
                special.update(text.encode())
                if text.startswith("- "):
                    counted += 1
                continue
            if current is None:
                if not text.startswith("- "):
                    raise DefError(f"{path}:{number}: unparsed line in NETS: {text[:60]}")
                current = {"name": text.split()[1], "text": []}
                counted += 1
            current["text"].append(text)
            if text.endswith(";"):
                body = " ".join(current["text"])
                head, _, routing = body.partition("+ ROUTED")
                pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
                use = re.search(r"\+ USE (\S+)", head)
                nets[current["name"]] = {
                    "pins": pins,
                    "use": use.group(1) if use else "SIGNAL",
                    "wiring": hashlib.sha256(routing.encode()).hexdigest(),
                }
                current = None
    for name in ("NETS", "SPECIALNETS"):
        if name not in declared:
            raise DefError(f"{path}: no {name} section")
    if section is not None:
        raise DefError(f"{path}: the file ends inside {section}")
    return nets, special.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Count the nets that a metal-only change rerouted, by kind")
    parser.add_argument("--before", required=True, help="DEF of the start database")
    parser.add_argument("--after", required=True, help="DEF of the changed database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        before, before_grid = read_nets(args.before)
        after, after_grid = read_nets(args.after)
    except (DefError, OSError) as error:
        print(f"eco_nets: {error}", file=sys.stderr)
        return 1

    kinds = {"new": [], "removed": [], "rewired": [], "clock": [], "neighbour": []}
    for name in sorted(set(before) | set(after)):
        if name not in before:
            kinds["new"].append(name)
        elif name not in after:
            kinds["removed"].append(name)
        elif before[name]["pins"] != after[name]["pins"]:
            kinds["rewired"].append(name)
        elif before[name]["wiring"] != after[name]["wiring"]:
            kinds["clock" if after[name]["use"] == "CLOCK" else "neighbour"].append(name)

    titles = {
        "new": "new nets (spare outputs)",
        "removed": "nets removed",
        "rewired": "nets with changed connections",
        "clock": "clock nets rerouted, connections unchanged",
        "neighbour": "other nets rerouted, connections unchanged",
    }
    lines = [f"nets rerouted by a metal-only change, {args.before} to {args.after}"]
    total = 0
    for kind, names in kinds.items():
        total += len(names)
        lines.append(f"{titles[kind]:<46} {len(names):5d}")
    lines.append(f"{'total':<46} {total:5d}")
    lines.append(f"{'grid (special nets) unchanged':<46} {'yes' if before_grid == after_grid else 'no'}")
    for kind, names in kinds.items():
        if names:
            lines.append("")
            lines.append(titles[kind] + ":")
            lines.extend("  " + name for name in names)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
