#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import itertools
import re
import sys
import zlib
from collections import Counter, defaultdict
from fnmatch import fnmatch

import numpy as np

WORDS = 1024
ROUNDS = 4
SEED = 20261221


# LIBERTY
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def liberty_expression(text):
    if text.strip() in ("0", "1"):
        return text.strip()
    if "^" in text:
        raise ValueError(f"exclusive or in a Liberty function is not supported: {text}")
    text = re.sub(r"([A-Za-z_]\w*)'", r"(!\1)", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"dirs": {}, "functions": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line)
                if match:
                    cell["sequential"] = True
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    cell["dirs"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["functions"][pin] = match.group(1)
    for cell in cells.values():
        cell["outputs"] = sorted(p for p, d in cell["dirs"].items() if d == "output")
        cell["inputs"] = sorted(p for p, d in cell["dirs"].items() if d == "input")
        if not cell["sequential"]:
            code = {}
            for out in cell["outputs"]:
                if out not in cell["functions"]:
                    cell["sequential"] = True
                    break
                code[out] = compile(liberty_expression(cell["functions"][out]), out, "eval")
            cell["code"] = code
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        # An escaped name is kept as the database spells it, with its brackets escaped.
        if token.startswith("\\"):
            yield token[1:].replace("[", "\\[").replace("]", "\\]")
        else:
            yield re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path, cells):
        self.insts = {}
        self.inputs = []
        self.outputs = []
        with open(path) as handle:
            stream = list(tokens_of(handle.read()))
        position = 0
        while ";" in stream[position:position + 1] or position < len(stream):
            if stream[position] == "endmodule":
                break
            end = stream.index(";", position)
            self.statement(stream[position:end], cells)
            position = end + 1
        self.index(cells)

    def statement(self, words, cells):
        if not words:
            return
        head = words[0]
        if head == "module":
            return
        if head in ("input", "output", "wire", "inout"):
            names = [w for w in words[1:] if w not in (",",)]
            width = None
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                width = (high, low)
                names = names[5:]
            for name in names:
                bits = [name] if width is None else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
                if head == "input":
                    self.inputs += bits
                elif head == "output":
                    self.outputs += bits
            return
        if head == "endmodule":
            return
        if head == "assign":
            raise ValueError("assign statements are not expected in a flat netlist")
        master, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                start = position + 3
                stop = start
                while True:
                    if words[stop] == "(":
                        depth += 1
                    elif words[stop] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    stop += 1
                value = [w for w in words[start:stop] if w not in ("{", "}", ",")]
                if len(value) == 1 and not words[start] == "{":
                    pins[pin] = value[0]
                elif value:
                    for offset, net in enumerate(value):
                        pins[f"{pin}[{len(value) - 1 - offset}]"] = net
                position = stop + 1
            else:
                position += 1
        self.insts[name] = (master, pins)

    def index(self, cells):
        self.driver = {}
        self.sinks = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.sinks[port].append(("port", port))
        for name, (master, pins) in self.insts.items():
            cell = cells.get(master)
            if cell is None:
                raise KeyError(f"{master} ({name}) has no Liberty view")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell["dirs"].get(base) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))


# SIMULATION
BLOCK = 32


