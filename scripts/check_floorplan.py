#!/usr/bin/env python3
"""Dauntless-DFT floorplan and scan check"""

import argparse
import math
import os
import re
import subprocess
import sys
import tomllib

# A placed design sits below the routed target by the clock tree, hold buffers and repair still to come.
UTILISATION_BELOW = 8.0
UTILISATION_ABOVE = 2.0
# The routed layout is held within one point of the target either way.
FINAL_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
ORIENTATIONS = {"N": "R0", "FN": "MY"}
SLVT_LIMIT = 35.0


def read_settings(path):
    # Evaluate the flow's own settings in Tcl, so both read the same values
    script = (
        f"source {path}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name]} continue\n"
        "  puts \"$name\\t[set ::$name]\"\n"
        "}\n"
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return re.findall(r"\{([^{}]*)\}|(\S+)", text)


def words(text):
    return [first or second for first, second in tcl_list(text)]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES"))
        self.nets = self._nets(self._section(text, "NETS"))
        self.special = self._special(self._section(text, "SPECIALNETS"))

    @staticmethod
    def _section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    @staticmethod
    def _statements(section):
        return [statement.strip() for statement in section.split(";\n") if statement.strip().startswith("-")]

    def _components(self, section):
        components = {}
        for statement in self._statements(section):
            head = statement.split()
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if placed:
                x, y, orient = int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu, placed.group(3)
            else:
                x = y = orient = None
            components[head[1]] = {"master": head[2], "x": x, "y": y, "orient": orient}
        return components

    def _pins(self, section):
        pins = {}
        for statement in self._statements(section):
            name = statement.split()[1]
            use = re.search(r"\+ USE (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            if not layer or not placed:
                continue
            box = [int(value) / self.dbu for value in layer.groups()[1:]]
            x, y = int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu
            pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1),
                "box": [x + box[0], y + box[1], x + box[2], y + box[3]],
            }
        return pins

    def _blockages(self, section):
        blockages = []
        for statement in self._statements(section):
            layer = re.search(r"- LAYER (\S+)", statement)
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                box = [int(value) / self.dbu for value in rect.groups()]
                blockages.append({"layer": layer.group(1) if layer else None, "box": box})
        return blockages

    def _nets(self, section):
        nets = {}
        for statement in self._statements(section):
            name = statement.split()[1]
            terms = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
            nets[name] = {"terms": terms, "layers": layers}
        return nets

    def _special(self, section):
        straps = []
        for statement in self._statements(section):
            name = statement.split()[1]
            for wire in re.finditer(r"(M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
                layer, width = wire.group(1), int(wire.group(2)) / self.dbu
                x1, y1 = int(wire.group(3)), int(wire.group(4))
                x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
                y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
                straps.append({"net": name, "layer": layer, "width": width,
                               "line": [value / self.dbu for value in (x1, y1, x2, y2)]})
        return straps


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def gap(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


class Checker:
    def __init__(self, pending):
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.open = 0

    def report(self, name, good, text):
        key = f"floorplan.{name}"
        if good:
            self.passed += 1
            state = "ok"
        elif key in self.pending:
            self.open += 1
            state = f"OPEN ({self.pending[key]})"
        else:
            self.failed += 1
            state = "FAIL"
        print(f"check_floorplan: {name}: {text}: {state}", flush=True)


def read_pending(path):
    pending = {}
    if os.path.exists(path):
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                pending[key] = reason.strip()
    return pending


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--signoff", default="signoff/dauntless.toml")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--final", action="store_true", help="judge the routed layout")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = settings["platform_dir"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in words(settings["vts"])]
    lefs += [f"{platform}/lef/{master}.lef" for master in words(settings["sram_masters"])]
    lefs.append(f"{settings['views_dir']}/{settings['sensor_master']}.lef")
    sizes = read_lef_sizes(lefs)
    layout = Def(args.def_file)
    check = Checker(read_pending(args.pending))
    stage = "routed" if args.final else "placed"
    print(f"check_floorplan: {args.def_file}, {len(layout.components)} instances, judged as {stage}", flush=True)

    sram_masters = set(words(settings["sram_masters"]))
    srams = {name: box_of(item, sizes) for name, item in layout.components.items() if item["master"] in sram_masters}
    sensors = {name: box_of(item, sizes) for name, item in layout.components.items() if item["master"] == settings["sensor_master"]}
    macros = {name: item for name, item in layout.components.items() if item["master"] in sram_masters | {settings["sensor_master"]}}

    # Outline
    die_width, die_height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    aspect = die_width / die_height
    check.report("aspect", abs(aspect / 1.5 - 1) <= ASPECT_TOLERANCE,
                 f"{die_width:.2f} x {die_height:.2f} um, {aspect:.3f} against 3:2 within {ASPECT_TOLERANCE:.0%}")

    # Utilisation
    # Utilisation is the area of the standard cells, taps and macros over the core area, as the outline is sized.
    # Fill and decap cells are left out.
    margin = float(settings["core_margin"])
    core = [layout.die[0] + margin, layout.die[1] + margin, layout.die[2] - margin, layout.die[3] - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unplaced = [name for name, item in layout.components.items() if item["x"] is None]
    used = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in layout.components.values()
               if item["x"] is not None and not item["master"].startswith(("FILLER", "DECAP")))
    utilisation = 100.0 * used / core_area
    target = float(settings["utilization_target"])
    check.report("placed", not unplaced, f"{len(unplaced)} instances unplaced")
    if args.final:
        low, high = target - FINAL_TOLERANCE, target + FINAL_TOLERANCE
        check.report("final_utilisation", low <= utilisation <= high,
                     f"{utilisation:.1f}% of the routed core ({used:.0f} of {core_area:.0f} um2), "
                     f"{target:.0f}% within {FINAL_TOLERANCE:g} point")
    else:
        low, high = target - UTILISATION_BELOW, target + UTILISATION_ABOVE
        check.report("utilisation", low <= utilisation <= high,
                     f"{utilisation:.1f}% of the core, between {low:.0f}% and {high:.0f}% for a routed {target:.0f}%")

    # Threshold voltage mix
    cells = [item["master"] for item in layout.components.values()
             if item["master"].endswith(("_R", "_L", "_SL")) and not item["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = 100.0 * sum(master.endswith("_SL") for master in cells) / max(1, len(cells))
    check.report("slvt_share", slvt <= SLVT_LIMIT, f"{slvt:.1f}% of {len(cells)} cells are SLVT, at most {SLVT_LIMIT:.0f}%")

    # Macros
    wrong = [f"{name} {item['orient']}" for name, item in macros.items() if item["orient"] not in ORIENTATIONS]
    check.report("orientation", not wrong and len(srams) == 20,
                 f"{len(srams)} SRAMs and {len(sensors)} sensor in R0 or MY" + (f", not {wrong[:3]}" if wrong else ""))

    # Sensor keep-outs
    keepout = float(settings["sensor_keepout"])
    halo = float(settings["sensor_halo"])
    for name, box in sensors.items():
        nearest = min(gap(box, other) for other in srams.values())
        edge = min(box[0] - layout.die[0], box[1] - layout.die[1], layout.die[2] - box[2], layout.die[3] - box[3])
        check.report("sensor_spacing", nearest >= keepout and edge >= keepout,
                     f"{nearest:.1f} um to the nearest SRAM and {edge:.1f} um to the outline, at least {keepout:.0f}")
        halo_box = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        inside = [other for other, item in layout.components.items()
                  if other not in macros and item["x"] is not None and item["master"] in sizes
                  and overlaps(box_of(item, sizes), halo_box)]
        check.report("sensor_halo", not inside, f"{len(inside)} standard cells within {halo:.0f} um of the sensor")
        fenced = any(blockage["layer"] is None and covers(blockage["box"], halo_box) for blockage in layout.blockages)
        check.report("sensor_placement_blockage", fenced, "a placement blockage covers the halo")
        blocked = sorted({blockage["layer"] for blockage in layout.blockages
                          if blockage["layer"] and covers(blockage["box"], box)})
        wanted = words(settings["sensor_blocked_layers"])
        check.report("sensor_routing_blockage", all(layer in blocked for layer in wanted),
                     f"routing blockages on {', '.join(blocked) or 'no layer'} over the sensor, {', '.join(wanted)} wanted")
    check.report("sensor", len(sensors) == 1, f"{len(sensors)} sensor instances")

    # Pin sides
    edges = {"west": words(settings["west_pins"]), "east": words(settings["east_pins"]), "north": words(settings["north_pins"])}
    misplaced = []
    signal_pins = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        port = re.sub(r"\[\d+\]$", "", name)
        side = next((side for side, patterns in edges.items() if any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in patterns)), None)
        box = pin["box"]
        touching = {"west": box[0] <= layout.die[0] + 1e-3, "east": box[2] >= layout.die[2] - 1e-3, "north": box[3] >= layout.die[3] - 1e-3}
        if side is None or not touching[side]:
            misplaced.append(name)
    check.report("pin_sides", not misplaced,
                 f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} signal pins on their edge" + (f", not {misplaced[:4]}" if misplaced else ""))

    # Routing layers
    high = [name for name, pin in signal_pins.items() if pin["layer"] not in SIGNAL_LAYERS]
    high += [name for name, net in layout.nets.items() if net["layers"] - SIGNAL_LAYERS]
    supply_high = {strap["layer"] for strap in layout.special if strap["layer"] in ("M8", "M9")}
    check.report("routing_layers", not high,
                 f"signals on M1 to M7 only, supply alone on {', '.join(sorted(supply_high)) or 'no layer'} above" + (f", not {high[:4]}" if high else ""))

    # Feed points of the sign-off configuration on the M9 straps
    config = tomllib.load(open(args.signoff, "rb"))
    sources = config.get("power", {}).get("sources", {})
    stray = []
    for net, points in sources.items():
        for layer, x, y in points:
            on_strap = any(strap["net"] == net and strap["layer"] == layer
                           and abs(strap["line"][0] - x) <= strap["width"] / 2 and strap["line"][0] == strap["line"][2]
                           and min(strap["line"][1], strap["line"][3]) <= y <= max(strap["line"][1], strap["line"][3])
                           for strap in layout.special)
            if not on_strap:
                stray.append(f"{net} {layer} {x} {y}")
    count = sum(len(points) for points in sources.values())
    check.report("power_sources", count > 0 and not stray,
                 f"{count - len(stray)} of {count} feed points on their M9 straps" + (f", not {stray[:3]}" if stray else ""))

    # Scan chains
    traced = trace_chains(layout)
    chains = {index: flops for index, (flops, _) in traced.items()}
    open_ends = sorted(index for index, (_, closed) in traced.items() if not closed)
    scan_flops = {name for name, item in layout.components.items() if item["master"].startswith("SDFH")}
    chained = [flop for flops in chains.values() for flop in flops]
    lengths = [len(flops) for flops in chains.values()]
    expected = sum(len(words(members)) for _, members in zip(*[iter(words(settings["scan_chains"]))] * 2))
    check.report("scan_chains", len(chains) == expected and all(lengths),
                 f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {expected} wanted")
    check.report("scan_outputs", not open_ends and chains,
                 f"{len(chains) - len(open_ends)} of {len(chains)} chains end at their scan_out" + (f", not {open_ends[:4]}" if open_ends else ""))
    check.report("scan_coverage", scan_flops and set(chained) == scan_flops and len(chained) == len(scan_flops),
                 f"{len(set(chained))} of {len(scan_flops)} scan flops on exactly one chain")
    enabled = scan_enable_pins(layout)
    wanted = {name for name, item in layout.components.items() if item["master"].startswith(("SDFH", "ICG"))}
    missing = sorted(wanted - enabled)
    check.report("scan_enable", wanted and not missing,
                 f"{len(wanted) - len(missing)} of {len(wanted)} scan flops and clock gates take scan_en at SE"
                 + (f", not {missing[:3]}" if missing else ""))
    wanted_clock = {int(chain): clock for clock, members in zip(*[iter(words(settings["scan_chains"]))] * 2)
                    for chain in words(members)}
    domains = clock_domains(layout, sorted(set(wanted_clock.values())))
    mixed = []
    for index, flops in sorted(chains.items()):
        seen = set().union(*(domains.get(flop, {"no clock"}) for flop in flops))
        if seen != {wanted_clock.get(index)}:
            mixed.append(f"{index} ({', '.join(sorted(seen))})")
    check.report("scan_clocks", chains and not mixed,
                 f"{len(chains) - len(mixed)} of {len(chains)} chains hold flops of their own clock alone"
                 + (f", not chain {', '.join(mixed[:3])}" if mixed else ""))
    pattern = settings["synchronizer_first"].replace(".", r"\.").replace("*", ".*")
    bad_ends = [flops[-1] for flops in chains.values() if flops and re.fullmatch(pattern, flops[-1])]
    check.report("scan_ends", not bad_ends, f"{len(bad_ends)} chains end on a synchronizer's first stage")

    summary = f"{check.passed} passed, {check.failed} failed"
    if check.open:
        summary += f", {check.open} skipped"
    print(summary)
    return 1 if check.failed else 0


def scan_enable_pins(layout):
    # Gather the SE pins that scan_en reaches through its buffer tree
    readers = {}
    outputs = {}
    start = None
    for name, net in layout.nets.items():
        for component, pin in net["terms"]:
            if component == "PIN" and pin == "scan_en":
                start = name
            elif component != "PIN":
                readers.setdefault(name, []).append((component, pin))
                outputs[(component, pin)] = name
    # An inverter in the tree flips the enable, so each pin counts only at an even number of inverters.
    reached = set()
    frontier = [(start, 0)] if start else []
    seen = set(frontier)
    while frontier:
        following = []
        for net, flips in frontier:
            for component, pin in readers.get(net, []):
                master = layout.components.get(component, {}).get("master", "")
                if pin == "SE" and flips % 2 == 0:
                    reached.add(component)
                elif pin == "A" and master.startswith(("BUF", "INV", "CKINV", "HB")):
                    driven = (outputs.get((component, "Y")), flips + ("INV" in master))
                    if driven[0] and driven not in seen:
                        seen.add(driven)
                        following.append(driven)
        frontier = following
    return reached


def clock_domains(layout, clocks):
    # Follow each clock port through buffers, inverters and clock gates to the flops' clock pins
    readers = {}
    outputs = {}
    ports = {}
    for name, net in layout.nets.items():
        for component, pin in net["terms"]:
            if component == "PIN":
                ports[pin] = name
            else:
                readers.setdefault(name, []).append((component, pin))
                outputs[(component, pin)] = name
    domains = {}
    for clock in clocks:
        frontier = [ports[clock]] if clock in ports else []
        seen = set(frontier)
        while frontier:
            following = []
            for net in frontier:
                for component, pin in readers.get(net, []):
                    master = layout.components.get(component, {}).get("master", "")
                    if master.startswith(("SDFH", "DFF")) and pin == "CLK":
                        domains.setdefault(component, set()).add(clock)
                        continue
                    if master.startswith("ICG") and pin == "CLK":
                        driven = outputs.get((component, "GCLK"))
                    elif master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                        driven = outputs.get((component, "Y"))
                    else:
                        continue
                    if driven and driven not in seen:
                        seen.add(driven)
                        following.append(driven)
            frontier = following
    return domains


def trace_chains(layout):
    # Follow each scan_in pin to SI pins, then from each QN to the next SI, through buffers and inverter pairs
    readers = {}
    drivers = {}
    port_nets = {}
    for name, net in layout.nets.items():
        for component, pin in net["terms"]:
            if component == "PIN":
                port_nets[pin] = name
            else:
                readers.setdefault(name, []).append((component, pin))
                drivers[(component, pin)] = name

    def next_flop(net, port=None):
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                if port and port_nets.get(port) == current:
                    return port
                for component, pin in readers.get(current, []):
                    if pin == "SI" and not port:
                        return component
                    master = layout.components.get(component, {}).get("master", "")
                    if pin == "A" and master.startswith(("BUF", "INV", "CKINV", "HB")) and (component, "Y") in drivers:
                        following.append(drivers[(component, "Y")])
            frontier = following
        return None

    chains = {}
    for port, net in port_nets.items():
        found = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not found:
            continue
        flops = []
        flop = next_flop(net)
        while flop and flop not in flops:
            flops.append(flop)
            flop = next_flop(drivers.get((flop, "QN")))
        index = int(found.group(1))
        out = f"scan_out[{index}]"
        closed = bool(flops) and next_flop(drivers.get((flops[-1], "QN")), out) == out
        chains[index] = (flops, closed)
    return chains


if __name__ == "__main__":
    sys.exit(main())
