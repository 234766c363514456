#!/usr/bin/env python3
"""Choice of spares for the ECO's mapped cells, by estimated timing.

Usage: eco_assign.py PROBLEM LIBERTY TIMES RESULT [EARLIER]

PROBLEM is written by the apply phase of flow/eco_revision.tcl, TIMES holds
the base's times at the ends of the new logic (flow/eco_timing.tcl). RESULT
gets a spare for every mapped cell, and the spare buffers that split nets
which a single driver can't carry. EARLIER is the result of the round before.
"""

import bisect
import copy
import heapq
import math
import multiprocessing
import random
import re
import sys

# Wire capacitance per um of spanning tree, as sign-off extracts it at the
# slow corner: the 280 nets that run closure-1-1b-eco2 routed again read
# 0.23 to 0.26 fF/um in each band of length up to 400 um (0.21 above), where
# 0.2 had been taken from the flow's own extraction (64 fF estimated
# against 88 fF on the worst path's longest wire)
WIRE_CAP = 0.00024          # pF per um of spanning tree
SRAM_PIN_CAP = 0.01         # pF, SRAM inputs lack a Liberty of their own here
SLEW_LIMIT = 0.8            # ns at a standard cell input
MACRO_SLEW_LIMIT = 0.5      # ns at an SRAM input (Liberty 0.595 at slow)
FANOUT_LIMIT = 8
TARGET_SLACK = 0.3          # ns kept back against the estimate's error
BUFFER_MASTER = "sg13g2_buf_4"
CANDIDATES = 24
SPLIT_PASSES = 3
SCAN_PINS = ("SCD", "SCE")

# Inputs of the same function, which a metal change may swap to put a late
# signal on the faster pin
SWAPPABLE = {"sg13g2_nand2_2": ("A", "B"), "sg13g2_nor2_2": ("A", "B"), "sg13g2_xor2_1": ("A", "B"),
             "sg13g2_a21oi_1": ("A1", "A2"), "sg13g2_o21ai_1": ("A1", "A2")}
PIN_SWAP_SHARE = 0.1
STAY_WEIGHT = 0.05
RESUME_TEMPERATURE = 0.2
POLISH_ROUNDS = 6
POLISH_ENDS = 8
POLISH_CANDIDATES = 40
SLEW_WEIGHT = 10.0
CRITICAL_LOAD = 0.04        # pF
SPLIT_SLEW = 1.2            # ns, where a spare buffer pays for its own delay
SEEDS = (1, 2, 3, 4)
MOVES = 40000


def fail(message):
    sys.stderr.write("eco assign: %s\n" % message)
    sys.exit(1)


# Liberty tables of the cells in use
def liberty_cells(path, wanted):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        body = braced(text, match.end() - 1)
        cells[name] = parse_cell(body)
    return cells


def braced(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    fail("unbalanced Liberty group")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def parse_table(body):
    index_1 = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1))
    index_2 = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1))
    rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    values = [numbers(row) for row in rows]
    return index_1, index_2, values


def parse_cell(body):
    cell = {"inputs": {}, "arcs": {}, "max_transition": {}}
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
        pin = match.group(1)
        pin_body = braced(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        if direction is None:
            continue
        if direction.group(1) == "input":
            capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pin_body)
            cell["inputs"][pin] = float(capacitance.group(1)) if capacitance else 0.005
            limit = re.search(r"max_transition\s*:\s*([0-9.eE+-]+)", pin_body)
            if limit:
                cell["max_transition"][pin] = float(limit.group(1))
        elif direction.group(1) == "output":
            for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
                timing_body = braced(pin_body, timing.end() - 1)
                related = re.search(r'related_pin\s*:\s*"?([\w\[\]]+)', timing_body)
                kind = re.search(r"timing_type\s*:\s*(\w+)", timing_body)
                if related is None or (kind and kind.group(1) not in ("combinational", "rising_edge")):
                    continue
                tables = {}
                for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    found = re.search(r"\b%s\s*\(\s*\w+\s*\)\s*\{" % table, timing_body)
                    if found:
                        tables[table] = parse_table(braced(timing_body, found.end() - 1))
                sense = re.search(r"timing_sense\s*:\s*(\w+)", timing_body)
                tables["sense"] = sense.group(1) if sense else "non_unate"
                if len(tables) == 5:
                    cell["arcs"].setdefault(pin, {})[related.group(1)] = tables
    return cell


def lookup(table, slew, load):
    index_1, index_2, values = table

    row = min(max(bisect.bisect_left(index_1, slew) - 1, 0), len(index_1) - 2)
    column = min(max(bisect.bisect_left(index_2, load) - 1, 0), len(index_2) - 2)
    x0, x1 = index_1[row], index_1[row + 1]
    y0, y1 = index_2[column], index_2[column + 1]
    tx = (slew - x0) / (x1 - x0)
    ty = (load - y0) / (y1 - y0)
    v00 = values[row][column]
    v01 = values[row][column + 1]
    v10 = values[row + 1][column]
    v11 = values[row + 1][column + 1]
    return (v00 * (1 - tx) * (1 - ty) + v01 * (1 - tx) * ty + v10 * tx * (1 - ty) + v11 * tx * ty)


