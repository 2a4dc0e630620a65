#!/usr/bin/env python3
"""Clock leaves and synchronizer clocks before and after a change, judged."""

import argparse
import json
import pathlib
import re
import sys

SYNC_NAME = re.compile(r"(?:^|\.)[A-Za-z0-9_]*_sync\.")


def fail(text):
    """Stop with a failure line."""
    print(f"compare_leaves: FAIL, {text}")
    sys.exit(1)


def read_table(path):
    """Read one table: nets by name, absent nets and synchronizer pins."""
    if not path.exists():
        fail(f"{path} is missing")
    nets, absent, sinks = {}, set(), {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "absent" and len(fields) == 2:
            absent.add(fields[1])
            continue
        if fields[0] == "sink" and len(fields) == 5:
            slew, early, late = (float(value) for value in fields[2:])
            sinks[fields[1]] = {"slew": slew, "early": early, "late": late}
            continue
        if len(fields) != 11:
            fail(f"unread line in {path}: {line}")
        net, driver = fields[0], fields[1]
        x, y, count, pin, wire, total, slew, early, late = (float(value) for value in fields[2:])
        nets[net] = {"driver": driver, "sinks": int(count), "pin": pin, "wire": wire, "total": total,
                     "slew": slew, "early": early, "late": late}
    if not nets:
        fail(f"no net in {path}")
    if not sinks:
        fail(f"no synchronizer in {path}")
    return nets, absent, sinks


def rtl_modules(files):
    """Read each module's instances: {module: [(module, instance, {port: net})]}."""
    texts = {}
    for path in files:
        if not path.exists():
            fail(f"{path} is missing")
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            texts[match.group(1)] = match.group(2)
    modules = {}
    for name, body in texts.items():
        modules[name] = []
        pattern = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\("
        for match in re.finditer(pattern, body, flags=re.M):
            if match.group(1) not in texts:
                continue
            depth, end = 1, match.end()
            while depth and end < len(body):
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            ports = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body[match.end():end]))
            modules[name].append((match.group(1), match.group(2), ports))
    return modules


def rtl_synchronizers(design, wrappers):
    """Give each instance of a synchronizer wrapper in the RTL with the top-level net on its clk."""
    if not design.exists():
        fail(f"{design} is missing")
    config = json.loads(design.read_text())
    modules = rtl_modules([pathlib.Path(name) for name in config["files"]])
    top = config["top"]
    for name in [top] + wrappers:
        if name not in modules:
            fail(f"no module {name} in the RTL of {design}")
    found = {}

    # Walk down from the top, carrying each port's net at the top
    def walk(module, prefix, nets):
        for child, instance, ports in modules[module]:
            path = prefix + instance
            outer = {port: (net if nets is None else nets.get(net)) for port, net in ports.items()}
            if child in wrappers:
                if "clk" not in ports:
                    fail(f"{path} ({child}) has no clk connection")
                found[path] = (child, outer["clk"] or f"{ports['clk']} inside {module}")
            else:
                walk(child, path + ".", outer)

    walk(top, "", None)
    return found


