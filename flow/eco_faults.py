#!/usr/bin/env python3
"""Spares to avoid and diodes to add, from one round of the ECO's routing.

  eco_faults.py DRC ANTENNA SPARES AVOID DIODES RELEASE NETS BLOCKERS

DRC and ANTENNA are the router's reports on the new wires, SPARES the step's
list of the spares that it took. A violation left by the router lies where a
new wire meets a held one, mostly at a spare's pins: every spare taken within
a few um of it goes on the AVOID list, or else the spares on its nets. A
violation between a new wire and a held one at a pin of the base's own cells,
with no spare on either net, against a held shape, or at a place where other
spares did not clear it in the two rounds before, puts the held nets there on
the RELEASE list, to be routed again with the edit. NETS lists the nets that the round routed, BLOCKERS the
held nets whose wires stand at a violation, which the router's report leaves
unnamed. A gate whose new wire breaks the
antenna rule goes on the DIODES list with its net. Exits 1 when the reports
hold nothing new to act on but do hold faults.
"""

import re
import sys

NEAR_UM = 4.0


def fail(message):
    print(f"eco faults: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        return [line.strip() for line in open(path) if line.strip()]
    except FileNotFoundError:
        return []


def main(drc_path, antenna_path, spares_path, avoid_path, diodes_path, release_path, nets_path, blockers_path):
    violations = []
    nets = []
    for line in read_lines(drc_path):
        match = re.match(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)", line)
        if match:
            x0, y0, x1, y1 = map(float, match.groups())
            violations.append(((x0 + x1) / 2, (y0 + y1) / 2, nets))
            nets = []
        elif line.startswith("srcs:"):
            nets = re.findall(r"net:(\S+)", line)
        elif not line.startswith("violation type:"):
            fail(f"unexpected line in {drc_path}: {line}")

    taken = []
    on_net = {}
    for line in read_lines(spares_path):
        match = re.search(r"^\S+ (\S+) .*, on (\S+)$", line)
        if match:
            for net in match.group(2).split(","):
                on_net.setdefault(net, []).append(match.group(1))
        match = re.match(r"(?:cell|flop) .*?(\S+) (\S+) at ([\d.]+) ([\d.]+)", line)
        if line.startswith("flop"):
            match = re.search(r"takes spare flop (\S+) at ([\d.]+) ([\d.]+)", line)
            if match:
                taken.append((match.group(1), float(match.group(2)), float(match.group(3))))
            continue
        match = re.match(r"cell (\S+) \S+ at ([\d.]+) ([\d.]+)", line)
        if match:
            taken.append((match.group(1), float(match.group(2)), float(match.group(3))))

    avoid = set(read_lines(avoid_path))
    added = 0
    unplaced = 0
    # Violations of earlier rounds, and where they stood
    seen_path = avoid_path + ".seen"
    seen = [tuple(map(float, line.split())) for line in read_lines(seen_path)]
    with open(seen_path, "a") as out:
        out.write("".join(f"{vx:.3f} {vy:.3f}\n" for vx, vy, _ in violations))

    for vx, vy, sources in violations:
        near = [name for name, x, y in taken if abs(x - vx) <= NEAR_UM and abs(y - vy) <= NEAR_UM]
        rounds_seen = sum(1 for sx, sy in seen if abs(sx - vx) < 1.0 and abs(sy - vy) < 1.0)
        if rounds_seen or "" in sources:
            # Other spares did not clear it last round, or it stands against
            # a held shape, which other spares do not move
            near = []
        if not near and rounds_seen < 2:
            # Away from any spare taken: the spares on its nets give those
            # nets another shape from another place. Once two rounds of other
            # spares have left it standing, the fault is the base's (a moved
            # pin beside its old net, run catch-1-4), and the held
            # nets there are routed again instead.
            near = [spare for net in sources for spare in on_net.get(net, [])]
        if not near:
            # Neither: a held wire blocks a new one at a pin of the base's
            # own cells, so that held net is routed again with the edit
            routed = set(read_lines(nets_path))
            held = [net for net in sources if net and net not in routed]
            if not held or "" in sources:
                held += [net for net in read_lines(blockers_path) if net not in held]
            released = set(read_lines(release_path))
            fresh = [net for net in held if net not in released]
            if fresh:
                with open(release_path, "a") as out:
                    out.write("".join(f"{net}\n" for net in fresh))
                added += len(fresh)
                continue
            unplaced += 1
        for name in near:
            if name not in avoid:
                avoid.add(name)
                added += 1

    # a diode for each gate that the report marks violated, not for every
    # gate on the net
    diodes = read_lines(diodes_path)
    net = None
    gate = None
    violated = []
    for line in read_lines(antenna_path):
        match = re.match(r"Net:\s*(\S+)", line)
        if match:
            net = match.group(1)
            gate = None
            continue
        match = re.match(r"Pin:\s*(\S+)/(\S+)", line)
        if match and net:
            gate = match.group(1)
            continue
        if "(VIOLATED)" in line and net and gate:
            entry = f"{{{net}}} {{{gate}}}"
            if entry not in violated:
                violated.append(entry)
    new_diodes = 0
    for entry in violated:
        if diodes.count(entry) < 2:
            diodes.append(entry)
            new_diodes += 1

    with open(avoid_path, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(avoid)))
    with open(diodes_path, "w") as out:
        out.write("".join(f"{entry}\n" for entry in diodes))
    print(f"eco faults: {len(violations)} violations, {added} spares more to avoid, "
          f"{unplaced} violations away from any spare, {new_diodes} diodes more")
    if (violations or new_diodes == 0 and read_lines(antenna_path)) and added == 0 and new_diodes == 0:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) != 9:
        fail("usage: eco_faults.py DRC ANTENNA SPARES AVOID DIODES RELEASE NETS BLOCKERS")
    main(*sys.argv[1:])