def arc_delay(tables, slew, load):
    delay = max(lookup(tables["cell_rise"], slew, load), lookup(tables["cell_fall"], slew, load))
    out_slew = max(lookup(tables["rise_transition"], slew, load), lookup(tables["fall_transition"], slew, load))
    return delay, out_slew


MACROS = []


def gap(first, second):
    # Manhattan, and round an SRAM that blocks both L-shaped routes
    low_x, high_x = min(first[0], second[0]), max(first[0], second[0])
    low_y, high_y = min(first[1], second[1]), max(first[1], second[1])
    length = high_x - low_x + high_y - low_y
    for x0, y0, x1, y1 in MACROS:
        if x0 <= low_x and x1 >= high_x and y0 < high_y and y1 > low_y:
            length += 2 * min(low_x - x0, x1 - high_x)
        elif y0 <= low_y and y1 >= high_y and x0 < high_x and x1 > low_x:
            length += 2 * min(low_y - y0, y1 - high_y)
    return length


def tree_length(points):
    if len(points) < 2:
        return 0.0
    rest = list(points[1:])
    distance = [gap(p, points[0]) for p in rest]
    total = 0.0
    while rest:
        best = min(range(len(rest)), key=distance.__getitem__)
        total += distance[best]
        point = rest.pop(best)
        distance.pop(best)
        for position, other in enumerate(rest):
            value = gap(other, point)
            if value < distance[position]:
                distance[position] = value
    return total


# Problem
def read_problem(path):
    cells = {}
    spares = {}
    fixed = {}
    checks = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "cell":
            name, master, x, y = words[1], words[2], float(words[3]), float(words[4])
            pins = dict(zip(words[5::2], words[6::2]))
            cells[name] = {"master": master, "wanted": (x, y), "pins": pins}
        elif kind == "spare":
            spares.setdefault(words[2], []).append((words[1], float(words[3]), float(words[4])))
        elif kind == "pin":
            net, inst, pin, master, direction, x, y = words[1:8]
            fixed.setdefault(net, []).append({"inst": inst, "pin": pin, "master": master,
                                              "output": direction == "out", "at": (float(x), float(y))})
        elif kind == "check":
            checks.append(words[1])
        elif kind == "macro":
            MACROS.append(tuple(float(value) for value in words[1:5]))
        else:
            fail("unexpected line: %s" % line.strip())
    return cells, spares, fixed, checks


def read_times(path):
    arrival = {}
    required = {}
    links = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] == "link":
            links.setdefault(words[2], []).append((words[1], float(words[3])))
            continue
        if len(words) != 3 or words[0] not in ("arrival", "required", "base_required"):
            fail("unexpected line in %s: %s" % (path, line.strip()))
        if words[0] == "arrival":
            arrival[words[1]] = float(words[2])
        else:
            # an input's own required time stands for the base's loads on it,
            # which the new loads slow down
            value = float(words[2])
            required[words[1]] = min(value, required.get(words[1], value))
    return arrival, required, links


