"""Wiring of every net outside an ECO's edit against the base layout.

We read the nets and special nets of both routed DEF files, leave out the nets
that the edit list names, and compare the rest net by net: use, rule,
connections, and every wire segment, via and rectangle as a multiset. Clock
nets (USE CLOCK, which the clock tree and the clock ports' nets carry) are
reported first. Any difference, a net in one file only, or a line that the
reader does not know fails the check.
"""

import collections
import re
import sys
import time

LIMIT = 20
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unparsed(Exception):
    pass


def statements(path, section):
    """Yields (line number, declared count, text) of each statement of a section."""
    start = re.compile(rf"^{section} (\d+) ;$")
    declared = None
    parts = []
    first = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if declared is None:
                match = start.match(text)
                if match:
                    declared = int(match.group(1))
                continue
            if text == f"END {section}":
                if parts:
                    raise Unparsed(f"{path}:{first}: statement not closed before END {section}")
                return
            if not text:
                continue
            if not parts:
                if not text.startswith("- "):
                    raise Unparsed(f"{path}:{number}: {text}")
                first = number
            parts.append(text)
            if text.endswith(";"):
                yield first, declared, " ".join(parts)
                parts = []
    raise Unparsed(f"{path}: no {section} section" if declared is None else f"{path}: no END {section}")


