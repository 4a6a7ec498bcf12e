#!/usr/bin/env python3
"""Hold buffers of a routed level, by the step that inserted them and by interface."""
import argparse
import csv
import pathlib
import re
import sys

# Stage DEFs in flow order, with the step that a new buffer there came from
STAGES = [
    ("3_place", "repair after placement"),
    ("4_cts", "clock tree step"),
    ("5_1_grt", "global route"),
    ("5_3_fillcell", "repair on the routed design"),
    ("5_route", "repair on the routed design"),
    ("6_final", "finishing"),
]
OPTIONAL_STAGES = {"5_3_fillcell"}
STEPS = ["repair after placement", "clock tree step", "global route", "repair on the routed design",
         "hold take-back", "finishing"]
# Where routing ends with the fillers (5_3_fillcell), 5_route is the hold
# take-back's database, and a buffer new there is one that it put in.
TAKEBACK_STAGE = "5_route"

INTERFACES = [
    "scan inputs (chain steps)",
    "alignment macros and the registers around them",
    "DDC inputs to their port registers",
    "copies' outputs into the top's link stages",
    "pilot inputs to their port registers",
    "the top's link stages into the copies' pins",
    "other",
]

HOLD_NAME = re.compile(r"hold\d+$")
PASS_THROUGH = re.compile(r"(BUF|HB|INV)\w*_ASAP7")
SCAN_FLOP = re.compile(r"SDFH")
ALIGN_RAM = "fakeram_256x64"
ALIGN_PIN_GROUPS = ["addr_in", "wd_in", "we_in", "ce_in"]

# Statements of a DEF that are read, skipped as a block up to their END, or
# taken as one line
READ_SECTIONS = {"COMPONENTS", "PINS", "NETS"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS",
                    "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "SLOTS", "PINPROPERTIES"}
ONE_LINERS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}