class Design:
    def __init__(self, cells, spares, fixed, library, arrival, required, links):
        self.links = links
        self.earlier = {}
        self.cells = cells
        self.spares = spares
        self.fixed = fixed
        self.library = library
        self.arrival_at = arrival
        self.required = required
        self.place = {}
        self.taken = {}
        self.spare_at = {}
        for master, entries in spares.items():
            for name, x, y in entries:
                self.spare_at[name] = (x, y)
        self.refresh()

    def refresh(self):
        self.driver = {}
        self.sinks = {}
        for name, cell in self.cells.items():
            outputs = self.library[cell["master"]]["arcs"]
            for pin, net in cell["pins"].items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        self.nets = sorted(set(self.driver) | set(self.sinks))
        self.cell_nets = {name: sorted(set(cell["pins"].values())) for name, cell in self.cells.items()}
        self.order = self.topological()

    def topological(self):
        order = []
        state = {}

        def visit(name):
            if state.get(name) == 2:
                return
            if state.get(name) == 1:
                fail("the mapped logic has a loop through %s" % name)
            state[name] = 1
            cell = self.cells[name]
            for pin, net in cell["pins"].items():
                if pin not in self.library[cell["master"]]["inputs"]:
                    continue
                if net in self.driver:
                    visit(self.driver[net][0])
                for output, _ in self.links.get(net, []):
                    if output in self.driver and state.get(self.driver[output][0]) != 1:
                        visit(self.driver[output][0])
            state[name] = 2
            order.append(name)

        for name in sorted(self.cells):
            visit(name)
        return order

    def net_points(self, net, override=None):
        points = [pin["at"] for pin in self.fixed.get(net, [])]
        for name, _ in ([self.driver[net]] if net in self.driver else []) + self.sinks.get(net, []):
            if override and name in override:
                points.append(override[name])
            else:
                points.append(self.place[name])
        return points

    def pin_cap(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            return SRAM_PIN_CAP
        return cell["inputs"].get(pin, 0.005)

    def net_load(self, net, override=None):
        length = tree_length(self.net_points(net, override))
        load = WIRE_CAP * length
        for pin in self.fixed.get(net, []):
            if not pin["output"]:
                load += self.pin_cap(pin["master"], pin["pin"])
        for name, pin in self.sinks.get(net, []):
            load += self.pin_cap(self.cells[name]["master"], pin)
        return load, length

    def base_driver(self, net):
        for pin in self.fixed.get(net, []):
            if pin["output"]:
                return pin
        return None

    def base_load(self, net):
        # the net's load in the base, before the new pins joined it
        if net not in self.base_loads:
            points = [pin["at"] for pin in self.fixed.get(net, [])]
            load = WIRE_CAP * tree_length(points)
            for pin in self.fixed.get(net, []):
                if not pin["output"]:
                    load += self.pin_cap(pin["master"], pin["pin"])
            self.base_loads[net] = load
        return self.base_loads[net]

    def prepare(self):
        self.base_loads = {}
        self.limit = {}
        self.readers = {}
        for net in self.nets:
            limit = SLEW_LIMIT
            for pin in self.fixed.get(net, []):
                if not pin["output"] and pin["master"] not in self.library:
                    limit = MACRO_SLEW_LIMIT
            self.limit[net] = limit
        for net in self.nets:
            self.readers[net] = sorted({name for name, _ in self.sinks.get(net, [])})
        self.position = {name: index for index, name in enumerate(self.order)}
        self.link_readers = {}
        self.link_ends = sorted(net for net in self.links if net in self.arrival_at and net not in self.driver)
        for net, sources in self.links.items():
            for output, _ in sources:
                self.link_readers.setdefault(output, []).extend(self.readers.get(net, []))
        self.loads = {net: self.net_load(net) for net in self.nets}
        self.arrival = {}
        self.slew = {}
        self.edges = {}
        for net in self.nets:
            if net not in self.driver:
                self.input_net(net)
        for name in self.order:
            self.linked_inputs(name)
            self.cell_output(name)
        for net in self.nets:
            if net not in self.driver and net in self.links:
                self.input_net(net)

    def linked_inputs(self, name):
        for net in self.cell_nets[name]:
            if net not in self.driver and net in self.links:
                self.input_net(net)

    def input_net(self, net):
        start = self.arrival_at.get(net, 0.0)
        for output, delay in self.links.get(net, []):
            if output in self.arrival:
                start = max(start, self.arrival[output] + delay)
        driver = self.base_driver(net)
        net_slew = 0.2
        if driver is not None and driver["master"] in self.library:
            arcs = self.library[driver["master"]]["arcs"].get(driver["pin"], {})
            if arcs:
                before = max(arc_delay(t, 0.2, self.base_load(net))[0] for t in arcs.values())
                after = [arc_delay(t, 0.2, self.loads[net][0]) for t in arcs.values()]
                start += max(0.0, max(d for d, _ in after) - before)
                net_slew = max(value for _, value in after)
        rise_slew = fall_slew = net_slew
        if driver is not None and driver["master"] in self.library:
            arcs = self.library[driver["master"]]["arcs"].get(driver["pin"], {})
            if arcs:
                rise_slew = max(lookup(t["rise_transition"], 0.2, self.loads[net][0]) for t in arcs.values())
                fall_slew = max(lookup(t["fall_transition"], 0.2, self.loads[net][0]) for t in arcs.values())
        self.arrival[net] = start
        self.slew[net] = net_slew
        self.edges[net] = (start, start, rise_slew, fall_slew)

    def cell_output(self, name):
        # rise and fall apart, through each arc's sense
        cell = self.cells[name]
        changed = []
        for out_pin, arcs in self.library[cell["master"]]["arcs"].items():
            net = cell["pins"].get(out_pin)
            if net is None:
                continue
            load = self.loads[net][0]
            rise = fall = rise_slew = fall_slew = 0.0
            for in_pin, tables in arcs.items():
                in_net = cell["pins"].get(in_pin)
                if in_net is None:
                    continue
                in_rise, in_fall, in_rise_slew, in_fall_slew = self.edges.get(in_net, (0.0, 0.0, 0.2, 0.2))
                sense = tables["sense"]
                if sense == "positive_unate":
                    to_rise, to_fall = [(in_rise, in_rise_slew)], [(in_fall, in_fall_slew)]
                elif sense == "negative_unate":
                    to_rise, to_fall = [(in_fall, in_fall_slew)], [(in_rise, in_rise_slew)]
                else:
                    to_rise = to_fall = [(in_rise, in_rise_slew), (in_fall, in_fall_slew)]
                for start, slew in to_rise:
                    rise = max(rise, start + lookup(tables["cell_rise"], slew, load))
                    rise_slew = max(rise_slew, lookup(tables["rise_transition"], slew, load))
                for start, slew in to_fall:
                    fall = max(fall, start + lookup(tables["cell_fall"], slew, load))
                    fall_slew = max(fall_slew, lookup(tables["fall_transition"], slew, load))
            edges = (rise, fall, rise_slew, fall_slew)
            if self.edges.get(net) != edges:
                changed.append(net)
            self.edges[net] = edges
            self.arrival[net] = max(rise, fall)
            self.slew[net] = max(rise_slew, fall_slew)
        return changed

    def update(self, moved):
        nets = set()
        for name in moved:
            nets.update(self.cell_nets[name])
        dirty = set()
        for net in nets:
            self.loads[net] = self.net_load(net)
            if net in self.driver:
                dirty.add(self.driver[net][0])
            else:
                self.input_net(net)
                dirty.update(self.readers[net])
                dirty.update(self.link_readers.get(net, []))
        heap = [(self.position[name], name) for name in dirty]
        heapq.heapify(heap)
        seen = set(dirty)
        while heap:
            _, name = heapq.heappop(heap)
            self.linked_inputs(name)
            for net in self.cell_output(name):
                for reader in self.readers.get(net, []) + self.link_readers.get(net, []):
                    if reader not in seen:
                        seen.add(reader)
                        heapq.heappush(heap, (self.position[reader], reader))
        for net in self.link_ends:
            self.input_net(net)

    def snapshot(self):
        return dict(self.loads), dict(self.arrival), dict(self.slew), dict(self.edges)

    def restore(self, state):
        self.loads, self.arrival, self.slew, self.edges = state

    def timing(self):
        return self.loads, self.arrival, self.slew

    def cost(self):
        worst = None
        total = 0.0
        for net, required in self.required.items():
            if net not in self.arrival:
                continue
            slack = required - self.arrival[net]
            worst = slack if worst is None else min(worst, slack)
            total += max(0.0, TARGET_SLACK - slack)
        penalty = 0.0
        for net in self.nets:
            penalty += max(0.0, self.slew.get(net, 0.0) - self.limit[net])
        length = sum(value[1] for value in self.loads.values())
        worst = worst if worst is not None else 0.0
        score = 5.0 * max(0.0, TARGET_SLACK - worst) + total + SLEW_WEIGHT * penalty + 0.0002 * length
        if self.earlier:
            score += STAY_WEIGHT * sum(1 for name, spare in self.choice.items() if self.earlier.get(name) != spare)
        return score, worst, total, penalty, length


def nearest(entries, point, count, skip):
    ranked = sorted((abs(x - point[0]) + abs(y - point[1]), name) for name, x, y in entries if name not in skip)
    return [name for _, name in ranked[:count]]


def greedy(design):
    # the closest pair of all first, as before
    pairs = []
    for name, cell in design.cells.items():
        wx, wy = cell["wanted"]
        for spare, x, y in design.spares.get(cell["master"], []):
            pairs.append((abs(x - wx) + abs(y - wy), name, spare))
    pairs.sort()
    for _, name, spare in pairs:
        if name in design.place or spare in design.taken:
            continue
        design.place[name] = design.spare_at[spare]
        design.taken[spare] = name
        design.choice[name] = spare
    missing = [name for name in design.cells if name not in design.choice]
    if missing:
        fail("no free spare %s left for %s" % (design.cells[missing[0]]["master"], missing[0]))


def connected_point(design, name):
    points = []
    for net in design.cell_nets[name]:
        for point in design.net_points(net):
            points.append(point)
    points = [point for point in points if point != design.place[name]]
    if not points:
        return design.place[name]
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return xs[len(xs) // 2], ys[len(ys) // 2]


def swap_pins(design, name, first, second):
    pins = design.cells[name]["pins"]
    first_net, second_net = pins[first], pins[second]
    pins[first], pins[second] = second_net, first_net
    design.sinks[first_net] = [(cell, second if (cell, pin) == (name, first) else pin) for cell, pin in design.sinks[first_net]]
    design.sinks[second_net] = [(cell, first if (cell, pin) == (name, second) else pin) for cell, pin in design.sinks[second_net]]


def anneal(design, moves, report, start_temperature=0.5, seed=1):
    generator = random.Random(seed)
    current = design.cost()

    def keep():
        return current[0], dict(design.choice), {name: dict(cell["pins"]) for name, cell in design.cells.items()}

    best = keep()
    names = sorted(design.cells)
    report.append("start: score %.3f, worst %.3f ns, total %.3f ns, slew %.3f, wire %.0f um" % current)
    for step in range(moves):
        temperature = start_temperature * (1.0 - step / moves) + 0.002
        name = generator.choice(names)
        master = design.cells[name]["master"]
        old_spare = design.choice[name]
        if generator.random() < PIN_SWAP_SHARE and master in SWAPPABLE:
            first, second = SWAPPABLE[master]
            if design.cells[name]["pins"].get(first) == design.cells[name]["pins"].get(second):
                continue
            state = design.snapshot()
            swap_pins(design, name, first, second)
            design.update([name])
            trial = design.cost()
            if trial[0] <= current[0] or generator.random() < math.exp((current[0] - trial[0]) / temperature):
                current = trial
                if current[0] < best[0]:
                    best = keep()
            else:
                swap_pins(design, name, first, second)
                design.restore(state)
            continue
        draw = generator.random()
        if draw < 0.35:
            anchor = connected_point(design, name)
        elif draw < 0.7:
            anchor = generator.choice([point for net in design.cell_nets[name] for point in design.net_points(net)])
        else:
            anchor = design.place[name]
        options = nearest(design.spares[master], anchor, CANDIDATES, ())
        spare = generator.choice(options)
        if spare == old_spare:
            continue
        other = design.taken.get(spare)
        state = design.snapshot()
        design.choice[name] = spare
        design.place[name] = design.spare_at[spare]
        design.taken[spare] = name
        if other is not None:
            design.choice[other] = old_spare
            design.place[other] = design.spare_at[old_spare]
            design.taken[old_spare] = other
        else:
            del design.taken[old_spare]
        design.update([name] if other is None else [name, other])
        trial = design.cost()
        if trial[0] <= current[0] or generator.random() < math.exp((current[0] - trial[0]) / temperature):
            current = trial
            if current[0] < best[0]:
                best = keep()
            continue
        design.choice[name] = old_spare
        design.place[name] = design.spare_at[old_spare]
        design.taken[old_spare] = name
        if other is not None:
            design.choice[other] = spare
            design.place[other] = design.spare_at[spare]
            design.taken[spare] = other
        else:
            del design.taken[spare]
        design.restore(state)
    design.choice = dict(best[1])
    for name, pins in best[2].items():
        design.cells[name]["pins"] = pins
    design.taken = {spare: name for name, spare in design.choice.items()}
    design.place = {name: design.spare_at[spare] for name, spare in design.choice.items()}
    design.refresh()
    design.prepare()
    final = design.cost()
    report.append("end: score %.3f, worst %.3f ns, total %.3f ns, slew %.3f, wire %.0f um" % final)
    return final


def split_nets(design, checks, report, added):
    # a net over the fanout limit, or whose far loads see too slow a slew,
    # gets a spare buffer that takes its loads furthest from the driver
    moves = []
    loads, arrival, slew = design.timing()
    for net in sorted(set(checks) | set(design.nets)):
        # scan inputs stay on the net, so the chains keep their order
        fixed_sinks = [pin for pin in design.fixed.get(net, []) if not pin["output"]]
        mapped_sinks = design.sinks.get(net, [])
        fanout = len(fixed_sinks) + len(mapped_sinks)
        fixed_sinks = [pin for pin in fixed_sinks if pin["pin"] not in SCAN_PINS]
        if not fixed_sinks and not mapped_sinks:
            continue
        macro = any(pin["master"] not in design.library for pin in fixed_sinks)
        limit = MACRO_SLEW_LIMIT if macro else SLEW_LIMIT
        if net in design.driver:
            net_slew = slew.get(net, 0.0)
            origin = design.place[design.driver[net][0]]
        else:
            driver = design.base_driver(net)
            if driver is None or driver["master"] not in design.library:
                continue
            arcs = design.library[driver["master"]]["arcs"].get(driver["pin"], {})
            if not arcs:
                continue
            load, _ = design.net_load(net)
            net_slew = max(arc_delay(t, 0.2, load)[1] for t in arcs.values())
            origin = driver["at"]
        if fanout <= FANOUT_LIMIT and net_slew <= (limit if macro else SPLIT_SLEW):
            continue
        sinks = [(abs(pin["at"][0] - origin[0]) + abs(pin["at"][1] - origin[1]), "fixed", pin) for pin in fixed_sinks]
        sinks += [(abs(design.place[name][0] - origin[0]) + abs(design.place[name][1] - origin[1]), "cell", (name, pin))
                  for name, pin in mapped_sinks]
        sinks.sort(key=lambda entry: entry[0])
        if fanout > FANOUT_LIMIT:
            far = sinks[min(len(sinks) // 2, len(sinks) - (fanout - FANOUT_LIMIT + 1)):]
        else:
            far = [entry for entry in sinks if entry[0] > 0.5 * sinks[-1][0]] or sinks[-1:]
        points = [entry[2]["at"] if entry[1] == "fixed" else design.place[entry[2][0]] for entry in far]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        middle = ((middle[0] + origin[0]) / 2, (middle[1] + origin[1]) / 2)
        spare = nearest([entry for entry in design.spares[BUFFER_MASTER]], middle, 1, design.taken)
        if not spare:
            report.append("no free spare %s left for %s" % (BUFFER_MASTER, net))
            break
        added += 1
        buffer = "spare_buffer_%03d" % added
        out_net = "spare_buffer_net_%03d" % added
        design.cells[buffer] = {"master": BUFFER_MASTER, "wanted": middle, "pins": {"A": net, "X": out_net}}
        for entry in far:
            if entry[1] == "fixed":
                pin = entry[2]
                design.fixed[net].remove(pin)
                design.fixed.setdefault(out_net, []).append(pin)
                moves.append((pin["inst"], pin["pin"], out_net))
            else:
                name, pin = entry[2]
                design.cells[name]["pins"][pin] = out_net
        design.choice[buffer] = spare[0]
        design.taken[spare[0]] = buffer
        design.place[buffer] = design.spare_at[spare[0]]
        report.append("split %s: fanout %d, slew %.2f ns, %d loads to %s on %s" % (net, fanout, net_slew, len(far), buffer, out_net))
        design.refresh()
        design.prepare()
        loads, arrival, slew = design.timing()
    return moves


def critical_cells(design, count):
    loads, arrival, slew = design.timing()
    ends = sorted((required - arrival[net], net) for net, required in design.required.items() if net in arrival)
    cells = []
    for _, net in ends[:count]:
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in design.driver:
                name = design.driver[net][0]
            else:
                sources = [output for output, _ in design.links.get(net, []) if output in design.driver]
                if not sources:
                    break
                net = max(sources, key=lambda output: arrival.get(output, 0.0))
                continue
            if name not in cells:
                cells.append(name)
            cell = design.cells[name]
            inputs = [in_net for pin, in_net in cell["pins"].items() if pin in design.library[cell["master"]]["inputs"]]
            net = max(inputs, key=lambda item: arrival.get(item, 0.0))
    return cells


def move_cell(design, name, spare):
    # to a free spare, or trading places with the cell of its type there
    old_spare = design.choice[name]
    other = design.taken.get(spare)
    design.choice[name] = spare
    design.place[name] = design.spare_at[spare]
    design.taken[spare] = name
    if other is not None:
        design.choice[other] = old_spare
        design.place[other] = design.spare_at[old_spare]
        design.taken[old_spare] = other
    else:
        del design.taken[old_spare]
    return [name] if other is None else [name, other]


def polish(design, report, rounds=POLISH_ROUNDS):
    # cell by cell along the latest paths, every spare of the type within
    # reach, the best one kept
    for _ in range(rounds):
        improved = False
        for name in critical_cells(design, POLISH_ENDS):
            master = design.cells[name]["master"]
            anchors = [design.place[name], connected_point(design, name)]
            options = []
            for anchor in anchors:
                for spare in nearest(design.spares[master], anchor, POLISH_CANDIDATES, ()):
                    if spare not in options and spare != design.choice[name]:
                        options.append(spare)
            current = design.cost()[0]
            best = None
            for spare in options:
                state = design.snapshot()
                old_spare = design.choice[name]
                moved = move_cell(design, name, spare)
                design.update(moved)
                score = design.cost()[0]
                move_cell(design, name, old_spare)
                design.restore(state)
                if score < current - 1e-6 and (best is None or score < best[0]):
                    best = (score, spare)
            if best is not None:
                design.update(move_cell(design, name, best[1]))
                improved = True
        if not improved:
            break
    report.append("polish: score %.3f, worst %.3f ns, total %.3f ns, slew %.3f, wire %.0f um" % design.cost())


def net_slacks(design):
    loads, arrival, slew = design.timing()
    required = dict(design.required)
    for name in reversed(design.order):
        cell = design.cells[name]
        for out_pin, arcs in design.library[cell["master"]]["arcs"].items():
            out_net = cell["pins"].get(out_pin)
            if out_net is None or out_net not in required:
                continue
            for in_pin, tables in arcs.items():
                in_net = cell["pins"].get(in_pin)
                if in_net is None:
                    continue
                delay, _ = arc_delay(tables, slew.get(in_net, 0.2), loads[out_net][0])
                required[in_net] = min(required.get(in_net, math.inf), required[out_net] - delay)
    return {net: required[net] - arrival[net] for net in required if net in arrival}


def buffer_critical(design, report, added):
    # a weak spare on a late net with a long wire hands the wire to a spare
    # buffer beside it, where the estimate gains by it
    moves = []
    slacks = net_slacks(design)
    loads = design.loads
    candidates = sorted((slack, net) for net, slack in slacks.items()
                        if slack < TARGET_SLACK and (
                            net in design.driver and loads[net][0] > CRITICAL_LOAD
                            and design.cells[design.driver[net][0]]["master"] != BUFFER_MASTER
                            or net not in design.driver and design.sinks.get(net)
                            and loads[net][0] - design.base_load(net) > CRITICAL_LOAD))
    for _, net in candidates:
        before = design.cost()[0]
        saved = (copy.deepcopy(design.cells), copy.deepcopy(design.fixed))
        # a base driver keeps its own loads and hands only the new ones on
        base_driven = net not in design.driver
        if base_driven:
            driver = design.base_driver(net)
            if driver is None:
                continue
            origin = driver["at"]
        else:
            origin = design.place[design.driver[net][0]]
        options = nearest(design.spares[BUFFER_MASTER], origin, 8, design.taken)
        if not options:
            report.append("no free spare %s left for %s" % (BUFFER_MASTER, net))
            break
        buffer = "spare_buffer_%03d" % (added + 1)
        out_net = "spare_buffer_net_%03d" % (added + 1)
        design.cells[buffer] = {"master": BUFFER_MASTER, "wanted": origin, "pins": {"A": net, "X": out_net}}
        pending = []
        for pin in [pin for pin in design.fixed.get(net, []) if not base_driven and not pin["output"] and pin["pin"] not in SCAN_PINS]:
            design.fixed[net].remove(pin)
            design.fixed.setdefault(out_net, []).append(pin)
            pending.append((pin["inst"], pin["pin"], out_net))
        for name, pin in design.sinks.get(net, []):
            design.cells[name]["pins"][pin] = out_net
        design.refresh()
        best = None
        for spare in options:
            design.choice[buffer] = spare
            design.place[buffer] = design.spare_at[spare]
            design.prepare()
            score = design.cost()[0]
            if best is None or score < best[0]:
                best = (score, spare)
        if best[0] < before - 0.05:
            added += 1
            design.choice[buffer] = best[1]
            design.taken[best[1]] = buffer
            design.place[buffer] = design.spare_at[best[1]]
            moves += pending
            report.append("buffer %s: slack %.2f ns, %.0f fF, score %.2f to %.2f with %s" % (net, slacks[net], 1000 * loads[net][0], before, best[0], buffer))
        else:
            design.cells, design.fixed = saved
            del design.choice[buffer]
            del design.place[buffer]
            design.refresh()
        design.prepare()
        loads = design.loads
    return moves


def summary(design):
    loads, arrival, slew = design.timing()
    lines = []
    ends = sorted((required - arrival[net], net) for net, required in design.required.items() if net in arrival)
    for slack, net in ends[:5]:
        lines.append("end %s: slack %.3f ns, load %.1f fF, wire %.0f um, slew %.2f ns" % (net, slack, 1000 * loads[net][0] if net in loads else 0, loads[net][1] if net in loads else 0, slew.get(net, 0)))
    for slack, net in ends[:2]:
        trace = []
        while net in design.driver:
            name, _ = design.driver[net]
            cell = design.cells[name]
            trace.append("%s %s (%.0f,%.0f) %.2f ns %.0f fF" % (name, cell["master"], design.place[name][0], design.place[name][1],
                                                         arrival[net], 1000 * loads[net][0]))
            inputs = [in_net for pin, in_net in cell["pins"].items() if pin in design.library[cell["master"]]["inputs"]]
            net = max(inputs, key=lambda item: arrival.get(item, 0.0))
        driver = design.base_driver(net)
        trace.append("from %s at %.2f ns%s" % (net, arrival.get(net, 0.0), " (%s %.0f,%.0f)" % (driver["inst"], driver["at"][0], driver["at"][1]) if driver else ""))
        lines.append("path to end %s: %s" % (ends[0][1] if slack == ends[0][0] else net, " <- ".join(trace)))
    slow = sorted(((slew.get(net, 0.0), net) for net in design.nets), reverse=True)
    for value, net in slow[:5]:
        lines.append("slew %s: %.2f ns, load %.1f fF, wire %.0f um" % (net, value, 1000 * loads[net][0], loads[net][1]))
    return lines


def warm_start(design, path, report):
    # a later round keeps the earlier round's choice, its buffers included,
    # and moves only the cells whose spares it now avoids
    moves = []
    previous = {}
    for line in open(path):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "cell":
            name, master, spare = words[1:4]
            pins = dict(zip(words[4::2], words[5::2]))
            if name not in design.cells:
                design.cells[name] = {"master": master, "wanted": None, "pins": pins}
            else:
                design.cells[name]["pins"] = pins
            previous[name] = spare
        elif words[0] == "move":
            inst, pin_name, net = words[1:4]
            for old_net, pins in design.fixed.items():
                found = [pin for pin in pins if pin["inst"] == inst and pin["pin"] == pin_name]
                if found:
                    pins.remove(found[0])
                    design.fixed.setdefault(net, []).append(found[0])
                    break
            else:
                fail("the earlier round moved %s/%s, which is on no net here" % (inst, pin_name))
            moves.append((inst, pin_name, net))
    design.refresh()
    lost = []
    for name, spare in sorted(previous.items()):
        if spare in design.spare_at and spare not in design.taken:
            design.choice[name] = spare
            design.taken[spare] = name
            design.place[name] = design.spare_at[spare]
        else:
            lost.append(name)
    for name in lost:
        cell = design.cells[name]
        points = [point for net in design.cell_nets[name] for point in
                  [pin["at"] for pin in design.fixed.get(net, [])] +
                  [design.place[other] for other, _ in ([design.driver[net]] if net in design.driver else []) + design.sinks.get(net, [])
                   if other in design.place]]
        anchor = cell["wanted"] or (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spare = nearest(design.spares[cell["master"]], anchor, 1, design.taken)
        if not spare:
            fail("no free spare %s left for %s" % (cell["master"], name))
        design.choice[name] = spare[0]
        design.taken[spare[0]] = name
        design.place[name] = design.spare_at[spare[0]]
    report.append("kept %d cells of the earlier round, moved %d" % (len(previous) - len(lost), len(lost)))
    return moves


def load(problem, liberty, times):
    cells, spares, fixed, checks = read_problem(problem)
    masters = {cell["master"] for cell in cells.values()} | {BUFFER_MASTER}
    masters |= {pin["master"] for pins in fixed.values() for pin in pins}
    library = liberty_cells(liberty, masters)
    for cell in cells.values():
        if cell["master"] not in library:
            fail("no Liberty for %s" % cell["master"])
    arrival, required, links = read_times(times)
    design = Design(cells, spares, fixed, library, arrival, required, links)
    design.choice = {}
    return design, checks


def run_job(job):
    function, arguments = job
    return function(arguments)


def solve(arguments):
    problem, liberty, times, seed = arguments
    design, checks = load(problem, liberty, times)
    report = ["seed %d" % seed]
    greedy(design)
    design.prepare()
    report.append("greedy: score %.3f, worst %.3f ns, total %.3f ns, slew %.3f, wire %.0f um" % design.cost())
    anneal(design, MOVES, report, seed=seed)
    moves = []
    for attempt in range(SPLIT_PASSES):
        buffers = len([name for name in design.cells if name.startswith("spare_buffer_")])
        moves += split_nets(design, checks, report, buffers)
        if len([name for name in design.cells if name.startswith("spare_buffer_")]) == buffers:
            break
        anneal(design, MOVES // 2, report, seed=seed)
    buffers = len([name for name in design.cells if name.startswith("spare_buffer_")])
    moves += buffer_critical(design, report, buffers)
    if len([name for name in design.cells if name.startswith("spare_buffer_")]) > buffers:
        anneal(design, MOVES // 2, report, 0.1, seed=seed)
    polish(design, report)
    return design.cost()[0], seed, design, moves, report


def resume(arguments):
    problem, liberty, times, earlier, seed = arguments
    design, checks = load(problem, liberty, times)
    report = ["seed %d from the earlier round" % seed]
    moves = warm_start(design, earlier, report)
    design.prepare()
    design.earlier = dict(design.choice)
    anneal(design, MOVES // 2, report, RESUME_TEMPERATURE, seed=seed)
    polish(design, report)
    return design.cost()[0], seed, design, moves, report


def earlier_choice(path):
    choice = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "cell":
            choice[words[1]] = words[3]
    return choice


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: eco_assign.py PROBLEM LIBERTY TIMES RESULT [EARLIER]")
    problem, liberty, times, result = sys.argv[1:5]
    earlier = sys.argv[5] if len(sys.argv) == 6 else None
    jobs = [(solve, (problem, liberty, times, seed)) for seed in SEEDS]
    if earlier:
        # A later round starts from the earlier round's choice and also
        # solves afresh, since the spares that it must now avoid can leave
        # the earlier choice far from its best (run eco-assign-10: -1.35 ns
        # from the earlier choice, -0.51 ns afresh). Every cell that leaves
        # its earlier spare costs a little, so that the routed rest stays.
        jobs += [(resume, (problem, liberty, times, earlier, seed)) for seed in SEEDS]
    with multiprocessing.Pool(len(SEEDS)) as pool:
        results = pool.map(run_job, jobs)
    if earlier:
        previous = earlier_choice(earlier)
        for entry in results:
            entry[2].earlier = previous
        results = [(entry[2].cost()[0],) + tuple(entry[1:]) for entry in results]
    best = min(range(len(results)), key=lambda index: (results[index][0], index))
    score, seed, design, moves, report = results[best]
    report += ["%s seed %d scored %.3f" % ("earlier choice" if jobs[index][0] is resume else "fresh", entry[1], entry[0])
               for index, entry in enumerate(results)]
    with open(result, "w") as out:
        for line in report:
            out.write("# %s\n" % line)
        for name in sorted(design.cells):
            cell = design.cells[name]
            pins = " ".join("%s %s" % (pin, net) for pin, net in sorted(cell["pins"].items()))
            out.write("cell %s %s %s %s\n" % (name, cell["master"], design.choice[name], pins))
        for inst, pin, net in moves:
            out.write("move %s %s %s\n" % (inst, pin, net))
    for line in report:
        print("eco assign: " + line)
    for line in summary(design):
        print("eco assign: " + line)


if __name__ == "__main__":
    main()