def point(tokens, index, where, count=(2, 3)):
    """Reads '( values )' at index, returns the values and the next index."""
    if tokens[index] != "(" or ")" not in tokens[index:index + 7]:
        raise Unparsed(f"{where}: expected '(' at '{' '.join(tokens[index:index + 6])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in count:
        raise Unparsed(f"{where}: ( {' '.join(values)} )")
    return values, end + 1


def wiring(tokens, index, where, special):
    """Wire items of one + ROUTED, FIXED or COVER statement, and the index after it.

    A segment is kept as its two end points in order, a via or rectangle by
    the point it sits on. Each item carries the layer that its path started
    on and the vias passed since, so two paths that differ anywhere never
    give the same items.
    """
    items = []
    while True:
        state = [tokens[index]]
        index += 1
        if special:
            if not tokens[index].isdigit():
                raise Unparsed(f"{where}: special wire width '{tokens[index]}'")
            state.append(tokens[index])
            index += 1
            if tokens[index:index + 2] == ["+", "SHAPE"]:
                state.append(tokens[index + 2])
                index += 3
        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[index] == "TAPER":
                state.append("TAPER")
                index += 1
            else:
                state += tokens[index:index + 2]
                index += 2

        last = None
        path = []
        while tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                values, index = point(tokens, index, where)
                if "*" in values[:2] and last is None:
                    raise Unparsed(f"{where}: '*' without a point before it")
                x = last[0] if values[0] == "*" else values[0]
                y = last[1] if values[1] == "*" else values[1]
                here = (x, y, values[2] if len(values) == 3 else "")
                if last is not None:
                    path.append(("segment", tuple(state)) + tuple(sorted([last, here])))
                last = here
            elif last is None:
                raise Unparsed(f"{where}: '{token}' before the first point")
            elif token == "RECT":
                values, index = point(tokens, index + 1, where, (4,))
                path.append(("rect", tuple(state), last[:2], tuple(values)))
            elif token == "VIRTUAL":
                values, index = point(tokens, index + 1, where, (2,))
                path.append(("virtual", tuple(state), last[:2], tuple(values)))
            elif token == "MASK":
                path.append(("mask", tuple(state), last[:2], tokens[index + 1]))
                index += 2
            elif re.fullmatch(r"[A-Za-z_][\w.\-]*", token):
                via = [token]
                index += 1
                if tokens[index] in ORIENTS:
                    via.append(tokens[index])
                    index += 1
                if tokens[index] == "DO":
                    via += tokens[index:index + 7]
                    index += 7
                path.append(("via", tuple(state), last[:2], tuple(via)))
                state.append(token)
            else:
                raise Unparsed(f"{where}: '{token}' in a wire")
        if last is None:
            raise Unparsed(f"{where}: wire on {state[0]} without a point")
        items += path or [("point", tuple(state), last)]

        if tokens[index] != "NEW":
            return items, index
        index += 1


def read_nets(path, section):
    """Net name -> (use, rule, connections, wire items) of one section."""
    nets = {}
    special = section == "SPECIALNETS"
    declared = 0
    for number, declared, text in statements(path, section):
        where = f"{path}:{number}"
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        name = tokens[1]
        index = 2
        connections = []
        while tokens[index] == "(":
            values, index = point(tokens, index, where, (2, 3))
            connections.append(" ".join(values))
        use = "SIGNAL"
        rule = ""
        items = []
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise Unparsed(f"{where}: '{tokens[index]}' in net {name}")
            keyword = tokens[index + 1]
            if keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                index += 3
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                wires, index = wiring(tokens, index + 2, f"{where} ({name})", special)
                items += [(keyword,) + wire for wire in wires]
            else:
                raise Unparsed(f"{where}: '+ {keyword}' in net {name}")
        if name in nets:
            raise Unparsed(f"{where}: net {name} twice")
        nets[name] = (use, rule, tuple(sorted(connections)), collections.Counter(items))
    if len(nets) != declared:
        raise Unparsed(f"{path}: {section} declares {declared} nets and holds {len(nets)}")
    return nets


def read_layout(path):
    return {section: read_nets(path, section) for section in ("SPECIALNETS", "NETS")}


def describe(item):
    """An item as the DEF would show it, for the report."""
    keyword, kind, state, *rest = item
    where = " ".join(state)
    points = [" ".join(value for value in part if value) for part in rest]
    if kind == "segment":
        return f"{keyword} {where} ( {points[0]} ) ( {points[1]} )"
    if kind == "point":
        return f"{keyword} {where} ( {points[0]} )"
    return f"{keyword} {where} ( {points[0]} ) {kind} {points[1]}"


def compare(base, eco, edited):
    """Problems of each group of nets, the nets compared and the edited nets found."""
    problems = {"clock": [], "signal": [], "supply": []}
    counts = collections.Counter()
    found = set()
    for section in ("SPECIALNETS", "NETS"):
        for name in sorted(set(base[section]) | set(eco[section])):
            if name.replace("\\", "") in edited:
                found.add(name.replace("\\", ""))
                continue
            entry_base = base[section].get(name)
            entry_eco = eco[section].get(name)
            uses = {entry[0] for entry in (entry_base, entry_eco) if entry}
            if section == "SPECIALNETS":
                group = "supply" if uses <= {"POWER", "GROUND"} else "signal"
            else:
                group = "clock" if "CLOCK" in uses else "signal"
            counts[group] += 1
            label = f"{group} net {name}"
            report = problems[group].append

            if entry_base is None:
                report(f"{label} is only in the ECO revision")
                continue
            if entry_eco is None:
                report(f"{label} is missing in the ECO revision")
                continue

            use, rule, connections, items = entry_base
            use_eco, rule_eco, connections_eco, items_eco = entry_eco
            if use != use_eco:
                report(f"{label}: use {use_eco}, base {use}")
            if rule != rule_eco:
                report(f"{label}: rule '{rule_eco}', base '{rule}'")
            if connections != connections_eco:
                lost = sorted(set(connections) - set(connections_eco))
                gained = sorted(set(connections_eco) - set(connections))
                report(f"{label}: {len(lost)} connections only in the base, {len(gained)} only in the ECO "
                       f"revision, e.g. ( {(lost or gained)[0]} )")
            if items != items_eco:
                lost = items - items_eco
                gained = items_eco - items
                side, example = ("base", next(iter(lost))) if lost else ("ECO", next(iter(gained)))
                report(f"{label}: {sum(lost.values())} wires only in the base, {sum(gained.values())} "
                       f"only in the ECO revision, e.g. {side} {describe(example)}")
    return problems, counts, found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_wiring.py BASE_DEF ECO_DEF EDITED_NETS")
    base_def, eco_def, edited_file = sys.argv[1:4]
    started = time.time()

    try:
        with open(edited_file) as stream:
            edited = {line.strip().replace("\\", "") for line in stream if line.strip()}
        base = read_layout(base_def)
        eco = read_layout(eco_def)
    except (OSError, Unparsed, IndexError, ValueError) as error:
        print(f"WIRING FAIL: {error}")
        sys.exit(1)

    problems, counts, found = compare(base, eco, edited)

    failures = 0
    for group in ("clock", "signal", "supply"):
        for problem in problems[group][:LIMIT]:
            print(f"WIRING FAIL: {problem}")
        if len(problems[group]) > LIMIT:
            print(f"WIRING FAIL: {len(problems[group]) - LIMIT} more problems of {group} nets")
        state = f"{len(problems[group])} problems" if problems[group] else "all as in the base"
        print(f"WIRING {group} nets: {counts[group]} compared, {state}")
        failures += len(problems[group])
    if counts["clock"] == 0 or counts["signal"] == 0:
        print("WIRING FAIL: no clock or no signal net compared")
        failures += 1

    # A listed name that neither layout holds is a wrong list
    unknown = sorted(edited - found)
    for name in unknown[:LIMIT]:
        print(f"WIRING FAIL: edited net {name} is in neither layout")
    failures += len(unknown)

    print(f"WIRING edited nets left out: {len(found)} of {len(edited)} in {edited_file}")
    print(f"WIRING took {time.time() - started:.1f} s")
    if failures:
        print(f"WIRING FAIL: {failures} problems")
        sys.exit(1)
    print("WIRING PASS")


if __name__ == "__main__":
    main()
