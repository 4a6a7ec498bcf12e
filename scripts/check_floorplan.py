#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets.

The targets are the plan's: utilization, keep-outs around macros, pin
sides, macro placement and orientation, routing layers and scan chains.
Each check prints PASS or FAIL with its figure; the exit code is 1 if any
check fails or cannot run.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# Plan targets
TARGETS = {
    "src_carrier": {
        "utilization_pct": (62.0, 66.0),
        "top_layer": "M6",
        "macros": {"fakeram7_64x256": 2},
        "chains": [(f"scan_in[{k}]", f"scan_out[{k}]", "clk") for k in range(8)],
        "pins": [
            ("clk", "N", "middle"),
            ("ddc_*", "N", None),
            ("pilot_*", "E", None),
            ("out_*", "E", None),
            ("cfg_*", "E", None),
            ("sts_*", "E", None),
            ("rst_n", "E", None),
        ],
    },
    "gemshorn_src": {
        "aspect": (7.0, 8.0),
        "channel_um": 10.0,
        "top_layer": "M7",
        "macros": {"fakeram_256x64": 8, "src_carrier": 4},
        "chains": [(f"scan_in[{k}]", f"scan_out[{k}]", "clk") for k in range(32, 36)]
        + [("scan_in[36]", "scan_out[36]", "apb_clk")],
        "pins": [
            ("clk", "N", "middle"),
            ("ddc0_*", "N", "u_carrier0"),
            ("ddc1_*", "N", "u_carrier1"),
            ("ddc2_*", "N", "u_carrier2"),
            ("ddc3_*", "N", "u_carrier3"),
            ("pilot*", "S", "middle third"),
            ("fft_*", "S", "middle third"),
            ("apb_*", "W", None),
            ("test_mode", "W", None),
            ("scan_*", "W", None),
            ("mbist_*", "W", None),
            ("rst_n", None, None),
        ],
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFER_PREFIXES = ("BUF", "HB", "INV", "CKINV")
SYNC_FIRST_PATTERN = "*meta*"

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def unescape(name):
    return name.replace("\\", "")


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.block = False
        self.pins = {}
        self.pin_x = []


def read_lef(path, masters):
    master = None
    pin = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = masters.setdefault(words[1], Master(words[1]))
        elif master is None:
            continue
        elif words[0] == "SIZE":
            master.size = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS":
            master.block = words[1] == "BLOCK"
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            master.pins[pin] = words[1]
        elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS"):
            master.pin_x.append((float(words[1]) + float(words[3])) / 2)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == master.name:
                master = None


# DEF
def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for item in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components[unescape(match.group(1))] = (match.group(2), location)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for item in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, re.S)
        if not match or "+ SPECIAL" in match.group(3):
            continue
        layer = re.search(r"LAYER\s+(\S+)", match.group(3))
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        kind = re.search(r"DIRECTION\s+(\S+)", match.group(3))
        pins[unescape(match.group(1))] = (
            unescape(match.group(2)),
            layer.group(1) if layer else None,
            (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            kind.group(1) if kind else "INPUT",
        )

    nets = {}
    routed_layers = defaultdict(int)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for item in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        connections = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
                       if not a.lstrip("-").isdigit() and a != "*"]
        nets[unescape(match.group(1))] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", match.group(2)):
            routed_layers[layer] += 1
    return die, rows, components, pins, nets, routed_layers


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def pin_edge(position, die, tolerance=0.5):
    x, y = position
    edges = []
    if abs(y - die[3]) <= tolerance:
        edges.append("N")
    if abs(y - die[1]) <= tolerance:
        edges.append("S")
    if abs(x - die[0]) <= tolerance:
        edges.append("W")
    if abs(x - die[2]) <= tolerance:
        edges.append("E")
    return edges


def box(component, masters):
    master_name, (x, y, orient) = component
    width, height = masters[master_name].size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_side(component, masters):
    """The edge of a placed block on which its signal pins lie: W, E or None."""
    master_name, (x, y, orient) = component
    master = masters[master_name]
    if not master.pin_x:
        return None
    mean = sum(master.pin_x) / len(master.pin_x)
    side = "W" if mean < master.size[0] / 2 else "E"
    if orient in ("FN", "S"):
        side = "E" if side == "W" else "W"
    return side


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="the placed (or later) DEF")
    parser.add_argument("--floorplan-def", help="the DEF after the floorplan, for the starting utilization")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (views of hardened blocks)")
    args = parser.parse_args()
    targets = TARGETS[args.level]

    for path in [args.def_file, args.config] + args.lef + ([args.floorplan_def] if args.floorplan_def else []):
        if not Path(path).is_file():
            check("inputs", False, f"{path} is missing")
            return 1

    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    masters = {}
    for lef in sorted(lef_dir.glob("*.lef")) + [Path(p) for p in args.lef]:
        read_lef(lef, masters)
    settings = read_config(args.config)
    die, rows, components, pins, nets, routed_layers = read_def(args.def_file)
    unknown = sorted({master for master, _ in components.values() if master not in masters})
    if unknown:
        check("inputs", False, f"no LEF for {', '.join(unknown[:5])}")
        return 1
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)

    # Routing layers
    top_layer = targets["top_layer"]
    setting = settings.get("MAX_ROUTING_LAYER")
    check("routing layers: setting", setting == top_layer, f"MAX_ROUTING_LAYER = {setting}, target {top_layer}")
    high_pins = [name for name, (_, layer, _, _) in pins.items() if layer and layer_index(layer) > layer_index(top_layer)]
    check("routing layers: pins", not high_pins,
          f"{len(high_pins)} signal pins above {top_layer}" + (f" ({', '.join(high_pins[:3])})" if high_pins else ""))
    high_wires = {layer: count for layer, count in routed_layers.items() if layer_index(layer) > layer_index(top_layer)}
    check("routing layers: wires", not high_wires,
          f"signal wiring on {', '.join(sorted(routed_layers)) or 'no layer yet'}")

    # Utilization
    macros = {name: c for name, c in components.items() if masters[c[0]].block}
    if "utilization_pct" in targets:
        low, high = targets["utilization_pct"]
        setting = settings.get("CORE_UTILIZATION")
        check("utilization: setting", setting is not None and low <= float(setting) <= high,
              f"CORE_UTILIZATION = {setting}, target {low:g} to {high:g}")
        start_def = args.floorplan_def or args.def_file
        _, start_rows, start_components, _, _, _ = read_def(start_def) if args.floorplan_def else (None, rows, components, None, None, None)
        start_core = (min(r[0] for r in start_rows), min(r[1] for r in start_rows),
                      max(r[2] for r in start_rows), max(r[1] for r in start_rows) + 0.27)
        area = sum(masters[m].size[0] * masters[m].size[1] for m, _ in start_components.values()
                   if not masters[m].name.startswith(("TAPCELL", "FILLER", "DECAP")))
        core_area = (start_core[2] - start_core[0]) * (start_core[3] - start_core[1])
        percent = 100.0 * area / core_area
        check("utilization: start", low <= percent <= high,
              f"{percent:.1f}% of {core_area:.0f} um2 in {Path(start_def).name}, target {low:g} to {high:g}")
        placed_area = sum(masters[c[0]].size[0] * masters[c[0]].size[1] for c in components.values()
                          if not c[0].startswith(("TAPCELL", "FILLER", "DECAP")))
        print(f"note  utilization now {100.0 * placed_area / ((core[2] - core[0]) * (core[3] - core[1])):.1f}%")
    if "aspect" in targets:
        low, high = targets["aspect"]
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        check("outline", low <= aspect <= high, f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {aspect:.2f} : 1")

    # Macros
    counts = defaultdict(int)
    for master_name, _ in macros.values():
        counts[master_name] += 1
    check("macros: count", dict(counts) == targets["macros"],
          ", ".join(f"{counts[m]} {m} (target {n})" for m, n in targets["macros"].items()))
    unplaced = [n for n, c in macros.items() if c[1] is None]
    outside = [n for n, c in macros.items() if c[1] and not (
        box(c, masters)[0] >= core[0] - 1e-3 and box(c, masters)[1] >= core[1] - 1e-3
        and box(c, masters)[2] <= core[2] + 1e-3 and box(c, masters)[3] <= core[3] + 1e-3)]
    check("macros: inside the core", not unplaced and not outside,
          f"{len(unplaced)} unplaced, {len(outside)} outside" + (f" ({', '.join((unplaced + outside)[:3])})" if unplaced or outside else ""))

    if args.level == "src_carrier":
        # History macros against the outer (west) edge, pins facing the logic
        west = [n for n, c in macros.items() if abs(box(c, masters)[0] - core[0]) > 0.01]
        check("macros: outer edge", not west,
              "flush with the core's west edge" if not west else f"{', '.join(west)} not flush with the west edge")
        facing = {n: pin_side(c, masters) for n, c in macros.items()}
        wrong = [n for n, side in facing.items() if side != "E"]
        check("macros: orientation", not wrong,
              "pin edges face east, toward the logic" if not wrong else f"{', '.join(wrong)} face {', '.join(facing[n] or '?' for n in wrong)}")
    else:
        carriers = sorted((n for n, c in macros.items() if c[0] == "src_carrier"), key=lambda n: box(macros[n], masters)[0])
        order = [n.split(".")[-1] for n in carriers]
        check("partitions: order", order == [f"u_carrier{k}" for k in range(4)], f"west to east {', '.join(order)}")
        orients = {n.split(".")[-1]: macros[n][1][2] for n in carriers}
        expected = {"u_carrier0": "N", "u_carrier1": "N", "u_carrier2": "FN", "u_carrier3": "FN"}
        check("partitions: orientation", orients == expected,
              ", ".join(f"{n} {o}" for n, o in sorted(orients.items())) + " (2 and 3 mirrored about y)")
        gaps = []
        boxes = [box(macros[n], masters) for n in carriers]
        gaps += [boxes[0][0] - die[0], die[2] - boxes[-1][2], boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
        gaps += [b[1] - die[1] for b in boxes] + [die[3] - b[3] for b in boxes]
        check("channels", max(gaps) <= targets["channel_um"] + 1e-3,
              f"widest channel beside a partition {max(gaps):.2f} um, limit {targets['channel_um']:g}")
        centre = (boxes[1][2], boxes[2][0])
        sram = [n for n, c in macros.items() if c[0] == "fakeram_256x64"]
        away = [n for n in sram if not (centre[0] <= box(macros[n], masters)[0] and box(macros[n], masters)[2] <= centre[1])]
        check("macros: centre", not away, f"{len(sram) - len(away)} of {len(sram)} alignment macros between u_carrier1 and u_carrier2")

    # Keep-outs
    # The flow cuts rows within MACRO_ROWS_HALO of each macro; no cell may
    # stand there.
    if "MACRO_ROWS_HALO_X" in settings:
        halo = [float(settings["MACRO_ROWS_HALO_X"]), float(settings.get("MACRO_ROWS_HALO_Y", 0))]
    else:
        halo = [float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    inside = []
    cells = [(n, c) for n, c in components.items() if not masters[c[0]].block and c[1] is not None]
    for macro_name, macro in macros.items():
        if macro[1] is None:
            continue
        x0, y0, x1, y1 = box(macro, masters)
        x0, y0, x1, y1 = x0 - halo[0], y0 - halo[-1], x1 + halo[0], y1 + halo[-1]
        for name, cell in cells:
            if cell[0].startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            cx0, cy0, cx1, cy1 = box(cell, masters)
            if cx0 < x1 - 1e-3 and cx1 > x0 + 1e-3 and cy0 < y1 - 1e-3 and cy1 > y0 + 1e-3:
                inside.append(name)
    check("keep-outs", not inside,
          f"{len(inside)} cells within {halo[0]:g} x {halo[-1]:g} um of a macro" + (f" ({', '.join(inside[:3])})" if inside else ""))

    # Pin sides
    for pattern, edge, span in targets["pins"]:
        matched = {n: p for n, p in pins.items() if fnmatch.fnmatchcase(n, pattern)}
        if not matched:
            check(f"pins {pattern}", False, "no such pin")
            continue
        unplaced = [n for n, p in matched.items() if p[2] is None]
        wrong = [n for n, p in matched.items() if p[2] and (
            (edge is None and not pin_edge(p[2], die)) or (edge and edge not in pin_edge(p[2], die)))]
        if span == "middle":
            middle = (die[0] + die[2]) / 2
            wrong += [n for n, p in matched.items() if p[2] and abs(p[2][0] - middle) > 0.05 * (die[2] - die[0])]
        elif span == "middle third":
            third = (die[2] - die[0]) / 3
            wrong += [n for n, p in matched.items() if p[2] and not (die[0] + third <= p[2][0] <= die[2] - third)]
        elif span:
            carrier = next((c for n, c in macros.items() if n.split(".")[-1] == span), None)
            if carrier is None:
                wrong += list(matched)
            else:
                x0, _, x1, _ = box(carrier, masters)
                wrong += [n for n, p in matched.items() if p[2] and not (x0 <= p[2][0] <= x1)]
        where = {"N": "north", "S": "south", "E": "east", "W": "west", None: "any"}[edge] + " edge"
        if span:
            where += f", {span if span in ('middle', 'middle third') else 'above ' + span}"
        check(f"pins {pattern}", not unplaced and not wrong,
              f"{len(matched)} on the {where}" if not unplaced and not wrong
              else f"{len(unplaced)} unplaced, {len(set(wrong))} off the {where} ({', '.join(sorted(set(wrong) | set(unplaced))[:3])})")

    # Scan chains
    direction = {}
    for name, (master_name, _) in components.items():
        for pin, kind in masters[master_name].pins.items():
            direction[(name, pin)] = kind
    loads = {}
    driver_net = {}
    net_driver = {}
    for net, connections in nets.items():
        sinks = []
        for inst, pin in connections:
            if inst == "PIN":
                if pins.get(pin, (None, None, None, "INPUT"))[3] == "INPUT":
                    driver_net[("PIN", pin)] = net
                    net_driver[net] = ("PIN", pin)
                else:
                    sinks.append(("PIN", pin))
                continue
            if direction.get((inst, pin)) == "OUTPUT":
                driver_net[(inst, pin)] = net
                net_driver[net] = (inst, pin)
            else:
                sinks.append((inst, pin))
        loads[net] = sinks

    def master_of(inst):
        return components[inst][0] if inst in components else ""

    def followers(start_net):
        """Sinks of a net, looking through buffers and inverters."""
        found, pending, seen = [], [start_net] if start_net else [], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if inst != "PIN" and master_of(inst).startswith(BUFFER_PREFIXES):
                    out = next((p for p, k in masters[master_of(inst)].pins.items() if k == "OUTPUT"), None)
                    if out and (inst, out) in driver_net:
                        pending.append(driver_net[(inst, out)])
                    continue
                found.append((inst, pin))
        return found

    def clock_source(inst):
        net = clock_net.get(inst)
        for _ in range(200):
            if net is None or net not in net_driver:
                return None
            source, pin = net_driver[net]
            if source == "PIN":
                return pin
            master = master_of(source)
            if master.startswith(BUFFER_PREFIXES):
                in_pin = "A"
            elif master.startswith("ICG"):
                in_pin = "CLK"
            else:
                return f"{source}/{pin}"
            net = input_net.get((source, in_pin))
        return None

    input_net = {}
    clock_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN" and direction.get((inst, pin)) == "INPUT":
                input_net[(inst, pin)] = net
                if pin == "CLK":
                    clock_net[inst] = net

    flops = {n for n, (m, _) in components.items() if m.startswith(("SDF", "DFF"))}
    plain = sorted(n for n in flops if not components[n][0].startswith("SDF"))
    check("scan: flops", not plain, f"{len(flops)} flops, {len(plain)} without scan" + (f" ({', '.join(plain[:3])})" if plain else ""))
    setting = settings.get("SCAN_CHAINS", "")
    chained = {}
    lengths = []
    for scan_in, scan_out, clock in targets["chains"]:
        start = driver_net.get(("PIN", scan_in))
        chain, problem, net = [], None, start
        while problem is None:
            if net is None:
                problem = f"{scan_in} drives nothing"
                break
            scan_sinks = [(i, p) for i, p in followers(net) if p == "SI" or (i == "PIN" and p == scan_out)]
            if len(scan_sinks) != 1:
                problem = f"after {chain[-1] if chain else scan_in} the chain forks or ends ({len(scan_sinks)} scan sinks)"
                break
            inst, pin = scan_sinks[0]
            if inst == "PIN":
                break
            if inst in chained or inst in chain:
                problem = f"{inst} is in two chains or a loop"
                break
            chain.append(inst)
            net = driver_net.get((inst, "QN")) or driver_net.get((inst, "Q"))
        if problem is None:
            clocks = {clock_source(f) for f in chain}
            if clocks != {clock}:
                problem = f"clocked by {', '.join(sorted(str(c) for c in clocks))}, not {clock} alone"
        if problem is None:
            sync_ends = [f for f in chain if fnmatch.fnmatchcase(f, SYNC_FIRST_PATTERN)
                         and len({i for i, _ in followers(driver_net.get((f, "QN")))}) != 1]
            if sync_ends:
                problem = f"synchronizer first stage {sync_ends[0]} feeds more than its second stage"
        for inst in chain:
            chained[inst] = scan_in
        lengths.append(len(chain))
        check(f"scan: {scan_in}", problem is None, problem or f"{len(chain)} flops to {scan_out}, on {clock}")
    if args.level == "gemshorn_src":
        # Partition chains pass straight through the top
        broken = []
        for c in range(4):
            for k in range(8):
                port = 8 * c + k
                if followers(driver_net.get(("PIN", f"scan_in[{port}]"))) != [(f"u_carrier{c}", f"scan_in[{k}]")]:
                    broken.append(f"scan_in[{port}]")
                if followers(driver_net.get((f"u_carrier{c}", f"scan_out[{k}]"))) != [("PIN", f"scan_out[{port}]")]:
                    broken.append(f"scan_out[{port}]")
        check("scan: partition chains", not broken,
              "scan_in and scan_out 0 to 31 reach their partition pins" if not broken else f"{', '.join(broken[:4])} not wired to their partition alone")
    left = sorted(flops - set(chained))
    check("scan: coverage", not left, f"{len(chained)} of {len(flops)} flops in chains" + (f" ({', '.join(left[:3])} left out)" if left else ""))
    if lengths:
        print(f"note  chain lengths {min(lengths)} to {max(lengths)}; SCAN_CHAINS = {setting}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