def random_words(key, words, rng_seed):
    # Each block of words takes its own bias for this source (1/8 to 7/8 ones), so that wide
    # AND and OR conditions, which uniform stimulus almost never sets, are also exercised.
    rng = np.random.default_rng([rng_seed, zlib.crc32(key.encode())])
    draws = rng.integers(0, 2**64, size=(3, words), dtype=np.uint64)
    biases = rng.integers(0, 7, size=(words + BLOCK - 1) // BLOCK).repeat(BLOCK)[:words]
    result = draws[0].copy()
    result = np.where(biases == 0, draws[0] & draws[1] & draws[2], result)
    result = np.where(biases == 1, draws[0] & draws[1], result)
    result = np.where(biases == 5, draws[0] | draws[1], result)
    result = np.where(biases == 6, draws[0] | draws[1] | draws[2], result)
    return result


def simulate(netlist, cells, words, rng_seed, held, source=None):
    source = source or (lambda key: random_words(key, words, rng_seed))
    ones = np.full(words, np.uint64(2**64 - 1))
    zeros = np.zeros(words, dtype=np.uint64)
    value = {}
    for port in netlist.inputs:
        value[port] = ones if held.get(port) == 1 else zeros if held.get(port) == 0 else source("port " + port)
    pending = {}
    ready = []
    waiting = defaultdict(list)
    for name, (master, pins) in netlist.insts.items():
        cell = cells[master]
        if cell["sequential"]:
            for pin, net in pins.items():
                if cell["dirs"].get(pin.split("[")[0]) == "output":
                    state = source("state " + name + " " + pin.replace("QN", "Q"))
                    value[net] = ~state if pin == "QN" else state
            continue
        inputs = [pins[p] for p in cell["inputs"] if p in pins]
        pending[name] = len(inputs)
        for net in inputs:
            waiting[net].append(name)
        if not inputs:
            ready.append(name)
    for net in list(value):
        for name in waiting.get(net, ()):
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        master, pins = netlist.insts[name]
        cell = cells[master]
        env = {p: value[pins[p]] for p in cell["inputs"] if p in pins}
        for out in cell["outputs"]:
            if out not in pins:
                continue
            code = cell["code"][out]
            result = eval(code, {}, env) if code.co_names else None
            if isinstance(result, str) or result is None:
                text = cell["functions"][out].strip()
                result = ones if text == "1" else zeros
            value[pins[out]] = np.asarray(result, dtype=np.uint64)
            for reader in waiting.get(pins[out], ()):
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
    left = [n for n, c in pending.items() if c > 0]
    if left:
        raise RuntimeError(f"{len(left)} gates never evaluated (a loop or an undriven net), such as {left[:3]}")
    return value, order


def evaluate(cell, pins, value):
    env = {p: value[pins[p]] for p in cell["inputs"] if p in pins}
    words = len(next(iter(env.values()))) if env else 1
    result = {}
    for out in cell["outputs"]:
        if out in pins:
            code = cell["code"][out]
            if code.co_names:
                result[pins[out]] = np.asarray(eval(code, {}, env), dtype=np.uint64)
            else:
                constant = cell["functions"][out].strip() == "1"
                result[pins[out]] = np.full(words, np.uint64(2**64 - 1) if constant else np.uint64(0))
    return result


def find_witnesses(start, new, cells, words, seeds, held, points, start_points, per_point=8):
    # Patterns under which a changed endpoint differs, a few for each endpoint.
    witnesses = []
    for seed in seeds:
        start_values, _ = simulate(start, cells, words, seed, held)
        new_values, _ = simulate(new, cells, words, seed, held)
        for point, net in points.items():
            difference = start_values[start_points[point]] ^ new_values[net]
            bits = np.flatnonzero(np.unpackbits(difference.view(np.uint8), bitorder="little"))
            witnesses += [(seed, int(bit)) for bit in bits[:per_point]]
        del start_values, new_values
    return sorted(set(witnesses))


class WitnessSource:
    # Random stimulus followed by as many patterns made from the witnesses with a sixteenth of
    # their source bits flipped, so that a change which random stimulus sets almost never is
    # seen in most of the second half.
    def __init__(self, witnesses, base_words, words, seed):
        self.witnesses = witnesses
        self.base_words = base_words
        self.words = words
        self.seed = seed

    def __call__(self, key):
        bits = np.zeros(len(self.witnesses), dtype=np.uint8)
        for seed in {seed for seed, _ in self.witnesses}:
            words = random_words(key, self.base_words, seed)
            chosen = [i for i, (other, _) in enumerate(self.witnesses) if other == seed]
            positions = np.array([self.witnesses[i][1] for i in chosen])
            bits[chosen] = (words[positions // 64] >> (positions % 64).astype(np.uint64)) & np.uint64(1)
        patterns = 64 * self.words
        spread = bits[np.arange(patterns) % len(bits)]
        packed = np.packbits(spread, bitorder="little").view(np.uint64)
        rng = np.random.default_rng([self.seed, zlib.crc32(key.encode())])
        flips = rng.integers(0, 2**64, size=(4, self.words), dtype=np.uint64)
        return np.concatenate([random_words(key, self.words, self.seed), packed ^ (flips[0] & flips[1] & flips[2] & flips[3])])


def endpoints(netlist, cells):
    points = {}
    for name, (master, pins) in netlist.insts.items():
        cell = cells[master]
        if cell["sequential"]:
            for pin, net in pins.items():
                if cell["dirs"].get(pin.split("[")[0]) == "input":
                    points[(name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


# PLACEMENT OF THE START LAYOUT
def read_locations(path):
    locations = {}
    if not path:
        return locations
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return locations


def signatures(netlist, cells, words, seeds, held):
    # Signatures are digests of every round's values, so the stimulus can grow without memory.
    digests = {}
    ones = defaultdict(bool)
    zeros = defaultdict(bool)
    for seed in seeds:
        values, _ = simulate(netlist, cells, words, seed, held)
        for net, array in values.items():
            pair = digests.get(net)
            if pair is None:
                pair = digests[net] = (hashlib.blake2b(digest_size=16), hashlib.blake2b(digest_size=16))
            pair[0].update(array.tobytes())
            pair[1].update((~array).tobytes())
            ones[net] |= bool(array.any())
            zeros[net] |= bool((~array).any())
        del values
    return {net: (pair[0].digest(), pair[1].digest(), not (ones[net] and zeros[net]))
            for net, pair in digests.items()}


# PATCH
class Patch:
    def __init__(self, start, new, cells, start_values, new_values, locations, prefix):
        self.start = start
        self.new = new
        self.cells = cells
        self.start_values = start_values
        self.new_values = new_values
        self.locations = locations
        self.prefix = prefix
        self.by_signature = defaultdict(list)
        for net, (key, _, constant) in start_values.items():
            if net in start.driver and not constant:
                self.by_signature[key].append(net)
        self.mapped = {}
        self.added = {}
        self.new_nets = []
        self.connections = []
        self.reused = set()
        self.inverted = 0
        self.count = 0

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}{kind}_{self.count}"

    def nearest(self, nets, near):
        def distance(net):
            inst = self.start.driver[net][0]
            x, y = self.locations.get(inst, near or (0, 0))
            return abs(x - near[0]) + abs(y - near[1]) if near else 0
        return min(sorted(nets), key=distance)

    def invert(self, net):
        output = self.fresh("net")
        self.new_nets.append(output)
        self.added[self.fresh("inv")] = ("INVx1_ASAP7_75t_R", {"A": net, "Y": output})
        self.inverted += 1
        return output

    def realize(self, net, near):
        if net in self.mapped:
            return self.mapped[net]
        key, inverse, constant = self.new_values[net]
        if not constant:
            found = self.by_signature.get(key)
            if found:
                chosen = self.nearest(found, near)
                self.reused.add(chosen)
                self.mapped[net] = chosen
                return chosen
            found = self.by_signature.get(inverse)
            if found:
                chosen = self.nearest(found, near)
                self.reused.add(chosen)
                output = self.fresh("net")
                self.new_nets.append(output)
                inst = self.fresh("inv")
                self.added[inst] = ("INVx1_ASAP7_75t_R", {"A": chosen, "Y": output})
                self.inverted += 1
                self.mapped[net] = output
                return output
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "port":
            raise RuntimeError(f"net {net} of the new netlist has no counterpart in the start layout")
        name, _ = driver
        master, pins = self.new.insts[name]
        cell = self.cells[master]
        if cell["sequential"]:
            raise RuntimeError(f"register output {net} ({name}) has no counterpart in the start layout")
        inst = self.fresh("cell")
        connection = {}
        for out in cell["outputs"]:
            if out in pins:
                output = self.fresh("net")
                self.new_nets.append(output)
                connection[out] = output
                self.mapped[pins[out]] = output
        self.added[inst] = (master, connection)
        for pin in cell["inputs"]:
            if pin in pins:
                connection[pin] = self.realize(pins[pin], near)
        return self.mapped[net]

    def sweep(self, released):
        sinks = {net: list(items) for net, items in self.start.sinks.items()}
        removed = []
        for (name, pin), net in released:
            sinks[net].remove((name, pin))
        work = [net for _, net in released]
        while work:
            net = work.pop()
            if sinks.get(net) or net in self.reused or net in self.start.outputs:
                continue
            driver = self.start.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            name, _ = driver
            if name in removed:
                continue
            master, pins = self.start.insts[name]
            cell = self.cells[master]
            if cell["sequential"]:
                continue
            if any(sinks.get(pins[out]) or pins[out] in self.reused for out in cell["outputs"] if out in pins):
                continue
            removed.append(name)
            for pin in cell["inputs"]:
                if pin in pins:
                    sinks[pins[pin]].remove((name, pin))
                    work.append(pins[pin])
        return removed


# SUBSTITUTION
def fan_in(netlist, cells, nets):
    seen = set()
    work = list(nets)
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        master, pins = netlist.insts[driver[0]]
        if cells[master]["sequential"]:
            continue
        work += [pins[p] for p in cells[master]["inputs"] if p in pins]
    return seen


def novel_cone(new, cells, net, novel):
    seen = set()
    work = [net]
    while work:
        net = work.pop()
        if net in seen or net not in novel:
            continue
        seen.add(net)
        name, _ = new.driver[net]
        master, pins = new.insts[name]
        if not cells[master]["sequential"]:
            work += [pins[p] for p in cells[master]["inputs"] if p in pins]
    return seen


def find_substitutions(start, new, cells, held, start_sig, new_sig, changed_points, start_points, new_points, words,
                       source):
    # A start net whose function the change only widens (such as a window flag that now also
    # takes the new condition) is given the new function at its sinks, instead of copying every
    # changed cone below it. The smallest new cones are tried first, and a substitution is kept
    # only if it mends some changed endpoints and breaks none.
    start_values, order = simulate(start, cells, 2 * words, SEED, held, source)
    new_values, _ = simulate(new, cells, 2 * words, SEED, held, source)
    position = {name: index for index, name in enumerate(order)}
    known = {key for key, _, constant in start_sig.values() if not constant}
    novel = {net for net, (key, inverse, constant) in new_sig.items()
             if not constant and key not in known and inverse not in known and net in new.driver
             and new.driver[net][0] != "port" and not cells[new.insts[new.driver[net][0]][0]]["sequential"]}
    region = [net for net in fan_in(start, cells, [start_points[p] for p in changed_points])
              if net in start.driver and not start_sig[net][2]
              and all(kind != "port" for kind, _ in start.sinks.get(net, []))]
    # A counterpart differs from the new net only where the change acts, which is rare in the
    # random half of the stimulus.
    matrix = np.stack([start_values[net][:words] for net in region])
    nearby = 0.02 * 64 * words
    watch = defaultdict(list)
    for point, net in start_points.items():
        if point in new_points:
            watch[net].append(point)
    expected = {point: new_values[net] for point, net in new_points.items()}

    # Only endpoints that differ under this stimulus can be seen to mend. The others keep
    # their own copied cones, and a substitution may change them freely.
    pending = {point for point in changed_points
               if not np.array_equal(start_values[start_points[point]], expected[point])}
    free = set(changed_points) - pending
    current = dict(start_values)
    accepted = []
    touched = set()
    costs = {net: len(novel_cone(new, cells, net, novel)) for net in novel}
    for net in sorted(novel, key=lambda n: (costs[n], n)):
        if not pending:
            break
        for inverted in (False, True):
            value = ~new_values[net] if inverted else new_values[net]
            distance = np.bitwise_count(matrix ^ value[:words]).sum(axis=1)
            done = False
            for index in np.argsort(distance, kind="stable")[:4]:
                if distance[index] > nearby:
                    break
                old = region[index]
                if old in touched or np.array_equal(start_values[old], value):
                    continue
                trial = {old: value}
                cone = set()
                work = [old]
                while work:
                    item = work.pop()
                    for name, _ in start.sinks.get(item, []):
                        if name == "port" or name in cone or cells[start.insts[name][0]]["sequential"]:
                            continue
                        cone.add(name)
                        master, pins = start.insts[name]
                        work += [pins[o] for o in cells[master]["outputs"] if o in pins]
                view = dict(current)
                view.update(trial)
                for name in sorted(cone, key=position.get):
                    master, pins = start.insts[name]
                    result = evaluate(cells[master], pins, view)
                    view.update(result)
                    trial.update(result)
                fixed, broken = [], []
                for item, array in trial.items():
                    for point in watch.get(item, []):
                        same = np.array_equal(array, expected[point])
                        if point in pending and same:
                            fixed.append(point)
                        elif point not in pending and point not in free and not same:
                            broken.append(point)
                if fixed and not broken:
                    current.update(trial)
                    pending -= set(fixed)
                    touched |= set(trial)
                    accepted.append((old, net, inverted, len(fixed)))
                    done = True
                    break
            if done:
                break
    return accepted, touched, pending | free


def sweep(insts, cells, outputs, seeds):
    driver = {}
    sinks = defaultdict(int)
    for port in outputs:
        sinks[port] += 1
    for name, (master, pins) in insts.items():
        for pin, net in pins.items():
            if cells[master]["dirs"].get(pin.split("[")[0]) == "output":
                driver[net] = name
            else:
                sinks[net] += 1
    removed = set()
    work = list(seeds)
    while work:
        name = work.pop()
        if name in removed:
            continue
        master, pins = insts[name]
        cell = cells[master]
        if cell["sequential"] or any(sinks[pins[o]] for o in cell["outputs"] if o in pins):
            continue
        removed.add(name)
        for pin in cell["inputs"]:
            if pin in pins:
                sinks[pins[pin]] -= 1
                if sinks[pins[pin]] == 0 and pins[pin] in driver:
                    work.append(driver[pins[pin]])
    return removed


# LOCAL REMAPPING OF THE PATCH
# The patch copies the resynthesized gates as they are. A copied gate can then carry the same
# start net on two pins, take a start net only through a new inverter, or drive a target only
# through one, where the start layout has one gate. The pass below maps each such gate again
# from the library by its truth table: over its distinct inputs, with its output inverter taken
# in (as the inverting gate of the same inputs, or as the dual gate of the complemented inputs
# where every complement is at hand), or with an input inverter taken in. Every new gate is
# checked against the function it replaces, and the patched netlist is simulated after.
DRIVES = {"x1": 0, "x2": 1, "x3": 2, "x4": 3}


def truth_table(cell, pins, order):
    """Output of a one-output cell over the nets in order, pins mapping cell pins to nets."""
    count = len(order)
    index = np.arange(2 ** count, dtype=np.uint64)
    var = {net: (index >> np.uint64(k)) & np.uint64(1) for k, net in enumerate(order)}
    env = {pin: var[net] for pin, net in pins.items() if pin in cell["inputs"]}
    code = cell["code"][cell["outputs"][0]]
    return tuple(int(v) for v in np.asarray(eval(code, {}, env), dtype=np.uint64) & np.uint64(1))


class Matcher:
    def __init__(self, cells, usable):
        self.cells = cells
        self.by_count = defaultdict(list)
        for name in sorted(usable):
            cell = cells[name]
            if cell["sequential"] or len(cell["outputs"]) != 1 or not 1 <= len(cell["inputs"]) <= 6:
                continue
            inputs = cell["inputs"]
            table = truth_table(cell, {p: p for p in inputs}, inputs)
            self.by_count[len(inputs)].append((name, inputs, table))
        self.cache = {}

    @staticmethod
    def rank(name, like):
        drive = lambda master: (re.search(r"x\d+", master.split("_")[0]) or re.search("", "")).group(0)
        return (name.rsplit("_", 1)[-1] != like.rsplit("_", 1)[-1], drive(name) != drive(like),
                DRIVES.get(drive(name), 9), name)

    def match(self, table, count, like):
        """A usable master and pin order whose output is table over count ordered inputs."""
        key = (table, count)
        if key not in self.cache:
            found = []
            index = np.arange(2 ** count)
            for name, inputs, own in self.by_count.get(count, ()):
                own = np.array(own)
                for order in itertools.permutations(range(count)):
                    # Pin order[k] of the master takes input k.
                    at = np.zeros(2 ** count, dtype=np.int64)
                    for k, pin in enumerate(order):
                        at |= ((index >> k) & 1) << pin
                    if tuple(int(v) for v in own[at]) == table:
                        found.append((name, [inputs[pin] for pin in order]))
                        break
            self.cache[key] = found
        found = self.cache[key]
        if not found:
            return None
        return min(found, key=lambda item: self.rank(item[0], like))


def remap(patch, targets, forbidden, usable):
    cells = patch.cells
    matcher = Matcher(cells, usable)
    counts = Counter()

    def output(inst):
        master, connection = patch.added[inst]
        return connection[cells[master]["outputs"][0]]

    def index():
        driver = {}
        sinks = defaultdict(list)
        for inst, (master, connection) in patch.added.items():
            for pin, net in connection.items():
                if pin in cells[master]["outputs"]:
                    driver[net] = inst
                else:
                    sinks[net].append((inst, pin))
        for net in targets:
            sinks[net].append(("target", net))
        return driver, sinks

    def inputs_of(inst):
        master, connection = patch.added[inst]
        nets = []
        for pin in cells[master]["inputs"]:
            if pin in connection and connection[pin] not in nets:
                nets.append(connection[pin])
        return nets

    def function(inst, order):
        master, connection = patch.added[inst]
        return truth_table(cells[master], connection, order)

    def support(table, order):
        # Inputs on which the table depends.
        kept = []
        for k, net in enumerate(order):
            step = 1 << k
            if any(table[i] != table[i ^ step] for i in range(len(table))):
                kept.append(net)
        return kept

    def rebuild(inst, table, order, out):
        """Map inst again for table over order, driving out. Returns False if nothing fits."""
        master = patch.added[inst][0]
        kept = support(table, order)
        if len(kept) < len(order):
            positions = [order.index(net) for net in kept]
            table = tuple(table[sum(((i >> j) & 1) << positions[j] for j in range(len(kept)))]
                          for i in range(2 ** len(kept)))
            order = kept
        found = matcher.match(table, len(order), master)
        if found is None:
            return False
        name, pins = found
        connection = {pin: net for pin, net in zip(pins, order)}
        connection[cells[name]["outputs"][0]] = out
        patch.added[inst] = (name, connection)
        return True

    def is_inverter(inst):
        master, connection = patch.added[inst]
        cell = cells[master]
        return len(cell["inputs"]) == 1 and function(inst, inputs_of(inst)) == (1, 0)

    def start_complement(net):
        if net in forbidden:
            return None
        driver = patch.start.driver.get(net)
        if driver and driver[0] != "port":
            master, pins = patch.start.insts[driver[0]]
            cell = cells[master]
            if len(cell["inputs"]) == 1 and truth_table(cell, pins, [pins[cell["inputs"][0]]]) == (1, 0):
                source = pins[cell["inputs"][0]]
                if source not in forbidden and not patch.start_values.get(source, (0, 0, True))[2]:
                    return source
        value = patch.start_values.get(net)
        if value and not value[2]:
            found = [n for n in patch.by_signature.get(value[1], ()) if n not in forbidden]
            if found:
                return sorted(found)[0]
        return None

    changed = True
    while changed:
        changed = False
        driver, sinks = index()
        for inst in sorted(patch.added):
            if inst not in patch.added:
                continue
            driver, sinks = index()
            master, connection = patch.added[inst]
            if is_inverter(inst):
                inner = connection[cells[master]["inputs"][0]]
                if not sinks[output(inst)]:
                    continue
                gate = driver.get(inner)
                if gate is None or is_inverter(gate) or len(sinks[inner]) != 1:
                    continue
                order = inputs_of(gate)
                table = function(gate, order)
                out = output(inst)
                # The dual gate of the complemented inputs, where each complement is at hand.
                complements, flips = [], []
                for net in order:
                    source = driver.get(net)
                    if source is None:
                        other = start_complement(net)
                    elif is_inverter(source):
                        other = inputs_of(source)[0]
                    elif len(sinks[net]) == 1:
                        other = net
                        flips.append(source)
                    else:
                        other = None
                    if other is None or other in complements:
                        complements = None
                        break
                    complements.append(other)
                saved = {name: patch.added[name] for name in [gate] + flips}
                if complements is not None:
                    dual = tuple(1 - table[(2 ** len(order) - 1) ^ i] for i in range(len(table)))
                    done = rebuild(gate, dual, complements, out)
                    for flip in flips:
                        if not done:
                            break
                        inner_order = inputs_of(flip)
                        inverse = tuple(1 - v for v in function(flip, inner_order))
                        done = rebuild(flip, inverse, inner_order, output(flip))
                    if done:
                        counts["dual"] += 1
                    else:
                        patch.added.update(saved)
                else:
                    done = False
                if not done:
                    done = rebuild(gate, tuple(1 - v for v in table), order, out)
                    if done:
                        counts["inverting"] += 1
                if done:
                    del patch.added[inst]
                    patch.new_nets = [net for net in patch.new_nets if net != inner]
                    changed = True
                continue
            order = inputs_of(inst)
            table = function(inst, order)
            pins_used = [p for p in cells[master]["inputs"] if p in connection]
            # An input inverter of a start net with no other sink.
            for position, net in enumerate(order):
                source = driver.get(net)
                if source is None or not is_inverter(source) or len(sinks[net]) != 1:
                    continue
                inner = inputs_of(source)[0]
                if inner in order:
                    continue
                absorbed = tuple(table[i ^ (1 << position)] for i in range(len(table)))
                new_order = order[:position] + [inner] + order[position + 1:]
                if rebuild(inst, absorbed, new_order, output(inst)):
                    counts["input"] += 1
                    changed = True
                    break
            else:
                # A gate that carries one net on two pins, or does not depend on a pin.
                if len(order) < len(pins_used) or len(support(table, order)) < len(order):
                    before = patch.added[inst]
                    if rebuild(inst, table, order, output(inst)) and patch.added[inst][0] != before[0]:
                        counts["smaller"] += 1
                        changed = True
    # Inverters left without a sink go with the sweep.
    return counts


def tcl_name(name):
    return "{" + name + "}"


def write_tcl(path, patch, changed, removed, dead_nets):
    lines = []
    lines.append("set block [ord::get_db_block]")
    lines.append("set db [ord::get_db]")
    lines.append("")
    lines.append("# NEW NETS")
    for net in patch.new_nets:
        lines.append(f"odb::dbNet_create $block {tcl_name(net)}")
    lines.append("")
    lines.append("# NEW CELLS")
    for inst, (master, _) in patch.added.items():
        lines.append(f"odb::dbInst_create $block [$db findMaster {master}] {tcl_name(inst)}")
    for inst, (master, connection) in patch.added.items():
        for pin, net in sorted(connection.items()):
            lines.append(f"[[$block findInst {tcl_name(inst)}] findITerm {pin}] connect [$block findNet {tcl_name(net)}]")
    lines.append("")
    lines.append("# ENDPOINTS")
    for (inst, pin), (old, new) in sorted(changed.items()):
        lines.append(f"[[$block findInst {tcl_name(inst)}] findITerm {tcl_name(pin)}] disconnect")
        lines.append(f"[[$block findInst {tcl_name(inst)}] findITerm {tcl_name(pin)}] connect [$block findNet {tcl_name(new)}]")
    lines.append("")
    lines.append("# SWEPT CELLS")
    for inst in removed:
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_name(inst)}]")
    for net in dead_nets:
        lines.append(f"odb::dbNet_destroy [$block findNet {tcl_name(net)}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CHECK OF THE PATCHED NETLIST
def apply_to(start, patch, changed, removed):
    for inst in removed:
        del start.insts[inst]
    for inst, (master, connection) in patch.added.items():
        start.insts[inst] = (master, dict(connection))
    for (inst, pin), (_, new) in changed.items():
        start.insts[inst][1][pin] = new


def main():
    parser = argparse.ArgumentParser(description="logic patch from a resynthesized netlist onto a start netlist")
    parser.add_argument("start", help="netlist of the start layout")
    parser.add_argument("new", help="resynthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", help="start layout, for the places of its cells")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held constant, PORT=0|1")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out"], help="output ports left out of the comparison")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True, help="database patch to write")
    parser.add_argument("--removed", help="list of the cells taken out")
    parser.add_argument("--words", type=int, default=WORDS, help="64-pattern words of random stimulus a round")
    parser.add_argument("--no-substitute", dest="substitute", action="store_false",
                        help="copy every changed cone from its endpoint")
    parser.add_argument("--rounds", type=int, default=ROUNDS, help="rounds of stimulus")
    parser.add_argument("--no-remap", dest="remap", action="store_false",
                        help="keep the copied gates as the resynthesized netlist has them")
    parser.add_argument("--dont-use", default="", help="masters the remapping may not use, as patterns in one string")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, level = item.split("=")
        held[port] = int(level)
    start = Netlist(args.start, cells)
    new = Netlist(args.new, cells)
    print(f"start: {len(start.insts)} cells; new: {len(new.insts)} cells")

    # Same random values on every register, macro output and input port of both netlists.
    seeds = [SEED + k for k in range(args.rounds)]
    start_values = signatures(start, cells, args.words, seeds, held)
    new_values = signatures(new, cells, args.words, seeds, held)

    start_points = endpoints(start, cells)
    new_points = endpoints(new, cells)
    registers = lambda n: {name for name, (m, _) in n.insts.items() if cells[m]["sequential"]}
    missing = sorted(registers(new) - registers(start))
    if missing:
        print(f"error: {len(missing)} registers of the new netlist are not in the start layout, such as {missing[:5]}")
        sys.exit(1)
    changed_points = {}
    skipped = lambda point: point[0] == "port" and point[1].split("[")[0] in args.skip_ports
    new_points = {p: n for p, n in new_points.items() if not skipped(p)}
    for point, net in sorted(new_points.items()):
        if point not in start_points:
            print(f"error: endpoint {point} is not in the start layout")
            sys.exit(1)
        if new_values[net][0] != start_values[start_points[point]][0]:
            changed_points[point] = net
    print(f"endpoints: {len(new_points)} compared, {len(changed_points)} changed")
    for (inst, pin) in sorted(changed_points):
        print(f"  changed {inst}/{pin}")
    if any(inst == "port" for inst, _ in changed_points):
        print("error: an output port changed, which this patch does not handle")
        sys.exit(1)

    # Substitutions first, then each changed cone that they leave is copied from its endpoint,
    # reusing every start net with the same signature.
    locations = read_locations(args.def_file)
    patch = Patch(start, new, cells, start_values, new_values, locations, args.prefix)
    changed = {}
    if args.substitute:
        witnesses = find_witnesses(start, new, cells, args.words, seeds, held, changed_points, start_points)
        print(f"witnesses: {len(witnesses)} patterns under which a changed endpoint differs")
        source = WitnessSource(witnesses, args.words, args.words, SEED + 500)
        accepted, touched, pending = find_substitutions(start, new, cells, held, start_values, new_values,
                                                        changed_points, start_points, new_points, args.words, source)
        for key in list(patch.by_signature):
            patch.by_signature[key] = [n for n in patch.by_signature[key] if n not in touched or
                                       any(n == old for old, _, _, _ in accepted)]
        functional = fan_in(start, cells, [start_points[p] for p in new_points])
        for old, net, inverted, count in accepted:
            driver = start.driver[old][0]
            target = patch.realize(net, locations.get(driver))
            if inverted:
                target = patch.invert(target)
            print(f"substitution: {old} takes new net {net}{' inverted' if inverted else ''}, mending {count} endpoints")
            # Sinks that reach no compared endpoint, such as the scan input of the next flop
            # in a chain or a hold buffer in front of it, keep the start net.
            for name, pin in start.sinks[old]:
                master, pins = start.insts[name]
                if cells[master]["sequential"]:
                    if (name, pin) not in new_points:
                        continue
                elif not any(pins[o] in functional for o in cells[master]["outputs"] if o in pins):
                    continue
                changed[(name, pin)] = (old, target)
        remaining = {point: changed_points[point] for point in pending}
    else:
        remaining = changed_points
    for (inst, pin), net in sorted(remaining.items()):
        target = patch.realize(net, locations.get(inst))
        changed[(inst, pin)] = (start_points[(inst, pin)], target)

    if args.remap:
        usable = [m for m in cells if not any(fnmatch(m, p) for p in args.dont_use.split())]
        forbidden = {old for old, _ in changed.values()}
        counts = remap(patch, [target for _, target in changed.values()], forbidden, usable)
        print(f"remap: {counts['smaller']} gates on fewer pins, {counts['inverting']} output inverters taken into "
              f"an inverting gate, {counts['dual']} into the dual gate of complemented inputs, "
              f"{counts['input']} input inverters taken in")

    # Cells of either netlist that no longer drive anything are swept, recursively.
    patched = {name: (master, dict(pins)) for name, (master, pins) in start.insts.items()}
    for inst, (master, connection) in patch.added.items():
        patched[inst] = (master, dict(connection))
    for (inst, pin), (_, target) in changed.items():
        patched[inst][1][pin] = target
    seeds = list(patch.added) + [start.driver[old][0] for old, _ in changed.values()
                                 if old in start.driver and start.driver[old][0] != "port"]
    removed_all = sweep(patched, cells, start.outputs, seeds)
    removed = sorted(name for name in removed_all if name in start.insts)
    for name in removed_all:
        if name in patch.added:
            master, connection = patch.added.pop(name)
            dropped = {net for pin, net in connection.items() if cells[master]["dirs"].get(pin) == "output"}
            patch.new_nets = [net for net in patch.new_nets if net not in dropped]
    changed = {point: value for point, value in changed.items() if point[0] not in removed_all}
    removed_set = set(removed)
    dead_nets = []
    for inst in removed:
        for pin, net in start.insts[inst][1].items():
            if cells[start.insts[inst][0]]["dirs"].get(pin) == "output":
                dead_nets.append(net)
    dead_nets = sorted(set(dead_nets))

    added_nets = set(patch.new_nets)
    patch.reused = {net for _, connection in patch.added.values() for net in connection.values()
                    if net not in added_nets}
    patch.inverted = sum(1 for master, connection in patch.added.values()
                         if len(cells[master]["inputs"]) == 1 and cells[master]["functions"].get("Y", "").strip() in ("(!A)", "!A", "A'")
                         and connection.get("A") not in added_nets)
    masters = Counter(master for master, _ in patch.added.values())
    print(f"patch: {len(patch.added)} cells added ({patch.inverted} inverters on reused nets), "
          f"{len(removed)} removed, {len(patch.reused)} start nets reused, {len(patch.new_nets)} nets added, "
          f"{len(dead_nets)} nets deleted")
    print("added masters: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    print("removed masters: " + ", ".join(f"{m} {c}" for m, c in sorted(Counter(start.insts[i][0] for i in removed).items())))

    write_tcl(args.tcl, patch, changed, removed, dead_nets)
    if args.removed:
        with open(args.removed, "w") as handle:
            handle.write("".join(f"{inst} {start.insts[inst][0]}\n" for inst in removed))

    # The patched start netlist must give the new netlist's value at every endpoint under fresh stimulus.
    apply_to(start, patch, changed, removed_set)
    start.index(cells)
    seeds = [SEED + 1000 + k for k in range(args.rounds)]
    check_start = signatures(start, cells, args.words, seeds, held)
    check_new = signatures(new, cells, args.words, seeds, held)
    start_points = endpoints(start, cells)
    wrong = [p for p, net in new_points.items() if check_new[net][0] != check_start[start_points[p]][0]]
    if args.substitute:
        source = WitnessSource(witnesses, args.words, args.words, SEED + 1500)
        check_start, _ = simulate(start, cells, 2 * args.words, SEED, held, source)
        check_new, _ = simulate(new, cells, 2 * args.words, SEED, held, source)
        wrong += [p for p, net in new_points.items()
                  if not np.array_equal(check_new[net], check_start[start_points[p]])]
    if wrong:
        print(f"error: {len(wrong)} endpoints still differ after the patch, such as {sorted(wrong)[:5]}")
        sys.exit(1)
    print(f"check: all {len(new_points)} endpoints agree under a second stimulus of {64 * args.words * args.rounds} patterns")


if __name__ == "__main__":
    main()