def worst_slew(path):
    """Give the largest leaf slew of a full table."""
    nets, _, _ = read_table(path)
    return max(row["slew"] for row in nets.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="folder of leaves_{base,eco}_CORNER.txt")
    parser.add_argument("--base-table", required=True, type=pathlib.Path,
                        help="the base's table of every leaf at TT, which sets the slew limit")
    parser.add_argument("--sync-limit-ps", type=float, default=1.0,
                        help="largest change of a synchronizer's clock arrival at any corner")
    parser.add_argument("--design", required=True, type=pathlib.Path,
                        help="design description whose RTL files give the synchronizers")
    parser.add_argument("--sync-modules", nargs="+", required=True, help="the RTL's synchronizer wrappers")
    parser.add_argument("--clock", default="clk", help="top-level clock whose leaves the tables hold")
    args = parser.parse_args()

    # Read the six tables
    corners = ("SS", "TT", "FF")
    tables = {}
    for side in ("base", "eco"):
        for corner in corners:
            tables[side, corner] = read_table(args.dir / f"leaves_{side}_{corner}.txt")
    nets = sorted(tables["eco", "TT"][0])
    for key, (table, absent, _) in tables.items():
        if sorted(set(table) | absent) != sorted(set(nets) | tables["eco", "TT"][1]):
            fail(f"leaves_{key[0]}_{key[1]}.txt lists other nets")
        if key[0] == "eco" and absent:
            fail(f"leaves_{key[0]}_{key[1]}.txt lacks {sorted(absent)[0]}, a net of the base")
    slew_limit = worst_slew(args.base_table)
    faults = []

    # Count the synchronizers against the RTL
    # The tables find a synchronizer by its instance name alone, as the leaf
    # rule does, so a wrapper instance not named *_sync would go unseen.
    synchronizers = rtl_synchronizers(args.design, args.sync_modules)
    expected = sorted(path for path, (_, clock) in synchronizers.items() if clock == args.clock)
    print(f"compare_leaves: synchronizers in the RTL of {args.design}: "
          + ", ".join(f"{path} ({module}) on {clock}" for path, (module, clock) in sorted(synchronizers.items()))
          + f"; {len(expected)} on {args.clock}")
    for (side, corner), (_, _, sinks) in sorted(tables.items()):
        matches = [(pin, SYNC_NAME.search(pin)) for pin in sinks]
        if not all(match for _, match in matches):
            fail(f"leaves_{side}_{corner}.txt lists a synchronizer pin with no *_sync instance")
        names = sorted({pin[:match.end() - 1] for pin, match in matches})
        print(f"compare_leaves: leaves_{side}_{corner}.txt: {len(names)} synchronizers, {len(sinks)} clock pins")
        if names != expected:
            faults.append(f"leaves_{side}_{corner}.txt finds {len(names)} synchronizers on {args.clock} "
                          f"({' '.join(names)}), the RTL has {len(expected)} ({' '.join(expected)})")

    # One line a net; a net that the base lacks is new
    print("compare_leaves: net, sinks, capacitance at TT (fF), slew at TT (ps), "
          "insertion at SS and FF (ps, latest sink), base -> ECO")
    for net in nets:
        eco = tables["eco", "TT"][0][net]
        if net in tables["base", "TT"][1]:
            print(f"compare_leaves: {net} ({eco['driver']}): new, sinks {eco['sinks']}, {eco['total']:.2f} fF, "
                  f"slew {eco['slew']:.1f}, SS {tables['eco', 'SS'][0][net]['late']:.1f}, "
                  f"FF {tables['eco', 'FF'][0][net]['late']:.1f}")
        else:
            base = tables["base", "TT"][0][net]
            print(f"compare_leaves: {net} ({base['driver']}): sinks {base['sinks']} -> {eco['sinks']}, "
                  f"{base['total']:.2f} -> {eco['total']:.2f} fF, slew {base['slew']:.1f} -> {eco['slew']:.1f}, "
                  f"SS {tables['base', 'SS'][0][net]['late']:.1f} -> {tables['eco', 'SS'][0][net]['late']:.1f}, "
                  f"FF {tables['base', 'FF'][0][net]['late']:.1f} -> {tables['eco', 'FF'][0][net]['late']:.1f}")
        if eco["slew"] > slew_limit:
            faults.append(f"{net} slew {eco['slew']:.1f} ps at TT over the base's worst leaf, {slew_limit:.1f} ps")

    # One line a synchronizer at each corner
    print("compare_leaves: synchronizer clock pin, corner, arrival earliest and latest (ps), base -> ECO")
    for corner in corners:
        base_sinks, eco_sinks = tables["base", corner][2], tables["eco", corner][2]
        if sorted(base_sinks) != sorted(eco_sinks):
            fail(f"the synchronizers at {corner} differ between the layouts")
        for pin in sorted(base_sinks):
            base, eco = base_sinks[pin], eco_sinks[pin]
            change = max(abs(eco["early"] - base["early"]), abs(eco["late"] - base["late"]))
            print(f"compare_leaves: {pin} {corner}: {base['early']:.1f} -> {eco['early']:.1f}, "
                  f"{base['late']:.1f} -> {eco['late']:.1f}, moved {change:.1f}")
            if change > args.sync_limit_ps:
                faults.append(f"{pin} clock moved {change:.1f} ps at {corner}, over {args.sync_limit_ps:.1f} ps")

    # The verdict
    for fault in faults:
        print(f"compare_leaves: FAIL, {fault}")
    if faults:
        sys.exit(1)
    print(f"compare_leaves: PASS, every net within {slew_limit:.1f} ps of slew at TT, "
          f"every synchronizer's clock within {args.sync_limit_ps:.1f} ps, "
          f"{len(expected)} synchronizers on {args.clock} as in the RTL")


if __name__ == "__main__":
    main()