class Failure(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF
def read_lef(path, cells):
    """Pin directions and class of each MACRO in a LEF."""
    if not path.is_file():
        raise Failure(f"{path}: no such LEF")
    macro = pin = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
            cells[macro] = {"class": None, "pins": {}}
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None and len(words) > 1:
            cells[macro]["class"] = words[1]
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            cells[macro]["pins"][pin] = None
        elif words[0] == "DIRECTION" and pin is not None:
            cells[macro]["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                if cells[macro]["pins"][pin] is None:
                    raise Failure(f"{path}:{number}: pin {pin} of {macro} has no direction")
                pin = None
            elif words[1] == macro:
                macro = pin = None


# DEF
def read_def(path, want_nets):
    """Components, port directions and net connections of a DEF.

    Every statement at the top level must be known and every section must
    hold as many statements as its header says.
    """
    if not path.is_file():
        raise Failure(f"{path}: no such DEF")
    components, ports, nets = {}, {}, {}
    with open(path) as stream:
        lines = iter(enumerate(stream, 1))
        ended = False
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            if keyword in READ_SECTIONS:
                if len(words) < 2 or not words[1].isdigit():
                    raise Failure(f"{path}:{number}: section header not understood: {line.strip()[:80]}")
                declared = int(words[1])
                if keyword == "COMPONENTS":
                    found = read_components(path, lines, components)
                elif keyword == "PINS":
                    found = read_pins(path, lines, ports)
                else:
                    found = read_nets(path, lines, nets if want_nets else None)
                if found != declared:
                    raise Failure(f"{path}: {keyword} declares {declared} and holds {found}")
            elif keyword in SKIPPED_SECTIONS:
                skip_section(path, lines, keyword)
            elif keyword not in ONE_LINERS:
                raise Failure(f"{path}:{number}: statement not understood: {line.strip()[:80]}")
    if not ended:
        raise Failure(f"{path}: no END DESIGN, the file is cut short")
    if not components:
        raise Failure(f"{path}: no COMPONENTS section")
    if want_nets and not nets:
        raise Failure(f"{path}: no NETS section")
    return components, ports, nets


def skip_section(path, lines, keyword):
    for _, line in lines:
        if line.split()[:2] == ["END", keyword]:
            return
    raise Failure(f"{path}: {keyword} has no END")


def statements(path, lines, keyword):
    """Token lists of a section's statements, up to its END."""
    tokens = []
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", keyword]:
            if tokens:
                raise Failure(f"{path}:{number}: {keyword} ends inside a statement")
            return
        if not words:
            continue
        if not tokens and words[0] != "-":
            raise Failure(f"{path}:{number}: {keyword} statement not understood: {line.strip()[:80]}")
        tokens.extend(words)
        if tokens[-1] == ";":
            yield number, tokens
            tokens = []
    raise Failure(f"{path}: {keyword} has no END")


def read_components(path, lines, components):
    count = 0
    for number, tokens in statements(path, lines, "COMPONENTS"):
        if len(tokens) < 4:
            raise Failure(f"{path}:{number}: component not understood")
        components[tokens[1]] = tokens[2]
        count += 1
    return count


def read_pins(path, lines, ports):
    count = 0
    for number, tokens in statements(path, lines, "PINS"):
        direction = None
        if "DIRECTION" in tokens:
            direction = tokens[tokens.index("DIRECTION") + 1]
        if direction is None:
            raise Failure(f"{path}:{number}: pin {tokens[1]} has no direction")
        ports[tokens[1]] = direction
        count += 1
    return count


def read_nets(path, lines, nets):
    """Connections of each net; wiring after the first '+' is passed over."""
    count = 0
    name = None
    wiring = False
    for number, line in lines:
        if wiring:
            if ";" in line:
                wiring = False
                name = None
            continue
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[:2] == ["END", "NETS"]:
                return count
            if words[0] != "-" or len(words) < 2:
                raise Failure(f"{path}:{number}: net not understood: {line.strip()[:80]}")
            name = words[1]
            count += 1
            if nets is not None:
                nets[name] = []
            words = words[2:]
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                try:
                    close = words.index(")", index)
                except ValueError:
                    raise Failure(f"{path}:{number}: connection of {name} not understood")
                if close < index + 3:
                    raise Failure(f"{path}:{number}: connection of {name} not understood")
                if nets is not None:
                    nets[name].append((words[index + 1], words[index + 2]))
                index = close + 1
            elif word == ";":
                name = None
                break
            elif word == "+":
                wiring = not words[-1] == ";"
                if not wiring:
                    name = None
                break
            else:
                raise Failure(f"{path}:{number}: net {name} not understood at '{word}'")
    raise Failure(f"{path}: NETS has no END")


# Netlist
class Netlist:
    def __init__(self, components, ports, nets, cells):
        self.master = components
        self.ports = ports
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.pins = {}
        for name, master in components.items():
            if master not in cells:
                raise Failure(f"cell {master} of {plain(name)} is in no LEF given")
        for net, connections in nets.items():
            drivers, loads = [], []
            for instance, pin in connections:
                if instance == "PIN":
                    direction = ports.get(pin)
                    end = ("PIN", pin)
                    if direction == "INPUT":
                        drivers.append(end)
                    elif direction == "OUTPUT":
                        loads.append(end)
                    else:
                        raise Failure(f"port {pin} on net {plain(net)} has direction {direction}")
                    continue
                master = components.get(instance)
                if master is None:
                    raise Failure(f"net {plain(net)} names {plain(instance)}, which is no component")
                direction = cells[master]["pins"].get(pin)
                if direction == "OUTPUT":
                    drivers.append((instance, pin))
                elif direction == "INPUT":
                    loads.append((instance, pin))
                else:
                    raise Failure(f"pin {pin} of {master} ({plain(instance)}) has direction {direction}")
                self.pins.setdefault(instance, []).append((pin, net, direction))
            self.driver[net] = drivers
            self.loads[net] = loads

    def passes_through(self, instance):
        return instance != "PIN" and PASS_THROUGH.match(self.master[instance]) is not None

    def one(self, instance, direction):
        """The single net on an input or output pin of a buffer."""
        found = [net for _, net, way in self.pins.get(instance, []) if way == direction]
        if len(found) != 1:
            raise Failure(f"{plain(instance)} ({self.master[instance]}) has {len(found)} {direction.lower()} nets")
        return found[0]

    def source(self, net):
        drivers = self.driver.get(net, [])
        if len(drivers) != 1:
            raise Failure(f"net {plain(net)} has {len(drivers)} drivers")
        return drivers[0]

    def trace_back(self, buffer):
        """The pin that drives a buffer's chain, behind buffers and inverters."""
        seen = {buffer}
        instance = buffer
        while True:
            end = self.source(self.one(instance, "INPUT"))
            if not self.passes_through(end[0]):
                return end
            instance = end[0]
            if instance in seen:
                raise Failure(f"{plain(buffer)} sits in a loop of buffers")
            seen.add(instance)

    def trace_forward(self, buffer):
        """The pins that a buffer feeds, past buffers and inverters."""
        ends, seen, todo = [], {buffer}, [buffer]
        while todo:
            instance = todo.pop()
            loads = self.loads.get(self.one(instance, "OUTPUT"), [])
            if not loads:
                raise Failure(f"{plain(instance)} ({self.master[instance]}) feeds nothing")
            for load in loads:
                if self.passes_through(load[0]):
                    if load[0] not in seen:
                        seen.add(load[0])
                        todo.append(load[0])
                else:
                    ends.append(load)
        return ends

    def is_register(self, instance):
        if instance == "PIN":
            return False
        cell = self.cells[self.master[instance]]
        return cell["class"] == "BLOCK" or "CLK" in cell["pins"]


# Interfaces
def interface(netlist, start, ends):
    master = netlist.master.get
    for instance, pin in ends:
        if instance == "PIN" and pin.startswith("scan_out"):
            return INTERFACES[0]
        if instance != "PIN" and pin in ("SI", "SE") and SCAN_FLOP.match(master(instance)):
            return INTERFACES[0]
        # A copy's scan inputs are chain steps too, not links.
        if instance.startswith("u_carrier") and pin.startswith("scan_"):
            return INTERFACES[0]
    for instance, _ in ends + [start]:
        if instance != "PIN" and (master(instance) == ALIGN_RAM or instance.startswith("u_align")):
            return INTERFACES[1]
    if start[0] == "PIN" and start[1].startswith("ddc"):
        return INTERFACES[2]
    if start[0].startswith("u_carrier"):
        return INTERFACES[3]
    if start[0] == "PIN" and start[1].startswith("pilot"):
        return INTERFACES[4]
    if any(instance.startswith("u_carrier") for instance, _ in ends):
        return INTERFACES[5]
    return INTERFACES[6]


# Paths into the alignment macros
class FanIn:
    """Launching points behind a net, each with the most hold buffers on one path from it.

    The fan-in runs back through every cell up to registers, macros and
    ports, and is kept by net, since the pins of a group share most of it.
    """

    def __init__(self, netlist, holds):
        self.netlist = netlist
        self.holds = holds
        self.launch = {}
        self.buffers = {}

    def of(self, net):
        if net in self.launch:
            return self.launch[net], self.buffers[net]
        self.launch[net], self.buffers[net] = {}, set()
        instance, pin = self.netlist.source(net)
        if instance == "PIN":
            launch, buffers = {plain(pin): 0}, set()
        elif self.netlist.is_register(instance):
            launch, buffers = {plain(instance): 0}, set()
        else:
            own = 1 if instance in self.holds else 0
            launch, buffers = {}, {instance} if own else set()
            for _, input_net, way in self.netlist.pins.get(instance, []):
                if way != "INPUT":
                    continue
                behind, held = self.of(input_net)
                buffers |= held
                for start, count in behind.items():
                    launch[start] = max(launch.get(start, 0), count + own)
        self.launch[net], self.buffers[net] = launch, buffers
        return launch, buffers


def macro_paths(netlist, holds):
    # The fan-in is walked by recursion, one level a cell.
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    fan_in = FanIn(netlist, holds)
    rows = []
    macros = sorted(name for name, master in netlist.master.items() if master == ALIGN_RAM)
    for macro in macros:
        for group in ALIGN_PIN_GROUPS:
            pins = [(pin, net) for pin, net, way in netlist.pins.get(macro, [])
                    if way == "INPUT" and re.match(rf"{group}(\[\d+\])?$", pin)]
            if not pins:
                raise Failure(f"{plain(macro)} has no connected {group} pins")
            buffers, launch = set(), {}
            for pin, net in pins:
                behind, held = fan_in.of(net)
                buffers |= held
                for start, count in behind.items():
                    if count > launch.get(start, (-1, None))[0]:
                        launch[start] = (count, pin)
            rows.append((macro, group, len(buffers), launch))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="flow results folder of a level")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and blocks, repeatable")
    parser.add_argument("--csv", help="write one row per hold buffer to this file")
    args = parser.parse_args()

    results = pathlib.Path(args.results)
    cells = {}
    for lef in args.lef:
        read_lef(pathlib.Path(lef), cells)

    # Step of each buffer
    stages = []
    for stage, step in STAGES:
        path = results / f"{stage}.def"
        if stage in OPTIONAL_STAGES and not path.exists():
            continue
        if stage == TAKEBACK_STAGE and any(entry[0] == "5_3_fillcell" for entry in stages):
            step = "hold take-back"
        stages.append((stage, step, path))
    present = {}
    for stage, _, path in stages[:-1]:
        components, _, _ = read_def(path, want_nets=False)
        present[stage] = {name for name in components if HOLD_NAME.match(name)}
    final = stages[-1][2]
    components, ports, nets = read_def(final, want_nets=True)
    netlist = Netlist(components, ports, nets, cells)
    holds = sorted((name for name in components if HOLD_NAME.match(name)), key=lambda name: int(name[4:]))
    if not holds:
        raise Failure(f"{final}: no instances named hold*")

    # A name that drops out of a stage and comes back is a reused name, so
    # a buffer dates from the start of its last unbroken run of stages.
    step_of, reused = {}, 0
    for name in holds:
        first = stages[-1]
        for stage in reversed(stages[:-1]):
            if name not in present[stage[0]]:
                break
            first = stage
        if any(name in present[stage[0]] for stage in stages[:stages.index(first)]):
            reused += 1
        step_of[name] = (first[1], first[0])

    # Interface of each buffer
    rows = []
    for name in holds:
        start = netlist.trace_back(name)
        ends = netlist.trace_forward(name)
        group = interface(netlist, start, ends)
        rows.append({
            "buffer": name,
            "cell": components[name],
            "step": step_of[name][0],
            "first_def": step_of[name][1],
            "interface": group,
            "driver": "/".join(plain(part) for part in start) if start[0] != "PIN" else plain(start[1]),
            "loads": " ".join("/".join(plain(part) for part in end) if end[0] != "PIN" else plain(end[1])
                              for end in sorted(ends)),
        })

    by_interface = {group: 0 for group in INTERFACES}
    by_step = {step: 0 for step in STEPS}
    crossed = {}
    for row in rows:
        by_interface[row["interface"]] += 1
        by_step[row["step"]] += 1
        crossed[row["interface"], row["step"]] = crossed.get((row["interface"], row["step"]), 0) + 1
    if sum(by_interface.values()) != len(holds) or sum(by_step.values()) != len(holds):
        raise Failure("the tables do not add up to the buffers counted")

    macros = macro_paths(netlist, set(holds))

    print(f"Hold buffers in {final}: {len(holds)}")
    print()
    steps = [step for step in STEPS if step not in ("hold take-back", "finishing") or by_step[step]]
    width = max(len(group) for group in INTERFACES)
    short = {"repair after placement": "place", "clock tree step": "cts", "global route": "grt",
             "repair on the routed design": "route", "hold take-back": "back", "finishing": "final"}
    print(f"{'interface':<{width}} {'all':>6} " + " ".join(f"{short[step]:>6}" for step in steps))
    for group in INTERFACES:
        print(f"{group:<{width}} {by_interface[group]:>6} "
              + " ".join(f"{crossed.get((group, step), 0):>6}" for step in steps))
    print(f"{'all':<{width}} {len(holds):>6} " + " ".join(f"{by_step[step]:>6}" for step in steps))
    print()
    print(f"{'step':<{width}} {'first DEF':<14} {'buffers':>7}")
    for step in steps:
        first = sorted({row['first_def'] for row in rows if row['step'] == step})
        print(f"{step:<{width}} {','.join(first) or '-':<14} {by_step[step]:>7}")
    print(f"{'all':<{width}} {'':<14} {len(holds):>7}")
    if reused:
        print(f"\n{reused} names were also used in an earlier stage by a buffer that was later removed")

    if macros:
        print()
        macro_width = max(len(plain(macro)) for macro, _, _, _ in macros)
        print("Hold buffers in the fan-in of each alignment macro's pin groups, and the launching")
        print("points of the paths that pass through the most of them")
        print()
        print(f"{'macro':<{macro_width}} {'group':<8} {'buffers':>7} {'most':>5}  launching points")
        for macro, group, count, launch in macros:
            most = max((depth for depth, _ in launch.values()), default=0)
            leaders = sorted(f"{name} ({pin})" for name, (depth, pin) in launch.items() if depth == most and most)
            print(f"{plain(macro):<{macro_width}} {group:<8} {count:>7} {most:>5}  {leaders[0] if leaders else '-'}")
            for leader in leaders[1:]:
                print(f"{'':<{macro_width + 25}}{leader}")

    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            table = csv.DictWriter(stream, fieldnames=list(rows[0]))
            table.writeheader()
            table.writerows(rows)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"FAIL {failure}")
